// Nearest odd level of one soft symbol component, clamped to the constellation.
module dfe_slicer (
  input  logic signed [15:0] value,
  input  logic [1:0]         constellation,   // 0 QPSK .. 3 256-QAM
  input  logic [6:0][20:0]   bounds,          // bounds[k-1] = 2kD
  output logic signed [4:0]  level
);

  logic [14:0] magnitude;
  logic [6:0]  above;
  logic [2:0]  index;

  // A negative value v is sliced as -(~v), which gives floor semantics at the thresholds.
  assign magnitude = value[15] ? ~value[14:0] : value[14:0];

  // THRESHOLDS AT 2kD
  for (genvar k = 1; k <= 7; k++) begin : g_threshold
    assign above[k-1] = (21'(magnitude) >= bounds[k-1]) && (k < (1 << constellation));
  end

  always_comb begin
    index = 3'd0;
    for (int k = 0; k < 7; k++) begin
      index = index + 3'(above[k]);
    end
  end

  assign level = value[15] ? -$signed({1'b0, index, 1'b1}) : $signed({1'b0, index, 1'b1});

endmodule
