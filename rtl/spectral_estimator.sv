// Bin power averages of estimation blocks, kept in mem_avg for the notch designer.
module spectral_estimator
  import grackle_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             eng_adv,
  input  logic             eng_out_valid,
  input  logic [2:0]       eng_out_type,
  input  logic             eng_out_ch,
  input  logic [7:0]       eng_out_pos,
  input  logic [31:0]      eng_out_data,

  output logic             nd_pass_req,
  output logic [2:0]       nd_pass_type,
  output logic             nd_pass_ch,
  input  logic             nd_pass_start,
  output logic             nd_src_valid,
  output logic [31:0]      nd_src_data,
  input  logic             nd_src_take,

  input  logic [1:0]       gap_end,
  input  logic [1:0]       e_pending,
  input  logic [1:0]       fclose_done,
  input  logic [1:0]       eblk_lost,      // last estimation block read had samples overwritten
  output logic [1:0]       upd_resolved,
  output logic [1:0]       gap_lead,

  output logic             resp_wr_en,
  output logic [8:0]       resp_wr_addr,
  output logic [31:0]      resp_wr_data,
  output logic [1:0]       resp_valid,
  output logic [1:0]       resp_shown,

  input  logic [1:0][11:0] thresh,
  input  logic [1:0][7:0]  min_count,

  input  logic             avg_rd_req,
  input  logic [8:0]       avg_rd_addr,
  output logic             avg_rd_ack,
  output logic [31:0]      avg_rd_data,

  output logic [1:0][7:0]  est_count,
  output logic [1:0][15:0] upd_done_cnt,
  output logic [1:0][15:0] upd_skip_cnt,
  output logic [1:0][31:0] upd_cycles,
  output logic [1:0][8:0]  notched
);

  // BUS REGISTER
  // The engine's output word is registered before any decision is taken on it, because the
  // engine drives it late in the cycle. The designer works from the same register.
  logic        bus_take;
  logic [2:0]  bus_type;
  logic        bus_ch;
  logic [7:0]  bus_pos;
  logic [31:0] bus_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_take <= 1'b0;
    end else begin
      bus_take <= eng_adv && eng_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_type <= eng_out_type;
    bus_ch <= eng_out_ch;
    bus_pos <= eng_out_pos;
    bus_data <= eng_out_data;
  end

  // BUS DECODE
  logic [7:0]  bus_bin;
  logic [8:0]  bus_addr;
  logic        bus_tap_bin;
  logic [1:0]  upd_active;
  logic        est_word;
  logic        tap_word;
  logic [15:0] window_weight;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bus_bin[i] = bus_pos[7 - i];
    end
  end

  assign bus_addr = {bus_ch, bus_bin};
  assign bus_tap_bin = !bus_bin[7] && (!bus_bin[6] || bus_bin[5:0] == 6'd0);

  // Blocks of a channel whose update is running belong to the next gap. They are dropped,
  // because words 0 to 64 of the channel hold taps and the count is cleared at the end. The
  // choice is made for the whole block as its first word leaves the engine, since an update
  // can end while a block is in the pipeline but never starts then. A block whose unread
  // samples were overwritten during its pass is dropped too; the framer flags it before the
  // block's first word leaves, because the pipeline latency is longer than the pass.
  logic [1:0] block_taken;     // current E block of the channel is accumulated

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_taken <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (eng_out_valid && eng_out_type == PASS_E && eng_out_ch == c[0] && eng_out_pos == 8'd0) begin
          block_taken[c] <= !upd_active[c] && !eblk_lost[c];
        end
      end
    end
  end

  assign est_word = bus_take && bus_type == PASS_E && block_taken[bus_ch];
  assign tap_word = bus_take && bus_type == PASS_NI && upd_active[bus_ch] && bus_tap_bin;

  window_rom u_window_rom (
    .index  (bus_bin[6:0]),
    .weight (window_weight)
  );

  // BLOCK COUNT
  logic [1:0] block_done;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      block_done[c] = est_word && bus_ch == c[0] && bus_pos == 8'd255;
    end
  end

  logic [1:0] count_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_count <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (count_clear[c]) begin
          est_count[c] <= 8'd0;
        end else if (block_done[c] && est_count[c] != 8'd255) begin
          est_count[c] <= est_count[c] + 8'd1;
        end
      end
    end
  end

  // WORD REGISTER
  // Two squarers serve both kinds of word. A power word needs |Xr| and |Xi|. A tap needs two
  // products h*w, each formed in its own cycle as ((h+w)**2 - (h-w)**2) / 4. This works because
  // tap positions (multiples of 4, and 2) are at least two words apart.
  typedef enum logic [1:0] {
    POWER,
    TAP_RE,
    TAP_IM
  } kind_t;

  logic               s0_valid;
  kind_t              s0_kind;
  logic               s0_first;
  logic [8:0]         s0_addr;
  logic [31:0]        s0_data;
  logic [15:0]        s0_left_b;
  logic [15:0]        s0_weight;   // 0 for a power word

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= est_word || tap_word;
    end
  end

  always_ff @(posedge clk) begin
    if (est_word) begin
      s0_kind <= POWER;
    end else begin
      s0_kind <= TAP_RE;
    end
    s0_first <= est_count[bus_ch] == 8'd0;
    s0_addr <= bus_addr;
    s0_data <= bus_data;
    s0_left_b <= est_word ? bus_data[31:16] : bus_data[15:0];
    s0_weight <= est_word ? 16'd0 : window_weight;
  end

  // SQUARER OPERANDS
  // The select of the operand multiplexers is registered, in one copy for each squarer and
  // one for the hold enables, because together they are some 90 loads. Each copy feeds back
  // its own value, so that synthesis does not merge the copies. A magnitude is formed as the ones' complement of a negative
  // sum, and the squarer adds the missing one, so that stage 1 holds a single carry chain.
  logic               s1_valid;
  kind_t              s1_kind;
  logic               s1_first;
  logic [8:0]         s1_addr;
  logic [15:0]        s1_root_a;
  logic [15:0]        s1_root_b;
  logic               s1_negative_a;
  logic               s1_negative_b;
  logic signed [15:0] s1_held_im;
  logic signed [15:0] s1_held_weight;
  logic               second_half;     // stage 1 holds the second half of a tap
  logic               select_a;        // copies of second_half
  logic               select_b;
  logic signed [16:0] left_a;
  logic signed [16:0] left_b;
  logic signed [16:0] right_a;
  logic signed [16:0] right_b;
  logic signed [16:0] sum_a;
  logic signed [16:0] difference_b;
  logic               tap_first;

  assign tap_first = s0_valid && s0_kind == TAP_RE;

  always_comb begin
    if (select_a) begin
      left_a = 17'(s1_held_im);
      right_a = 17'(s1_held_weight);
    end else begin
      left_a = 17'($signed(s0_data[15:0]));
      right_a = 17'(s0_weight);
    end
    if (select_b) begin
      left_b = 17'(s1_held_im);
      right_b = 17'(s1_held_weight);
    end else begin
      left_b = 17'($signed(s0_left_b));
      right_b = 17'(s0_weight);
    end
  end

  assign sum_a = left_a + right_a;
  assign difference_b = left_b - right_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      second_half <= 1'b0;
      select_a <= 1'b0;
      select_b <= 1'b0;
    end else begin
      s1_valid <= s0_valid || second_half;
      second_half <= tap_first && !second_half;
      select_a <= tap_first && !select_a;
      select_b <= tap_first && !select_b;
    end
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      s1_kind <= TAP_IM;
    end else begin
      s1_kind <= s0_kind;
    end
    if (!second_half) begin
      s1_first <= s0_first;
      s1_addr <= s0_addr;
      s1_held_im <= s0_data[31:16];
      s1_held_weight <= s0_weight;
    end
    s1_root_a <= sum_a[15:0] ^ {16{sum_a[16]}};
    s1_root_b <= difference_b[15:0] ^ {16{difference_b[16]}};
    s1_negative_a <= sum_a[16];
    s1_negative_b <= difference_b[16];
  end

  // SQUARES
  logic        s2_valid;
  kind_t       s2_kind;
  logic        s2_first;
  logic [8:0]  s2_addr;
  logic        s3_valid;
  kind_t       s3_kind;
  logic        s3_first;
  logic [8:0]  s3_addr;
  logic [31:0] square_a;
  logic [31:0] square_b;
  logic [31:0] s3_square_a;
  logic [31:0] s3_square_b;

  squarer u_squarer_a (
    .clk       (clk),
    .value     (s1_root_a),
    .increment (s1_negative_a),
    .square    (square_a)
  );

  squarer u_squarer_b (
    .clk       (clk),
    .value     (s1_root_b),
    .increment (s1_negative_b),
    .square    (square_b)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_first <= s1_first;
    s2_addr <= s1_addr;
    s3_kind <= s2_kind;
    s3_first <= s2_first;
    s3_addr <= s2_addr;
    s3_square_a <= square_a;
    s3_square_b <= square_b;
  end

  // POWER AND TAP ROUNDING
  // rsh(h*w, 15) is (square_a - square_b + 2**16) >> 17. A tap never leaves 16 bits
  // (|h*w| < 2**30 with w <= 32767), so it needs no clamp.
  logic        s4_valid;
  logic        s4_power;
  logic        s4_first;
  logic [8:0]  s4_addr;
  logic [31:0] s4_data;
  logic [32:0] power_sum;
  logic [33:0] product_round;
  logic [15:0] tap_re;

  assign power_sum = {1'b0, s3_square_a} + {1'b0, s3_square_b};
  assign product_round = {2'b00, s3_square_a} - {2'b00, s3_square_b} + 34'd65536;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && s3_kind != TAP_RE;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_kind == TAP_RE) begin
      tap_re <= product_round[32:17];
    end
    s4_power <= s3_kind == POWER;
    s4_first <= s3_first;
    s4_addr <= s3_addr;
    if (s3_kind == POWER) begin
      s4_data <= {3'd0, power_sum[32:4]};
    end else begin
      s4_data <= {product_round[32:17], tap_re};
    end
  end

  // SATURATING SUM
  logic [31:0] avg_data;
  logic [32:0] sum;
  logic        wr_en;
  logic        wr_power;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;

  assign sum = {1'b0, avg_data} + {1'b0, s4_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_power <= s4_power;
    wr_addr <= s4_addr;
    if (!s4_power || s4_first) begin
      wr_data <= s4_data;
    end else if (sum[32]) begin
      wr_data <= 32'hffff_ffff;
    end else begin
      wr_data <= sum[31:0];
    end
  end

  // BLOCK SUMS
  // The designer's first floor pass would read back exactly the words of the last block when
  // all 256 of them were written, so their sum is kept as they go to the macro. Bin 255 is
  // the last word of every block. A tap write of the channel leaves the sum unusable until
  // a whole block follows.
  logic [1:0][39:0] block_sum;
  logic [1:0][8:0]  block_words;
  logic [1:0]       mean_valid;
  logic [1:0][31:0] block_mean;
  logic [1:0]       sum_write;
  logic [1:0]       block_end;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sum_write[c] = wr_en && wr_addr[8] == c[0];
      block_end[c] = sum_write[c] && wr_power && wr_addr[7:0] == 8'd255;
      block_mean[c] = block_sum[c][39:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_words <= '0;
      mean_valid <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (block_end[c] || (sum_write[c] && !wr_power)) begin
          block_words[c] <= 9'd0;
        end else if (sum_write[c] && !block_words[c][8]) begin
          block_words[c] <= block_words[c] + 9'd1;
        end
        if (sum_write[c]) begin
          mean_valid[c] <= block_end[c] && block_words[c] == 9'd255;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (sum_write[c] && wr_power) begin
        block_sum[c] <= (block_words[c] == 9'd0 ? 40'd0 : block_sum[c]) + {8'd0, wr_data};
      end
    end
  end

  // A word arriving while a tap's second half holds stage 1 would be lost.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(second_half && s0_valid));
    end
  end

  // PIPELINE OCCUPANCY
  logic [1:0] pipe_busy;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pipe_busy[c] = ((est_word || tap_word) && bus_ch == c[0])
                  || (s0_valid && s0_addr[8] == c[0])
                  || (s1_valid && s1_addr[8] == c[0])
                  || (s2_valid && s2_addr[8] == c[0])
                  || (s3_valid && s3_addr[8] == c[0])
                  || (s4_valid && s4_addr[8] == c[0])
                  || (wr_en && wr_addr[8] == c[0]);
    end
  end

  // READ PORT ARBITRATION
  // Port 1 is driven straight from registers, because the macro samples its select and
  // address early in the cycle. Each read is therefore chosen a cycle ahead. A power read is
  // chosen while its word is in stage 1 and reaches the macro in stage 2. The designer's
  // feed comes next, then the average window.
  logic       power_next;
  logic       design_req;
  logic [8:0] design_addr;
  logic       design_grant;
  logic       window_want;
  logic       window_hit;
  logic       window_read;
  logic       window_wait1;
  logic       window_wait2;
  logic       window_wait3;
  logic       rd_en;
  logic [8:0] rd_addr;

  assign power_next = s1_valid && s1_kind == POWER;
  assign design_grant = design_req && !power_next;

  // A window read must not reach the macro together with a write of its word, for which the
  // macro gives no defined result, nor ahead of one still in flight. A word in the write
  // stage is in the macro before the read.
  assign window_hit = ((est_word || tap_word) && bus_addr == avg_rd_addr)
                   || (s0_valid && s0_addr == avg_rd_addr)
                   || (s1_valid && s1_addr == avg_rd_addr)
                   || (s2_valid && s2_addr == avg_rd_addr)
                   || (s3_valid && s3_addr == avg_rd_addr)
                   || (s4_valid && s4_addr == avg_rd_addr);
  assign window_want = avg_rd_req && !avg_rd_ack && !window_wait1 && !window_wait2 && !window_wait3;
  assign window_read = window_want && !power_next && !design_req && !window_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= power_next || design_req || window_read;
    end
  end

  always_ff @(posedge clk) begin
    if (power_next) begin
      rd_addr <= s1_addr;
    end else if (design_req) begin
      rd_addr <= design_addr;
    end else begin
      rd_addr <= avg_rd_addr;
    end
  end

  // PORT 0
  // Writes go first, and the designer's floor reads take the cycles between them. The port
  // is driven from registers, chosen a cycle ahead as on port 1.
  logic       floor_req;
  logic [8:0] floor_addr;
  logic       floor_grant;
  logic       p0_en;
  logic [8:0] p0_addr;

  assign floor_grant = floor_req && !s4_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_en <= 1'b0;
    end else begin
      p0_en <= s4_valid || floor_req;
    end
  end

  always_ff @(posedge clk) begin
    p0_addr <= s4_valid ? s4_addr : floor_addr;
  end

  // AVERAGE MEMORY
  logic [31:0] rd_data;
  logic [31:0] p0_rdata;
  logic [31:0] floor_data;

  sram_512x32 mem_avg (
    .clk      (clk),
    .p0_en    (p0_en),
    .p0_we    (wr_en),
    .p0_addr  (p0_addr),
    .p0_wdata (wr_data),
    .p0_rdata (p0_rdata),
    .p1_en    (rd_en),
    .p1_addr  (rd_addr),
    .p1_rdata (rd_data)
  );

  // Read data is captured straight from the macro pins.
  always_ff @(posedge clk) begin
    avg_data <= rd_data;
    floor_data <= p0_rdata;
  end

  // AVERAGE WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_wait1 <= 1'b0;
      window_wait2 <= 1'b0;
      window_wait3 <= 1'b0;
      avg_rd_ack <= 1'b0;
    end else begin
      window_wait1 <= window_read;
      window_wait2 <= window_wait1;
      window_wait3 <= window_wait2;
      if (window_wait3) begin
        avg_rd_ack <= 1'b1;
      end else if (!avg_rd_req) begin
        avg_rd_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_wait3) begin
      avg_rd_data <= avg_data;
    end
  end

  // NOTCH DESIGNER
  notch_designer u_notch_designer (
    .clk           (clk),
    .rst_n         (rst_n),
    .bus_take      (bus_take),
    .bus_type      (bus_type),
    .bus_ch        (bus_ch),
    .bus_pos       (bus_pos),
    .bus_data      (bus_data),
    .nd_pass_req   (nd_pass_req),
    .nd_pass_type  (nd_pass_type),
    .nd_pass_ch    (nd_pass_ch),
    .nd_pass_start (nd_pass_start),
    .nd_src_valid  (nd_src_valid),
    .nd_src_data   (nd_src_data),
    .nd_src_take   (nd_src_take),
    .gap_end       (gap_end),
    .e_pending     (e_pending),
    .fclose_done   (fclose_done),
    .upd_resolved  (upd_resolved),
    .gap_lead      (gap_lead),
    .resp_wr_en    (resp_wr_en),
    .resp_wr_addr  (resp_wr_addr),
    .resp_wr_data  (resp_wr_data),
    .resp_valid    (resp_valid),
    .resp_shown    (resp_shown),
    .thresh        (thresh),
    .min_count     (min_count),
    .est_count     (est_count),
    .block_done    (block_done),
    .pipe_busy     (pipe_busy),
    .mean_valid    (mean_valid),
    .block_mean    (block_mean),
    .count_clear   (count_clear),
    .upd_active    (upd_active),
    .rd_req        (design_req),
    .rd_addr       (design_addr),
    .rd_grant      (design_grant),
    .rd_data       (avg_data),
    .floor_req     (floor_req),
    .floor_addr    (floor_addr),
    .floor_grant   (floor_grant),
    .floor_data    (floor_data),
    .upd_done_cnt  (upd_done_cnt),
    .upd_skip_cnt  (upd_skip_cnt),
    .upd_cycles    (upd_cycles),
    .notched       (notched)
  );

endmodule
