// Decision-feedback equalizer of both channels and the soft symbol port.
module dfe
  import grackle_pkg::*;
#(
  parameter int FF_TAPS = 8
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
  // A filter slot takes three issue cycles and an update slot four. Stage k of a slot is the
  // k-th cycle after its issue: operands in 0 to 2, products in 1 to 3, sum tree in 2 to 4,
  // slicer in 5 and error in 6. An update follows its training symbol once the error is held.
  logic [6:1]        filter_valid;
  logic [6:1]        filter_ch;
  logic [6:1]        filter_train;
  logic [5:1]        filter_first;
  logic [5:1]        filter_last;
  logic [5:1]        update_valid;
  logic [5:1]        update_ch;

  logic [1:0]        hold_count;             // issue cycles still taken by the last slot
  logic [1:0]        update_pending;         // error held, update slot not issued
  logic [1:0]        training;               // channel waits for its coefficient update
  logic [1:0]        reserved;               // symbols accepted and not yet in the symbol FIFO
  logic              last_ch;
  logic [1:0][5:0]   symbol_count;

  logic              free;
  logic              update_issue;
  logic              update_issue_ch;
  logic [1:0]        in_flight;
  logic [1:0]        eligible;
  logic              accept_first;
  logic              accept_train;
  logic [5:0]        accept_index;
  logic [5:0]        preamble_length;
  logic [31:0]       accept_cfg;
  logic [1:0]        clear;
  logic              written;

  assign free = hold_count == 2'd0;
  assign update_issue = free && (update_pending != 2'b00);
  assign update_issue_ch = !update_pending[0];

  // A training symbol holds its channel until the update has written the feedforward
  // coefficients. A first symbol also waits until the channel's previous symbol has left the
  // stages that read the history, because it clears the channel's state.
  for (genvar ch = 0; ch < 2; ch++) begin : g_eligible
    assign in_flight[ch] = |(filter_valid[4:1] & ~(filter_ch[4:1] ^ {4{1'(ch)}}));
    assign eligible[ch] = pair_valid[ch] && !training[ch] && !(pair_first[ch] && in_flight[ch]);
    assign clear[ch] = accept && accept_first && accept_ch == 1'(ch);
  end

  assign accept = free && (update_pending == 2'b00) && (reserved != 2'd2) && (eligible != 2'b00);
  assign accept_ch = (eligible == 2'b11) ? !last_ch : eligible[1];
  assign accept_first = pair_first[accept_ch];
  assign accept_index = accept_first ? 6'd0 : symbol_count[accept_ch];
  assign accept_cfg = eq_cfg[accept_ch];
  assign preamble_length = (accept_cfg[21:16] > 6'(PREAMBLE_MAX)) ? 6'(PREAMBLE_MAX) : accept_cfg[21:16];
  assign accept_train = accept_index < preamble_length;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      filter_valid <= '0;
      update_valid <= '0;
      hold_count <= 2'd0;
      update_pending <= 2'b00;
      training <= 2'b00;
      reserved <= 2'd0;
      last_ch <= 1'b0;
      symbol_count <= '0;
    end else begin
      filter_valid <= {filter_valid[5:1], accept};
      update_valid <= {update_valid[4:1], update_issue};

      if (accept) begin
        hold_count <= 2'd2;
      end else if (update_issue) begin
        hold_count <= 2'd3;
      end else if (hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end

      for (int ch = 0; ch < 2; ch++) begin
        if (filter_valid[6] && filter_train[6] && filter_ch[6] == 1'(ch)) begin
          update_pending[ch] <= 1'b1;
        end else if (update_issue && update_issue_ch == 1'(ch)) begin
          update_pending[ch] <= 1'b0;
        end

        if (accept && accept_train && accept_ch == 1'(ch)) begin
          training[ch] <= 1'b1;
        end else if (update_valid[4] && update_ch[4] == 1'(ch)) begin
          training[ch] <= 1'b0;
        end
      end

      reserved <= reserved + 2'(accept) - 2'(written);

      if (accept) begin
        last_ch <= accept_ch;
        symbol_count[accept_ch] <= (accept_index == 6'(PREAMBLE_MAX)) ? accept_index : accept_index + 6'd1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    filter_ch <= {filter_ch[5:1], accept_ch};
    filter_train <= {filter_train[5:1], accept_train};
    filter_first <= {filter_first[4:1], accept_first};
    filter_last <= {filter_last[4:1], pair_last[accept_ch]};
    update_ch <= {update_ch[4:1], update_issue_ch};
    if (accept) begin
      pre_ch <= accept_ch;
      pre_idx <= accept_index[4:0];
    end
  end

  // OPERAND AND PRODUCT CONTROL
  logic              operand_start;
  logic              operand_update;
  logic              operand_last;
  logic              operand_ch;
  logic              step_re;
  logic              step_ch;
  logic              error_ch;
  logic [31:0]       step_cfg;

  assign operand_start = accept || update_issue;
  assign operand_update = update_issue || update_valid[1] || update_valid[2];
  assign operand_last = filter_valid[2] || update_valid[2];

  always_comb begin
    if (accept) begin
      operand_ch = accept_ch;
    end else if (update_issue) begin
      operand_ch = update_issue_ch;
    end else if (filter_valid[1]) begin
      operand_ch = filter_ch[1];
    end else if (filter_valid[2]) begin
      operand_ch = filter_ch[2];
    end else if (update_valid[1]) begin
      operand_ch = update_ch[1];
    end else begin
      operand_ch = update_ch[2];
    end
  end

  assign error_ch = update_issue ? update_issue_ch : update_valid[1] ? update_ch[1] : update_ch[2];
  assign step_re = update_valid[4];
  assign step_ch = update_valid[4] ? update_ch[4] : update_ch[3];
  assign step_cfg = eq_cfg[step_ch];

  // CLOCK GATES
  logic [1:0]        sample_load;
  logic [1:0]        coef_re_load;
  logic [1:0]        coef_im_load;
  logic [1:0][3:0]   feedback_load;
  logic [1:0]        sample_clk;
  logic [1:0]        coef_re_clk;
  logic [1:0]        coef_im_clk;
  logic [1:0][3:0]   feedback_clk;
  logic              operand_clk;
  logic              product_clk;
  logic              hold_clk;
  logic              level_clk;
  logic              rest_clk;
  logic              multiple_re_clk;
  logic              multiple_im_clk;
  logic              partial_clk;
  logic              round_clk;
  logic              value_clk;
  logic              soft_clk;
  logic [1:0]        error_clk;

  for (genvar ch = 0; ch < 2; ch++) begin : g_gate
    assign sample_load[ch] = accept && accept_ch == 1'(ch);
    assign coef_re_load[ch] = clear[ch] || (update_valid[4] && update_ch[4] == 1'(ch));
    assign coef_im_load[ch] = clear[ch] || (update_valid[3] && update_ch[3] == 1'(ch));

    clock_gate u_sample_gate (
      .clk     (hclk),
      .en      (sample_load[ch]),
      .test_en (scan_en),
      .gclk    (sample_clk[ch])
    );

    clock_gate u_coef_re_gate (
      .clk     (hclk),
      .en      (coef_re_load[ch]),
      .test_en (scan_en),
      .gclk    (coef_re_clk[ch])
    );

    clock_gate u_coef_im_gate (
      .clk     (hclk),
      .en      (coef_im_load[ch]),
      .test_en (scan_en),
      .gclk    (coef_im_clk[ch])
    );

    clock_gate u_error_gate (
      .clk     (hclk),
      .en      (filter_valid[6] && filter_train[6] && filter_ch[6] == 1'(ch)),
      .test_en (scan_en),
      .gclk    (error_clk[ch])
    );

    for (genvar j = 0; j < 4; j++) begin : g_feedback
      assign feedback_load[ch][j] = clear[ch] || (update_valid[j+2] && update_ch[j+2] == 1'(ch));

      clock_gate u_feedback_gate (
        .clk     (hclk),
        .en      (feedback_load[ch][j]),
        .test_en (scan_en),
        .gclk    (feedback_clk[ch][j])
      );
    end
  end

  clock_gate u_operand_gate (
    .clk     (hclk),
    .en      (operand_start || (|filter_valid[2:1]) || (|update_valid[2:1])),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  clock_gate u_product_gate (
    .clk     (hclk),
    .en      ((|filter_valid[3:1]) || (|update_valid[3:1])),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  clock_gate u_hold_gate (
    .clk     (hclk),
    .en      (update_valid[2]),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  clock_gate u_level_gate (
    .clk     (hclk),
    .en      ((|filter_valid[3:1]) || (|update_valid[4:1])),
    .test_en (scan_en),
    .gclk    (level_clk)
  );

  clock_gate u_rest_gate (
    .clk     (hclk),
    .en      (filter_valid[2] || filter_valid[3]),
    .test_en (scan_en),
    .gclk    (rest_clk)
  );

  clock_gate u_multiple_re_gate (
    .clk     (hclk),
    .en      (filter_valid[3]),
    .test_en (scan_en),
    .gclk    (multiple_re_clk)
  );

  clock_gate u_multiple_im_gate (
    .clk     (hclk),
    .en      (filter_valid[4]),
    .test_en (scan_en),
    .gclk    (multiple_im_clk)
  );

  clock_gate u_partial_gate (
    .clk     (hclk),
    .en      (filter_valid[2]),
    .test_en (scan_en),
    .gclk    (partial_clk)
  );

  clock_gate u_round_gate (
    .clk     (hclk),
    .en      (filter_valid[3]),
    .test_en (scan_en),
    .gclk    (round_clk)
  );

  clock_gate u_value_gate (
    .clk     (hclk),
    .en      (filter_valid[4]),
    .test_en (scan_en),
    .gclk    (value_clk)
  );

  clock_gate u_soft_gate (
    .clk     (hclk),
    .en      (filter_valid[5]),
    .test_en (scan_en),
    .gclk    (soft_clk)
  );

  // ERROR REGISTERS
  // One per channel, because a channel's update may wait behind the other channel's slots.
  logic [1:0][15:0]   error_re;
  logic [1:0][15:0]   error_im;
  logic signed [15:0] new_error_re;
  logic signed [15:0] new_error_im;
  logic signed [15:0] tap_err_re;
  logic signed [15:0] tap_err_im;
  logic signed [16:0] tap_err_sum;

  for (genvar ch = 0; ch < 2; ch++) begin : g_error
    always_ff @(posedge error_clk[ch]) begin
      error_re[ch] <= new_error_re;
      error_im[ch] <= new_error_im;
    end
  end

  // The pre-add of the update's first operand is done in its issue cycle, one cycle after the error.
  assign tap_err_re = $signed(error_re[error_ch]);
  assign tap_err_im = $signed(error_im[error_ch]);
  assign tap_err_sum = 17'(tap_err_re) + 17'(tap_err_im);

  // FEEDFORWARD TAPS
  logic [31:0]        accept_late;
  logic [31:0]        accept_early;
  logic signed [15:0] feed_re [FF_TAPS];
  logic signed [15:0] feed_im [FF_TAPS];
  logic signed [15:0] pass_re [FF_TAPS];
  logic signed [15:0] pass_im [FF_TAPS];
  logic signed [32:0] product [FF_TAPS];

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
      .coef_re_clk  (coef_re_clk),
      .coef_im_clk  (coef_im_clk),
      .operand_clk  (operand_clk),
      .product_clk  (product_clk),
      .hold_clk     (hold_clk),
      .accept_first (accept_first),
      .feed_re      (feed_re[i]),
      .feed_im      (feed_im[i]),
      .pass_re      (pass_re[i]),
      .pass_im      (pass_im[i]),
      .operand_ch   (operand_ch),
      .start        (operand_start),
      .updating     (operand_update),
      .last         (operand_last),
      .err_re       (tap_err_re),
      .err_im       (tap_err_im),
      .err_sum      (tap_err_sum),
      .clear        (clear),
      .step_ch      (step_ch),
      .step_re      (step_re),
      .mu           (step_cfg[8:4]),
      .product      (product[i])
    );
  end

  // FEEDBACK TAPS
  logic               level_ch;
  logic [1:0]         level_tap;
  logic [2:0]         level_index;
  logic               level_lag;
  logic               level_update;
  logic               feedback_step_ch;
  logic [1:0]         feedback_step_tap;
  logic [31:0]        feedback_cfg;
  logic signed [23:0] value_re;
  logic signed [23:0] value_im;
  logic signed [15:0] soft_re;
  logic signed [15:0] soft_im;
  logic signed [4:0]  newest_re;
  logic signed [4:0]  newest_im;
  logic signed [4:0]  level_re;
  logic signed [4:0]  level_im;
  logic signed [21:0] rest_re;
  logic signed [21:0] rest_im;
  logic signed [21:0] last_re;
  logic signed [21:0] last_im;

  // Filter stages 1 to 3 form b[j]*l[j] for j = 1 to 3. While the channel's previous symbol has
  // not passed its slicer, l[j] still sits one place higher in the history. Update stages 1 to 4
  // form e*conj(l[j]) for j = 0 to 3, whose levels have moved one place down by then.
  always_comb begin
    level_update = 1'b0;
    if (filter_valid[1]) begin
      level_ch = filter_ch[1];
      level_tap = 2'd1;
    end else if (filter_valid[2]) begin
      level_ch = filter_ch[2];
      level_tap = 2'd2;
    end else if (filter_valid[3]) begin
      level_ch = filter_ch[3];
      level_tap = 2'd3;
    end else begin
      level_update = 1'b1;
      level_ch = update_valid[1] ? update_ch[1] : update_valid[2] ? update_ch[2] : update_valid[3] ? update_ch[3] : update_ch[4];
      level_tap = update_valid[1] ? 2'd0 : update_valid[2] ? 2'd1 : update_valid[3] ? 2'd2 : 2'd3;
    end
  end

  assign level_lag = (filter_valid[4] && filter_ch[4] == level_ch) || (filter_valid[5] && filter_ch[5] == level_ch);
  assign level_index = level_update ? 3'(level_tap) + 3'd1 : 3'(level_tap) - 3'(level_lag);

  assign feedback_step_ch = update_valid[2] ? update_ch[2] : update_valid[3] ? update_ch[3] : update_valid[4] ? update_ch[4] : update_ch[5];
  assign feedback_step_tap = update_valid[2] ? 2'd0 : update_valid[3] ? 2'd1 : update_valid[4] ? 2'd2 : 2'd3;
  assign feedback_cfg = eq_cfg[feedback_step_ch];

  dfe_feedback u_feedback (
    .hclk          (hclk),
    .coef_clk      (feedback_clk),
    .product_clk   (level_clk),
    .rest_clk      (rest_clk),
    .multiple_re_clk (multiple_re_clk),
    .multiple_im_clk (multiple_im_clk),
    .clear         (clear),
    .product_ch    (level_ch),
    .product_tap   (level_tap),
    .product_level (level_index),
    .use_error     (level_update),
    .err_re        ($signed(error_re[level_ch])),
    .err_im        ($signed(error_im[level_ch])),
    .rest_start    (filter_valid[2]),
    .step_ch       (feedback_step_ch),
    .step_tap      (feedback_step_tap),
    .mu            (feedback_cfg[14:10]),
    .multiple_ch   (filter_valid[4] ? filter_ch[4] : filter_ch[3]),
    .multiple_im_now (filter_valid[4]),
    .slicer_ch     (filter_ch[5]),
    .value_re      (value_re),
    .value_im      (value_im),
    .soft_re       (soft_re),
    .soft_im       (soft_im),
    .newest_re     (newest_re),
    .newest_im     (newest_im),
    .shift         (filter_valid[5]),
    .level_re      (level_re),
    .level_im      (level_im),
    .rest_re       (rest_re),
    .rest_im       (rest_im),
    .last_re       (last_re),
    .last_im       (last_im)
  );

  // SUM TREE
  // Stage 2 keeps the sum of the x_r*(c_r+c_i) terms. Stage 3 adds the c_r*(x_i-x_r) terms and the
  // rounding constant for the imaginary part, stage 4 subtracts the c_i*(x_r+x_i) terms and the
  // feedback of l[1] to l[3] for the real part. Inverted rows get their +1 through the constant
  // row. The sum stays below 2^37 in magnitude.
  localparam int TREE_W = 38;
  localparam int TREE_ROWS = FF_TAPS + 4;
  localparam logic [TREE_W-1:0] ROUND = TREE_W'(1 << 13);
  localparam logic [TREE_W-1:0] REAL_CONSTANT = ROUND + TREE_W'(FF_TAPS) + TREE_W'(2 << 14);

  logic [TREE_ROWS-1:0][TREE_W-1:0] tree_rows;
  logic [TREE_W-1:0]  tree_sum;
  logic [TREE_W-1:0]  tree_carry;
  logic [TREE_W-1:0]  partial;
  logic [TREE_W-1:0]  tree_total;
  logic signed [23:0] round_im;
  logic               use_partial;

  assign use_partial = filter_valid[3] || filter_valid[4];

  for (genvar i = 0; i < FF_TAPS; i++) begin : g_row
    assign tree_rows[i] = TREE_W'(product[i]) ^ {TREE_W{filter_valid[4]}};
  end

  assign tree_rows[FF_TAPS] = use_partial ? partial : '0;
  assign tree_rows[FF_TAPS+1] = filter_valid[4] ? {~24'(rest_re), 14'd0} : '0;
  assign tree_rows[FF_TAPS+2] = filter_valid[4] ? {~24'(last_re), 14'd0} : '0;
  assign tree_rows[FF_TAPS+3] = filter_valid[4] ? REAL_CONSTANT : filter_valid[3] ? ROUND : '0;

  dfe_csa_tree #(.ROWS(TREE_ROWS), .W(TREE_W)) u_tree (
    .rows  (tree_rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  assign tree_total = tree_sum + tree_carry;

  always_ff @(posedge partial_clk) begin
    partial <= tree_total;
  end

  always_ff @(posedge round_clk) begin
    round_im <= $signed(tree_total[TREE_W-1:14]);
  end

  always_ff @(posedge value_clk) begin
    value_re <= $signed(tree_total[TREE_W-1:14]);
    value_im <= round_im - 24'(rest_im) - 24'(last_im);
  end

  // REFERENCE
  // Only the constellation's own code bits are used, so a reference never leaves the level range.
  logic [31:0]        reference_cfg;
  logic [3:0]         code_mask;
  logic signed [5:0]  code_re;
  logic signed [5:0]  code_im;
  logic signed [4:0]  early_ref_re;
  logic signed [4:0]  early_ref_im;
  logic signed [4:0]  ref_re;
  logic signed [4:0]  ref_im;

  assign reference_cfg = eq_cfg[filter_ch[1]];
  assign code_mask = 4'((5'd2 << reference_cfg[1:0]) - 5'd1);
  assign code_re = 6'sd2 * $signed({2'b00, pre_code[3:0] & code_mask}) - $signed({2'b00, code_mask});
  assign code_im = 6'sd2 * $signed({2'b00, pre_code[7:4] & code_mask}) - $signed({2'b00, code_mask});

  always_ff @(posedge hclk) begin
    if (filter_valid[1]) begin
      early_ref_re <= 5'(code_re);
      early_ref_im <= 5'(code_im);
    end
    if (filter_valid[4]) begin
      ref_re <= early_ref_re;
      ref_im <= early_ref_im;
    end
  end

  // LEVEL SPACING
  // The slicer cycle and the error cycle of one symbol never meet another symbol's, so they share
  // the multiples of D.
  logic               spacing_ch;
  logic [15:0]        spacing;
  logic [7:0][20:0]   spacing_multiples;
  logic [6:0][20:0]   bounds;

  assign spacing_ch = filter_valid[5] ? filter_ch[5] : filter_ch[6];
  assign spacing = eq_scale[spacing_ch];

  dfe_multiples u_spacing (
    .value     ({1'b0, spacing}),
    .multiples (spacing_multiples)
  );

  assign bounds[0] = spacing_multiples[0] << 1;
  assign bounds[1] = spacing_multiples[0] << 2;
  assign bounds[2] = spacing_multiples[1] << 1;
  assign bounds[3] = spacing_multiples[0] << 3;
  assign bounds[4] = spacing_multiples[2] << 1;
  assign bounds[5] = spacing_multiples[1] << 2;
  assign bounds[6] = spacing_multiples[3] << 1;

  // SLICER CYCLE
  logic [31:0]        slicer_cfg;
  logic [1:0]         constellation;
  logic signed [4:0]  decision_re;
  logic signed [4:0]  decision_im;

  assign slicer_cfg = eq_cfg[filter_ch[5]];
  assign constellation = slicer_cfg[1:0];

  dfe_slicer u_slicer_re (
    .value         (soft_re),
    .constellation (constellation),
    .bounds        (bounds),
    .level         (decision_re)
  );

  dfe_slicer u_slicer_im (
    .value         (soft_im),
    .constellation (constellation),
    .bounds        (bounds),
    .level         (decision_im)
  );

  assign level_re = filter_train[5] ? ref_re : decision_re;
  assign level_im = filter_train[5] ? ref_im : decision_im;

  // ERROR CYCLE
  logic signed [15:0] held_soft_re;
  logic signed [15:0] held_soft_im;
  logic signed [21:0] scaled_re;
  logic signed [21:0] scaled_im;
  logic signed [22:0] diff_re;
  logic signed [22:0] diff_im;

  always_ff @(posedge soft_clk) begin
    held_soft_re <= soft_re;
    held_soft_im <= soft_im;
  end

  function automatic logic signed [21:0] scale(input logic [7:0][20:0] multiples,
                                               input logic signed [4:0] level);
    logic [4:0]         magnitude;
    logic signed [21:0] chosen;
    magnitude = level[4] ? 5'(-level) : level;
    chosen = 22'($signed(multiples[magnitude[3:1]]));
    return level[4] ? -chosen : chosen;
  endfunction

  assign scaled_re = scale(spacing_multiples, ref_re);
  assign scaled_im = scale(spacing_multiples, ref_im);
  assign diff_re = 23'(scaled_re) - 23'(held_soft_re);
  assign diff_im = 23'(scaled_im) - 23'(held_soft_im);
  assign new_error_re = (diff_re > 23'sd32767) ? 16'sh7fff : (diff_re < -23'sd32768) ? 16'sh8000 : 16'(diff_re);
  assign new_error_im = (diff_im > 23'sd32767) ? 16'sh7fff : (diff_im < -23'sd32768) ? 16'sh8000 : 16'(diff_im);

  // SYMBOL OUT
  // A soft symbol goes straight to the symbol FIFO in its slicer cycle, or waits in a two-entry
  // queue. A symbol is accepted only while fewer than two are between the issue and the FIFO,
  // so the queue never overflows.
  logic [SYM_W-1:0]   soft_word;
  logic [1:0][SYM_W-1:0] queue_data;
  logic [1:0]         queue_count;
  logic               push;

  assign soft_word = {filter_train[5], filter_last[5], filter_first[5], filter_ch[5], soft_im, soft_re};
  assign symf_w_valid = (queue_count != 2'd0) || filter_valid[5];
  assign symf_w_data = (queue_count != 2'd0) ? queue_data[0] : soft_word;
  assign written = symf_w_valid && symf_w_ready;
  assign push = filter_valid[5] && !(queue_count == 2'd0 && symf_w_ready);

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(written && queue_count != 2'd0);
    end
  end

  always_ff @(posedge hclk) begin
    if (written && queue_count != 2'd0) begin
      queue_data[0] <= (queue_count == 2'd2) ? queue_data[1] : soft_word;
      if (push && queue_count == 2'd2) begin
        queue_data[1] <= soft_word;
      end
    end else if (push) begin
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
  // Symbol slot cycles only. The update slot of a training symbol is not counted.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      perf_syms <= 32'd0;
      perf_scyc <= 32'd0;
    end else if (perf_clear) begin
      perf_syms <= 32'd0;
      perf_scyc <= 32'd0;
    end else begin
      if (filter_valid[1]) begin
        perf_syms <= perf_syms + 32'd1;
      end
      if (|filter_valid[3:1]) begin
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
      end else if (filter_valid[5] && filter_ch[5] == 1'(ch)) begin
        previous_re[ch] <= level_re;
        previous_im[ch] <= level_im;
      end
    end
  end

  // The level selecting b[0]*l[0] is the same channel's previous decision or reference.
  property p_newest_level;
    @(posedge hclk) disable iff (!hrst_n)
      filter_valid[5] |-> (newest_re == previous_re[filter_ch[5]]) && (newest_im == previous_im[filter_ch[5]]);
  endproperty
  a_newest_level: assert property (p_newest_level);

  // The level of a slot is in the history at the next edge, so the loop closes in one cycle. A
  // new burst of the channel accepted in the same cycle clears the history instead.
  property p_feedback_one_cycle;
    @(posedge hclk) disable iff (!hrst_n)
      filter_valid[5] && !clear[filter_ch[5]] |=> (u_feedback.history_re[$past(filter_ch[5])][0] == $past(level_re))
                       && (u_feedback.history_im[$past(filter_ch[5])][0] == $past(level_im));
  endproperty
  a_feedback_one_cycle: assert property (p_feedback_one_cycle);

  a_queue_room: assert property (@(posedge hclk) disable iff (!hrst_n)
    push |-> (queue_count != 2'd2) || written);

  a_no_slot_overlap: assert property (@(posedge hclk) disable iff (!hrst_n)
    !(accept && update_issue) && !((accept || update_issue) && hold_count != 2'd0));

  a_update_in_order: assert property (@(posedge hclk) disable iff (!hrst_n)
    accept |-> !training[accept_ch]);
`endif
`endif

endmodule
