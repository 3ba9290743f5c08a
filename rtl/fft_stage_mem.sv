// Butterfly stage of the FFT pipeline with its feedback delay in an SRAM.
module fft_stage_mem
  import grackle_pkg::*;
#(
  parameter int SPAN = 128,             // feedback delay in words
  parameter bit ROTATE = 1'b0           // BF2II: -j on the second half of each sub-block
) (
  input  logic        clk,              // gated by advance
  input  logic        advance,
  input  logic [1:0]  in_sched,
  input  logic [7:0]  in_pos,
  input  logic [31:0] in_data,
  output logic [7:0]  next_pos,         // tag that out_pos takes at the next edge
  output logic [1:0]  out_sched,
  output logic [7:0]  out_pos,
  output logic [31:0] out_data,
  output logic        mem_wr_en,        // port 0 of the delay SRAM
  output logic [7:0]  mem_wr_addr,
  output logic [31:0] mem_wr_data,
  output logic [7:0]  mem_rd_addr,      // port 1, always enabled
  input  logic [31:0] mem_rd_data
);

  localparam int SPAN_BITS = $clog2(SPAN);

  logic [31:0] delayed;                 // read capture, no logic in front
  logic [31:0] sum;
  logic [31:0] diff;
  logic        second;
  logic        rotate;
  logic        halve;
  logic [1:0]  last_sched;              // schedule of the previous pass
  logic [1:0]  next_sched;

  // CONTROL FROM THE POSITION TAG
  assign second = in_pos[SPAN_BITS];
  assign rotate = ROTATE && in_pos[SPAN_BITS + 1];
  assign halve = (in_sched == SCHED_FWD) || (in_sched == SCHED_NINV);
  assign next_pos = in_pos - 8'(SPAN);
  assign next_sched = (in_pos >= 8'(SPAN)) ? in_sched : last_sched;

  // BUTTERFLY
  fft_butterfly u_butterfly (
    .a      (delayed),
    .b      (in_data),
    .rotate (rotate),
    .halve  (halve),
    .sum    (sum),
    .diff   (diff)
  );

  // FEEDBACK DELAY
  // The word of position p is written at address p one cycle after it is
  // formed. Its read is issued two cycles before it is needed, and a
  // stalled cycle issues the previous read again, because the macro drives
  // its read data only in the cycle after each read.
  always_ff @(posedge clk) begin
    mem_wr_data <= second ? diff : in_data;
    mem_wr_addr <= in_pos;
  end

  assign mem_wr_en = advance;
  assign mem_rd_addr = in_pos + 8'(1 - SPAN) + {7'd0, advance};

  always_ff @(posedge clk) begin
    delayed <= mem_rd_data;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_data <= second ? sum : delayed;
    out_pos <= next_pos;
    out_sched <= next_sched;
  end

  always_ff @(posedge clk) begin
    if (in_pos == 8'd255) begin
      last_sched <= in_sched;
    end
  end

endmodule
