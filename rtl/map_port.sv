// Burst map input register on clk_qtr, emptied by the core into the entry's own channel queue.
module map_port
  import grackle_pkg::*;
(
  input  logic             qclk,
  input  logic             qrst_n,
  input  logic             core_rst_n,   // core domain reset, seen as data
  input  logic [1:0]       win_one,      // window queue of each channel has a free place
  input  logic [1:0]       win_two,
  input  logic [1:0]       gap_one,      // long gap queue of each channel has a free place
  input  logic [1:0]       gap_two,
  input  logic             entry_moving, // the held entry enters its queue at this clk_core edge
  input  logic             entry_stays,  // the held entry is still held after this clk_core edge
  input  logic             map_valid,
  output logic             map_ready,
  input  logic [MAP_W-1:0] map_data,
  output logic             entry_toggle, // flips on every handshake
  output logic [MAP_W-1:0] entry_data
);

  logic push;

  assign push = map_valid & map_ready;

  // ROOM FOR THE ENTRY TAKEN NOW
  // Only the entry's own channel is asked, so a full queue never holds off the other
  // channel. The entry held so far may enter its queue at this same edge, so a second
  // place is needed when both go to the same queue.
  logic new_chan;
  logic new_long;
  logic new_win;
  logic old_chan;
  logic old_long;
  logic old_win;
  logic same;
  logic new_room;

  assign new_chan = map_data[0];
  assign new_long = map_data[1] && (map_data[33:26] != 8'd0);
  assign new_win = !map_data[1] || new_long;
  assign old_chan = entry_data[0];
  assign old_long = entry_data[1] && (entry_data[33:26] != 8'd0);
  assign old_win = !entry_data[1] || old_long;
  assign same = entry_moving && (old_chan == new_chan);

  assign new_room = (!new_win || ((same && old_win) ? win_two[new_chan] : win_one[new_chan]))
                 && (!new_long || ((same && old_long) ? gap_two[new_chan] : gap_one[new_chan]));

  // READY
  // Ready is high at an edge only when the register will be empty by then: the entry taken
  // at the edge before had room in its queue, or the entry that waited has left.
  always_ff @(posedge qclk or negedge qrst_n) begin
    if (!qrst_n) begin
      map_ready <= 1'b0;
      entry_toggle <= 1'b0;
    end else if (!core_rst_n) begin
      map_ready <= 1'b0;
      entry_toggle <= 1'b0;
    end else begin
      map_ready <= push ? new_room : !entry_stays;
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
