// Complex product of a 16-bit value and a decision level, from Booth-selected shifts of the value.
module dfe_level_product (
  input  logic signed [15:0] value_re,
  input  logic signed [15:0] value_im,
  input  logic signed [4:0]  level_re,        // odd, or 0, magnitude at most 15
  input  logic signed [4:0]  level_im,
  output logic signed [21:0] product_re,
  output logic signed [21:0] product_im
);

  localparam int W = 22;

  // Rows of value*level: three radix-4 digits of the level, each 0, +-1 or +-2 times the value.
  // A negative digit inverts its row, and its +1 goes into a separate row of correction bits.
  function automatic logic [3:0][W-1:0] booth_rows(input logic signed [15:0] value,
                                                   input logic signed [4:0] level);
    logic [6:0]     bits;
    logic [2:0]     code;
    logic signed [W-1:0] single;
    logic signed [W-1:0] chosen;
    logic [W-1:0]   rows [4];
    logic [W-1:0]   correction;
    logic           negative;

    bits = {level[4], level, 1'b0};
    single = W'(value);
    correction = '0;
    for (int digit = 0; digit < 3; digit++) begin
      code = bits[2*digit +: 3];
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: chosen = single;
        3'b011, 3'b100: chosen = single <<< 1;
        default: chosen = '0;
      endcase
      negative = code[2] && (code != 3'b111);
      rows[digit] = (negative ? ~chosen : chosen) << (2 * digit);
      correction[2*digit] = negative;
    end
    rows[3] = correction;
    return {rows[3], rows[2], rows[1], rows[0]};
  endfunction

  logic signed [4:0]  negated_im;
  logic [7:0][W-1:0]  rows_re;
  logic [7:0][W-1:0]  rows_im;
  logic [W-1:0]       sum_re;
  logic [W-1:0]       carry_re;
  logic [W-1:0]       sum_im;
  logic [W-1:0]       carry_im;

  // The real part subtracts value_im*level_im, taken as value_im*(-level_im).
  assign negated_im = -level_im;
  assign rows_re = {booth_rows(value_im, negated_im), booth_rows(value_re, level_re)};
  assign rows_im = {booth_rows(value_im, level_re), booth_rows(value_re, level_im)};

  dfe_csa_tree #(.ROWS(8), .W(W)) u_tree_re (
    .rows  (rows_re),
    .sum   (sum_re),
    .carry (carry_re)
  );

  dfe_csa_tree #(.ROWS(8), .W(W)) u_tree_im (
    .rows  (rows_im),
    .sum   (sum_im),
    .carry (carry_im)
  );

  assign product_re = $signed(sum_re + carry_re);
  assign product_im = $signed(sum_im + carry_im);

endmodule
