// Sample pin registers, input buffers, burst map port and block formation of both channels.
module sample_framer
  import grackle_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   qclk,
  input  logic                   qrst_n,

  input  logic [31:0]            smp0_data,
  input  logic                   smp0_valid,
  input  logic [31:0]            smp1_data,
  input  logic                   smp1_valid,

  input  logic                   map_valid,
  output logic                   map_ready,
  input  logic [MAP_W-1:0]       map_data,

  input  logic [1:0]             in_rd_en,
  input  logic [1:0][8:0]        in_rd_addr,
  output logic [1:0][31:0]       in_rd_data,

  output logic [1:0]             fblk_valid,
  output logic [1:0][8:0]        fblk_addr,
  output logic [1:0][7:0]        fblk_count,
  output logic [1:0]             fblk_close,
  output logic [1:0][15:0]       fblk_first,
  input  logic [1:0]             fblk_take,
  input  logic [1:0]             fblk_done,
  output logic [1:0]             eblk_valid,
  output logic [1:0][8:0]        eblk_addr,
  input  logic [1:0]             eblk_take,
  input  logic [1:0]             eblk_done,
  output logic [1:0]             eblk_lost,
  output logic [1:0]             gap_end,
  input  logic [1:0]             upd_resolved,

  output logic [1:0]             win_valid,
  output logic [1:0]             win_gap,
  output logic [1:0][15:0]       win_start,
  output logic [1:0][15:0]       win_len,
  input  logic [1:0]             win_pop,

  output logic [1:0]             overflow,
  output logic [1:0][7:0]        est_skip,
  output logic [7:0]             map_late
);

  // PIN REGISTERS
  logic [1:0][31:0] smp_data_q;
  logic [1:0]       smp_valid_q;

  always_ff @(posedge clk) begin
    smp_data_q[0] <= smp0_data;
    smp_data_q[1] <= smp1_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= '0;
    end else begin
      smp_valid_q <= {smp1_valid, smp0_valid};
    end
  end

  // MAP PORT
  logic             entry_toggle;
  logic             entry_seen;     // entry_toggle one cycle later
  logic             entry_new;
  logic             entry_wait;     // the entry in the port register has no place yet
  logic             entry_held;
  logic             entry_moving;
  logic             entry_stays;
  logic             entry_drop;     // the held entry has no place and starts within 16 samples
  logic [MAP_W-1:0] entry_data;
  logic [1:0]       win_one;
  logic [1:0]       win_two;
  logic [1:0]       gap_one;
  logic [1:0]       gap_two;
  logic [1:0]       room;
  logic [1:0]       offer;
  logic [1:0]       late;
  logic [1:0]       near;

  map_port u_map_port (
    .qclk         (qclk),
    .qrst_n       (qrst_n),
    .core_rst_n   (rst_n),
    .win_one      (win_one),
    .win_two      (win_two),
    .gap_one      (gap_one),
    .gap_two      (gap_two),
    .entry_moving (entry_moving),
    .entry_stays  (entry_stays),
    .map_valid    (map_valid),
    .map_ready    (map_ready),
    .map_data     (map_data),
    .entry_toggle (entry_toggle),
    .entry_data   (entry_data)
  );

  // ENTRY ROUTING
  // entry_seen has no reset and follows the toggle in every cycle, so a reset of either
  // domain never shows a stale entry as new. A clk_qtr reset clears the toggle at once, and
  // its reset level keeps that change from counting and drops an entry that waits.
  always_ff @(posedge clk) begin
    entry_seen <= entry_toggle;
  end

  assign entry_new = (entry_toggle != entry_seen) && qrst_n;
  assign entry_held = entry_new || (entry_wait && qrst_n);
  // An entry without a place waits only until its channel's input comes within 16 samples of
  // its start. Until that channel's input buffer overflows it gets its place at least 64 samples
  // before its start, so only an entry of a channel that has overflowed is dropped here. The
  // drop frees the port for the entries behind it, whose first samples come later.
  assign entry_moving = entry_held && room[entry_data[0]];
  assign entry_drop = entry_held && !room[entry_data[0]] && near[entry_data[0]];
  assign entry_stays = entry_held && !room[entry_data[0]] && !near[entry_data[0]];
  assign offer[0] = entry_moving && !entry_data[0];
  assign offer[1] = entry_moving && entry_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_wait <= 1'b0;
    end else begin
      entry_wait <= entry_stays;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_late <= '0;
    end else if (((late != 2'b00) || entry_drop) && (map_late != 8'hff)) begin
      map_late <= map_late + 8'd1;
    end
  end

  // CHANNELS
  logic [1:0][8:0] wr_addr;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    frame_channel u_channel (
      .clk          (clk),
      .rst_n        (rst_n),
      .smp_valid    (smp_valid_q[c]),
      .wr_addr      (wr_addr[c]),
      .map_valid    (offer[c]),
      .map_kind     (entry_data[1]),
      .map_start    (entry_data[17:2]),
      .map_len      (entry_data[33:18]),
      .map_late     (late[c]),
      .map_near     (near[c]),
      .map_room     (room[c]),
      .win_one      (win_one[c]),
      .win_two      (win_two[c]),
      .gap_one      (gap_one[c]),
      .gap_two      (gap_two[c]),
      .fblk_valid   (fblk_valid[c]),
      .fblk_addr    (fblk_addr[c]),
      .fblk_count   (fblk_count[c]),
      .fblk_close   (fblk_close[c]),
      .fblk_first   (fblk_first[c]),
      .fblk_take    (fblk_take[c]),
      .fblk_done    (fblk_done[c]),
      .fetch_addr   (in_rd_addr[c]),
      .eblk_valid   (eblk_valid[c]),
      .eblk_addr    (eblk_addr[c]),
      .eblk_take    (eblk_take[c]),
      .eblk_done    (eblk_done[c]),
      .eblk_lost    (eblk_lost[c]),
      .gap_end      (gap_end[c]),
      .upd_resolved (upd_resolved[c]),
      .win_valid    (win_valid[c]),
      .win_gap      (win_gap[c]),
      .win_start    (win_start[c]),
      .win_len      (win_len[c]),
      .win_pop      (win_pop[c]),
      .overflow     (overflow[c]),
      .est_skip     (est_skip[c])
    );
  end

  // INPUT BUFFERS
  logic [1:0][31:0] unused_rdata;

  sram_512x32 mem_in0 (
    .clk      (clk),
    .p0_en    (smp_valid_q[0]),
    .p0_we    (1'b1),
    .p0_addr  (wr_addr[0]),
    .p0_wdata (smp_data_q[0]),
    .p0_rdata (unused_rdata[0]),
    .p1_en    (in_rd_en[0]),
    .p1_addr  (in_rd_addr[0]),
    .p1_rdata (in_rd_data[0])
  );

  sram_512x32 mem_in1 (
    .clk      (clk),
    .p0_en    (smp_valid_q[1]),
    .p0_we    (1'b1),
    .p0_addr  (wr_addr[1]),
    .p0_wdata (smp_data_q[1]),
    .p0_rdata (unused_rdata[1]),
    .p1_en    (in_rd_en[1]),
    .p1_addr  (in_rd_addr[1]),
    .p1_rdata (in_rd_data[1])
  );

endmodule
