// Burst map input register on clk_qtr, read by the core in the cycle after each handshake.
module map_port
  import grackle_pkg::*;
(
  input  logic             qclk,
  input  logic             qrst_n,
  input  logic             core_rst_n,   // core domain reset, seen as data
  input  logic             room_one,     // every core queue has a free place
  input  logic             room_two,     // every core queue has two free places
  input  logic             map_valid,
  output logic             map_ready,
  input  logic [MAP_W-1:0] map_data,
  output logic             entry_toggle, // flips on every handshake
  output logic [MAP_W-1:0] entry_data
);

  logic push;

  assign push = map_valid & map_ready;

  // READY
  // The core moves each entry into its channel's queue in the next clk_core cycle, so the
  // register is always free again at the next clk_qtr edge. Ready only needs queue room for
  // the entry taken at this edge and for one more.
  always_ff @(posedge qclk or negedge qrst_n) begin
    if (!qrst_n) begin
      map_ready <= 1'b0;
      entry_toggle <= 1'b0;
    end else if (!core_rst_n) begin
      map_ready <= 1'b0;
      entry_toggle <= 1'b0;
    end else begin
      map_ready <= push ? room_two : room_one;
      entry_toggle <= entry_toggle ^ push;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge qclk) begin
    if (push) begin
      entry_data <= map_data;
    end
  end

endmodule
