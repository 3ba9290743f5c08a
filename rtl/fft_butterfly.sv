// Radix-2 butterfly with optional -j rotation, halving and saturation.
module fft_butterfly (
  input  logic [31:0] a,        // earlier word, from the feedback delay
  input  logic [31:0] b,        // later word
  input  logic        rotate,   // multiply b by -j first
  input  logic        halve,    // shift right by one, ties to even
  output logic [31:0] sum,
  output logic [31:0] diff
);

  function automatic logic [15:0] scale(input logic signed [17:0] value, input logic halve);
    logic signed [17:0] rounded;
    rounded = halve ? ((value >>> 1) + ((value[1] && value[0]) ? 18'sd1 : 18'sd0)) : value;
    if (rounded > 18'sd32767) begin
      scale = 16'h7fff;
    end else if (rounded < -18'sd32768) begin
      scale = 16'h8000;
    end else begin
      scale = rounded[15:0];
    end
  endfunction

  logic signed [16:0] a_re;
  logic signed [16:0] a_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] diff_re;
  logic signed [17:0] diff_im;

  // OPERANDS
  assign a_re = 17'(signed'(a[15:0]));
  assign a_im = 17'(signed'(a[31:16]));
  assign b_re = rotate ? 17'(signed'(b[31:16])) : 17'(signed'(b[15:0]));
  assign b_im = rotate ? -17'(signed'(b[15:0])) : 17'(signed'(b[31:16]));

  // SUM AND DIFFERENCE
  assign sum_re = 18'(a_re) + 18'(b_re);
  assign sum_im = 18'(a_im) + 18'(b_im);
  assign diff_re = 18'(a_re) - 18'(b_re);
  assign diff_im = 18'(a_im) - 18'(b_im);

  assign sum = {scale(sum_im, halve), scale(sum_re, halve)};
  assign diff = {scale(diff_im, halve), scale(diff_re, halve)};

endmodule
