// Kit cells for Verilator, in the form of their Liberty functions.
module sky130_fd_sc_hd__mux2_4 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = (A0 & ~S) | (A1 & S);

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
