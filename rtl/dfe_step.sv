// Rounded, shifted and saturated LMS step applied to one coefficient component.
module dfe_step #(
  parameter int W = 34,                 // width of the product sum
  parameter bit SUBTRACT = 1'b0
) (
  input  logic signed [W-1:0] value,
  input  logic [4:0]          shift,
  input  logic signed [15:0]  base,
  output logic signed [15:0]  result
);

  localparam logic signed [39:0] STEP_MAX = 40'sd131071;
  localparam logic signed [39:0] STEP_MIN = -40'sd131072;

  logic signed [W:0]  halved;
  logic signed [39:0] shifted;
  logic               round;
  logic signed [17:0] step;             // clamped, a larger step saturates the result alike
  logic signed [19:0] total;

  // ROUNDING SHIFT
  // The bit that falls out last is the rounding bit, so rsh(v, s) = (v >>> s) + round.
  assign halved = $signed({value, 1'b0}) >>> shift;
  assign shifted = 40'($signed(halved[W:1]));
  assign round = halved[0];

  always_comb begin
    if (shifted > STEP_MAX) begin
      step = 18'(STEP_MAX);
    end else if (shifted < STEP_MIN) begin
      step = 18'(STEP_MIN);
    end else begin
      step = 18'(shifted);
    end
  end

  // SATURATING ADD
  if (SUBTRACT) begin : g_subtract
    assign total = 20'(base) - 20'(step) - 20'(round);
  end else begin : g_add
    assign total = 20'(base) + 20'(step) + 20'(round);
  end

  always_comb begin
    if (total > 20'sd32767) begin
      result = 16'sh7fff;
    end else if (total < -20'sd32768) begin
      result = 16'sh8000;
    end else begin
      result = 16'(total);
    end
  end

endmodule
