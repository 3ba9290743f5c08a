// Rounded and shifted LMS step of one coefficient component, clamped to 18 bits.
module dfe_step #(
  parameter int W = 34                  // width of the update product
) (
  input  logic signed [W-1:0] value,
  input  logic [4:0]          shift,
  output logic signed [17:0]  step
);

  localparam logic signed [W:0] STEP_MAX = (W+1)'(131071);
  localparam logic signed [W:0] STEP_MIN = -(W+1)'(131072);

  logic signed [W:0] halved;
  logic signed [W:0] rounded;

  // ROUNDING SHIFT
  // The bit that falls out last is the rounding bit, so rsh(v, s) = (v >>> s) + round.
  assign halved = $signed({value, 1'b0}) >>> shift;
  assign rounded = (W+1)'($signed(halved[W:1])) + (W+1)'(halved[0]);

  // CLAMP
  // A coefficient is 16 bits, so a step clamped to 18 bits saturates the sum exactly as the
  // whole step would.
  always_comb begin
    if (rounded > STEP_MAX) begin
      step = 18'(STEP_MAX);
    end else if (rounded < STEP_MIN) begin
      step = 18'(STEP_MIN);
    end else begin
      step = 18'(rounded);
    end
  end

endmodule
