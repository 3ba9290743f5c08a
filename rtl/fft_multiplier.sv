// Signed multiplier with radix-4 Booth recoding and a constant added to the product.
module fft_multiplier #(
  parameter int RECODED_WIDTH = 17,     // width of the recoded operand
  parameter int OFFSET = 0              // added to the product
) (
  input  logic [RECODED_WIDTH-1:0] recoded,
  input  logic [16:0]              multiplicand,
  output logic [31:0]              product
);

  localparam int DIGITS = (RECODED_WIDTH + 1) / 2;
  localparam int PADDED = 2 * DIGITS + 1;

  // Each row carries its sign as an inverted top bit, so no row is
  // sign-extended. The rows' lost -2**18 weights are put back in the
  // constant.
  function automatic logic [31:0] row_offset();
    logic [31:0] total;
    total = 32'(OFFSET);
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (32'd1 << (18 + 2 * j));
    end
    return total;
  endfunction

  localparam logic [31:0] CONSTANT = row_offset();

  logic [PADDED-1:0] digits_in;
  logic [31:0]       row [DIGITS];
  logic [DIGITS-1:0] negative;

  assign digits_in = {{(PADDED - RECODED_WIDTH - 1){recoded[RECODED_WIDTH-1]}}, recoded, 1'b0};

  // PARTIAL PRODUCTS
  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic [2:0]  code;
    logic [17:0] magnitude;
    logic [17:0] bits;

    assign code = digits_in[2*j +: 3];

    always_comb begin
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[16], multiplicand};
        3'b011, 3'b100: magnitude = {multiplicand, 1'b0};
        default: magnitude = 18'd0;
      endcase
    end

    assign negative[j] = code[2] && (code != 3'b111);
    assign bits = negative[j] ? ~magnitude : magnitude;
    assign row[j] = 32'({~bits[17], bits}) << (2 * j);
  end

  // SUM
  always_comb begin
    product = CONSTANT;
    for (int j = 0; j < DIGITS; j++) begin
      product = product + row[j] + (32'(negative[j]) << (2 * j));
    end
  end

endmodule
