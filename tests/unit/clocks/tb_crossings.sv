`timescale 1ns/1ps
module tb_crossings;

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic div_sync = 1'b0;
  logic rst_n = 1'b0;
  logic core_clk;
  logic half_clk;
  logic qtr_clk;
  logic half_gated;
  logic core_rst_n;
  logic half_rst_n;
  logic qtr_rst_n;
  logic locked;
  logic div_error;

  always #5 clk_core = ~clk_core;

  clock_reset dut (
    .clk_core_pin   (clk_core),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .div_sync       (div_sync),
    .rst_core_pin_n (rst_n),
    .rst_half_pin_n (rst_n),
    .rst_qtr_pin_n  (rst_n),
    .core_clk       (core_clk),
    .half_clk       (half_clk),
    .qtr_clk        (qtr_clk),
    .core_rst_n     (core_rst_n),
    .half_rst_n     (half_rst_n),
    .qtr_rst_n      (qtr_rst_n),
    .locked         (locked),
    .div_error      (div_error)
  );

  clock_gate u_half_gate (
    .clk     (half_clk),
    .en      (1'b1),
    .test_en (1'b0),
    .gclk    (half_gated)
  );

  // LAUNCH COUNTERS
  logic [7:0] core_count = 8'd0;
  logic [7:0] half_count = 8'd100;
  logic [7:0] qtr_count = 8'd200;

  always_ff @(posedge core_clk) core_count <= core_count + 8'd1;
  always_ff @(posedge half_clk) half_count <= half_count + 8'd1;
  always_ff @(posedge qtr_clk) qtr_count <= qtr_count + 8'd1;

  // CAPTURE REGISTERS
  logic [7:0] half_from_core;
  logic [7:0] gated_from_core;
  logic [7:0] qtr_from_core;
  logic [7:0] core_from_half;
  logic [7:0] core_from_qtr;
  logic [7:0] qtr_from_half;
  logic [7:0] half_from_qtr;

  always_ff @(posedge half_clk) half_from_core <= core_count;
  always_ff @(posedge half_gated) gated_from_core <= core_count;
  always_ff @(posedge qtr_clk) qtr_from_core <= core_count;
  always_ff @(posedge core_clk) core_from_half <= half_count;
  always_ff @(posedge core_clk) core_from_qtr <= qtr_count;
  always_ff @(posedge qtr_clk) qtr_from_half <= half_count;
  always_ff @(posedge half_clk) half_from_qtr <= qtr_count;

  // DIV_SYNC
  // High in the cycle before both divided clocks rise.
  integer cycle = 0;

  always @(posedge clk_core) begin
    #1;
    cycle = cycle + 1;
    div_sync = (cycle % 4 == 2);
  end

  // CHECK
  // Every capture register takes the value that its launch register held before the shared
  // edge, as the balanced trees do with hold timed on the same edge.
  integer errors = 0;
  integer half_edges = 0;
  integer qtr_edges = 0;
  integer core_edges = 0;
  logic checking = 1'b0;
  logic [7:0] core_before;
  logic [7:0] half_before;
  logic [7:0] qtr_before;
  logic half_low;
  logic qtr_low;

  task automatic compare(input string name, input logic [7:0] seen, input logic [7:0] launched,
                         input logic [7:0] now);
    if (seen !== launched) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("ERROR %0t: %0s took %0d, launched before the edge %0d (after it %0d)",
                 $time, name, seen, launched, now);
      end
    end
  endtask

  always @(negedge core_clk) begin
    core_before = core_count;
    half_before = half_count;
    qtr_before = qtr_count;
    half_low = !half_clk;
    qtr_low = !qtr_clk;
  end

  always @(posedge core_clk) begin
    #2;
    if (checking) begin
      core_edges = core_edges + 1;
      compare("core_from_half", core_from_half, half_before, half_count);
      compare("core_from_qtr", core_from_qtr, qtr_before, qtr_count);
      if (half_low && half_clk) begin
        half_edges = half_edges + 1;
        compare("half_from_core", half_from_core, core_before, core_count);
        compare("gated_from_core", gated_from_core, core_before, core_count);
        compare("half_from_qtr", half_from_qtr, qtr_before, qtr_count);
      end
      if (qtr_low && qtr_clk) begin
        qtr_edges = qtr_edges + 1;
        compare("qtr_from_core", qtr_from_core, core_before, core_count);
        compare("qtr_from_half", qtr_from_half, half_before, half_count);
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (8) @(posedge clk_core);
    #3;
    rst_n = 1'b1;
    wait (locked === 1'b1);
    repeat (4) @(posedge clk_core);
    #3;
    checking = 1'b1;
    repeat (64) @(posedge clk_core);
    #3;
    checking = 1'b0;
    if (half_edges != 32 || qtr_edges != 16 || div_error !== 1'b0) begin
      errors = errors + 1;
      $display("ERROR func: %0d clk_half and %0d clk_qtr edges in 64 cycles, div_error %b",
               half_edges, qtr_edges, div_error);
    end

    // Shift mode: every clock is scan_clk
    scan_mode = 1'b1;
    #20;
    core_edges = 0;
    half_edges = 0;
    qtr_edges = 0;
    checking = 1'b1;
    repeat (8) begin
      #20 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end
    checking = 1'b0;
    if (core_edges != 8 || half_edges != 8 || qtr_edges != 8) begin
      errors = errors + 1;
      $display("ERROR shift: %0d, %0d and %0d edges in 8 scan_clk cycles", core_edges,
               half_edges, qtr_edges);
    end

    if (errors == 0) begin
      $display("PASS tb_crossings");
    end else begin
      $display("FAIL tb_crossings: %0d errors", errors);
    end
    $finish;
  end

endmodule
