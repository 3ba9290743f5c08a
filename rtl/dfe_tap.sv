// One feedforward tap of the equalizer with its own complex multiplier, holding both channels' sample and coefficient.
module dfe_tap #(
  parameter logic signed [15:0] INIT_RE = 16'sd0
) (
  input  logic [1:0]         sample_clk,      // gated, per channel
  input  logic [1:0]         coef_clk,        // gated, per channel
  input  logic [1:0]         step_clk,        // gated, per channel
  input  logic               product_clk,     // gated
  input  logic               operand_clk,     // gated, a symbol accepted
  input  logic               weight_clk,      // gated, a symbol accepted or a training error formed

  input  logic               shift_ch,        // channel whose line shifts
  input  logic signed [15:0] feed_re,         // this tap's sample after the shift
  input  logic signed [15:0] feed_im,
  output logic signed [15:0] pass_re,         // this tap's sample of the shifting channel before the shift
  output logic signed [15:0] pass_im,

  input  logic               accept_first,
  input  logic               load_error,      // the weight operands take the error
  input  logic signed [15:0] err_re,
  input  logic signed [15:0] err_im,

  input  logic [1:0]         clear,           // first symbol of the channel accepted
  input  logic [4:0]         mu,              // MU_FF of the channel whose step is formed

  output logic signed [32:0] product_re,      // filter: Re(c*x), update: Re(e*conj(x))
  output logic signed [32:0] product_im
);

  localparam int W = 33;
  localparam int DIGITS = 8;

  logic [1:0][15:0]   sample_re;
  logic [1:0][15:0]   sample_im;
  logic [1:0][15:0]   coef_re;
  logic [1:0][15:0]   coef_im;
  logic [1:0][17:0]   held_re;               // step waiting for the channel's next symbol
  logic [1:0][17:0]   held_im;

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return 16'(value);
    end
  endfunction

  // PER-CHANNEL SAMPLES
  assign pass_re = $signed(sample_re[shift_ch]);
  assign pass_im = $signed(sample_im[shift_ch]);

  for (genvar ch = 0; ch < 2; ch++) begin : g_sample
    always_ff @(posedge sample_clk[ch]) begin
      sample_re[ch] <= feed_re;
      sample_im[ch] <= feed_im;
    end
  end

  // OPERANDS
  // The weight registers take c when the symbol is accepted and e when its training error is
  // formed, so no selection lies in front of the multipliers. Only the signs of the x_i products
  // change between c*x and e*conj(x).
  logic [DIGITS-1:0][2:0] code_re;           // Booth digits of x_r as {negative, two, one}
  logic [DIGITS-1:0][2:0] code_im;
  logic signed [15:0]     weight_re;
  logic signed [15:0]     weight_im;
  logic                   conjugate;

  // The sample side is recoded before its register, so the rows are a plain selection.
  function automatic logic [DIGITS-1:0][2:0] booth_code(input logic signed [15:0] recoded);
    logic [16:0]              bits;
    logic [2:0]               code;
    logic [DIGITS-1:0][2:0]   digits;
    bits = {recoded, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      code = bits[2*digit +: 3];
      digits[digit] = {code[2], code == 3'b011 || code == 3'b100, code[1] ^ code[0]};
    end
    return digits;
  endfunction

  always_ff @(posedge operand_clk) begin
    code_re <= booth_code(feed_re);
    code_im <= booth_code(feed_im);
  end

  always_ff @(posedge weight_clk) begin
    conjugate <= load_error;
    if (load_error) begin
      weight_re <= err_re;
      weight_im <= err_im;
    end else if (accept_first) begin
      weight_re <= INIT_RE;
      weight_im <= 16'sd0;
    end else begin
      weight_re <= $signed(coef_re[shift_ch]);
      weight_im <= $signed(coef_im[shift_ch]);
    end
  end

  // COMPLEX MULTIPLIER
  // Re = x_r*w_r -+ x_i*w_i and Im = x_r*w_i +- x_i*w_r, the lower signs for e*conj(x). Each real
  // product contributes eight radix-4 Booth rows of the recoded sample. A row carries its sign
  // as an inverted top bit, and the constant row puts back -2^16 at the row's weight. A negative
  // digit inverts its row, and its +1 sits in a free low bit of the next row up, or for the top
  // digit in the constant row. Both sums fit 33 bits.
  function automatic logic [DIGITS-1:0][W-1:0] booth_rows(input logic [DIGITS-1:0][2:0] digits,
                                                         input logic signed [15:0] value,
                                                         input logic negate);
    logic [2:0]               code;
    logic [16:0]              chosen;
    logic [16:0]              field;
    logic [DIGITS-1:0]        negative;
    logic [DIGITS-1:0][W-1:0] rows;

    for (int digit = 0; digit < DIGITS; digit++) begin
      code = digits[digit];
      chosen = ({17{code[0]}} & {value[15], value}) | ({17{code[1]}} & {value, 1'b0});
      // A zero digit may be negated too, since ~0 + 1 is 0.
      negative[digit] = code[2] ^ negate;
      field = negative[digit] ? ~chosen : chosen;
      rows[digit] = W'({~field[16], field[15:0]}) << (2 * digit);
      if (digit > 0) begin
        rows[digit] = rows[digit] | (W'(negative[digit-1]) << (2 * digit - 2));
      end
    end
    return rows;
  endfunction

  function automatic logic [W-1:0] sign_weights();
    logic [W-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (W'(2) << (16 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [W-1:0] SIGN_WEIGHTS = sign_weights();

  logic [DIGITS-1:0][W-1:0] rows_rr;
  logic [DIGITS-1:0][W-1:0] rows_ii;
  logic [DIGITS-1:0][W-1:0] rows_ri;
  logic [DIGITS-1:0][W-1:0] rows_ir;
  logic                     top_rr;          // the top digit is negative
  logic                     top_ii;
  logic                     top_ri;
  logic                     top_ir;
  logic [1:0][W-1:0]        reduced_re;
  logic [1:0][W-1:0]        reduced_im;

  assign rows_rr = booth_rows(code_re, weight_re, 1'b0);
  assign rows_ii = booth_rows(code_im, weight_im, !conjugate);
  assign rows_ri = booth_rows(code_re, weight_im, 1'b0);
  assign rows_ir = booth_rows(code_im, weight_re, conjugate);
  assign top_rr = code_re[DIGITS-1][2];
  assign top_ii = code_im[DIGITS-1][2] ^ !conjugate;
  assign top_ri = code_re[DIGITS-1][2];
  assign top_ir = code_im[DIGITS-1][2] ^ conjugate;

  dfe_csa_tree #(.ROWS(2 * DIGITS + 1), .W(W)) u_tree_re (
    .rows    ({SIGN_WEIGHTS | W'({2'(top_rr) + 2'(top_ii), 14'd0}), rows_ii, rows_rr}),
    .reduced (reduced_re)
  );

  dfe_csa_tree #(.ROWS(2 * DIGITS + 1), .W(W)) u_tree_im (
    .rows    ({SIGN_WEIGHTS | W'({2'(top_ri) + 2'(top_ir), 14'd0}), rows_ir, rows_ri}),
    .reduced (reduced_im)
  );

  always_ff @(posedge product_clk) begin
    product_re <= $signed(reduced_re[0] + reduced_re[1]);
    product_im <= $signed(reduced_im[0] + reduced_im[1]);
  end

  // LMS STEP
  // Formed from the registered update product in the cycle after it, and held for the channel.
  logic signed [17:0] step_re;
  logic signed [17:0] step_im;

  dfe_step #(.W(W)) u_step_re (
    .value (product_re),
    .shift (mu),
    .step  (step_re)
  );

  dfe_step #(.W(W)) u_step_im (
    .value (product_im),
    .shift (mu),
    .step  (step_im)
  );

  for (genvar ch = 0; ch < 2; ch++) begin : g_held
    always_ff @(posedge step_clk[ch]) begin
      held_re[ch] <= step_re;
      held_im[ch] <= step_im;
    end
  end

  // COEFFICIENTS
  // A held step is added once the channel's next symbol has taken its filter product. Each
  // channel has its own adders, so no channel selection lies in front of them.
  for (genvar ch = 0; ch < 2; ch++) begin : g_coef
    logic signed [15:0] next_re;
    logic signed [15:0] next_im;

    assign next_re = sat16(19'($signed(coef_re[ch])) + 19'($signed(held_re[ch])));
    assign next_im = sat16(19'($signed(coef_im[ch])) + 19'($signed(held_im[ch])));

    always_ff @(posedge coef_clk[ch]) begin
      coef_re[ch] <= clear[ch] ? INIT_RE : next_re;
      coef_im[ch] <= clear[ch] ? 16'sd0 : next_im;
    end
  end

endmodule
