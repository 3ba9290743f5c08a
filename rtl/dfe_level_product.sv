// Complex product of a 16-bit value and a decision level, from Booth-selected shifts of the value.
module dfe_level_product (
  input  logic signed [15:0] value_re,
  input  logic signed [15:0] value_im,
  input  logic signed [4:0]  level_re,        // odd, or 0, magnitude at most 15
  input  logic signed [4:0]  level_im,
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
                                                   input logic signed [4:0] level);
    logic [6:0]          bits;
    logic [2:0]          code;
    logic signed [16:0]  single;
    logic signed [16:0]  chosen;
    logic [16:0]         field;
    logic [2:0]          negative;
    logic [W-1:0]        rows [3];

    bits = {level[4], level, 1'b0};
    single = 17'(value);
    for (int digit = 0; digit < 3; digit++) begin
      code = bits[2*digit +: 3];
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: chosen = single;
        3'b011, 3'b100: chosen = single <<< 1;
        default: chosen = '0;
      endcase
      negative[digit] = code[2] && (code != 3'b111);
      field = negative[digit] ? ~chosen : chosen;
      rows[digit] = W'({~field[16], field[15:0]}) << (2 * digit);
    end
    rows[1][0] = negative[0];
    rows[2][2] = negative[1];
    return {rows[2], rows[1], rows[0]};
  endfunction

  function automatic logic top_negative(input logic signed [4:0] level);
    return level[4] && !level[3];
  endfunction

  // -2^16, -2^18 and -2^20 for each of the two real products, modulo 2^25
  localparam logic [W-1:0] SIGN_WEIGHTS = W'(-(64'd2 << 16) - (64'd2 << 18) - (64'd2 << 20));

  function automatic logic [W-1:0] constant_row(input logic signed [4:0] first,
                                                input logic signed [4:0] second);
    logic [W-1:0] constant;
    constant = SIGN_WEIGHTS;
    constant[5:4] = 2'(top_negative(first)) + 2'(top_negative(second));
    return constant;
  endfunction

  logic signed [4:0]  negated_im;
  logic [6:0][W-1:0]  partial_re;
  logic [6:0][W-1:0]  partial_im;

  // The real part subtracts value_im*level_im, taken as value_im*(-level_im).
  assign negated_im = -level_im;
  assign partial_re = {constant_row(level_re, negated_im), booth_rows(value_im, negated_im),
                       booth_rows(value_re, level_re)};
  assign partial_im = {constant_row(level_im, level_re), booth_rows(value_im, level_re),
                       booth_rows(value_re, level_im)};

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
