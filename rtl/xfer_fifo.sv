// Register FIFO between two clocks of one root and fixed phase.
module xfer_fifo #(
  parameter int W = 36,
  parameter int DEPTH = 4
) (
  input  logic         wclk,
  input  logic         wrst_n,
  input  logic         w_peer_rst_n,   // reader domain's reset, seen synchronously
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [W-1:0] w_data,

  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         r_peer_rst_n,   // writer domain's reset, seen synchronously
  output logic         r_valid,
  input  logic         r_ready,
  output logic [W-1:0] r_data
);

  localparam int AW = $clog2(DEPTH);

  logic [W-1:0] store [DEPTH];
  logic [AW:0]  wptr;
  logic [AW:0]  rptr;
  logic         full;
  logic         empty;

  // WRITE SIDE
  // The pointers are compared across the clocks as ordinary single-cycle paths.
  assign full = (wptr - rptr) == DEPTH[AW:0];
  assign w_ready = !full || !w_peer_rst_n;

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wptr <= '0;
    end else if (!w_peer_rst_n) begin
      wptr <= '0;
    end else if (w_valid && !full) begin
      wptr <= wptr + 1'b1;
    end
  end

  always_ff @(posedge wclk) begin
    if (w_valid && !full && w_peer_rst_n) begin
      store[wptr[AW-1:0]] <= w_data;
    end
  end

  // READ SIDE
  assign empty = (wptr == rptr) || !r_peer_rst_n;
  assign r_valid = !empty;
  assign r_data = store[rptr[AW-1:0]];

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rptr <= '0;
    end else if (!r_peer_rst_n) begin
      rptr <= '0;
    end else if (r_ready && !empty) begin
      rptr <= rptr + 1'b1;
    end
  end

endmodule
