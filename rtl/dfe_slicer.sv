// Nearest odd level of one soft symbol component, clamped to the constellation.
module dfe_slicer (
  input  logic signed [15:0] value,
  input  logic [1:0]         constellation,   // 0 QPSK .. 3 256-QAM
  input  logic [15:0]        spacing,
  output logic signed [4:0]  level
);

  logic [14:0] magnitude;
  logic [6:0]  above;
  logic [2:0]  index;

  // A negative value v is sliced as -(~v), which gives floor semantics at the thresholds.
  assign magnitude = value[15] ? ~value[14:0] : value[14:0];

  // THRESHOLDS AT 2kD
  for (genvar k = 1; k <= 7; k++) begin : g_threshold
    logic [19:0] bound;
    assign bound = 20'(spacing) * 20'(2 * k);
    assign above[k-1] = (20'(magnitude) >= bound) && (k < (1 << constellation));
  end

  always_comb begin
    index = 3'd0;
    for (int k = 0; k < 7; k++) begin
      index = index + 3'(above[k]);
    end
  end

  assign level = value[15] ? -$signed({1'b0, index, 1'b1}) : $signed({1'b0, index, 1'b1});

endmodule
