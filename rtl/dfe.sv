// Decision-feedback equalizer of both channels and the soft symbol port.
module dfe
  import grackle_pkg::*;
#(
  parameter int FF_TAPS = 6
) (
  input  logic                hclk,
  input  logic                hrst_n,
  input  logic                qclk,
  input  logic                qrst_n,
  input  logic                scan_en,

  input  logic                eqf_valid,
  output logic                eqf_ready,
  input  logic [EQIN_W-1:0]   eqf_data,

  output logic                symf_w_valid,
  input  logic                symf_w_ready,
  output logic [SYM_W-1:0]    symf_w_data,
  input  logic                symf_r_valid,
  output logic                symf_r_ready,
  input  logic [SYM_W-1:0]    symf_r_data,

  output logic                sym_valid,
  input  logic                sym_ready,
  output logic [SYM_W-1:0]    sym_data,

  input  logic [1:0][31:0]    eq_cfg,
  input  logic [1:0][15:0]    eq_scale,
  output logic                pre_ch,
  output logic [4:0]          pre_idx,
  input  logic [7:0]          pre_code,

  input  logic                perf_clear,
  output logic [31:0]         perf_syms,
  output logic [31:0]         perf_scyc
);

  localparam int PREAMBLE_MAX = 32;

  // SAMPLE PAIRING
  logic              in_take;
  logic [31:0]       in_sample;
  logic              in_ch;
  logic              in_first;
  logic              in_last;

  logic [1:0]        active;                 // inside a burst
  logic [1:0]        hold_valid;             // on-time sample waiting for its partner
  logic [1:0][31:0]  hold_sample;
  logic [1:0]        hold_first;
  logic [1:0]        pair_valid;             // whole symbol waiting for a slot
  logic [1:0][31:0]  pair_early;
  logic [1:0][31:0]  pair_late;
  logic [1:0]        pair_first;
  logic [1:0]        pair_last;

  assign in_sample = eqf_data[31:0];
  assign in_ch = eqf_data[32];
  assign in_first = eqf_data[33];
  assign in_last = eqf_data[34];

  // A channel with both its symbol and its next on-time sample waiting holds only its own samples back.
  assign eqf_ready = !(hold_valid[in_ch] && pair_valid[in_ch]);
  assign in_take = eqf_valid && eqf_ready;

  logic              accept;
  logic              accept_ch;

  for (genvar ch = 0; ch < 2; ch++) begin : g_pairing
    logic mine;
    logic opens;
    logic completes;

    // A first sample always opens a symbol. Samples outside a burst, as after a reset, are dropped.
    assign mine = in_take && in_ch == 1'(ch);
    assign completes = mine && hold_valid[ch] && !in_first;
    assign opens = mine && (in_first || (!hold_valid[ch] && active[ch]));

    always_ff @(posedge hclk or negedge hrst_n) begin
      if (!hrst_n) begin
        active[ch] <= 1'b0;
        hold_valid[ch] <= 1'b0;
        pair_valid[ch] <= 1'b0;
      end else begin
        if (mine && in_first) begin
          active[ch] <= 1'b1;
        end else if (completes && in_last) begin
          active[ch] <= 1'b0;
        end

        if (opens) begin
          hold_valid[ch] <= 1'b1;
        end else if (completes) begin
          hold_valid[ch] <= 1'b0;
        end

        if (completes) begin
          pair_valid[ch] <= 1'b1;
        end else if (accept && accept_ch == 1'(ch)) begin
          pair_valid[ch] <= 1'b0;
        end
      end
    end

    always_ff @(posedge hclk) begin
      if (opens) begin
        hold_sample[ch] <= in_sample;
        hold_first[ch] <= in_first;
      end
      if (completes) begin
        pair_early[ch] <= hold_sample[ch];
        pair_late[ch] <= in_sample;
        pair_first[ch] <= hold_first[ch];
        pair_last[ch] <= in_last;
      end
    end
  end

  // SLOT CONTROL
  // A symbol takes three cycles: filter products (A), sum, slicer and error (B), update products
  // (C). The next symbol is accepted in C, so its A follows at once. The feedforward step of a
  // training slot is formed from its update products in the cycle after C and held for the
  // channel, and it is added to the coefficients in cycle B of the channel's next symbol.
  logic              stage_a;
  logic              stage_b;
  logic              stage_c;
  logic              slot_ch;
  logic              slicer_ch;              // slot channel again, for cycle B only
  logic [1:0]        history_shift;          // cycle B, one bit a channel
  logic              slot_train;
  logic              slot_first;
  logic              slot_last;
  logic [1:0]        constellation;
  logic [4:0]        mu_fb;
  logic              form_valid;             // a training slot's step is formed in this cycle
  logic              form_ch;
  logic [4:0]        form_mu;
  logic [1:0]        pending;                // a held step waits for the channel's next symbol

  logic [1:0]        reserved;               // symbols accepted and not yet in the symbol FIFO
  logic              last_ch;
  logic [1:0][5:0]   symbol_count;

  logic              free;
  logic              accept_first;
  logic              accept_train;
  logic [5:0]        accept_index;
  logic [5:0]        preamble_length;
  logic [31:0]       accept_cfg;
  logic [31:0]       slot_cfg;
  logic [1:0]        clear;
  logic              written;
  logic              load_error;             // cycle B of a training slot
  logic              update_train;           // cycle C of a training slot
  logic              accept_stepped;         // accepted in the update cycle of its own channel
  logic [1:0]        add_load;

  assign free = !stage_a && !stage_b;

  // A first symbol clears its channel's state at the same edge at which the C slot of the
  // channel's previous symbol ends, after that slot has read it. A step formed from that slot
  // is dropped.
  for (genvar ch = 0; ch < 2; ch++) begin : g_clear
    assign clear[ch] = accept && accept_first && accept_ch == 1'(ch);
    assign add_load[ch] = history_shift[ch] && pending[ch];
  end

  assign accept = free && (reserved != 2'd2) && (pair_valid != 2'b00);
  assign accept_ch = (pair_valid == 2'b11) ? !last_ch : pair_valid[1];
  assign accept_first = pair_first[accept_ch];
  assign accept_index = accept_first ? 6'd0 : symbol_count[accept_ch];
  assign accept_cfg = eq_cfg[accept_ch];
  assign preamble_length = (accept_cfg[21:16] > 6'(PREAMBLE_MAX)) ? 6'(PREAMBLE_MAX) : accept_cfg[21:16];
  assign accept_train = accept_index < preamble_length;
  assign slot_cfg = eq_cfg[slot_ch];
  assign load_error = stage_b && slot_train;
  assign update_train = stage_c && slot_train;
  assign accept_stepped = update_train && slot_ch == accept_ch;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      stage_a <= 1'b0;
      stage_b <= 1'b0;
      stage_c <= 1'b0;
      form_valid <= 1'b0;
      pending <= 2'b00;
      reserved <= 2'd0;
      last_ch <= 1'b0;
      symbol_count <= '0;
    end else begin
      stage_a <= accept;
      stage_b <= stage_a;
      stage_c <= stage_b;
      form_valid <= update_train && !clear[slot_ch];
      reserved <= reserved + 2'(accept) - 2'(written);

      for (int ch = 0; ch < 2; ch++) begin
        if (clear[ch]) begin
          pending[ch] <= 1'b0;
        end else if (form_valid && form_ch == 1'(ch)) begin
          pending[ch] <= 1'b1;
        end else if (add_load[ch]) begin
          pending[ch] <= 1'b0;
        end
      end

      if (accept) begin
        last_ch <= accept_ch;
        symbol_count[accept_ch] <= (accept_index == 6'(PREAMBLE_MAX)) ? accept_index : accept_index + 6'd1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      slot_ch <= accept_ch;
      slot_train <= accept_train;
      slot_first <= accept_first;
      slot_last <= pair_last[accept_ch];
      constellation <= accept_cfg[1:0];
      mu_fb <= accept_cfg[14:10];
      pre_ch <= accept_ch;
      pre_idx <= accept_index[4:0];
    end
    if (stage_a) begin
      slicer_ch <= slot_ch;
    end
    history_shift <= stage_a ? {slot_ch, !slot_ch} : 2'b00;
    if (stage_c) begin
      form_ch <= slot_ch;
      form_mu <= slot_cfg[8:4];
    end
  end

  // CLOCK GATES
  logic [1:0]        sample_load;
  logic [1:0]        coef_load;
  logic [1:0]        feedback_load;
  logic [1:0]        step_load;
  logic [1:0]        sample_clk;
  logic [1:0]        coef_clk;
  logic [1:0]        feedback_clk;
  logic [1:0]        step_clk;
  logic              product_clk;
  logic              operand_clk;
  logic              weight_clk;
  logic              filter_clk;

  for (genvar ch = 0; ch < 2; ch++) begin : g_gate
    assign sample_load[ch] = accept && accept_ch == 1'(ch);
    assign coef_load[ch] = clear[ch] || add_load[ch];
    assign feedback_load[ch] = clear[ch] || (update_train && slot_ch == 1'(ch));
    assign step_load[ch] = form_valid && form_ch == 1'(ch);

    clock_gate u_sample_gate (
      .clk     (hclk),
      .en      (sample_load[ch]),
      .test_en (scan_en),
      .gclk    (sample_clk[ch])
    );

    clock_gate u_coef_gate (
      .clk     (hclk),
      .en      (coef_load[ch]),
      .test_en (scan_en),
      .gclk    (coef_clk[ch])
    );

    clock_gate u_feedback_gate (
      .clk     (hclk),
      .en      (feedback_load[ch]),
      .test_en (scan_en),
      .gclk    (feedback_clk[ch])
    );

    clock_gate u_step_gate (
      .clk     (hclk),
      .en      (step_load[ch]),
      .test_en (scan_en),
      .gclk    (step_clk[ch])
    );
  end

  clock_gate u_operand_gate (
    .clk     (hclk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  clock_gate u_weight_gate (
    .clk     (hclk),
    .en      (accept || load_error),
    .test_en (scan_en),
    .gclk    (weight_clk)
  );

  clock_gate u_product_gate (
    .clk     (hclk),
    .en      (stage_a || update_train),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  clock_gate u_filter_gate (
    .clk     (hclk),
    .en      (stage_a),
    .test_en (scan_en),
    .gclk    (filter_clk)
  );

  // ERROR
  // The error goes straight into the operand registers of the taps and the feedback units.
  logic signed [15:0] new_error_re;
  logic signed [15:0] new_error_im;

  // FEEDFORWARD TAPS
  logic [31:0]        accept_late;
  logic [31:0]        accept_early;
  logic signed [15:0] feed_re [FF_TAPS];
  logic signed [15:0] feed_im [FF_TAPS];
  logic signed [15:0] pass_re [FF_TAPS];
  logic signed [15:0] pass_im [FF_TAPS];
  logic signed [32:0] product_re [FF_TAPS];
  logic signed [32:0] product_im [FF_TAPS];

  // x[0] is the late sample and x[1] the on-time one. A first symbol starts from an empty line.
  assign accept_late = pair_late[accept_ch];
  assign accept_early = pair_early[accept_ch];
  assign feed_re[0] = accept_late[15:0];
  assign feed_im[0] = accept_late[31:16];
  assign feed_re[1] = accept_early[15:0];
  assign feed_im[1] = accept_early[31:16];

  for (genvar i = 0; i < FF_TAPS; i++) begin : g_tap
    if (i >= 2) begin : g_feed
      assign feed_re[i] = accept_first ? 16'sd0 : pass_re[i-2];
      assign feed_im[i] = accept_first ? 16'sd0 : pass_im[i-2];
    end

    dfe_tap #(
      .INIT_RE ((i == 1) ? 16'sd16384 : 16'sd0)
    ) u_tap (
      .sample_clk   (sample_clk),
      .coef_clk     (coef_clk),
      .step_clk     (step_clk),
      .product_clk  (product_clk),
      .operand_clk  (operand_clk),
      .weight_clk   (weight_clk),
      .shift_ch     (accept_ch),
      .feed_re      (feed_re[i]),
      .feed_im      (feed_im[i]),
      .pass_re      (pass_re[i]),
      .pass_im      (pass_im[i]),
      .accept_first (accept_first),
      .load_error   (stage_b),
      .err_re       (new_error_re),
      .err_im       (new_error_im),
      .clear        (clear),
      .mu           (form_mu),
      .product_re   (product_re[i]),
      .product_im   (product_im[i])
    );
  end

  // FEEDBACK TAPS
  logic [1:0][24:0]   rest_re;
  logic [1:0][24:0]   rest_im;
  logic signed [4:0]  newest_re;
  logic signed [4:0]  newest_im;
  logic signed [4:0]  level_re;
  logic signed [4:0]  level_im;
  logic [20:0]        term_re_a;
  logic [20:0]        term_re_b;
  logic [20:0]        term_im_a;
  logic [20:0]        term_im_b;
  logic [1:0]         term_re_carry;
  logic [1:0]         term_im_carry;

  dfe_feedback u_feedback (
    .hclk           (hclk),
    .coef_clk       (feedback_clk),
    .operand_clk    (operand_clk),
    .value_clk      (weight_clk),
    .filter_clk     (filter_clk),
    .clear          (clear),
    .accept_ch      (accept_ch),
    .accept_first   (accept_first),
    .accept_stepped (accept_stepped),
    .slot_ch        (slot_ch),
    .load_error     (stage_b),
    .err_re         (new_error_re),
    .err_im         (new_error_im),
    .mu             (mu_fb),
    .shift          (history_shift),
    .level_re       (level_re),
    .level_im       (level_im),
    .rest_re        (rest_re),
    .rest_im        (rest_im),
    .newest_re      (newest_re),
    .newest_im      (newest_im),
    .term_re_a      (term_re_a),
    .term_re_b      (term_re_b),
    .term_im_a      (term_im_a),
    .term_im_b      (term_im_b),
    .term_re_carry  (term_re_carry),
    .term_im_carry  (term_im_carry)
  );

  // SUM TREE
  // The held products, the rounding constant and every feedback term are summed at the weight
  // 2^14, so y = sat16(total >>> 14). The sum stays below 2^37 in magnitude, and the tree is one
  // bit wider, so that v = total >>> 14 less or plus a threshold still fits its 25 bits.
  localparam int TREE_W = 39;
  localparam int EARLY_ROWS = FF_TAPS + 3;
  localparam int LATE_ROWS = 3;
  localparam int HIGH_W = TREE_W - 14;

  // Rows carry their sign as an inverted top bit instead of its extension, and the constant row
  // puts back the lost weights, -2^32 for each product row and -2^34 for each term row. It also
  // holds +2^15 for the two inverted rest rows and the rounding bit 2^13.
  localparam logic [TREE_W-1:0] CONSTANT = TREE_W'(-(64'(FF_TAPS) << 32) - (64'd1 << 35) + (64'd1 << 15)
                                                   + (64'd1 << 13));

  logic [EARLY_ROWS-1:0][TREE_W-1:0] rows_re;
  logic [EARLY_ROWS-1:0][TREE_W-1:0] rows_im;
  logic [LATE_ROWS-1:0][TREE_W-1:0]  late_re;
  logic [LATE_ROWS-1:0][TREE_W-1:0]  late_im;
  logic [2:0][TREE_W-1:0]            early_re;
  logic [2:0][TREE_W-1:0]            early_im;
  logic [1:0][TREE_W-1:0]            reduced_re;
  logic [1:0][TREE_W-1:0]            reduced_im;
  logic [TREE_W-1:0]                 total_re;
  logic [TREE_W-1:0]                 total_im;

  for (genvar i = 0; i < FF_TAPS; i++) begin : g_row
    assign rows_re[i] = {(TREE_W - 33)'(0), ~product_re[i][32], product_re[i][31:0]};
    assign rows_im[i] = {(TREE_W - 33)'(0), ~product_im[i][32], product_im[i][31:0]};
  end

  assign rows_re[FF_TAPS] = {~rest_re[0], 14'd0};
  assign rows_re[FF_TAPS+1] = {~rest_re[1], 14'd0};
  assign rows_re[FF_TAPS+2] = CONSTANT;
  assign rows_im[FF_TAPS] = {~rest_im[0], 14'd0};
  assign rows_im[FF_TAPS+1] = {~rest_im[1], 14'd0};
  assign rows_im[FF_TAPS+2] = CONSTANT;

  // The terms of b[0]*l[0] come last in the loop through the slicer, so they join the reduced
  // early rows instead of passing the whole tree.
  assign late_re[0] = {(TREE_W - 35)'(0), ~term_re_a[20], term_re_a[19:0], 14'd0};
  assign late_re[1] = {(TREE_W - 35)'(0), ~term_re_b[20], term_re_b[19:0], 14'd0};
  assign late_re[2] = {(TREE_W - 16)'(0), term_re_carry, 14'd0};
  assign late_im[0] = {(TREE_W - 35)'(0), ~term_im_a[20], term_im_a[19:0], 14'd0};
  assign late_im[1] = {(TREE_W - 35)'(0), ~term_im_b[20], term_im_b[19:0], 14'd0};
  assign late_im[2] = {(TREE_W - 16)'(0), term_im_carry, 14'd0};

  dfe_csa_tree #(.ROWS(EARLY_ROWS), .W(TREE_W), .OUT_ROWS(3)) u_early_re (
    .rows    (rows_re),
    .reduced (early_re)
  );

  dfe_csa_tree #(.ROWS(EARLY_ROWS), .W(TREE_W), .OUT_ROWS(3)) u_early_im (
    .rows    (rows_im),
    .reduced (early_im)
  );

  dfe_csa_tree #(.ROWS(LATE_ROWS + 3), .W(TREE_W)) u_tree_re (
    .rows    ({late_re, early_re}),
    .reduced (reduced_re)
  );

  dfe_csa_tree #(.ROWS(LATE_ROWS + 3), .W(TREE_W)) u_tree_im (
    .rows    ({late_im, early_im}),
    .reduced (reduced_im)
  );

  assign total_re = reduced_re[0] + reduced_re[1];
  assign total_im = reduced_im[0] + reduced_im[1];

  function automatic logic signed [15:0] sat16(input logic signed [HIGH_W-1:0] value);
    if (value > HIGH_W'(32767)) begin
      return 16'sh7fff;
    end else if (value < -HIGH_W'(32768)) begin
      return 16'sh8000;
    end else begin
      return 16'(value);
    end
  endfunction

  logic signed [HIGH_W-1:0] value_re;    // v = total >>> 14
  logic signed [HIGH_W-1:0] value_im;
  logic signed [15:0]       soft_re;
  logic signed [15:0]       soft_im;

  assign value_re = $signed(total_re[TREE_W-1:14]);
  assign value_im = $signed(total_im[TREE_W-1:14]);
  assign soft_re = sat16(value_re);
  assign soft_im = sat16(value_im);

  // LEVEL SPACING
  // The reference is scaled with the multiples of D in cycle A, and the slicer thresholds are
  // formed from the same multiples in cycle B. No symbol is accepted in cycles A and B, so the
  // slot channel is the slicer's channel there.
  logic [7:0][20:0]   spacing_multiples;
  logic [6:0][20:0]   bounds;

  dfe_multiples u_spacing (
    .value     ({1'b0, eq_scale[slot_ch]}),
    .multiples (spacing_multiples)
  );

  assign bounds[0] = spacing_multiples[0] << 1;
  assign bounds[1] = spacing_multiples[0] << 2;
  assign bounds[2] = spacing_multiples[1] << 1;
  assign bounds[3] = spacing_multiples[0] << 3;
  assign bounds[4] = spacing_multiples[2] << 1;
  assign bounds[5] = spacing_multiples[1] << 2;
  assign bounds[6] = spacing_multiples[3] << 1;

  // REFERENCE
  // Only the constellation's own code bits are used, so a reference never leaves the level range.
  logic [3:0]         code_mask;
  logic signed [5:0]  code_re;
  logic signed [5:0]  code_im;
  logic signed [4:0]  ref_re;
  logic signed [4:0]  ref_im;
  logic signed [21:0] scaled_re;
  logic signed [21:0] scaled_im;

  assign code_mask = 4'((5'd2 << slot_cfg[1:0]) - 5'd1);
  assign code_re = 6'sd2 * $signed({2'b00, pre_code[3:0] & code_mask}) - $signed({2'b00, code_mask});
  assign code_im = 6'sd2 * $signed({2'b00, pre_code[7:4] & code_mask}) - $signed({2'b00, code_mask});

  function automatic logic signed [21:0] scale(input logic [7:0][20:0] multiples,
                                               input logic signed [4:0] level);
    logic [4:0]         magnitude;
    logic signed [21:0] chosen;
    magnitude = level[4] ? 5'(-level) : level;
    chosen = 22'($signed(multiples[magnitude[3:1]]));
    return level[4] ? -chosen : chosen;
  endfunction

  always_ff @(posedge filter_clk) begin
    ref_re <= 5'(code_re);
    ref_im <= 5'(code_im);
    scaled_re <= scale(spacing_multiples, 5'(code_re));
    scaled_im <= scale(spacing_multiples, 5'(code_im));
  end

  // SLICER AND ERROR
  // Thresholds and the error are judged on the two reduced rows, so the slicer and the error
  // need no add of their own in series with the sum.
  logic signed [4:0]  decision_re;
  logic signed [4:0]  decision_im;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;

  dfe_slicer #(.W(HIGH_W)) u_slicer_re (
    .rows          (reduced_re),
    .negative      (total_re[TREE_W-1]),
    .constellation (constellation),
    .bounds        (bounds),
    .scaled        (scaled_re),
    .level         (decision_re),
    .error         (error_re)
  );

  dfe_slicer #(.W(HIGH_W)) u_slicer_im (
    .rows          (reduced_im),
    .negative      (total_im[TREE_W-1]),
    .constellation (constellation),
    .bounds        (bounds),
    .scaled        (scaled_im),
    .level         (decision_im),
    .error         (error_im)
  );

  assign level_re = slot_train ? ref_re : decision_re;
  assign level_im = slot_train ? ref_im : decision_im;

  // The error of an unsaturated value comes from the rows, and that of a saturated one from
  // the clamped value.
  function automatic logic signed [15:0] clamp_error(input logic signed [21:0] scaled,
                                                     input logic signed [HIGH_W-1:0] value,
                                                     input logic signed [15:0] from_rows);
    logic signed [22:0] difference;
    if (value > HIGH_W'(32767)) begin
      difference = 23'(scaled) - 23'sd32767;
    end else if (value < -HIGH_W'(32768)) begin
      difference = 23'(scaled) + 23'sd32768;
    end else begin
      return from_rows;
    end
    if (difference > 23'sd32767) begin
      return 16'sh7fff;
    end else if (difference < -23'sd32768) begin
      return 16'sh8000;
    end else begin
      return 16'(difference);
    end
  endfunction

  assign new_error_re = clamp_error(scaled_re, value_re, error_re);
  assign new_error_im = clamp_error(scaled_im, value_im, error_im);

  // SYMBOL OUT
  // Soft symbols wait in a two-entry queue. A symbol is accepted only while fewer than two are
  // between the issue and the FIFO, so the queue never overflows.
  logic [SYM_W-1:0]      soft_word;
  logic [1:0][SYM_W-1:0] queue_data;
  logic [1:0]            queue_count;
  logic                  pop;

  assign soft_word = {slot_train, slot_last, slot_first, slicer_ch, soft_im, soft_re};
  assign symf_w_valid = queue_count != 2'd0;
  assign symf_w_data = queue_data[0];
  assign written = symf_w_valid && symf_w_ready;
  assign pop = written;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(stage_b) - 2'(pop);
    end
  end

  always_ff @(posedge hclk) begin
    if (pop) begin
      queue_data[0] <= (stage_b && queue_count == 2'd1) ? soft_word : queue_data[1];
      if (stage_b && queue_count == 2'd2) begin
        queue_data[1] <= soft_word;
      end
    end else if (stage_b) begin
      if (queue_count == 2'd0) begin
        queue_data[0] <= soft_word;
      end else begin
        queue_data[1] <= soft_word;
      end
    end
  end

  sym_port #(.W(SYM_W)) u_sym_port (
    .qclk       (qclk),
    .qrst_n     (qrst_n),
    .fifo_valid (symf_r_valid),
    .fifo_ready (symf_r_ready),
    .fifo_data  (symf_r_data),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data)
  );

  // PERFORMANCE COUNTERS
  // A cycle counts while a whole symbol waits at the input or a symbol is in its slot, so the
  // ratio is the cycles a symbol takes while symbols are queued.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      perf_syms <= 32'd0;
      perf_scyc <= 32'd0;
    end else if (perf_clear) begin
      perf_syms <= 32'd0;
      perf_scyc <= 32'd0;
    end else begin
      if (stage_a) begin
        perf_syms <= perf_syms + 32'd1;
      end
      if ((pair_valid != 2'b00) || stage_a || stage_b || stage_c) begin
        perf_scyc <= perf_scyc + 32'd1;
      end
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
`ifndef __ICARUS__
  // Icarus does not parse concurrent assertions.
  logic signed [4:0] previous_re [2];
  logic signed [4:0] previous_im [2];

  always_ff @(posedge hclk) begin
    for (int ch = 0; ch < 2; ch++) begin
      if (clear[ch]) begin
        previous_re[ch] <= 5'sd0;
        previous_im[ch] <= 5'sd0;
      end else if (stage_b && slicer_ch == 1'(ch)) begin
        previous_re[ch] <= level_re;
        previous_im[ch] <= level_im;
      end
    end
  end

  // The level selecting b[0]*l[0] is the same channel's previous decision or reference.
  property p_newest_level;
    @(posedge hclk) disable iff (!hrst_n)
      stage_b |-> (newest_re == previous_re[slicer_ch]) && (newest_im == previous_im[slicer_ch]);
  endproperty
  a_newest_level: assert property (p_newest_level);

  // The level of a slot is in the history at the next edge, so the loop closes in one cycle.
  property p_feedback_one_cycle;
    @(posedge hclk) disable iff (!hrst_n)
      stage_b |=> (u_feedback.history_re[$past(slicer_ch)][0] == $past(level_re))
               && (u_feedback.history_im[$past(slicer_ch)][0] == $past(level_im));
  endproperty
  a_feedback_one_cycle: assert property (p_feedback_one_cycle);

  a_queue_room: assert property (@(posedge hclk) disable iff (!hrst_n)
    stage_b |-> (queue_count != 2'd2) || pop);

  a_one_stage: assert property (@(posedge hclk) disable iff (!hrst_n)
    $onehot0({stage_a, stage_b, stage_c}));
`endif
`endif

endmodule
