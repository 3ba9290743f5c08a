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
  logic              phase0;
  logic              phase1;
  logic              phase2;
  logic              last_ch;
  logic [1:0]        eligible;
  logic              accept_first;
  logic [5:0]        accept_index;
  logic [5:0]        preamble_length;
  logic [31:0]       accept_cfg;
  logic [1:0][5:0]   symbol_count;

  logic              slot_ch;
  logic              slot_first;
  logic              slot_last;
  logic              slot_train;
  logic              commit;
  logic              commit_ch;

  // A training symbol's coefficients are written in the cycle after its slot, so the next symbol of
  // the same channel starts one cycle later. The other channel may start at once.
  for (genvar ch = 0; ch < 2; ch++) begin : g_eligible
    assign eligible[ch] = pair_valid[ch] && !(phase2 && slot_train && slot_ch == 1'(ch));
  end

  assign accept = !phase0 && !phase1 && symf_w_ready && (eligible != 2'b00);
  assign accept_ch = (eligible == 2'b11) ? !last_ch : eligible[1];
  assign accept_first = pair_first[accept_ch];
  assign accept_index = accept_first ? 6'd0 : symbol_count[accept_ch];
  assign accept_cfg = eq_cfg[accept_ch];
  assign preamble_length = (accept_cfg[21:16] > 6'(PREAMBLE_MAX)) ? 6'(PREAMBLE_MAX) : accept_cfg[21:16];

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      phase0 <= 1'b0;
      phase1 <= 1'b0;
      phase2 <= 1'b0;
      last_ch <= 1'b0;
      commit <= 1'b0;
      symbol_count <= '0;
    end else begin
      phase0 <= accept;
      phase1 <= phase0;
      phase2 <= phase1;
      commit <= phase2 && slot_train;
      if (accept) begin
        last_ch <= accept_ch;
        symbol_count[accept_ch] <= (accept_index == 6'(PREAMBLE_MAX)) ? accept_index : accept_index + 6'd1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      slot_ch <= accept_ch;
      slot_first <= accept_first;
      slot_last <= pair_last[accept_ch];
      slot_train <= accept_index < preamble_length;
      pre_ch <= accept_ch;
      pre_idx <= accept_index[4:0];
    end
    if (phase2) begin
      commit_ch <= slot_ch;
    end
  end

  // CLOCK GATES
  logic [1:0]        sample_clk;
  logic [1:0]        coef_clk;
  logic              operand_clk;
  logic              product_clk;
  logic [1:0]        sample_load;
  logic [1:0]        coef_load;
  logic              operand_load;
  logic              product_load;

  for (genvar ch = 0; ch < 2; ch++) begin : g_gate
    assign sample_load[ch] = accept && accept_ch == 1'(ch);
    assign coef_load[ch] = (accept && accept_first && accept_ch == 1'(ch)) || (commit && commit_ch == 1'(ch));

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
  end

  assign operand_load = accept || (phase1 && slot_train);
  assign product_load = phase0 || (phase2 && slot_train);

  clock_gate u_operand_gate (
    .clk     (hclk),
    .en      (operand_load),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  clock_gate u_product_gate (
    .clk     (hclk),
    .en      (product_load),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  // FEEDFORWARD TAPS
  logic [31:0]        commit_cfg;
  logic [31:0]        accept_late;
  logic [31:0]        accept_early;
  logic signed [15:0] err_re;
  logic signed [15:0] err_im;
  logic signed [15:0] new_err_re;
  logic signed [15:0] new_err_im;
  logic signed [16:0] new_err_sum;

  logic signed [15:0] feed_re [FF_TAPS];
  logic signed [15:0] feed_im [FF_TAPS];
  logic signed [15:0] pass_re [FF_TAPS];
  logic signed [15:0] pass_im [FF_TAPS];
  logic signed [32:0] prod1 [FF_TAPS];
  logic signed [32:0] prod2 [FF_TAPS];
  logic signed [32:0] prod3 [FF_TAPS];

  // x[0] is the late sample and x[1] the on-time one. A first symbol starts from an empty line.
  assign commit_cfg = eq_cfg[commit_ch];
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
      .operand_clk  (operand_clk),
      .product_clk  (product_clk),
      .accept       (accept),
      .accept_ch    (accept_ch),
      .accept_first (accept_first),
      .feed_re      (feed_re[i]),
      .feed_im      (feed_im[i]),
      .pass_re      (pass_re[i]),
      .pass_im      (pass_im[i]),
      .slot_ch      (slot_ch),
      .use_error    (phase2),
      .err_re       (err_re),
      .err_im       (err_im),
      .err_sum      (new_err_sum),
      .commit       (commit),
      .commit_ch    (commit_ch),
      .mu           (commit_cfg[8:4]),
      .prod1        (prod1[i]),
      .prod2        (prod2[i]),
      .prod3        (prod3[i])
    );
  end

  // FEEDBACK TAPS
  logic signed [4:0]  newest_re;
  logic signed [4:0]  newest_im;
  logic signed [23:0] feedback_re;
  logic signed [23:0] feedback_im;
  logic signed [4:0]  level_re;
  logic signed [4:0]  level_im;

  dfe_feedback u_feedback (
    .hclk        (hclk),
    .coef_clk    (coef_clk),
    .product_clk (product_clk),
    .clear       (accept && accept_first),
    .accept_ch   (accept_ch),
    .slot_ch     (slot_ch),
    .shift       (phase1),
    .level_re    (level_re),
    .level_im    (level_im),
    .use_error   (phase2),
    .err_re      (err_re),
    .err_im      (err_im),
    .commit      (commit),
    .commit_ch   (commit_ch),
    .mu          (commit_cfg[14:10]),
    .newest_re   (newest_re),
    .newest_im   (newest_im),
    .feedback_re (feedback_re),
    .feedback_im (feedback_im)
  );

  // REFERENCE, FIRST SLOT CYCLE
  // Only the constellation's own code bits are used, so a reference never leaves the level range.
  logic [31:0]        slot_cfg;
  logic [1:0]         constellation;
  logic [15:0]        spacing;
  logic [3:0]         code_mask;
  logic signed [5:0]  code_re;
  logic signed [5:0]  code_im;
  logic signed [4:0]  ref_re;
  logic signed [4:0]  ref_im;
  logic signed [21:0] ref_scaled_re;
  logic signed [21:0] ref_scaled_im;

  assign slot_cfg = eq_cfg[slot_ch];
  assign constellation = slot_cfg[1:0];
  assign spacing = eq_scale[slot_ch];
  assign code_mask = 4'((5'd2 << constellation) - 5'd1);
  assign code_re = 6'sd2 * $signed({2'b00, pre_code[3:0] & code_mask}) - $signed({2'b00, code_mask});
  assign code_im = 6'sd2 * $signed({2'b00, pre_code[7:4] & code_mask}) - $signed({2'b00, code_mask});

  always_ff @(posedge hclk) begin
    if (phase0) begin
      ref_re <= 5'(code_re);
      ref_im <= 5'(code_im);
      ref_scaled_re <= code_re * $signed({1'b0, spacing});
      ref_scaled_im <= code_im * $signed({1'b0, spacing});
    end
  end

  // SOFT SYMBOL AND DECISION, SECOND SLOT CYCLE
  logic signed [41:0] filter_re;
  logic signed [41:0] filter_im;
  logic signed [41:0] total_re;
  logic signed [41:0] total_im;
  logic signed [27:0] scaled_re;
  logic signed [27:0] scaled_im;
  logic signed [15:0] soft_re;
  logic signed [15:0] soft_im;
  logic signed [4:0]  decision_re;
  logic signed [4:0]  decision_im;
  logic signed [22:0] diff_re;
  logic signed [22:0] diff_im;

  always_comb begin
    filter_re = 42'sd0;
    filter_im = 42'sd0;
    for (int i = 0; i < FF_TAPS; i++) begin
      filter_re = filter_re + 42'(prod1[i]) - 42'(prod3[i]);
      filter_im = filter_im + 42'(prod1[i]) + 42'(prod2[i]);
    end
  end

  // rsh(acc, 14) - fb is formed as one sum, (acc + 2^13 - fb * 2^14) >>> 14, which is exact.
  assign total_re = filter_re + 42'sd8192 - (42'(feedback_re) <<< 14);
  assign total_im = filter_im + 42'sd8192 - (42'(feedback_im) <<< 14);
  assign scaled_re = 28'(total_re >>> 14);
  assign scaled_im = 28'(total_im >>> 14);
  assign soft_re = (scaled_re > 28'sd32767) ? 16'sh7fff : (scaled_re < -28'sd32768) ? 16'sh8000 : 16'(scaled_re);
  assign soft_im = (scaled_im > 28'sd32767) ? 16'sh7fff : (scaled_im < -28'sd32768) ? 16'sh8000 : 16'(scaled_im);

  dfe_slicer u_slicer_re (
    .value         (soft_re),
    .constellation (constellation),
    .spacing       (spacing),
    .level         (decision_re)
  );

  dfe_slicer u_slicer_im (
    .value         (soft_im),
    .constellation (constellation),
    .spacing       (spacing),
    .level         (decision_im)
  );

  assign level_re = slot_train ? ref_re : decision_re;
  assign level_im = slot_train ? ref_im : decision_im;

  // ERROR
  assign diff_re = 23'(ref_scaled_re) - 23'(soft_re);
  assign diff_im = 23'(ref_scaled_im) - 23'(soft_im);
  assign new_err_re = (diff_re > 23'sd32767) ? 16'sh7fff : (diff_re < -23'sd32768) ? 16'sh8000 : 16'(diff_re);
  assign new_err_im = (diff_im > 23'sd32767) ? 16'sh7fff : (diff_im < -23'sd32768) ? 16'sh8000 : 16'(diff_im);
  assign new_err_sum = 17'(new_err_re) + 17'(new_err_im);

  always_ff @(posedge hclk) begin
    if (phase1 && slot_train) begin
      err_re <= new_err_re;
      err_im <= new_err_im;
    end
  end

  // SYMBOL OUT
  // A slot starts only while the symbol FIFO has room, and nothing else writes it, so the write in
  // the second cycle is always taken.
  assign symf_w_valid = phase1;
  assign symf_w_data = {slot_train, slot_last, slot_first, slot_ch, soft_im, soft_re};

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
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      perf_syms <= 32'd0;
      perf_scyc <= 32'd0;
    end else if (perf_clear) begin
      perf_syms <= 32'd0;
      perf_scyc <= 32'd0;
    end else begin
      if (phase0) begin
        perf_syms <= perf_syms + 32'd1;
      end
      if (phase0 || phase1 || phase2) begin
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
    if (accept && accept_first) begin
      previous_re[accept_ch] <= 5'sd0;
      previous_im[accept_ch] <= 5'sd0;
    end else if (phase1) begin
      previous_re[slot_ch] <= level_re;
      previous_im[slot_ch] <= level_im;
    end
  end

  // The level selecting b[0]*l[0] is the same channel's previous decision or reference.
  property p_newest_level;
    @(posedge hclk) disable iff (!hrst_n)
      phase1 |-> (newest_re == previous_re[slot_ch]) && (newest_im == previous_im[slot_ch]);
  endproperty
  a_newest_level: assert property (p_newest_level);

  // The level of a slot is in the history at the next edge, so the loop closes in one cycle.
  property p_feedback_one_cycle;
    @(posedge hclk) disable iff (!hrst_n)
      phase1 |=> (u_feedback.history_re[$past(slot_ch)][0] == $past(level_re))
              && (u_feedback.history_im[$past(slot_ch)][0] == $past(level_im));
  endproperty
  a_feedback_one_cycle: assert property (p_feedback_one_cycle);

  a_symbol_write_taken: assert property (@(posedge hclk) disable iff (!hrst_n) symf_w_valid |-> symf_w_ready);

  a_no_training_back_to_back: assert property (@(posedge hclk) disable iff (!hrst_n)
    commit |-> !(phase0 && slot_ch == commit_ch));
`endif
`endif

endmodule
