// Burst map input stage on clk_qtr with a registered ready.
module map_port
  import grackle_pkg::*;
(
  input  logic             qclk,
  input  logic             qrst_n,
  input  logic             core_rst_n,   // core domain reset, seen as data
  input  logic             map_valid,
  output logic             map_ready,
  input  logic [MAP_W-1:0] map_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [MAP_W-1:0] out_data
);

  logic [MAP_W-1:0] slot0;
  logic [MAP_W-1:0] slot1;
  logic             full0;
  logic             full1;
  logic             push;
  logic             pop;
  logic             next0;
  logic             next1;

  assign push = map_valid & map_ready;
  assign pop = full0 & out_ready;
  assign out_valid = full0;
  assign out_data = slot0;

  // OCCUPANCY
  // Ready is registered, so it only rises once a slot is known to be free for the next cycle.
  always_comb begin
    next0 = full0;
    next1 = full1;
    if (pop) begin
      next0 = full1;
      next1 = 1'b0;
    end
    if (push) begin
      if (!next0) begin
        next0 = 1'b1;
      end else begin
        next1 = 1'b1;
      end
    end
  end

  always_ff @(posedge qclk or negedge qrst_n) begin
    if (!qrst_n) begin
      full0 <= 1'b0;
      full1 <= 1'b0;
      map_ready <= 1'b0;
    end else if (!core_rst_n) begin
      full0 <= 1'b0;
      full1 <= 1'b0;
      map_ready <= 1'b0;
    end else begin
      full0 <= next0;
      full1 <= next1;
      map_ready <= !next1;
    end
  end

  // STORAGE
  // A push is only accepted while slot 1 is empty, so slot 1 takes every pushed word. Its
  // enable then leaves out out_ready, which carries the core reset from the FIFO.
  always_ff @(posedge qclk) begin
    if (pop) begin
      slot0 <= full1 ? slot1 : map_data;
    end else if (!full0) begin
      slot0 <= map_data;
    end
    if (push) begin
      slot1 <= map_data;
    end
  end

endmodule
