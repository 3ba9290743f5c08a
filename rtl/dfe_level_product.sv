// Complex product of a 16-bit value and a decision level, from Booth-selected shifts of the value.
module dfe_level_product (
  input  logic signed [15:0] value_re,
  input  logic signed [15:0] value_im,
  input  logic [2:0][2:0]    digits_re,       // radix-4 digits of l_r, each {negative, two, one}
  input  logic [2:0][2:0]    digits_im,       // of l_i
  input  logic [2:0][2:0]    digits_negated,  // of -l_i
  output logic signed [20:0] product_re,
  output logic signed [20:0] product_im,
  output logic [1:0][24:0]   rows_re,         // the same products in carry-save form
  output logic [1:0][24:0]   rows_im
);

  // Each component is at most 2 * 15 * 2^15 in magnitude, so 21 bits hold it. The rows are
  // reduced at 25 bits, so that their sum is the product sign-extended to the width of the sums
  // they join.
  localparam int W = 25;

  // ROWS OF ONE REAL PRODUCT
  // Three radix-4 digits of the level, each 0, +-1 or +-2 times the value. A row carries its sign
  // as an inverted top bit, and the constant row puts back -2^16 at the row's weight. A negative
  // digit inverts its row, and its +1 sits in a free low bit of the next row up. The top digit is
  // -1 only for levels below -8, and its +1 goes into the constant row.
  function automatic logic [2:0][W-1:0] booth_rows(input logic signed [15:0] value,
                                                   input logic [2:0][2:0] digits);
    logic [2:0]          code;
    logic signed [16:0]  single;
    logic signed [16:0]  chosen;
    logic [16:0]         field;
    logic [W-1:0]        rows [3];

    single = 17'(value);
    for (int digit = 0; digit < 3; digit++) begin
      code = digits[digit];
      chosen = ({17{code[0]}} & single) | ({17{code[1]}} & (single <<< 1));
      field = code[2] ? ~chosen : chosen;
      rows[digit] = W'({~field[16], field[15:0]}) << (2 * digit);
    end
    rows[1][0] = digits[0][2];
    rows[2][2] = digits[1][2];
    return {rows[2], rows[1], rows[0]};
  endfunction

  // -2^16, -2^18 and -2^20 for each of the two real products, modulo 2^25
  localparam logic [W-1:0] SIGN_WEIGHTS = W'(-(64'd2 << 16) - (64'd2 << 18) - (64'd2 << 20));

  function automatic logic [W-1:0] constant_row(input logic [2:0][2:0] first,
                                                input logic [2:0][2:0] second);
    logic [W-1:0] constant;
    constant = SIGN_WEIGHTS;
    constant[5:4] = 2'(first[2][2]) + 2'(second[2][2]);
    return constant;
  endfunction

  logic [6:0][W-1:0]  partial_re;
  logic [6:0][W-1:0]  partial_im;

  // The real part subtracts value_im*level_im, taken as value_im*(-level_im).
  assign partial_re = {constant_row(digits_re, digits_negated), booth_rows(value_im, digits_negated),
                       booth_rows(value_re, digits_re)};
  assign partial_im = {constant_row(digits_im, digits_re), booth_rows(value_im, digits_re),
                       booth_rows(value_re, digits_im)};

  dfe_csa_tree #(.ROWS(7), .W(W)) u_tree_re (
    .rows    (partial_re),
    .reduced (rows_re)
  );

  dfe_csa_tree #(.ROWS(7), .W(W)) u_tree_im (
    .rows    (partial_im),
    .reduced (rows_im)
  );

  assign product_re = 21'(rows_re[0] + rows_re[1]);
  assign product_im = 21'(rows_im[0] + rows_im[1]);

endmodule
