// Square of a 16-bit unsigned value.
module squarer (
  input  logic [15:0] value,
  output logic [31:0] square
);

  // Row i holds x[i]*2**(2i) and the cross products x[i]*x[j] (j > i) doubled, so only half
  // of the partial products of a full multiplier are formed.
  always_comb begin
    square = 32'd0;
    for (int i = 0; i < 16; i++) begin
      square = square + ({32{value[i]}} & ((32'd1 << (2 * i)) | ((32'(value) >> (i + 1)) << (2 * i + 2))));
    end
  end

endmodule
