// Soft symbol port on clk_qtr with a two-entry output stage.
module sym_port #(
  parameter int W = 36
) (
  input  logic         qclk,
  input  logic         qrst_n,

  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [W-1:0] fifo_data,

  output logic         sym_valid,
  input  logic         sym_ready,
  output logic [W-1:0] sym_data
);

  logic         spare_valid;
  logic [W-1:0] spare_data;
  logic         incoming;
  logic         load;

  // The FIFO is read only while the spare entry is empty, so sym_ready reaches nothing but load enables.
  assign fifo_ready = !spare_valid;
  assign incoming = fifo_valid && !spare_valid;
  assign load = !sym_valid || sym_ready;

  // CONTROL
  always_ff @(posedge qclk or negedge qrst_n) begin
    if (!qrst_n) begin
      sym_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (load) begin
      sym_valid <= spare_valid || incoming;
      spare_valid <= 1'b0;
    end else if (incoming) begin
      spare_valid <= 1'b1;
    end
  end

  // DATA
  always_ff @(posedge qclk) begin
    if (load) begin
      sym_data <= spare_valid ? spare_data : fifo_data;
    end
    if (!load && incoming) begin
      spare_data <= fifo_data;
    end
  end

endmodule
