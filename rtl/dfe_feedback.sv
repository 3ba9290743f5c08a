// Feedback taps and decision history of the equalizer for both channels.
module dfe_feedback (
  input  logic               hclk,
  input  logic [1:0]         coef_clk,        // gated, per channel
  input  logic               product_clk,     // gated

  input  logic               clear,           // a first symbol is accepted
  input  logic               accept_ch,

  input  logic               slot_ch,
  input  logic               shift,           // the slot's level enters the history
  input  logic signed [4:0]  level_re,
  input  logic signed [4:0]  level_im,
  input  logic               use_error,
  input  logic signed [15:0] err_re,
  input  logic signed [15:0] err_im,

  input  logic               commit,
  input  logic               commit_ch,
  input  logic [4:0]         mu,

  output logic signed [4:0]  newest_re,       // l[0] of the slot channel
  output logic signed [4:0]  newest_im,
  output logic signed [23:0] feedback_re,     // sum of b[j]*l[j] over all four taps
  output logic signed [23:0] feedback_im
);

  localparam int TAPS = 4;

  logic [1:0][TAPS:0][4:0]    history_re;      // l[0..3] and the level that just left
  logic [1:0][TAPS:0][4:0]    history_im;
  logic [1:0][TAPS-1:0][15:0] coef_re;
  logic [1:0][TAPS-1:0][15:0] coef_im;

  logic signed [15:0] operand_re [TAPS];
  logic signed [15:0] operand_im [TAPS];
  logic signed [4:0]  level_a_re [TAPS];
  logic signed [4:0]  level_a_im [TAPS];
  logic signed [20:0] prod_rr [TAPS];
  logic signed [20:0] prod_ii [TAPS];
  logic signed [20:0] prod_ri [TAPS];
  logic signed [20:0] prod_ir [TAPS];
  logic [TAPS:0][4:0]    slot_history_re;
  logic [TAPS:0][4:0]    slot_history_im;
  logic [TAPS-1:0][15:0] slot_coef_re;
  logic [TAPS-1:0][15:0] slot_coef_im;
  logic [TAPS-1:0][15:0] committed_re;         // coefficients of the commit channel
  logic [TAPS-1:0][15:0] committed_im;
  logic signed [15:0] next_coef_re [TAPS];
  logic signed [15:0] next_coef_im [TAPS];

  logic [7:0][19:0]   multiple_re;              // (2k+1)*b[0] of the slot channel
  logic [7:0][19:0]   multiple_im;

  logic signed [20:0] newest_rr;
  logic signed [20:0] newest_ii;
  logic signed [20:0] newest_ri;
  logic signed [20:0] newest_ir;
  logic signed [23:0] rest_re;
  logic signed [23:0] rest_im;

  // DECISION HISTORY
  // The update of a symbol still needs its own levels, so one extra level is kept behind l[3].
  for (genvar ch = 0; ch < 2; ch++) begin : g_history
    always_ff @(posedge hclk) begin
      if (clear && accept_ch == 1'(ch)) begin
        history_re[ch] <= '0;
        history_im[ch] <= '0;
      end else if (shift && slot_ch == 1'(ch)) begin
        history_re[ch][0] <= level_re;
        history_im[ch][0] <= level_im;
        for (int j = 1; j <= TAPS; j++) begin
          history_re[ch][j] <= history_re[ch][j-1];
          history_im[ch][j] <= history_im[ch][j-1];
        end
      end
    end
  end

  assign slot_history_re = history_re[slot_ch];
  assign slot_history_im = history_im[slot_ch];
  assign slot_coef_re = coef_re[slot_ch];
  assign slot_coef_im = coef_im[slot_ch];
  assign newest_re = $signed(slot_history_re[0]);
  assign newest_im = $signed(slot_history_im[0]);

  assign committed_re = coef_re[commit_ch];
  assign committed_im = coef_im[commit_ch];

  // SMALL MULTIPLIERS
  // First slot cycle: b[j]*l[j] for the filter. Third slot cycle: e*conj(l[j]) of the same symbol,
  // whose levels have moved one place down the history by then.
  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    always_comb begin
      if (use_error) begin
        operand_re[j] = err_re;
        operand_im[j] = err_im;
        level_a_re[j] = $signed(slot_history_re[j+1]);
        level_a_im[j] = -$signed(slot_history_im[j+1]);
      end else begin
        operand_re[j] = $signed(slot_coef_re[j]);
        operand_im[j] = $signed(slot_coef_im[j]);
        level_a_re[j] = $signed(slot_history_re[j]);
        level_a_im[j] = $signed(slot_history_im[j]);
      end
    end

    always_ff @(posedge product_clk) begin
      prod_rr[j] <= operand_re[j] * level_a_re[j];
      prod_ii[j] <= operand_im[j] * level_a_im[j];
      prod_ri[j] <= operand_re[j] * level_a_im[j];
      prod_ir[j] <= operand_im[j] * level_a_re[j];
    end

    dfe_step #(.W(22), .SUBTRACT(1'b1)) u_step_re (
      .value  (22'(prod_rr[j]) - 22'(prod_ii[j])),
      .shift  (mu),
      .base   ($signed(committed_re[j])),
      .result (next_coef_re[j])
    );

    dfe_step #(.W(22), .SUBTRACT(1'b1)) u_step_im (
      .value  (22'(prod_ri[j]) + 22'(prod_ir[j])),
      .shift  (mu),
      .base   ($signed(committed_im[j])),
      .result (next_coef_im[j])
    );
  end

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    always_ff @(posedge coef_clk[ch]) begin
      for (int j = 0; j < TAPS; j++) begin
        if (clear && accept_ch == 1'(ch)) begin
          coef_re[ch][j] <= 16'd0;
          coef_im[ch][j] <= 16'd0;
        end else begin
          coef_re[ch][j] <= next_coef_re[j];
          coef_im[ch][j] <= next_coef_im[j];
        end
      end
    end
  end

  // MULTIPLES OF b[0]
  always_ff @(posedge product_clk) begin
    for (int k = 0; k < 8; k++) begin
      multiple_re[k] <= 20'($signed(slot_coef_re[0])) * 20'(2 * k + 1);
      multiple_im[k] <= 20'($signed(slot_coef_im[0])) * 20'(2 * k + 1);
    end
  end

  // FEEDBACK SUM
  // b[0]*l[0] is a selection, so the newest level closes its loop through the slicer in one cycle.
  function automatic logic signed [20:0] pick(input logic [7:0][19:0] multiples,
                                              input logic signed [4:0] level);
    logic [4:0] magnitude;
    logic signed [20:0] chosen;
    magnitude = level[4] ? 5'(-level) : 5'(level);
    chosen = 21'($signed(multiples[magnitude[3:1]]));
    if (level == 5'sd0) begin
      return 21'sd0;
    end else if (level[4]) begin
      return -chosen;
    end else begin
      return chosen;
    end
  endfunction

  assign newest_rr = pick(multiple_re, newest_re);
  assign newest_ii = pick(multiple_im, newest_im);
  assign newest_ri = pick(multiple_re, newest_im);
  assign newest_ir = pick(multiple_im, newest_re);

  always_comb begin
    rest_re = 24'sd0;
    rest_im = 24'sd0;
    for (int j = 1; j < TAPS; j++) begin
      rest_re = rest_re + 24'(prod_rr[j]) - 24'(prod_ii[j]);
      rest_im = rest_im + 24'(prod_ri[j]) + 24'(prod_ir[j]);
    end
  end

  assign feedback_re = rest_re + 24'(newest_rr) - 24'(newest_ii);
  assign feedback_im = rest_im + 24'(newest_ri) + 24'(newest_ir);

endmodule
