// Two register stages of the downstream payload bus.
module payload_pipe (
  input  logic         clk,
  input  logic [143:0] pt_in,
  output logic [143:0] pt_out
);

  logic [143:0] stage1;

  always_ff @(posedge clk) begin
    stage1 <= pt_in;
    pt_out <= stage1;
  end

endmodule
