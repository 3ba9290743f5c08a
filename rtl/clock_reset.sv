// Clock multiplexers, divide-by-two and divide-by-four, phase check and domain resets.
module clock_reset (
  input  logic clk_core_pin,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic div_sync,
  input  logic rst_core_pin_n,
  input  logic rst_half_pin_n,
  input  logic rst_qtr_pin_n,
  output logic core_clk,
  output logic half_clk,
  output logic qtr_clk,
  output logic core_rst_n,
  output logic half_rst_n,
  output logic qtr_rst_n,
  output logic locked,
  output logic div_error
);

  // ROOT
  clock_mux u_core_mux (
    .in0 (clk_core_pin),
    .in1 (scan_clk),
    .sel (scan_mode),
    .out (core_clk)
  );

  // DIVIDERS
  // The dividers have no functional reset, so a domain reset never moves a clock edge.
  // Phase (half_phase, qtr_phase): 0 = (1,1), 1 = (0,1), 2 = (1,0), 3 = (0,0).
  logic half_q;
  logic qtr_q;
  logic half_phase;
  logic qtr_phase;
  logic div_sync_q;
  logic phase_zero;

  assign phase_zero = half_phase & qtr_phase;

  always_ff @(posedge core_clk) begin
    div_sync_q <= div_sync;
  end

  always_ff @(posedge core_clk) begin
    if (div_sync_q && !locked) begin
      half_phase <= 1'b0;
      qtr_phase <= 1'b1;
    end else begin
      half_phase <= ~half_phase;
      if (!half_phase) begin
        qtr_phase <= ~qtr_phase;
      end
    end
  end

  // The clock flops copy the phase by blocking assignment, so that in simulation clk_half and
  // clk_qtr rise with clk_core and their registers take the values from before the edge, as on
  // the balanced trees. Only the clock multiplexers may read half_q and qtr_q, because a reader
  // on clk_core would race the copy. Synthesis merges each clock flop with its phase flop.
  // verilator lint_off BLKSEQ
  always_ff @(posedge core_clk) begin
    if (div_sync_q && !locked) begin
      half_q = 1'b0;
      qtr_q = 1'b1;
    end else begin
      half_q = ~half_phase;
      if (!half_phase) begin
        qtr_q = ~qtr_phase;
      end
    end
  end
  // verilator lint_on BLKSEQ

  clock_mux u_half_mux (
    .in0 (half_q),
    .in1 (scan_clk),
    .sel (scan_mode),
    .out (half_clk)
  );

  clock_mux u_qtr_mux (
    .in0 (qtr_q),
    .in1 (scan_clk),
    .sel (scan_mode),
    .out (qtr_clk)
  );

  // RESET SYNCHRONIZERS
  // Only a chip reset (all three pins low) clears the synchronizers asynchronously.
  logic chip_rst_n;
  logic lock_rst_n;

  assign chip_rst_n = rst_core_pin_n | rst_half_pin_n | rst_qtr_pin_n;

  reset_sync u_lock_sync (
    .clk        (core_clk),
    .chip_rst_n (chip_rst_n),
    .req_n      (chip_rst_n),
    .hold       (scan_mode),
    .rst_n      (lock_rst_n)
  );

  reset_sync u_core_sync (
    .clk        (core_clk),
    .chip_rst_n (chip_rst_n),
    .req_n      (rst_core_pin_n),
    .hold       (scan_mode),
    .rst_n      (core_rst_n)
  );

  reset_sync u_half_sync (
    .clk        (half_clk),
    .chip_rst_n (chip_rst_n),
    .req_n      (rst_half_pin_n & locked),
    .hold       (scan_mode),
    .rst_n      (half_rst_n)
  );

  reset_sync u_qtr_sync (
    .clk        (qtr_clk),
    .chip_rst_n (chip_rst_n),
    .req_n      (rst_qtr_pin_n & locked),
    .hold       (scan_mode),
    .rst_n      (qtr_rst_n)
  );

  // LOCK AND PHASE CHECK
  // After lock, div_sync_q must be high in exactly the cycles of phase 0.
  always_ff @(posedge core_clk or negedge lock_rst_n) begin
    if (!lock_rst_n) begin
      locked <= 1'b0;
    end else if (div_sync_q) begin
      locked <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge lock_rst_n) begin
    if (!lock_rst_n) begin
      div_error <= 1'b0;
    end else if (locked && (div_sync_q != phase_zero)) begin
      div_error <= 1'b1;
    end
  end

endmodule
