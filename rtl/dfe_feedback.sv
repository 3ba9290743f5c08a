// Feedback taps, decision history and the newest-decision terms of the equalizer for both channels.
module dfe_feedback (
  input  logic               hclk,
  input  logic [1:0]         coef_clk,        // gated, per channel
  input  logic               value_clk,       // gated, a symbol accepted or a training error formed
  input  logic               filter_clk,      // gated

  input  logic [1:0]         clear,           // first symbol of the channel accepted
  input  logic               accept_ch,
  input  logic               accept_first,
  input  logic               accept_stepped,  // accepted in the update cycle of its own channel
  input  logic               slot_ch,

  input  logic               load_error,      // the operands take the error and conj(l)
  input  logic signed [15:0] err_re,
  input  logic signed [15:0] err_im,
  input  logic [4:0]         mu,              // MU_FB of the slot channel

  // History shift at the slicer
  input  logic [1:0]         shift,           // per channel
  input  logic signed [4:0]  level_re,
  input  logic signed [4:0]  level_im,

  output logic signed [23:0] rest_re,         // sum of b[j]*l[j] for j = 1 to 3
  output logic signed [23:0] rest_im,
  output logic signed [4:0]  newest_re,       // l[0] of the slot symbol
  output logic signed [4:0]  newest_im,
  output logic [20:0]        term_re_a,       // b[0]*l[0] terms as selected multiples,
  output logic [20:0]        term_re_b,       // inverted where the term is subtracted
  output logic [20:0]        term_im_a,
  output logic [20:0]        term_im_b,
  output logic [1:0]         term_re_carry,   // inverted terms of each component
  output logic [1:0]         term_im_carry
);

  localparam int TAPS = 4;

  logic [1:0][TAPS-1:0][4:0]  history_re;      // l[0..3]
  logic [1:0][TAPS-1:0][4:0]  history_im;
  logic [1:0][TAPS-1:0][15:0] coef_re;
  logic [1:0][TAPS-1:0][15:0] coef_im;

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return 16'(value);
    end
  endfunction

  // DECISION HISTORY
  for (genvar ch = 0; ch < 2; ch++) begin : g_history
    always_ff @(posedge hclk) begin
      if (clear[ch]) begin
        history_re[ch] <= '0;
        history_im[ch] <= '0;
      end else if (shift[ch]) begin
        history_re[ch] <= {history_re[ch][TAPS-2:0], level_re};
        history_im[ch] <= {history_im[ch][TAPS-2:0], level_im};
      end
    end
  end

  // SLOT OPERANDS
  // The slot's levels and coefficients are taken when the symbol is accepted, so the level
  // products start from registers. When its error is formed, the same registers take e and
  // conj(l) for the update.
  logic [TAPS-1:0][4:0]  slot_level_re;
  logic [TAPS-1:0][4:0]  slot_level_im;
  logic [TAPS-1:0][15:0] value_re;
  logic [TAPS-1:0][15:0] value_im;
  logic signed [15:0]    stepped_re [TAPS];
  logic signed [15:0]    stepped_im [TAPS];
  logic [TAPS-1:0][15:0] accept_coef_re;
  logic [TAPS-1:0][15:0] accept_coef_im;

  assign accept_coef_re = coef_re[accept_ch];
  assign accept_coef_im = coef_im[accept_ch];

  always_ff @(posedge value_clk) begin
    if (load_error) begin
      for (int j = 0; j < TAPS; j++) begin
        slot_level_im[j] <= 5'(-$signed(slot_level_im[j]));
        value_re[j] <= err_re;
        value_im[j] <= err_im;
      end
    end else begin
      slot_level_re <= accept_first ? '0 : history_re[accept_ch];
      slot_level_im <= accept_first ? '0 : history_im[accept_ch];
      for (int j = 0; j < TAPS; j++) begin
        if (accept_first) begin
          value_re[j] <= 16'd0;
          value_im[j] <= 16'd0;
        end else if (accept_stepped) begin
          value_re[j] <= stepped_re[j];
          value_im[j] <= stepped_im[j];
        end else begin
          value_re[j] <= accept_coef_re[j];
          value_im[j] <= accept_coef_im[j];
        end
      end
    end
  end

  // LEVEL PRODUCTS
  // In the filter cycle units 1 to 3 form b[j]*l[j]. In the update cycle every unit forms
  // e*conj(l[j]) and steps b[j] of the slot channel.
  logic [TAPS-1:0][15:0]      slot_coef_re;
  logic [TAPS-1:0][15:0]      slot_coef_im;
  logic [TAPS-1:0][1:0][23:0] product_rows_re;
  logic [TAPS-1:0][1:0][23:0] product_rows_im;

  assign slot_coef_re = coef_re[slot_ch];
  assign slot_coef_im = coef_im[slot_ch];

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    logic signed [20:0] product_re;
    logic signed [20:0] product_im;
    logic signed [17:0] clamped_re;
    logic signed [17:0] clamped_im;
    logic               round_re;
    logic               round_im;

    dfe_level_product u_product (
      .value_re   ($signed(value_re[j])),
      .value_im   ($signed(value_im[j])),
      .level_re   ($signed(slot_level_re[j])),
      .level_im   ($signed(slot_level_im[j])),
      .product_re (product_re),
      .product_im (product_im),
      .rows_re    (product_rows_re[j]),
      .rows_im    (product_rows_im[j])
    );

    dfe_step #(.W(21)) u_step_re (
      .value   (product_re),
      .shift   (mu),
      .step    (),
      .clamped (clamped_re),
      .round   (round_re)
    );

    dfe_step #(.W(21)) u_step_im (
      .value   (product_im),
      .shift   (mu),
      .step    (),
      .clamped (clamped_im),
      .round   (round_im)
    );

    // b - (t + round) = b + ~t + !round, with t the clamped step before rounding. A clamped t
    // saturates the sum either way.
    assign stepped_re[j] = sat16(19'($signed(slot_coef_re[j])) + 19'(~clamped_re) + 19'(!round_re));
    assign stepped_im[j] = sat16(19'($signed(slot_coef_im[j])) + 19'(~clamped_im) + 19'(!round_im));

    for (genvar ch = 0; ch < 2; ch++) begin : g_coef
      always_ff @(posedge coef_clk[ch]) begin
        coef_re[ch][j] <= clear[ch] ? 16'd0 : stepped_re[j];
        coef_im[ch][j] <= clear[ch] ? 16'd0 : stepped_im[j];
      end
    end
  end

  // REST OF THE FEEDBACK SUM
  // The filter products join in carry-save form.
  logic [1:0][23:0] rest_reduced_re;
  logic [1:0][23:0] rest_reduced_im;

  dfe_csa_tree #(.ROWS(6), .W(24)) u_rest_re (
    .rows    (product_rows_re[TAPS-1:1]),
    .reduced (rest_reduced_re)
  );

  dfe_csa_tree #(.ROWS(6), .W(24)) u_rest_im (
    .rows    (product_rows_im[TAPS-1:1]),
    .reduced (rest_reduced_im)
  );

  always_ff @(posedge filter_clk) begin
    rest_re <= rest_reduced_re[0] + rest_reduced_re[1];
    rest_im <= rest_reduced_im[0] + rest_reduced_im[1];
  end

  // MULTIPLES OF b[0]
  // Held for the symbol in flight only.
  logic [7:0][20:0] next_multiple_re;
  logic [7:0][20:0] next_multiple_im;
  logic [7:0][20:0] multiple_re;             // (2k+1)*b[0] of the slot symbol
  logic [7:0][20:0] multiple_im;

  dfe_multiples u_multiples_re (
    .value     (17'($signed(value_re[0]))),
    .multiples (next_multiple_re)
  );

  dfe_multiples u_multiples_im (
    .value     (17'($signed(value_im[0]))),
    .multiples (next_multiple_im)
  );

  always_ff @(posedge filter_clk) begin
    multiple_re <= next_multiple_re;
    multiple_im <= next_multiple_im;
  end

  // NEWEST-DECISION TERMS
  // b[0]*l[0] is a selection, so l[0] closes its loop through the slicer in one cycle. A term
  // that is subtracted is inverted here, and its +1 (at the weight of the term's bit 0) is counted
  // in the carry output.
  function automatic logic [20:0] pick(input logic [7:0][20:0] multiples,
                                       input logic signed [4:0] level,
                                       input logic invert);
    logic [2:0]  index;
    logic [20:0] chosen;
    // A level is odd or 0, so bits 3:1 of its magnitude are those of the level, inverted if it
    // is negative.
    index = level[4] ? ~level[3:1] : level[3:1];
    chosen = (level == 5'sd0) ? 21'd0 : multiples[index];
    return invert ? ~chosen : chosen;
  endfunction

  assign newest_re = $signed(slot_level_re[0]);
  assign newest_im = $signed(slot_level_im[0]);

  // y_r = v_r - b_r*l_r + b_i*l_i and y_i = v_i - b_r*l_i - b_i*l_r, each with the sign of the level.
  logic invert_rr;
  logic invert_ii;
  logic invert_ri;
  logic invert_ir;

  assign invert_rr = !newest_re[4] && (newest_re != 5'sd0);
  assign invert_ii = newest_im[4];
  assign invert_ri = !newest_im[4] && (newest_im != 5'sd0);
  assign invert_ir = !newest_re[4] && (newest_re != 5'sd0);

  assign term_re_a = pick(multiple_re, newest_re, invert_rr);
  assign term_re_b = pick(multiple_im, newest_im, invert_ii);
  assign term_im_a = pick(multiple_re, newest_im, invert_ri);
  assign term_im_b = pick(multiple_im, newest_re, invert_ir);
  assign term_re_carry = 2'(invert_rr) + 2'(invert_ii);
  assign term_im_carry = 2'(invert_ri) + 2'(invert_ir);

endmodule
