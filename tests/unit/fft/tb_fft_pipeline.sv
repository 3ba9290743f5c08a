// Testbench of fft_pipeline against vectors from the reference model.
`timescale 1ns/1ps

module tb_fft_pipeline;
  import grackle_pkg::*;

  localparam int MAX_CYCLES = 1 << 18;

  logic        clk = 1'b0;
  logic        advance = 1'b0;
  logic [1:0]  in_sched = 2'd0;
  logic [7:0]  in_pos = 8'd0;
  logic [31:0] in_data = 32'd0;
  logic [1:0]  out_sched;
  logic [7:0]  out_pos;
  logic [31:0] out_data;

  always #5 clk = ~clk;

  fft_pipeline dut (
    .clk       (clk),
    .scan_en   (1'b0),
    .advance   (advance),
    .in_sched  (in_sched),
    .in_pos    (in_pos),
    .in_data   (in_data),
    .out_sched (out_sched),
    .out_pos   (out_pos),
    .out_data  (out_data)
  );


  logic [42:0] cycles [MAX_CYCLES];
  logic [42:0] expected [MAX_CYCLES];
  int          cycle_count;
  int          input_count;
  int          check_count;
  int          checks;
  int          errors;
  int          hold_errors;
  int          advancing;
  logic [41:0] last_out;
  logic        last_advance;
  logic [42:0] want;
  string       path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL: no +vectors= directory");
    end
    if (!$value$plusargs("cycles=%d", cycle_count) ||
        !$value$plusargs("inputs=%d", input_count) ||
        !$value$plusargs("checks=%d", check_count)) begin
      $fatal(1, "FAIL: vector sizes missing");
    end
    $readmemh({path, "/cycles.hex"}, cycles, 0, cycle_count - 1);
    $readmemh({path, "/expected.hex"}, expected, 0, input_count - 1);

    checks = 0;
    errors = 0;
    hold_errors = 0;
    advancing = 0;
    last_advance = 1'b1;

    // Let the clock gates settle with advance low
    repeat (4) @(posedge clk);

    for (int c = 0; c < cycle_count; c++) begin
      @(posedge clk);
      #1;
      {advance, in_sched, in_pos, in_data} = cycles[c];
      @(negedge clk);

      if (advance) begin
        if (advancing >= FFT_LATENCY && advancing - FFT_LATENCY < input_count) begin
          want = expected[advancing - FFT_LATENCY];
          if (want[42]) begin
            checks++;
            if ({out_sched, out_pos, out_data} !== want[41:0]) begin
              errors++;
              if (errors <= 20) begin
                $display("ERROR cycle %0d input %0d: got sched %0d pos %0d data %08x, want sched %0d pos %0d data %08x",
                         c, advancing - FFT_LATENCY, out_sched, out_pos, out_data,
                         want[41:40], want[39:32], want[31:0]);
              end
            end
          end
        end
        advancing++;
      end
      if (!last_advance && {out_sched, out_pos, out_data} !== last_out) begin
        hold_errors++;
        if (hold_errors <= 10) begin
          $display("ERROR cycle %0d: output changed after a cycle with advance low", c);
        end
      end
      last_out = {out_sched, out_pos, out_data};
      last_advance = advance;
    end

    $display("checked %0d of %0d output words, %0d mismatches, %0d hold violations",
             checks, check_count, errors, hold_errors);
    if (errors == 0 && hold_errors == 0 && checks == check_count && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
