// Rounded and shifted LMS step of one coefficient component, clamped to 18 bits.
module dfe_step #(
  parameter int W = 34                  // width of the update product
) (
  input  logic signed [W-1:0] value,
  input  logic [4:0]          shift,
  output logic signed [17:0]  step
);

  localparam logic signed [17:0] STEP_MAX = 18'sd131071;
  localparam logic signed [17:0] STEP_MIN = -18'sd131072;

  logic signed [W:0]   halved;
  logic signed [W-1:0] shifted;
  logic               round;
  logic               fits;
  logic signed [18:0] rounded;

  // ROUNDING SHIFT
  // The bit that falls out last is the rounding bit, so rsh(v, s) = (v >>> s) + round.
  assign halved = $signed({value, 1'b0}) >>> shift;
  assign shifted = halved[W:1];
  assign round = halved[0];

  // CLAMP
  // A coefficient is 16 bits, so a step clamped to 18 bits saturates the sum exactly as the
  // whole step would. The range is judged on the shifted value before rounding, so only an
  // 18-bit increment is needed. Rounding can leave the range only upwards, from 2^17-1.
  assign fits = (&shifted[W-1:17]) || !(|shifted[W-1:17]);
  assign rounded = 19'($signed(shifted[17:0])) + 19'(round);

  always_comb begin
    if (!fits) begin
      step = shifted[W-1] ? STEP_MIN : STEP_MAX;
    end else if (rounded[18] != rounded[17]) begin
      step = STEP_MAX;
    end else begin
      step = 18'(rounded);
    end
  end

endmodule
