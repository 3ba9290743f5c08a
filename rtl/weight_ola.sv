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
  input  logic [1:0]        win_gap,
  input  logic [1:0][15:0]  win_start,
  input  logic [1:0][15:0]  win_len,
  output logic [1:0]        win_pop,

  output logic              eqf_valid,
  input  logic              eqf_ready,
  output logic [EQIN_W-1:0] eqf_data
);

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
  //
  // The complex product takes four radix-4 Booth multipliers, which need no
  // adder on H in front of them. Stage 3 registers each product as a
  // carry-save pair, and stage 4 adds the pairs of Re and of Im. All sums are
  // modulo 2**33, which holds Re and Im with the rounding constant exactly.
  // Stage 4 keeps the two upper parts and the carry out of the 15 bits below
  // them, which the last stage adds.
  localparam int W = 33;             // product width
  localparam int ROWS = 9;           // eight Booth rows and the constant

  // -2**16 for every row whose sign bit is inverted
  function automatic logic [W-1:0] row_constant();
    logic [W-1:0] total;
    total = '0;
    for (int j = 0; j < 8; j++) begin
      total = total - ({{(W - 1){1'b0}}, 1'b1} << (16 + 2 * j));
    end
    return total;
  endfunction

  localparam logic [W-1:0] CONSTANT = row_constant();

  // Row j of m * y (or of -m * y) with its sign bit inverted, and above it the
  // bit that completes a negation
  function automatic logic [17:0] booth_row(input logic [15:0] m, input logic [16:0] y_padded,
                                            input int j, input logic negate);
    logic [2:0]  code;
    logic [16:0] magnitude;
    logic        negative;
    logic [16:0] bits;
    code = y_padded[2 * j +: 3];
    case (code)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = {m[15], m};
      3'b011, 3'b100: magnitude = {m, 1'b0};
      default: magnitude = '0;
    endcase
    negative = code != 3'b000 && code != 3'b111 && (code[2] ^ negate);
    bits = negative ? ~magnitude : magnitude;
    return {negative, ~bits[16], bits[15:0]};
  endfunction

  // Carry above sum
  function automatic logic [2*W-1:0] add3(input logic [W-1:0] a, input logic [W-1:0] b,
                                          input logic [W-1:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // 9 rows to 6, 4, 3 and 2. Vectors are packed side by side in one word,
  // because Icarus takes no part select of a packed array as a target.
  function automatic logic [2*W-1:0] reduce_rows(input logic [ROWS*W-1:0] rows);
    logic [6*W-1:0] level1;
    logic [4*W-1:0] level2;
    logic [3*W-1:0] level3;
    for (int g = 0; g < 3; g++) begin
      level1[2 * g * W +: 2 * W] = add3(rows[3 * g * W +: W], rows[(3 * g + 1) * W +: W],
                                        rows[(3 * g + 2) * W +: W]);
    end
    for (int g = 0; g < 2; g++) begin
      level2[2 * g * W +: 2 * W] = add3(level1[3 * g * W +: W], level1[(3 * g + 1) * W +: W],
                                        level1[(3 * g + 2) * W +: W]);
    end
    level3 = {level2[3 * W +: W], add3(level2[0 +: W], level2[W +: W], level2[2 * W +: W])};
    return add3(level3[0 +: W], level3[W +: W], level3[2 * W +: W]);
  endfunction

  // 4 to 3 and 2, then the two parts from bit 15 and the carry out of bits 14:0
  function automatic logic [36:0] split_partial(input logic [4*W-1:0] partial);
    logic [2*W-1:0] level5;
    logic [2*W-1:0] level6;
    logic           low_carry;
    level5 = add3(partial[0 +: W], partial[W +: W], partial[2 * W +: W]);
    level6 = add3(level5[0 +: W], level5[W +: W], partial[3 * W +: W]);
    low_carry = 1'(({1'b0, level6[14:0]} + {1'b0, level6[W +: 15]}) >> 15);
    return {level6[2 * W - 1:W + 15], level6[W - 1:15], low_carry};
  endfunction

  function automatic logic [15:0] sat18(input logic [17:0] v);
    if (v[17:15] == 3'b000 || v[17:15] == 3'b111) begin
      sat18 = v[15:0];
    end else begin
      sat18 = v[17] ? 16'h8000 : 16'h7fff;
    end
  endfunction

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
  logic [8*W-1:0] product_pairs;   // carry-save pair of each product
  logic        s3_v;
  logic        s3_f;
  logic [4*W-1:0] s3_re;
  logic [4*W-1:0] s3_im;
  logic [31:0] s3_x;
  logic        s4_v;
  logic        s4_f;
  logic [36:0] s4_re;              // two parts of Re from bit 15, and the carry into them
  logic [36:0] s4_im;
  logic [17:0] re_rounded;         // Re rounded and shifted right by 15
  logic [17:0] im_rounded;
  logic [31:0] s4_x;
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

  // PARTIAL PRODUCTS
  // Re takes hr*xr (p = 0) and -hi*xi (p = 1), Im takes hi*xr (p = 2) and
  // hr*xi (p = 3). The bit that completes the negation of row j goes into the
  // empty low bits of row j+1, and that of the last row into the constant row
  // at bit 14. Products 0 and 2 also carry the rounding constant 2**14 there.
  for (genvar p = 0; p < 4; p++) begin : g_product
    localparam logic NEGATE = p == 1;
    localparam logic ROUNDED = p == 0 || p == 2;

    logic [15:0]     multiplicand;
    logic [16:0]     y_padded;
    logic [ROWS*W-1:0] rows;

    assign multiplicand = (p == 0 || p == 3) ? s2_h[15:0] : s2_h[31:16];
    assign y_padded = {(p == 0 || p == 2) ? s2_x[15:0] : s2_x[31:16], 1'b0};

    always_comb begin
      logic        carry;
      logic [17:0] row;
      carry = 1'b0;
      for (int j = 0; j < 8; j++) begin
        row = booth_row(multiplicand, y_padded, j, NEGATE);
        rows[j * W +: W] = (W'(row[16:0]) << (2 * j)) | ((W'(carry) << (2 * j)) >> 2);
        carry = row[17];
      end
      rows[8 * W +: W] = {CONSTANT[W-1:16], ROUNDED ? {carry, !carry} : {1'b0, carry}, 14'd0};
    end

    assign product_pairs[2 * p * W +: 2 * W] = reduce_rows(rows);
  end

  assign re_rounded = s4_re[36:19] + s4_re[18:1] + {17'd0, s4_re[0]};
  assign im_rounded = s4_im[36:19] + s4_im[18:1] + {17'd0, s4_im[0]};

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
    s3_re <= product_pairs[0 +: 4 * W];
    s3_im <= product_pairs[4 * W +: 4 * W];
    s3_x <= s2_x;

    s4_f <= s3_f;
    s4_re <= split_partial(s3_re);
    s4_im <= split_partial(s3_im);
    s4_x <= s3_x;

    if (s4_f) begin
      reorder_w_data <= {sat18(im_rounded), sat18(re_rounded)};
    end else begin
      reorder_w_data <= s4_x;
    end
    if (s4_f) begin
      reorder_w_addr <= {1'b0, spec_slot[8] ? bitrev8(spec_slot[7:0]) : spec_slot[7:0]};
    end else begin
      reorder_w_addr <= {1'b1, time_slot[8] ? bitrev8(time_slot[7:0]) : time_slot[7:0]};
    end
  end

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

  // Word of ola_cnt: written, emitted, skipped, added to the tail
  function automatic logic [3:0] word_flags(input logic ch, input logic [7:0] m, input logic close,
                                            input logic [10:0] count, input logic [10:0] written_count,
                                            input logic [1:0] tails);
    logic [7:0]  index;
    logic [7:0]  length;
    logic        in_block;
    logic [10:0] margin;
    index = count[7:0];
    length = close ? m + 8'd64 : BLOCK_NEW[7:0];
    in_block = index < length;
    margin = written_count - {count[10:8], bitrev8(index)};
    return {margin != '0 && !margin[10], in_block, close && !in_block,
            in_block && index < TAIL_LEN[7:0] && tails[ch]};
  endfunction

  block_t      blk;
  block_t      blk_next;           // block of ola_next
  logic [7:0]  n;
  logic [7:0]  emit_len;
  logic        emit;
  logic        skip;
  logic        written;
  logic        use_tail;
  logic [10:0] ola_next;
  logic [1:0]  tail_after;         // tail_valid once the word of ola_cnt is taken
  logic [3:0]  flags_stay;
  logic [3:0]  flags_move;
  logic        fifo_room;
  logic        seg_room;
  logic        ola_take;
  logic        ola_read;
  logic [10:0] stall_margin;       // time_left - ola_cnt
  logic [10:0] margin_up;
  logic [10:0] margin_down;
  logic        i_leave;

  assign blk = blocks[ola_cnt[8]];
  assign n = ola_cnt[7:0];
  assign emit_len = blk.close ? blk.m + 8'd64 : BLOCK_NEW[7:0];

  // WORD FLAGS
  // The flags of the word of ola_cnt are registered, computed a cycle ahead
  // for the word that ola_cnt will hold. Their time_written is a cycle old,
  // which can only delay a read. A block's entry in blocks is written when its
  // first I word leaves, several cycles before any of its words is written.
  // Sample n of a block sits at I output position bitrev8(n).
  assign ola_next = ola_cnt + 11'd1;

  always_comb begin
    tail_after = tail_valid;
    if (n == 8'd255) begin
      tail_after[blk.ch] = !blk.close;
    end
  end

  assign blk_next = blocks[ola_next[8]];
  assign flags_stay = word_flags(blk.ch, blk.m, blk.close, ola_cnt, time_written, tail_valid);
  assign flags_move = word_flags(blk_next.ch, blk_next.m, blk_next.close, ola_next, time_written, tail_after);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {written, emit, skip, use_tail} <= '0;
    end else begin
      {written, emit, skip, use_tail} <= ola_take ? flags_move : flags_stay;
    end
  end

  // Spectrum reads of the engine have priority on port 1 of mem_reorder.
  assign ola_read = written && !spec_rd_en && (!emit || fifo_room) && (n != 8'd0 || seg_room) && !skip;
  assign ola_take = ola_read || (skip && written);

  assign reorder_r_en = spec_rd_en || ola_read;
  assign reorder_r_addr = spec_rd_en ? {1'b0, spec_read[8] ? spec_rd_k : bitrev8(spec_rd_k)}
                                     : {1'b1, ola_cnt[8] ? n : bitrev8(n)};

  // An I word would overwrite the word that overlap-add reads 256 words
  // earlier in the same order, so the engine waits until that read is issued.
  // The margin is counted in its own register instead of subtracted, because
  // eng_adv and the decisions behind it wait on this stall. Both of its next
  // values are formed ahead, so eng_adv and ola_take only select one.
  assign i_leave = eng_adv && eng_out_valid && eng_out_type == PASS_I;
  assign ola_stall = eng_out_valid && eng_out_type == PASS_I && stall_margin[10:8] != 3'd0;
  assign margin_up = stall_margin + 11'd1;
  assign margin_down = stall_margin - 11'd1;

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
      if (i_leave && !ola_take) begin
        stall_margin <= margin_up;
      end else if (ola_take && !i_leave) begin
        stall_margin <= margin_down;
      end
      if (ola_take && n == 8'd255) begin
        tail_valid[blk.ch] <= !blk.close;
      end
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
    .seg_close    (blk.close),
    .seg_first    (blk.first),
    .seg_len      (emit_len),
    .seg_room     (seg_room),
    .fifo_written (fifo_written),
    .reserve      (ola_read && emit),
    .fifo_room    (fifo_room),
    .rd_req       (drain_rd_req),
    .rd_addr      (drain_rd_addr),
    .rd_grant     (drain_rd_grant),
    .rd_data      (tail_cap),
    .win_valid    (win_valid),
    .win_gap      (win_gap),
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
`endif
`endif

endmodule
