// Odd multiples 1 to 15 of a signed value, from shifts and one or two adds each.
module dfe_multiples (
  input  logic signed [16:0]  value,
  output logic [7:0][20:0]    multiples       // multiples[k] = (2k+1)*value
);

  logic signed [20:0] one;
  logic signed [20:0] three;
  logic signed [20:0] five;
  logic signed [20:0] eight;

  assign one = 21'(value);
  assign eight = one <<< 3;
  assign three = (one <<< 1) + one;
  assign five = (one <<< 2) + one;

  assign multiples[0] = one;
  assign multiples[1] = three;
  assign multiples[2] = five;
  assign multiples[3] = eight - one;
  assign multiples[4] = eight + one;
  assign multiples[5] = eight + three;
  assign multiples[6] = eight + five;
  assign multiples[7] = (one <<< 4) - one;

endmodule
