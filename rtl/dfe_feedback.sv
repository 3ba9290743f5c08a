// Feedback taps, decision history and the newest-decision terms of the equalizer for both channels.
module dfe_feedback (
  input  logic               hclk,
  input  logic [1:0]         coef_clk,        // gated, per channel
  input  logic               operand_clk,     // gated, a symbol accepted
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

  output logic [1:0][24:0]   rest_re,         // sum of b[j]*l[j] for j = 1 to 3, in carry-save form
  output logic [1:0][24:0]   rest_im,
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

  function automatic logic signed [15:0] sat22(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sh7fff;
    end else if (value < -22'sd32768) begin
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
  // The slot's levels, as radix-4 digits, and its coefficients are taken when the symbol is
  // accepted, so the level products start from registers. When its error is formed, the same
  // registers take e, and the digits of l_i and -l_i trade places for conj(l).
  logic [TAPS-1:0][2:0][2:0] digits_re;
  logic [TAPS-1:0][2:0][2:0] digits_im;
  logic [TAPS-1:0][2:0][2:0] digits_negated;
  logic [TAPS-1:0][15:0]     value_re;
  logic [TAPS-1:0][15:0]     value_im;
  logic signed [15:0]        stepped_re [TAPS];
  logic signed [15:0]        stepped_im [TAPS];
  logic [TAPS-1:0][15:0]     accept_coef_re;
  logic [TAPS-1:0][15:0]     accept_coef_im;
  logic [TAPS-1:0][4:0]      accept_level_re;
  logic [TAPS-1:0][4:0]      accept_level_im;

  assign accept_coef_re = coef_re[accept_ch];
  assign accept_coef_im = coef_im[accept_ch];
  assign accept_level_re = history_re[accept_ch];
  assign accept_level_im = history_im[accept_ch];

  function automatic logic [2:0][2:0] level_digits(input logic signed [4:0] level);
    logic [6:0]      bits;
    logic [2:0]      code;
    logic [2:0][2:0] digits;
    bits = {level[4], level, 1'b0};
    for (int digit = 0; digit < 3; digit++) begin
      code = bits[2*digit +: 3];
      digits[digit] = {code[2] && (code != 3'b111), (code == 3'b011) || (code == 3'b100), code[1] ^ code[0]};
    end
    return digits;
  endfunction

  always_ff @(posedge value_clk) begin
    if (load_error) begin
      digits_im <= digits_negated;
      digits_negated <= digits_im;
      for (int j = 0; j < TAPS; j++) begin
        value_re[j] <= err_re;
        value_im[j] <= err_im;
      end
    end else begin
      for (int j = 0; j < TAPS; j++) begin
        digits_re[j] <= level_digits(accept_first ? 5'sd0 : $signed(accept_level_re[j]));
        digits_im[j] <= level_digits(accept_first ? 5'sd0 : $signed(accept_level_im[j]));
        digits_negated[j] <= level_digits(accept_first ? 5'sd0 : 5'(-$signed(accept_level_im[j])));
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
  logic [TAPS-1:0][1:0][24:0] product_rows_re;
  logic [TAPS-1:0][1:0][24:0] product_rows_im;

  assign slot_coef_re = coef_re[slot_ch];
  assign slot_coef_im = coef_im[slot_ch];

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    logic signed [20:0] product_re;
    logic signed [20:0] product_im;
    logic signed [21:0] halved_re;
    logic signed [21:0] halved_im;

    dfe_level_product u_product (
      .value_re       ($signed(value_re[j])),
      .value_im       ($signed(value_im[j])),
      .digits_re      (digits_re[j]),
      .digits_im      (digits_im[j]),
      .digits_negated (digits_negated[j]),
      .product_re     (product_re),
      .product_im     (product_im),
      .rows_re        (product_rows_re[j]),
      .rows_im        (product_rows_im[j])
    );

    // b - rsh(v, s) = b + ~(v >>> s) + !round. The shifted product has at most 21 bits, so a
    // 22-bit sum needs no clamp of the step before it is saturated.
    assign halved_re = $signed({product_re, 1'b0}) >>> mu;
    assign halved_im = $signed({product_im, 1'b0}) >>> mu;
    assign stepped_re[j] = sat22(22'($signed(slot_coef_re[j])) + 22'(~$signed(halved_re[21:1])) + 22'(!halved_re[0]));
    assign stepped_im[j] = sat22(22'($signed(slot_coef_im[j])) + 22'(~$signed(halved_im[21:1])) + 22'(!halved_im[0]));

    for (genvar ch = 0; ch < 2; ch++) begin : g_coef
      always_ff @(posedge coef_clk[ch]) begin
        coef_re[ch][j] <= clear[ch] ? 16'd0 : stepped_re[j];
        coef_im[ch][j] <= clear[ch] ? 16'd0 : stepped_im[j];
      end
    end
  end

  // REST OF THE FEEDBACK SUM
  // The filter products are reduced and held in carry-save form.
  logic [1:0][24:0] rest_reduced_re;
  logic [1:0][24:0] rest_reduced_im;

  dfe_csa_tree #(.ROWS(6), .W(25)) u_rest_re (
    .rows    (product_rows_re[TAPS-1:1]),
    .reduced (rest_reduced_re)
  );

  dfe_csa_tree #(.ROWS(6), .W(25)) u_rest_im (
    .rows    (product_rows_im[TAPS-1:1]),
    .reduced (rest_reduced_im)
  );

  always_ff @(posedge filter_clk) begin
    rest_re <= rest_reduced_re;
    rest_im <= rest_reduced_im;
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
  // b[0]*l[0] is a selection, so l[0] closes its loop through the slicer in one cycle. The
  // selection is decoded from l[0] when the symbol is accepted. A term that is subtracted is
  // inverted, and its +1 (at the weight of the term's bit 0) is counted in the carry output.
  // y_r = v_r - b_r*l_r + b_i*l_i and y_i = v_i - b_r*l_i - b_i*l_r, each with the sign of the level.
  logic [7:0] select_re;                     // one-hot multiple of |l_r|, none for 0
  logic [7:0] select_im;
  logic       invert_rr;
  logic       invert_ii;
  logic       invert_ri;
  logic       invert_ir;

  // A level is odd or 0, so bits 3:1 of its magnitude are those of the level, inverted if it
  // is negative.
  function automatic logic [7:0] decode(input logic signed [4:0] level);
    logic [2:0] index;
    index = level[4] ? ~level[3:1] : level[3:1];
    return (level == 5'sd0) ? 8'd0 : 8'd1 << index;
  endfunction

  logic signed [4:0] accept_newest_re;
  logic signed [4:0] accept_newest_im;

  assign accept_newest_re = accept_first ? 5'sd0 : $signed(accept_level_re[0]);
  assign accept_newest_im = accept_first ? 5'sd0 : $signed(accept_level_im[0]);

  always_ff @(posedge operand_clk) begin
    newest_re <= accept_newest_re;
    newest_im <= accept_newest_im;
    select_re <= decode(accept_newest_re);
    select_im <= decode(accept_newest_im);
    invert_rr <= !accept_newest_re[4] && (accept_newest_re != 5'sd0);
    invert_ii <= accept_newest_im[4];
    invert_ri <= !accept_newest_im[4] && (accept_newest_im != 5'sd0);
  end

  assign invert_ir = invert_rr;

  function automatic logic [20:0] pick(input logic [7:0][20:0] multiples, input logic [7:0] select,
                                       input logic invert);
    logic [20:0] chosen;
    chosen = '0;
    for (int k = 0; k < 8; k++) begin
      chosen = chosen | (multiples[k] & {21{select[k]}});
    end
    return chosen ^ {21{invert}};
  endfunction

  assign term_re_a = pick(multiple_re, select_re, invert_rr);
  assign term_re_b = pick(multiple_im, select_im, invert_ii);
  assign term_im_a = pick(multiple_re, select_im, invert_ri);
  assign term_im_b = pick(multiple_im, select_re, invert_ir);
  assign term_re_carry = 2'(invert_rr) + 2'(invert_ii);
  assign term_im_carry = 2'(invert_ri) + 2'(invert_ir);

endmodule
