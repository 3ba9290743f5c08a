// Two-entry output stage whose ready input only steers the load enables.
module response_stage #(
  parameter int W = 34
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [W-1:0] push_data,
  output logic         room,         // a push is allowed in this cycle
  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data
);

  logic         full1;
  logic [W-1:0] slot1;
  logic         pop;

  assign pop = out_valid & out_ready;
  assign room = !full1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      full1 <= 1'b0;
    end else begin
      out_valid <= full1 || push || (out_valid && !pop);
      full1 <= (full1 && !pop) || (push && out_valid && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || pop) begin
      out_data <= full1 ? slot1 : push_data;
    end
    if (push && out_valid && !pop) begin
      slot1 <= push_data;
    end
  end

endmodule
