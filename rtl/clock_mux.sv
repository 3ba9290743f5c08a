// Clock multiplexer cell, selecting in1 when sel is high.
module clock_mux (
  input  logic in0,
  input  logic in1,
  input  logic sel,
  output logic out
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (in0),
    .A1 (in1),
    .S  (sel),
    .X  (out)
  );

endmodule
