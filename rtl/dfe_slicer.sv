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

  // The thresholds rise with k, so the comparisons form a thermometer code and its count needs
  // no adders.
  assign index[2] = above[3];
  assign index[1] = (above[1] && !above[3]) || above[5];
  assign index[0] = (above[0] && !above[1]) || (above[2] && !above[3]) || (above[4] && !above[5])
                    || above[6];

  // -(2i+1) is {1, ~i, 1} in two's complement, so the sign only inverts the index bits.
  assign level = {value[15], index ^ {3{value[15]}}, 1'b1};

endmodule
