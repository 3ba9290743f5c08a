`timescale 1ns/1ps
module tb_clock_reset;

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic div_sync = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic rst_half_pin_n = 1'b0;
  logic rst_qtr_pin_n = 1'b0;
  logic core_clk;
  logic half_clk;
  logic qtr_clk;
  logic core_rst_n;
  logic half_rst_n;
  logic qtr_rst_n;
  logic locked;
  logic div_error;

  always #5 clk_core = ~clk_core;
  always #20 scan_clk = ~scan_clk;

  clock_reset dut (
    .clk_core_pin   (clk_core),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .div_sync       (div_sync),
    .rst_core_pin_n (rst_core_pin_n),
    .rst_half_pin_n (rst_half_pin_n),
    .rst_qtr_pin_n  (rst_qtr_pin_n),
    .core_clk       (core_clk),
    .half_clk       (half_clk),
    .qtr_clk        (qtr_clk),
    .core_rst_n     (core_rst_n),
    .half_rst_n     (half_rst_n),
    .qtr_rst_n      (qtr_rst_n),
    .locked         (locked),
    .div_error      (div_error)
  );

  integer errors = 0;

  task fail(input [8*80-1:0] text);
    begin
      errors = errors + 1;
      $display("ERROR %0t: %0s", $time, text);
    end
  endtask

  // DIV_SYNC SOURCE
  // The pulse is high in the cycle with count == sync_slot; skip drops one pulse,
  // shift moves every later pulse by one cycle.
  integer count = 0;
  integer sync_slot = 1;
  integer skip = 0;
  reg sync_on = 1'b1;

  always @(posedge clk_core) begin
    #1;
    count = (count + 1) % 4;
    if (sync_on && count == sync_slot && skip == 0) begin
      div_sync = 1'b1;
    end else begin
      div_sync = 1'b0;
      if (sync_on && count == sync_slot) begin
        skip = skip - 1;
      end
    end
  end

  // PHASE CHECK
  // Once locked, both divided clocks must rise on the core edge that ends a div_sync cycle.
  reg  sync_seen = 1'b0;
  reg  ref_phase_on = 1'b0;
  integer ref_count;
  integer edge_count = 0;

  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
  end

  // Reference: edge number at which divided clocks must rise (mod 4)
  integer rise_mod = -1;

  always @(posedge half_clk) begin
    if (ref_phase_on && rise_mod >= 0 && (edge_count % 2) != (rise_mod % 2)) begin
      fail("clk_half rose at the wrong core edge");
    end
  end

  always @(posedge qtr_clk) begin
    if (ref_phase_on && rise_mod >= 0 && (edge_count % 4) != rise_mod) begin
      fail("clk_qtr rose at the wrong core edge");
    end
  end

  // RESET TIMING
  // Outside a chip reset, each domain reset changes only at its own clock edge.
  time core_edge = 0;
  time half_edge = 0;
  time qtr_edge = 0;
  wire chip_reset = !rst_core_pin_n && !rst_half_pin_n && !rst_qtr_pin_n;

  always @(posedge core_clk) core_edge = $time;
  always @(posedge half_clk) half_edge = $time;
  always @(posedge qtr_clk) qtr_edge = $time;

  always @(core_rst_n) if (!chip_reset && $time != core_edge && $time > 0) fail("core reset off its edge");
  always @(half_rst_n) if (!chip_reset && $time != half_edge && $time > 0) fail("half reset off its edge");
  always @(qtr_rst_n) if (!chip_reset && $time != qtr_edge && $time > 0) fail("qtr reset off its edge");

  task expect_state(input c, input h, input q, input l, input e, input [8*40-1:0] where);
    begin
      if (core_rst_n !== c || half_rst_n !== h || qtr_rst_n !== q || locked !== l || div_error !== e) begin
        $display("  %0s: core %b half %b qtr %b locked %b div_error %b", where, core_rst_n, half_rst_n, qtr_rst_n, locked, div_error);
        fail(where);
      end
    end
  endtask

  // Edge of the current div_sync phase at which the divided clocks rise
  task learn_phase;
    begin
      @(posedge clk_core);
      while (div_sync !== 1'b1) @(posedge clk_core);
      // core_clk follows the pin through the multiplexer, so this edge is not counted yet
      rise_mod = (edge_count + 1) % 4;
      @(posedge clk_core);
      ref_phase_on = 1'b1;
    end
  endtask

  initial begin
    // Chip reset with div_sync running; divided domains wait for the lock
    repeat (12) @(posedge clk_core);
    expect_state(0, 0, 0, 0, 0, "in chip reset");
    #2;
    rst_core_pin_n = 1'b1;
    rst_half_pin_n = 1'b1;
    rst_qtr_pin_n = 1'b1;
    sync_on = 1'b0;
    repeat (6) @(posedge clk_core);
    #2;
    expect_state(1, 0, 0, 0, 0, "released without div_sync");
    sync_on = 1'b1;
    learn_phase;
    repeat (20) @(posedge clk_core);
    #2;
    expect_state(1, 1, 1, 1, 0, "locked");

    // Each reset alone leaves the clocks, the lock and the other domains alone
    rst_core_pin_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #2;
    expect_state(0, 1, 1, 1, 0, "core reset alone");
    rst_core_pin_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #2;
    expect_state(1, 1, 1, 1, 0, "core reset released");
    rst_half_pin_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #2;
    expect_state(1, 0, 1, 1, 0, "half reset alone");
    rst_half_pin_n = 1'b1;
    repeat (6) @(posedge clk_core);
    #2;
    expect_state(1, 1, 1, 1, 0, "half reset released");
    rst_qtr_pin_n = 1'b0;
    repeat (12) @(posedge clk_core);
    #2;
    expect_state(1, 1, 0, 1, 0, "qtr reset alone");
    rst_qtr_pin_n = 1'b1;
    repeat (12) @(posedge clk_core);
    #2;
    expect_state(1, 1, 1, 1, 0, "qtr reset released");

    // A missing pulse sets div_error and moves no edge
    skip = 1;
    repeat (12) @(posedge clk_core);
    #2;
    expect_state(1, 1, 1, 1, 1, "missing div_sync");

    // Chip reset clears lock and error; relock on a new phase
    ref_phase_on = 1'b0;
    rst_core_pin_n = 1'b0;
    rst_half_pin_n = 1'b0;
    rst_qtr_pin_n = 1'b0;
    #1;
    expect_state(0, 0, 0, 0, 0, "chip reset asserts at once");
    sync_slot = 3;
    repeat (10) @(posedge clk_core);
    #2;
    rst_core_pin_n = 1'b1;
    rst_half_pin_n = 1'b1;
    rst_qtr_pin_n = 1'b1;
    learn_phase;
    repeat (20) @(posedge clk_core);
    #2;
    expect_state(1, 1, 1, 1, 0, "relocked on a new phase");

    // A late pulse (one cycle late, once) sets div_error
    sync_on = 1'b0;
    repeat (4) @(posedge clk_core);
    #2;
    div_sync = 1'b0;
    sync_slot = 0;
    sync_on = 1'b1;
    repeat (3) @(posedge clk_core);
    #2;
    if (div_error !== 1'b1) begin
      fail("late div_sync not flagged");
    end

    // Chip reset, relock, then a permanently misaligned pulse
    ref_phase_on = 1'b0;
    rst_core_pin_n = 1'b0;
    rst_half_pin_n = 1'b0;
    rst_qtr_pin_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #2;
    rst_core_pin_n = 1'b1;
    rst_half_pin_n = 1'b1;
    rst_qtr_pin_n = 1'b1;
    learn_phase;
    repeat (20) @(posedge clk_core);
    #2;
    expect_state(1, 1, 1, 1, 0, "relocked");
    sync_slot = (sync_slot + 2) % 4;
    repeat (40) @(posedge clk_core);
    #2;
    expect_state(1, 1, 1, 1, 1, "misaligned div_sync");

    // Shift mode: every clock is scan_clk and the synchronizer outputs are held inactive
    ref_phase_on = 1'b0;
    scan_mode = 1'b1;
    rst_core_pin_n = 1'b0;
    rst_half_pin_n = 1'b0;
    #1;
    if (core_rst_n !== 1'b1 || half_rst_n !== 1'b1 || qtr_rst_n !== 1'b1) begin
      fail("resets not held inactive in shift mode");
    end
    if (core_clk !== scan_clk || half_clk !== scan_clk || qtr_clk !== scan_clk) begin
      fail("clocks not on scan_clk in shift mode");
    end

    if (errors == 0) begin
      $display("PASS tb_clock_reset");
    end else begin
      $display("FAIL tb_clock_reset: %0d errors", errors);
    end
    $finish;
  end

endmodule
