// Radix-2^2 single-path delay-feedback FFT pipeline of 256 points.
module fft_pipeline
  import grackle_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,     // test enable of clock gates
  input  logic        advance,     // the whole pipeline moves only when high
  input  logic [1:0]  in_sched,    // SCHED_FWD, SCHED_INV, SCHED_NINV, SCHED_NFWD of the input word
  input  logic [7:0]  in_pos,      // position 0..255 of the input word within its pass
  input  logic [31:0] in_data,     // I in 15:0, Q in 31:16
  output logic [1:0]  out_sched,   // schedule of the output word's pass
  output logic [7:0]  out_pos,     // emission position p of the output word (bin bitrev8(p))
  output logic [31:0] out_data
);

  // CLOCK GATES
  // One gate per radix-2^2 stage, all enabled by advance, so every register
  // of the pipeline holds while advance is low.
  logic [3:0] stage_clk;

  for (genvar m = 0; m < 4; m++) begin : g_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (advance),
      .test_en (scan_en),
      .gclk    (stage_clk[m])
    );
  end

  // INPUT REGISTER
  // Inverse passes exchange I and Q on the way in.
  logic [1:0]  head_sched;
  logic [7:0]  head_pos;
  logic [31:0] head_data;
  logic        in_swap;

  assign in_swap = (in_sched == SCHED_INV) || (in_sched == SCHED_NINV);

  always_ff @(posedge stage_clk[0]) begin
    head_sched <= in_sched;
    head_pos <= in_pos;
    head_data <= in_swap ? {in_data[15:0], in_data[31:16]} : in_data;
  end

  // STAGE 0, DELAYS IN SRAM
  logic [1:0]  s0i_sched;
  logic [7:0]  s0i_pos;
  logic [7:0]  s0i_next_pos;
  logic [31:0] s0i_data;
  logic [1:0]  s0ii_sched;
  logic [7:0]  s0ii_pos;
  logic [7:0]  s0ii_next_pos;
  logic [31:0] s0ii_data;
  logic [1:0]  tw0_sched;
  logic [7:0]  tw0_pos;
  logic [31:0] tw0_data;

  logic        dly0_wr_en;
  logic [7:0]  dly0_wr_addr;
  logic [31:0] dly0_wr_data;
  logic [7:0]  dly0_rd_addr;
  logic [31:0] dly0_rd_data;
  logic        dly1_wr_en;
  logic [7:0]  dly1_wr_addr;
  logic [31:0] dly1_wr_data;
  logic [7:0]  dly1_rd_addr;
  logic [31:0] dly1_rd_data;

  fft_stage_mem #(.SPAN(128), .ROTATE(1'b0)) u_bf0i (
    .clk         (stage_clk[0]),
    .advance     (advance),
    .in_sched    (head_sched),
    .in_pos      (head_pos),
    .in_data     (head_data),
    .next_pos    (s0i_next_pos),
    .out_sched   (s0i_sched),
    .out_pos     (s0i_pos),
    .out_data    (s0i_data),
    .mem_wr_en   (dly0_wr_en),
    .mem_wr_addr (dly0_wr_addr),
    .mem_wr_data (dly0_wr_data),
    .mem_rd_addr (dly0_rd_addr),
    .mem_rd_data (dly0_rd_data)
  );

  sram_256x32 mem_dly0 (
    .clk      (clk),
    .p0_en    (dly0_wr_en),
    .p0_we    (1'b1),
    .p0_addr  (dly0_wr_addr),
    .p0_wdata (dly0_wr_data),
    .p0_rdata (),
    .p1_en    (1'b1),
    .p1_addr  (dly0_rd_addr),
    .p1_rdata (dly0_rd_data)
  );

  fft_stage_mem #(.SPAN(64), .ROTATE(1'b1)) u_bf0ii (
    .clk         (stage_clk[0]),
    .advance     (advance),
    .in_sched    (s0i_sched),
    .in_pos      (s0i_pos),
    .in_data     (s0i_data),
    .next_pos    (s0ii_next_pos),
    .out_sched   (s0ii_sched),
    .out_pos     (s0ii_pos),
    .out_data    (s0ii_data),
    .mem_wr_en   (dly1_wr_en),
    .mem_wr_addr (dly1_wr_addr),
    .mem_wr_data (dly1_wr_data),
    .mem_rd_addr (dly1_rd_addr),
    .mem_rd_data (dly1_rd_data)
  );

  sram_256x32 mem_dly1 (
    .clk      (clk),
    .p0_en    (dly1_wr_en),
    .p0_we    (1'b1),
    .p0_addr  (dly1_wr_addr),
    .p0_wdata (dly1_wr_data),
    .p0_rdata (),
    .p1_en    (1'b1),
    .p1_addr  (dly1_rd_addr),
    .p1_rdata (dly1_rd_data)
  );

  fft_twiddle #(.STAGE(0)) u_tw0 (
    .clk       (stage_clk[0]),
    .next_pos  (s0ii_next_pos),
    .in_sched  (s0ii_sched),
    .in_pos    (s0ii_pos),
    .in_data   (s0ii_data),
    .out_sched (tw0_sched),
    .out_pos   (tw0_pos),
    .out_data  (tw0_data)
  );

  // STAGE 1
  logic [1:0]  s1i_sched;
  logic [7:0]  s1i_pos;
  logic [31:0] s1i_data;
  logic [1:0]  s1ii_sched;
  logic [7:0]  s1ii_pos;
  logic [7:0]  s1ii_next_pos;
  logic [31:0] s1ii_data;
  logic [1:0]  tw1_sched;
  logic [7:0]  tw1_pos;
  logic [31:0] tw1_data;

  fft_stage_reg #(.SPAN(32), .ROTATE(1'b0)) u_bf1i (
    .clk       (stage_clk[1]),
    .in_sched  (tw0_sched),
    .in_pos    (tw0_pos),
    .in_data   (tw0_data),
    .next_pos  (),
    .out_sched (s1i_sched),
    .out_pos   (s1i_pos),
    .out_data  (s1i_data)
  );

  fft_stage_reg #(.SPAN(16), .ROTATE(1'b1)) u_bf1ii (
    .clk       (stage_clk[1]),
    .in_sched  (s1i_sched),
    .in_pos    (s1i_pos),
    .in_data   (s1i_data),
    .next_pos  (s1ii_next_pos),
    .out_sched (s1ii_sched),
    .out_pos   (s1ii_pos),
    .out_data  (s1ii_data)
  );

  fft_twiddle #(.STAGE(1)) u_tw1 (
    .clk       (stage_clk[1]),
    .next_pos  (s1ii_next_pos),
    .in_sched  (s1ii_sched),
    .in_pos    (s1ii_pos),
    .in_data   (s1ii_data),
    .out_sched (tw1_sched),
    .out_pos   (tw1_pos),
    .out_data  (tw1_data)
  );

  // STAGE 2
  logic [1:0]  s2i_sched;
  logic [7:0]  s2i_pos;
  logic [31:0] s2i_data;
  logic [1:0]  s2ii_sched;
  logic [7:0]  s2ii_pos;
  logic [7:0]  s2ii_next_pos;
  logic [31:0] s2ii_data;
  logic [1:0]  tw2_sched;
  logic [7:0]  tw2_pos;
  logic [31:0] tw2_data;

  fft_stage_reg #(.SPAN(8), .ROTATE(1'b0)) u_bf2i (
    .clk       (stage_clk[2]),
    .in_sched  (tw1_sched),
    .in_pos    (tw1_pos),
    .in_data   (tw1_data),
    .next_pos  (),
    .out_sched (s2i_sched),
    .out_pos   (s2i_pos),
    .out_data  (s2i_data)
  );

  fft_stage_reg #(.SPAN(4), .ROTATE(1'b1)) u_bf2ii (
    .clk       (stage_clk[2]),
    .in_sched  (s2i_sched),
    .in_pos    (s2i_pos),
    .in_data   (s2i_data),
    .next_pos  (s2ii_next_pos),
    .out_sched (s2ii_sched),
    .out_pos   (s2ii_pos),
    .out_data  (s2ii_data)
  );

  fft_twiddle #(.STAGE(2)) u_tw2 (
    .clk       (stage_clk[2]),
    .next_pos  (s2ii_next_pos),
    .in_sched  (s2ii_sched),
    .in_pos    (s2ii_pos),
    .in_data   (s2ii_data),
    .out_sched (tw2_sched),
    .out_pos   (tw2_pos),
    .out_data  (tw2_data)
  );

  // STAGE 3
  logic [1:0]  s3i_sched;
  logic [7:0]  s3i_pos;
  logic [31:0] s3i_data;
  logic [1:0]  s3ii_sched;
  logic [7:0]  s3ii_pos;
  logic [31:0] s3ii_data;

  fft_stage_reg #(.SPAN(2), .ROTATE(1'b0)) u_bf3i (
    .clk       (stage_clk[3]),
    .in_sched  (tw2_sched),
    .in_pos    (tw2_pos),
    .in_data   (tw2_data),
    .next_pos  (),
    .out_sched (s3i_sched),
    .out_pos   (s3i_pos),
    .out_data  (s3i_data)
  );

  fft_stage_reg #(.SPAN(1), .ROTATE(1'b1)) u_bf3ii (
    .clk       (stage_clk[3]),
    .in_sched  (s3i_sched),
    .in_pos    (s3i_pos),
    .in_data   (s3i_data),
    .next_pos  (),
    .out_sched (s3ii_sched),
    .out_pos   (s3ii_pos),
    .out_data  (s3ii_data)
  );

  // OUTPUT REGISTER
  // Inverse passes exchange I and Q again on the way out.
  logic out_swap;

  assign out_swap = (s3ii_sched == SCHED_INV) || (s3ii_sched == SCHED_NINV);

  always_ff @(posedge stage_clk[3]) begin
    out_sched <= s3ii_sched;
    out_pos <= s3ii_pos;
    out_data <= out_swap ? {s3ii_data[15:0], s3ii_data[31:16]} : s3ii_data;
  end

endmodule
