// Two-stage reset synchronizer with asynchronous chip-level clear.
module reset_sync (
  input  logic clk,
  input  logic chip_rst_n,   // all domains in reset, asserts asynchronously
  input  logic req_n,        // this domain's request, sampled on clk
  input  logic hold,         // shift mode keeps the output inactive
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= req_n;
      stage2 <= stage1;
    end
  end

  assign rst_n = hold | stage2;

endmodule
