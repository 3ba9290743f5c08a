// Twiddle multiplier after the BF2II butterfly of one radix-2^2 stage.
module fft_twiddle #(
  parameter int STAGE = 0               // radix-2^2 stage m, 0 to 2
) (
  input  logic        clk,              // gated by advance
  input  logic [7:0]  next_pos,         // tag that in_pos takes at the next edge
  input  logic [1:0]  in_sched,
  input  logic [7:0]  in_pos,
  input  logic [31:0] in_data,
  output logic [1:0]  out_sched,
  output logic [7:0]  out_pos,
  output logic [31:0] out_data
);

  localparam int SIZE_BITS = 8 - 2 * STAGE;   // sub-block of L = 256 / 4**m words

  // EXPONENT OF THE NEXT WORD
  logic [SIZE_BITS-3:0] n3;
  logic [1:0]           k;
  logic [7:0]           n3_wide;
  logic [7:0]           exponent_base;
  logic [7:0]           exponent;
  logic [14:0]          rom_cosine;
  logic [14:0]          rom_sine;

  assign n3 = next_pos[SIZE_BITS-3:0];
  assign k = {next_pos[SIZE_BITS-2], next_pos[SIZE_BITS-1]};
  assign n3_wide = 8'(n3);

  always_comb begin
    case (k)
      2'd0: exponent_base = 8'd0;
      2'd1: exponent_base = n3_wide;
      2'd2: exponent_base = n3_wide << 1;
      2'd3: exponent_base = (n3_wide << 1) + n3_wide;
    endcase
  end

  assign exponent = exponent_base << (2 * STAGE);

  fft_twiddle_rom u_rom (
    .index  (exponent[5:0]),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  // TABLE READ
  logic [14:0] cosine;
  logic [14:0] sine;
  logic [1:0]  quadrant;
  logic        unity;

  always_ff @(posedge clk) begin
    cosine <= rom_cosine;
    sine <= rom_sine;
    quadrant <= exponent[7:6];
    unity <= (exponent == 8'd0);
  end

  // QUADRANT
  // W is (c, -s), (-s, -c), (-c, s) or (s, c) by quadrant, so W_re, W_re + W_im
  // and W_im - W_re are each c, s, c + s or c - s up to sign. The sign goes
  // into the Booth digits of the other operand. For e = 0 the magnitudes are
  // set to 2**15, so the product shifted by 15 returns the word unchanged
  // and no bypass path is needed.
  logic [16:0] cosine_plus_sine;
  logic [16:0] cosine_minus_sine;
  logic [15:0] real_magnitude;         // |W_re|
  logic        real_negative;
  logic [16:0] re_multiplicand;        // W_re + W_im up to sign
  logic        re_negative;
  logic [16:0] im_multiplicand;        // W_im - W_re up to sign
  logic        im_negative;

  assign cosine_plus_sine = unity ? 17'd32768 : 17'(cosine) + 17'(sine);
  assign cosine_minus_sine = unity ? 17'd32768 : 17'(cosine) - 17'(sine);

  always_comb begin
    case (quadrant)
      2'd0: begin
        real_magnitude = 16'(cosine);
        real_negative = 1'b0;
        re_multiplicand = cosine_minus_sine;
        re_negative = 1'b0;
        im_multiplicand = cosine_plus_sine;
        im_negative = 1'b1;
      end
      2'd1: begin
        real_magnitude = 16'(sine);
        real_negative = 1'b1;
        re_multiplicand = cosine_plus_sine;
        re_negative = 1'b1;
        im_multiplicand = cosine_minus_sine;
        im_negative = 1'b1;
      end
      2'd2: begin
        real_magnitude = 16'(cosine);
        real_negative = 1'b1;
        re_multiplicand = cosine_minus_sine;
        re_negative = 1'b1;
        im_multiplicand = cosine_plus_sine;
        im_negative = 1'b0;
      end
      2'd3: begin
        real_magnitude = 16'(sine);
        real_negative = 1'b0;
        re_multiplicand = cosine_plus_sine;
        re_negative = 1'b0;
        im_multiplicand = cosine_minus_sine;
        im_negative = 1'b0;
      end
    endcase
    if (unity) begin
      real_magnitude = 16'd32768;
    end
  end

  // BOOTH DIGITS AND OPERANDS
  // Three-multiplier form: Re = W_re*(x_re + x_im) - x_im*(W_re + W_im) and
  // Im = W_re*(x_re + x_im) + x_re*(W_im - W_re). The recoded operands are
  // decoded into radix-4 Booth digits here, a cycle ahead of their rows.
  localparam int W = 33;                // width of every sum, modulo 2**33

  // Digit of a Booth window as {negative, double, single}
  function automatic logic [2:0] booth_digit(input logic [2:0] code, input logic negate);
    logic single;
    logic double;
    single = code[1] ^ code[0];
    double = (code == 3'b011) || (code == 3'b100);
    return {(single || double) && (code[2] ^ negate), double, single};
  endfunction

  function automatic logic [23:0] booth_digits(input logic [15:0] value, input logic negate);
    logic [16:0] padded;
    padded = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      booth_digits[3 * j +: 3] = booth_digit(padded[2 * j +: 3], negate);
    end
  endfunction

  logic [23:0]        common_digits;    // digits 0 to 7 of W_re
  logic               common_top;       // digit 8 of W_re
  logic [23:0]        re_digits;        // of -x_im
  logic [23:0]        im_digits;        // of x_re
  logic signed [16:0] x_sum;            // x_re + x_im
  logic [16:0]        tw_sum;           // multiplicand of -x_im
  logic [16:0]        tw_diff;          // multiplicand of x_re
  logic [1:0]         operand_sched;
  logic [7:0]         operand_pos;

  // Only unity reaches 2**15 in a magnitude, and its W_re is positive, so
  // digit 8 of W_re is 0 or +1.
  always_ff @(posedge clk) begin
    common_digits <= booth_digits(real_magnitude, real_negative);
    common_top <= real_magnitude[15];
    re_digits <= booth_digits(in_data[31:16], !re_negative);
    im_digits <= booth_digits(in_data[15:0], im_negative);
    x_sum <= 17'(signed'(in_data[15:0])) + 17'(signed'(in_data[31:16]));
    tw_sum <= re_multiplicand;
    tw_diff <= im_multiplicand;
    operand_sched <= in_sched;
    operand_pos <= in_pos;
  end

  // PARTIAL PRODUCTS
  // Row j is the 18-bit signed digit product with its sign bit inverted.
  // The constant that the inversions leave, -2**17 per row, is folded into
  // ones above each row, three bits {~s, s, s} on row 0 and {1, ~s} on the
  // others. The bit that completes a negation goes into the empty low bits
  // of the next row, and that of row 7 into a ninth row.
  function automatic logic [9*W-1:0] booth_rows(input logic [23:0] digits, input logic [16:0] y);
    logic [9*W-1:0] rows;
    logic [17:0]    bits;
    logic [2:0]     digit;
    logic           carry;
    rows = '0;
    carry = 1'b0;
    for (int j = 0; j < 8; j++) begin
      digit = digits[3 * j +: 3];
      if (digit[0]) begin
        bits = {y[16], y};
      end else if (digit[1]) begin
        bits = {y, 1'b0};
      end else begin
        bits = '0;
      end
      if (digit[2]) begin
        bits = ~bits;
      end
      if (j == 0) begin
        rows[0 +: W] = W'({~bits[17], bits[17], bits});
      end else begin
        rows[j * W +: W] = (W'({1'b1, ~bits[17], bits[16:0]}) << (2 * j))
                         | (W'(carry) << (2 * j - 2));
      end
      carry = digit[2];
    end
    rows[8 * W +: W] = W'(carry) << 14;
    return rows;
  endfunction

  // Carry above sum
  function automatic logic [2*W-1:0] add3(input logic [W-1:0] a, input logic [W-1:0] b,
                                          input logic [W-1:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // 9 rows to 6, 4, 3 and 2
  function automatic logic [2*W-1:0] reduce_rows(input logic [9*W-1:0] rows);
    logic [6*W-1:0] level1;
    logic [4*W-1:0] level2;
    logic [3*W-1:0] level3;
    for (int g = 0; g < 3; g++) begin
      level1[2 * g * W +: 2 * W] = add3(rows[3 * g * W +: W], rows[(3 * g + 1) * W +: W],
                                        rows[(3 * g + 2) * W +: W]);
    end
    for (int g = 0; g < 2; g++) begin
      level2[2 * g * W +: 2 * W] = add3(level1[3 * g * W +: W], level1[(3 * g + 1) * W +: W],
                                        level1[(3 * g + 2) * W +: W]);
    end
    level3 = {level2[3 * W +: W], add3(level2[0 +: W], level2[W +: W], level2[2 * W +: W])};
    return add3(level3[0 +: W], level3[W +: W], level3[2 * W +: W]);
  endfunction

  // Pair of one product with the pair of the common product
  function automatic logic [2*W-1:0] add4(input logic [2*W-1:0] pair, input logic [2*W-1:0] common);
    logic [2*W-1:0] partial;
    partial = add3(pair[0 +: W], pair[W +: W], common[0 +: W]);
    return add3(partial[0 +: W], partial[W +: W], common[W +: W]);
  endfunction

  // The common product takes the top digit as a row of its own, and the
  // rounding half of the final shift as two ones at bit 13 of rows 7 and 8.
  logic [9*W-1:0] common_rows;
  logic [9*W-1:0] re_rows;
  logic [9*W-1:0] im_rows;
  logic [2*W-1:0] common_pair;

  always_comb begin
    common_rows = booth_rows(common_digits, x_sum);
    common_rows[7 * W + 13] = 1'b1;
    common_rows[8 * W + 13] = 1'b1;
    common_rows[8 * W + 16 +: 17] = common_top ? x_sum : 17'd0;
  end

  assign re_rows = booth_rows(re_digits, tw_sum);
  assign im_rows = booth_rows(im_digits, tw_diff);
  assign common_pair = reduce_rows(common_rows);

  // CARRY-SAVE SUMS
  logic [2*W-1:0] re_pair;              // carry above sum of Re * 2**15
  logic [2*W-1:0] im_pair;
  logic [1:0]     product_sched;
  logic [7:0]     product_pos;

  always_ff @(posedge clk) begin
    re_pair <= add4(reduce_rows(re_rows), common_pair);
    im_pair <= add4(reduce_rows(im_rows), common_pair);
    product_sched <= operand_sched;
    product_pos <= operand_pos;
  end

  // SUM, SHIFT AND SATURATION
  function automatic logic [15:0] sat_shift(input logic [W-1:0] value);
    logic signed [17:0] shifted;
    shifted = value[W-1:15];
    if (shifted > 18'sd32767) begin
      sat_shift = 16'h7fff;
    end else if (shifted < -18'sd32768) begin
      sat_shift = 16'h8000;
    end else begin
      sat_shift = shifted[15:0];
    end
  endfunction

  logic [W-1:0] result_re;
  logic [W-1:0] result_im;

  assign result_re = re_pair[0 +: W] + re_pair[W +: W];
  assign result_im = im_pair[0 +: W] + im_pair[W +: W];

  always_ff @(posedge clk) begin
    out_data <= {sat_shift(result_im), sat_shift(result_re)};
    out_sched <= product_sched;
    out_pos <= product_pos;
  end

endmodule
