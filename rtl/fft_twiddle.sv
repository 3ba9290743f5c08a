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
  // For e = 0 the real part is set to 2**15, so the product shifted by 15
  // returns the word unchanged and no bypass path is needed.
  logic signed [16:0] cosine_ext;
  logic signed [16:0] sine_ext;
  logic signed [16:0] w_re;
  logic signed [16:0] w_im;

  assign cosine_ext = 17'(cosine);
  assign sine_ext = 17'(sine);

  always_comb begin
    if (unity) begin
      w_re = 17'sd32768;
      w_im = 17'sd0;
    end else begin
      case (quadrant)
        2'd0: begin
          w_re = cosine_ext;
          w_im = -sine_ext;
        end
        2'd1: begin
          w_re = -sine_ext;
          w_im = -cosine_ext;
        end
        2'd2: begin
          w_re = -cosine_ext;
          w_im = sine_ext;
        end
        2'd3: begin
          w_re = sine_ext;
          w_im = cosine_ext;
        end
      endcase
    end
  end

  // TWIDDLE AND DATA OPERANDS
  logic signed [16:0] tw_re;            // W_re
  logic signed [16:0] tw_sum;           // W_re + W_im
  logic signed [16:0] tw_diff;          // W_im - W_re
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [16:0] x_sum;            // x_re + x_im
  logic [1:0]         operand_sched;
  logic [7:0]         operand_pos;

  always_ff @(posedge clk) begin
    tw_re <= w_re;
    tw_sum <= w_re + w_im;
    tw_diff <= w_im - w_re;
    x_re <= in_data[15:0];
    x_im <= in_data[31:16];
    x_sum <= 17'(signed'(in_data[15:0])) + 17'(signed'(in_data[31:16]));
    operand_sched <= in_sched;
    operand_pos <= in_pos;
  end

  // PRODUCTS
  // Three-multiplier form: Re = W_re*(x_re + x_im) - x_im*(W_re + W_im) and
  // Im = W_re*(x_re + x_im) + x_re*(W_im - W_re). The rounding half of the
  // final shift rides on the common product.
  logic [31:0]        common_next;
  logic [31:0]        re_part_next;
  logic [31:0]        im_part_next;
  logic signed [31:0] common;
  logic signed [31:0] re_part;
  logic signed [31:0] im_part;
  logic [1:0]         product_sched;
  logic [7:0]         product_pos;

  fft_multiplier #(.RECODED_WIDTH(17), .OFFSET(16384)) u_common (
    .recoded      (tw_re),
    .multiplicand (x_sum),
    .product      (common_next)
  );

  fft_multiplier #(.RECODED_WIDTH(16), .OFFSET(0)) u_re_part (
    .recoded      (x_im),
    .multiplicand (tw_sum),
    .product      (re_part_next)
  );

  fft_multiplier #(.RECODED_WIDTH(16), .OFFSET(0)) u_im_part (
    .recoded      (x_re),
    .multiplicand (tw_diff),
    .product      (im_part_next)
  );

  always_ff @(posedge clk) begin
    common <= common_next;
    re_part <= re_part_next;
    im_part <= im_part_next;
    product_sched <= operand_sched;
    product_pos <= operand_pos;
  end

  // SUM, SHIFT AND SATURATION
  function automatic logic [15:0] sat_shift(input logic signed [32:0] value);
    logic signed [17:0] shifted;
    shifted = 18'(value >>> 15);
    if (shifted > 18'sd32767) begin
      sat_shift = 16'h7fff;
    end else if (shifted < -18'sd32768) begin
      sat_shift = 16'h8000;
    end else begin
      sat_shift = shifted[15:0];
    end
  endfunction

  logic signed [32:0] result_re;
  logic signed [32:0] result_im;

  assign result_re = 33'(common) - 33'(re_part);
  assign result_im = 33'(common) + 33'(im_part);

  always_ff @(posedge clk) begin
    out_data <= {sat_shift(result_im), sat_shift(result_re)};
    out_sched <= product_sched;
    out_pos <= product_pos;
  end

endmodule
