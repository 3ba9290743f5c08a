// Square of a 16-bit unsigned value plus a 1-bit increment, two cycles from value to square.
module squarer (
  input  logic        clk,
  input  logic [15:0] value,
  input  logic        increment,   // set only for values below 65535
  output logic [31:0] square
);

  // HALF PRODUCTS
  // With value = high*256 + low, the square is {high**2, low**2} + high*low*2**9, so the
  // two 8-bit squares meet only in the final add. The increment adds 2*value + 1.
  logic [15:0] high_square;
  logic [15:0] low_square;
  logic [15:0] cross_product;
  logic [16:0] correction;

  always_ff @(posedge clk) begin
    high_square <= square8(value[15:8]);
    low_square <= square8(value[7:0]);
    cross_product <= value[15:8] * value[7:0];
    correction <= increment ? {value, 1'b1} : 17'd0;
  end

  // FINAL ADD
  assign square = {high_square, low_square} + {7'd0, cross_product, 9'd0} + {15'd0, correction};

  // Row i holds x[i]*2**(2i) and the cross products x[i]*x[j] (j > i) doubled, so only half
  // of the partial products of a full multiplier are formed.
  function automatic logic [15:0] square8(input logic [7:0] x);
    logic [15:0] sum;
    sum = 16'd0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + ({16{x[i]}} & ((16'd1 << (2 * i)) | ((16'(x) >> (i + 1)) << (2 * i + 2))));
    end
    return sum;
  endfunction

endmodule
