// Spectrum weighting, reorder memory, overlap-add and the equalizer input FIFO.
module weight_ola
  import grackle_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              eng_adv,
  input  logic              eng_out_valid,
  input  logic [2:0]        eng_out_type,
  input  logic              eng_out_ch,
  input  logic [7:0]        eng_out_pos,
  input  logic [31:0]       eng_out_data,
  input  logic [7:0]        eng_out_m,
  input  logic              eng_out_close,
  input  logic [15:0]       eng_out_first,

  input  logic              spec_rd_en,
  input  logic [7:0]        spec_rd_k,
  output logic [31:0]       spec_rd_data,
  output logic              ola_stall,

  input  logic              resp_wr_en,
  input  logic [8:0]        resp_wr_addr,
  input  logic [31:0]       resp_wr_data,
  input  logic [1:0]        resp_valid,

  input  logic [1:0]        win_valid,
  input  logic [1:0][15:0]  win_start,
  input  logic [1:0][15:0]  win_len,
  output logic [1:0]        win_pop,

  output logic              eqf_valid,
  input  logic              eqf_ready,
  output logic [EQIN_W-1:0] eqf_data
);

  localparam logic [7:0] FIFO_WORDS = 8'd128;

  function automatic logic [7:0] bitrev8(input logic [7:0] v);
    for (int i = 0; i < 8; i++) begin
      bitrev8[i] = v[7 - i];
    end
  endfunction

  function automatic logic [15:0] sat16(input logic signed [34:0] v);
    if (v > 35'sd32767) begin
      sat16 = 16'h7fff;
    end else if (v < -35'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = v[15:0];
    end
  endfunction

  // Default response: a delay of 32 samples, R8[k mod 8]
  function automatic logic [31:0] delay_weight(input logic [2:0] j);
    case (j)
      3'd0:    delay_weight = {16'sd0, 16'sd32767};
      3'd1:    delay_weight = {-16'sd23170, 16'sd23170};
      3'd2:    delay_weight = {-16'sd32767, 16'sd0};
      3'd3:    delay_weight = {-16'sd23170, -16'sd23170};
      3'd4:    delay_weight = {16'sd0, -16'sd32767};
      3'd5:    delay_weight = {16'sd23170, -16'sd23170};
      3'd6:    delay_weight = {16'sd32767, 16'sd0};
      default: delay_weight = {16'sd23170, 16'sd23170};
    endcase
  endfunction

  // MEMORIES
  logic        reorder_w_en;
  logic [8:0]  reorder_w_addr;
  logic [31:0] reorder_w_data;
  logic        reorder_r_en;
  logic [8:0]  reorder_r_addr;
  logic [31:0] reorder_r_data;
  logic        resp_r_en;
  logic [8:0]  resp_r_addr;
  logic [31:0] resp_r_data;
  logic        tail_w_en;
  logic [7:0]  tail_w_addr;
  logic [31:0] tail_w_data;
  logic        tail_r_en;
  logic [7:0]  tail_r_addr;
  logic [31:0] tail_r_data;
  logic [31:0] unused_reorder;
  logic [31:0] unused_resp;
  logic [31:0] unused_tail;

  sram_512x32 mem_reorder (
    .clk      (clk),
    .p0_en    (reorder_w_en),
    .p0_we    (1'b1),
    .p0_addr  (reorder_w_addr),
    .p0_wdata (reorder_w_data),
    .p0_rdata (unused_reorder),
    .p1_en    (reorder_r_en),
    .p1_addr  (reorder_r_addr),
    .p1_rdata (reorder_r_data)
  );

  sram_512x32 mem_resp (
    .clk      (clk),
    .p0_en    (resp_wr_en),
    .p0_we    (1'b1),
    .p0_addr  (resp_wr_addr),
    .p0_wdata (resp_wr_data),
    .p0_rdata (unused_resp),
    .p1_en    (resp_r_en),
    .p1_addr  (resp_r_addr),
    .p1_rdata (resp_r_data)
  );

  sram_256x32 mem_tail (
    .clk      (clk),
    .p0_en    (tail_w_en),
    .p0_we    (1'b1),
    .p0_addr  (tail_w_addr),
    .p0_wdata (tail_w_data),
    .p0_rdata (unused_tail),
    .p1_en    (tail_r_en),
    .p1_addr  (tail_r_addr),
    .p1_rdata (tail_r_data)
  );

  // READ CAPTURE
  logic [31:0] resp_cap;
  logic [31:0] reorder_cap;
  logic [31:0] tail_cap;

  always_ff @(posedge clk) begin
    resp_cap <= resp_r_data;
    reorder_cap <= reorder_r_data;
    tail_cap <= tail_r_data;
  end

  assign spec_rd_data = reorder_r_data;

  // WEIGHTING PIPELINE
  // F words are weighted and written to the spectrum half, I words pass
  // unchanged to the time half. Both take the same five stages, so port 0 of
  // mem_reorder sees at most one write a cycle, in leaving order. The stages
  // run every cycle and do not wait for eng_adv.
  logic        leave;
  logic        s1_v;
  logic        s1_f;
  logic        s1_ch;
  logic [2:0]  s1_bin;             // k mod 8 of the word's bin
  logic [31:0] s1_x;
  logic        s2_v;
  logic        s2_f;
  logic        s2_ch;
  logic [2:0]  s2_bin;
  logic [31:0] s2_x;
  logic [31:0] s2_h;
  logic        s3_v;
  logic        s3_f;
  logic signed [15:0] s3_hr;
  logic signed [16:0] s3_xsum;
  logic signed [15:0] s3_xr;
  logic signed [16:0] s3_hdiff;
  logic signed [15:0] s3_xi;
  logic signed [16:0] s3_hsum;
  logic        s4_v;
  logic        s4_f;
  logic signed [32:0] s4_k1;
  logic signed [32:0] s4_k2;
  logic signed [32:0] s4_k3;
  logic [31:0] s4_x;
  logic signed [34:0] s4_re;
  logic signed [34:0] s4_im;
  logic [10:0] spec_slot;          // F words past the last stage since reset
  logic [10:0] spec_written;       // F words written since reset
  logic [10:0] spec_read;          // spectrum reads since reset
  logic [10:0] time_slot;          // I words past the last stage since reset
  logic [10:0] time_written;       // I words written since reset

  assign leave = eng_adv && eng_out_valid && (eng_out_type == PASS_F || eng_out_type == PASS_I);

  assign resp_r_en = eng_out_valid && eng_out_type == PASS_F;
  assign resp_r_addr = {eng_out_ch, eng_out_pos};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_v <= 1'b0;
      s2_v <= 1'b0;
      s3_v <= 1'b0;
      s4_v <= 1'b0;
      reorder_w_en <= 1'b0;
    end else begin
      s1_v <= leave;
      s2_v <= s1_v;
      s3_v <= s2_v;
      s4_v <= s3_v;
      reorder_w_en <= s4_v;
    end
  end

  always_comb begin
    s2_h = resp_valid[s2_ch] ? resp_cap : delay_weight(s2_bin);
  end

  // Three-multiplier complex product with registered inputs and outputs
  always_ff @(posedge clk) begin
    s1_f <= eng_out_type == PASS_F;
    s1_ch <= eng_out_ch;
    s1_bin <= {eng_out_pos[5], eng_out_pos[6], eng_out_pos[7]};
    s1_x <= eng_out_data;

    s2_f <= s1_f;
    s2_ch <= s1_ch;
    s2_bin <= s1_bin;
    s2_x <= s1_x;

    s3_f <= s2_f;
    s3_hr <= s2_h[15:0];
    s3_xsum <= $signed(s2_x[15:0]) + $signed(s2_x[31:16]);
    s3_xr <= s2_x[15:0];
    s3_hdiff <= $signed(s2_h[31:16]) - $signed(s2_h[15:0]);
    s3_xi <= s2_x[31:16];
    s3_hsum <= $signed(s2_h[15:0]) + $signed(s2_h[31:16]);

    s4_f <= s3_f;
    s4_k1 <= s3_hr * s3_xsum;
    s4_k2 <= s3_xr * s3_hdiff;
    s4_k3 <= s3_xi * s3_hsum;
    s4_x <= {s3_xi, s3_xr};

    if (s4_f) begin
      reorder_w_data <= {sat16((s4_im + 35'sd16384) >>> 15), sat16((s4_re + 35'sd16384) >>> 15)};
    end else begin
      reorder_w_data <= s4_x;
    end
    if (s4_f) begin
      reorder_w_addr <= {1'b0, spec_slot[8] ? bitrev8(spec_slot[7:0]) : spec_slot[7:0]};
    end else begin
      reorder_w_addr <= {1'b1, time_slot[8] ? bitrev8(time_slot[7:0]) : time_slot[7:0]};
    end
  end

  assign s4_re = 35'(s4_k1) - 35'(s4_k3);
  assign s4_im = 35'(s4_k1) + 35'(s4_k2);

  // Write counters. The written counts advance on the edge on which the
  // macro takes the write, and the engine models spec_written with the same
  // delay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_slot <= '0;
      spec_written <= '0;
      time_slot <= '0;
      time_written <= '0;
      spec_read <= '0;
    end else begin
      if (s4_v && s4_f) begin
        spec_slot <= spec_slot + 11'd1;
      end
      if (s4_v && !s4_f) begin
        time_slot <= time_slot + 11'd1;
      end
      spec_written <= spec_slot;
      time_written <= time_slot;
      if (spec_rd_en) begin
        spec_read <= spec_read + 11'd1;
      end
    end
  end

  // OVERLAP-ADD
  typedef struct packed {
    logic        ch;
    logic [7:0]  m;
    logic        close;
    logic [15:0] first;
  } block_t;

  block_t      blocks [2];         // I blocks being written or read, by block parity
  logic [10:0] time_left;          // I words that have left the pipeline since reset
  logic [10:0] ola_cnt;            // time-half words taken by overlap-add since reset
  logic [1:0]  tail_valid;
  logic [7:0]  fifo_used;          // FIFO words reserved and not yet drained

  block_t      blk;
  logic [7:0]  n;
  logic [7:0]  emit_len;
  logic        emit;
  logic        skip;
  logic [10:0] time_needed;
  logic [10:0] time_margin;
  logic        written;
  logic        use_tail;
  logic        fifo_room;
  logic        seg_room;
  logic        ola_take;
  logic        ola_read;
  logic [10:0] stall_margin;       // time_left - ola_cnt
  logic        i_leave;

  assign blk = blocks[ola_cnt[8]];
  assign n = ola_cnt[7:0];
  assign emit_len = blk.close ? blk.m + 8'd64 : BLOCK_NEW[7:0];
  assign emit = n < emit_len;
  assign skip = blk.close && !emit;
  assign use_tail = emit && n < TAIL_LEN[7:0] && tail_valid[blk.ch];
  assign fifo_room = fifo_used != FIFO_WORDS;

  // Sample n of a block sits at I output position bitrev8(n).
  assign time_needed = {ola_cnt[10:8], bitrev8(n)};
  assign time_margin = time_written - time_needed;
  assign written = time_margin != '0 && !time_margin[10];

  // Spectrum reads of the engine have priority on port 1 of mem_reorder.
  assign ola_read = written && !spec_rd_en && (!emit || fifo_room) && (n != 8'd0 || seg_room) && !skip;
  assign ola_take = ola_read || (skip && written);

  assign reorder_r_en = spec_rd_en || ola_read;
  assign reorder_r_addr = spec_rd_en ? {1'b0, spec_read[8] ? spec_rd_k : bitrev8(spec_rd_k)}
                                     : {1'b1, ola_cnt[8] ? n : bitrev8(n)};

  // An I word would overwrite the word that overlap-add reads 256 words
  // earlier in the same order, so the engine waits until that read is issued.
  // The margin is counted in its own register instead of subtracted, because
  // eng_adv and the decisions behind it wait on this stall.
  assign i_leave = eng_adv && eng_out_valid && eng_out_type == PASS_I;
  assign ola_stall = eng_out_valid && eng_out_type == PASS_I && stall_margin[10:8] != 3'd0;

  always_ff @(posedge clk) begin
    if (eng_adv && eng_out_valid && eng_out_type == PASS_I && eng_out_pos == 8'd0) begin
      blocks[time_left[8]].ch <= eng_out_ch;
      blocks[time_left[8]].m <= eng_out_m;
      blocks[time_left[8]].close <= eng_out_close;
      blocks[time_left[8]].first <= eng_out_first;
    end
  end

  // OVERLAP-ADD PIPELINE
  logic        o1_v;
  logic        o1_emit;
  logic        o1_tail;
  logic [7:0]  o1_tail_addr;
  logic        o2_v;
  logic        o2_emit;
  logic        o2_tail;
  logic [7:0]  o2_tail_addr;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic        tail_w_fifo;
  logic [6:0]  fifo_slot;          // FIFO word of the next emitted sample
  logic [7:0]  fifo_written;       // FIFO words written, with wrap bit
  logic        drain_take;
  logic        drain_rd_req;
  logic [6:0]  drain_rd_addr;
  logic        drain_rd_grant;
  logic        seg_push;

  assign seg_push = ola_read && n == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_left <= '0;
      ola_cnt <= '0;
      stall_margin <= '0;
      tail_valid <= '0;
      fifo_used <= '0;
      o1_v <= 1'b0;
      o2_v <= 1'b0;
      tail_w_en <= 1'b0;
      fifo_slot <= '0;
      fifo_written <= '0;
    end else begin
      if (i_leave) begin
        time_left <= time_left + 11'd1;
      end
      if (ola_take) begin
        ola_cnt <= ola_cnt + 11'd1;
      end
      stall_margin <= stall_margin + {10'd0, i_leave} - {10'd0, ola_take};
      if (ola_take && n == 8'd255) begin
        tail_valid[blk.ch] <= !blk.close;
      end
      fifo_used <= fifo_used + {7'd0, ola_read && emit} - {7'd0, drain_take};
      o1_v <= ola_read;
      o2_v <= o1_v;
      tail_w_en <= o2_v;
      if (o2_v && o2_emit) begin
        fifo_slot <= fifo_slot + 7'd1;
      end
      if (tail_w_en && tail_w_fifo) begin
        fifo_written <= fifo_written + 8'd1;
      end
    end
  end

  assign sum_i = sat16(35'(signed'(reorder_cap[15:0])) + (o2_tail ? 35'(signed'(tail_cap[15:0])) : 35'sd0));
  assign sum_q = sat16(35'(signed'(reorder_cap[31:16])) + (o2_tail ? 35'(signed'(tail_cap[31:16])) : 35'sd0));

  always_ff @(posedge clk) begin
    o1_emit <= emit;
    o1_tail <= use_tail;
    o1_tail_addr <= {1'b0, blk.ch, n[5:0]};
    o2_emit <= o1_emit;
    o2_tail <= o1_tail;
    o2_tail_addr <= o1_tail_addr;
    tail_w_fifo <= o2_emit;
    tail_w_data <= {sum_q, sum_i};
    if (o2_emit) begin
      tail_w_addr <= {1'b1, fifo_slot};
    end else begin
      tail_w_addr <= o2_tail_addr;
    end
  end

  // Tail reads of overlap-add have priority on port 1 of mem_tail.
  assign drain_rd_grant = !(ola_read && use_tail);
  assign tail_r_en = (ola_read && use_tail) || (drain_rd_req && drain_rd_grant);
  assign tail_r_addr = (ola_read && use_tail) ? {1'b0, blk.ch, n[5:0]} : {1'b1, drain_rd_addr};

  // FIFO OUTPUT
  ola_drain u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .seg_push     (seg_push),
    .seg_ch       (blk.ch),
    .seg_first    (blk.first),
    .seg_len      (emit_len),
    .seg_room     (seg_room),
    .fifo_written (fifo_written),
    .take         (drain_take),
    .rd_req       (drain_rd_req),
    .rd_addr      (drain_rd_addr),
    .rd_grant     (drain_rd_grant),
    .rd_data      (tail_cap),
    .win_valid    (win_valid),
    .win_start    (win_start),
    .win_len      (win_len),
    .win_pop      (win_pop),
    .eqf_valid    (eqf_valid),
    .eqf_ready    (eqf_ready),
    .eqf_data     (eqf_data)
  );

  // ASSERTIONS
`ifndef SYNTHESIS
`ifndef __ICARUS__
  // Icarus does not parse concurrent assertions.
  logic [10:0] spec_margin;

  assign spec_margin = spec_written - {spec_read[10:8], bitrev8(spec_rd_k)};

  property spectrum_read_after_write;
    @(posedge clk) disable iff (!rst_n)
      spec_rd_en |-> spec_margin != '0 && !spec_margin[10];
  endproperty
  assert property (spectrum_read_after_write);

  property spectrum_read_order;
    @(posedge clk) disable iff (!rst_n)
      spec_rd_en |-> spec_rd_k == spec_read[7:0];
  endproperty
  assert property (spectrum_read_order);

  // A spectrum word is overwritten only after the inverse pass has read it.
  property spectrum_not_overwritten;
    @(posedge clk) disable iff (!rst_n)
      s4_v && s4_f |-> (spec_read + 11'd256 - spec_written) != 11'd0
                       && (spec_read + 11'd256 - spec_written) < 11'd1024;
  endproperty
  assert property (spectrum_not_overwritten);

  property time_half_not_overwritten;
    @(posedge clk) disable iff (!rst_n)
      s4_v && !s4_f |-> (ola_cnt + 11'd256 - time_written) != 11'd0
                        && (ola_cnt + 11'd256 - time_written) < 11'd1024;
  endproperty
  assert property (time_half_not_overwritten);

  property fifo_no_overflow;
    @(posedge clk) disable iff (!rst_n)
      fifo_used <= FIFO_WORDS;
  endproperty
  assert property (fifo_no_overflow);
`endif
`endif

endmodule
