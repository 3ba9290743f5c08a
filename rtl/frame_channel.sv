// Sample index, stream and gap classification and block queues of one channel.
module frame_channel
  import grackle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,     // pin register holds a sample, written in this cycle
  output logic [8:0]  wr_addr,

  input  logic        map_valid,     // burst map entry of this channel, for one cycle
  input  logic        map_kind,
  input  logic [15:0] map_start,
  input  logic [15:0] map_len,
  output logic        map_late,
  output logic        map_near,      // the entry in the port starts within 16 samples, or has started
  output logic        map_room,      // the offered entry has a place
  output logic        win_one,       // window queue has one free place
  output logic        win_two,
  output logic        gap_one,       // long gap queue has one free place
  output logic        gap_two,

  output logic        fblk_valid,
  output logic [8:0]  fblk_addr,
  output logic [7:0]  fblk_count,
  output logic        fblk_close,
  output logic [15:0] fblk_first,
  input  logic        fblk_take,
  input  logic        fblk_done,
  input  logic [8:0]  fetch_addr,    // next input buffer read of the block being fetched
  output logic        eblk_valid,
  output logic [8:0]  eblk_addr,
  input  logic        eblk_take,
  input  logic        eblk_done,
  output logic        eblk_lost,     // last estimation block read had samples overwritten
  output logic        gap_end,
  input  logic        upd_resolved,

  output logic        win_valid,
  output logic        win_gap,       // head entry is a long gap
  output logic [15:0] win_start,
  output logic [15:0] win_len,
  input  logic        win_pop,

  output logic        overflow,
  output logic [7:0]  est_skip
);

  localparam int WINDOWS = 36;

  // SAMPLE INDEX
  logic [15:0] index;
  logic [15:0] index_next;
  logic [15:0] overwritten;          // index of the sample that this write replaces

  assign index_next = index + {15'd0, smp_valid};
  assign overwritten = index - 16'd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else begin
      index <= index_next;
    end
  end

  // The input buffer address has its own copy of index[8:0], so that the
  // long wire to the macro stays off index and the compares behind it. It
  // has no reset, which keeps synthesis from merging it with index. It is 0
  // from the first clock edge of a reset on.
  always_ff @(posedge clk) begin
    wr_addr <= index_next[8:0];
  end

  // MAP ENTRIES
  // The entry is offered in the first clk_core cycle after its handshake in which its queues
  // have a place, held steady until then. index_next counts every sample at the pins up to
  // and including that cycle's edge, and the entry is late when its first sample is among them.
  logic        late;
  logic        long_gap;
  logic        win_use;               // bursts and long gaps take a window
  logic        gap_push;
  logic        win_push;
  logic [15:0] lead;
  logic        gap_room_one;
  logic        gap_room_two;
  logic        win_room_one;
  logic        win_room_two;

  // map_start - index_next, with smp_valid on the carry of a single adder
  assign lead = map_start + ~index + {15'd0, !smp_valid};
  assign late = lead[15];
  assign long_gap = map_kind && (map_len[15:8] != 8'd0);

  assign win_use = !map_kind || long_gap;
  assign win_push = map_valid && !late && win_use;
  assign gap_push = map_valid && !late && long_gap;
  assign map_late = map_valid && late;
  assign map_near = late || (lead[15:4] == 12'd0);
  assign map_room = (!win_use || win_room_one) && (!long_gap || gap_room_one);
  assign win_one = win_room_one;
  assign win_two = win_room_two;
  assign gap_one = gap_room_one;
  assign gap_two = gap_room_two;

  // LONG GAP QUEUE
  logic        gap_valid;
  logic [31:0] gap_head;
  logic [15:0] gap_start;
  logic [15:0] gap_end_offset;       // gap length less one, as queued
  logic [15:0] gap_offset;
  logic        in_gap;
  logic        gap_first;
  logic        gap_last;
  logic        gap_pop;
  logic        gap_active;
  logic [15:0] gap_position;

  shift_queue #(.W(32), .DEPTH(4)) u_gap_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (gap_push),
    .push_data  ({map_len - 16'd1, map_start}),
    .room_one   (gap_room_one),
    .room_two   (gap_room_two),
    .pop        (gap_pop),
    .head_valid (gap_valid),
    .head_data  (gap_head)
  );

  assign gap_start = gap_head[15:0];
  assign gap_end_offset = gap_head[31:16];
  assign gap_first = !gap_active && gap_valid && (index == gap_start);
  assign in_gap = gap_active || gap_first;
  assign gap_offset = gap_active ? gap_position : 16'd0;

  // A queued gap holds at least 256 samples, so its first sample is never
  // its last, and the pop does not wait for the index compare.
  assign gap_last = gap_active && (gap_position == gap_end_offset);
  assign gap_pop = smp_valid && gap_last;

  // Position within the head gap, so that gaps of any length compare exactly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_active <= 1'b0;
    end else if (smp_valid && in_gap) begin
      gap_active <= !gap_last;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid && in_gap) begin
      gap_position <= gap_offset + 16'd1;
    end
  end

  // BURST WINDOW QUEUE
  // A window leaves when its burst has passed the equalizer FIFO output. Until an input buffer
  // overflows, however long sym_ready is held, that output trails index by at most 1,056
  // samples (512 in the input buffer, a spectrum and an I block of 192 each, 128 FIFO words and
  // the group delay of 32). An entry that finds the queue full therefore starts at least
  // 35 x 32 = 1,120 samples after the oldest window ends, which leaves before the entry's first
  // sample arrives. Each long gap is queued here as well, in order with the bursts, so that
  // the FIFO output can tell where its stream restarts. It leaves when the first filtered
  // sample after the gap reaches that output.
  logic [32:0] win_head;

  shift_queue #(.W(33), .DEPTH(WINDOWS)) u_win_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (win_push),
    .push_data  ({map_kind, map_len, map_start}),
    .room_one   (win_room_one),
    .room_two   (win_room_two),
    .pop        (win_pop),
    .head_valid (win_valid),
    .head_data  (win_head)
  );

  assign win_start = win_head[15:0];
  assign win_len = win_head[31:16];
  assign win_gap = win_head[32];

  // CLASSIFIED SAMPLE
  logic        cls_valid;
  logic        cls_gap;
  logic        cls_first;
  logic        cls_last;
  logic        cls_eblk;             // completes a group of 256 gap samples
  logic [15:0] cls_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cls_valid <= 1'b0;
    end else begin
      cls_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    cls_gap <= in_gap;
    cls_first <= gap_first;
    cls_last <= gap_last;
    cls_eblk <= in_gap && (gap_offset[7:0] == 8'hff);
    cls_index <= index;
  end

  // STREAM BLOCKS
  // Stream samples are contiguous up to a gap start, so a block's first index follows from the count.
  logic [7:0]  stream_count;
  logic        stream_sample;
  logic        block_full;
  logic        block_close;
  logic        block_push;
  logic [15:0] block_first;
  logic [7:0]  block_count;

  assign stream_sample = cls_valid && !cls_gap;
  assign block_full = stream_sample && (stream_count == 8'd191);
  assign block_close = cls_valid && cls_first;
  assign block_push = block_full || block_close;
  assign block_first = block_close ? cls_index - {8'd0, stream_count} : cls_index - 16'd191;
  assign block_count = block_close ? stream_count : 8'd192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_count <= '0;
    end else if (block_push) begin
      stream_count <= '0;
    end else if (stream_sample) begin
      stream_count <= stream_count + 8'd1;
    end
  end

  // UPDATE HOLD
  // Each block carries the number of long gaps ended before it and waits until as many
  // updates have resolved. Up to four gap ends can wait (one update and three skipped behind
  // it), and a released block can see up to three more resolutions before its take, so the counts
  // compare as signed 3-bit differences.
  logic [2:0] gaps_ended;
  logic [2:0] updates_resolved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gaps_ended <= '0;
      updates_resolved <= '0;
    end else begin
      if (cls_valid && cls_last) begin
        gaps_ended <= gaps_ended + 3'd1;
      end
      if (upd_resolved) begin
        updates_resolved <= updates_resolved + 3'd1;
      end
    end
  end

  // FILTER BLOCK QUEUE
  // Entries run from done_ptr (oldest not yet read) over take_ptr (next to show) to write_ptr.
  logic [15:0] queue_first [4];
  logic [7:0]  queue_count [4];
  logic [3:0]  queue_close;
  logic [2:0]  queue_gen [4];
  logic [2:0]  done_ptr;
  logic [2:0]  take_ptr;
  logic [2:0]  write_ptr;
  logic [2:0]  used;
  logic        queue_room;
  logic [1:0]  head;
  logic [2:0]  head_wait;
  logic        block_lost;

  assign used = write_ptr - done_ptr;
  assign queue_room = used != 3'd4;
  assign head = take_ptr[1:0];
  assign head_wait = updates_resolved - queue_gen[head];
  assign block_lost = block_push && !queue_room;

  assign fblk_valid = (take_ptr != write_ptr) && !head_wait[2];
  assign fblk_first = queue_first[head];
  assign fblk_addr = queue_first[head][8:0];
  assign fblk_count = queue_count[head];
  assign fblk_close = queue_close[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_ptr <= '0;
      take_ptr <= '0;
      write_ptr <= '0;
    end else begin
      if (block_push && queue_room) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (fblk_take) begin
        take_ptr <= take_ptr + 3'd1;
      end
      if (fblk_done) begin
        done_ptr <= done_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_push && queue_room) begin
      queue_first[write_ptr[1:0]] <= block_first;
      queue_count[write_ptr[1:0]] <= block_count;
      queue_close[write_ptr[1:0]] <= block_close;
      queue_gen[write_ptr[1:0]] <= gaps_ended;
    end
  end

  // OVERWRITE CHECK
  // Writes advance one index at a time, so a waiting block is first hit at its first sample
  // and the block being fetched at its next unread sample. Its earlier samples are already
  // read and may be overwritten. After the last read, fetch_addr rests one past the block
  // until fblk_done, and a write there overwrites nothing of this block.
  logic       hit_block;
  logic       hit_fetch;
  logic [1:0] slot_age;
  logic [2:0] waiting;
  logic [8:0] fetch_end;             // one past the block being fetched

  assign waiting = write_ptr - take_ptr;
  assign fetch_end = queue_first[done_ptr[1:0]][8:0] + {1'b0, queue_count[done_ptr[1:0]]};
  assign hit_fetch = (take_ptr != done_ptr) && (fetch_addr != fetch_end) && (index[8:0] == fetch_addr);

  always_comb begin
    hit_block = 1'b0;
    for (int i = 0; i < 4; i++) begin
      slot_age = i[1:0] - take_ptr[1:0];
      if ({1'b0, slot_age} < waiting && queue_count[i] != 8'd0 && queue_first[i] == overwritten) begin
        hit_block = 1'b1;
      end
    end
  end

  // ESTIMATION BLOCK
  // A waiting block is withdrawn once a write reaches its first sample. A taken block is read
  // at fetch_addr, so a write there, or one of its first sample in the cycle of the take,
  // overwrites a sample not yet read. The block is then reported lost with eblk_done.
  logic [15:0] eblk_first;
  logic        eblk_new;
  logic        eblk_touch;           // this write replaces the block's first sample
  logic        eblk_hit;
  logic        eblk_skip;
  logic        eblk_read;            // block taken and not yet fully read
  logic        eblk_spoilt;          // a sample of the block in reading was overwritten
  logic        read_hit;
  logic        skip_seen;            // eblk_skip a cycle later, off the engine's take
  logic        lost_seen;
  logic [8:0]  skip_sum;

  assign eblk_new = cls_valid && cls_eblk;
  assign eblk_touch = smp_valid && eblk_valid && (eblk_first == overwritten);
  assign eblk_hit = eblk_touch && !eblk_take;
  assign eblk_skip = eblk_valid && !eblk_take && (eblk_new || eblk_hit);
  assign eblk_addr = eblk_first[8:0];
  assign skip_sum = {1'b0, est_skip} + {8'd0, skip_seen} + {8'd0, lost_seen};

  // fetch_addr has moved one past the block in the cycle of eblk_done.
  assign read_hit = (eblk_touch && eblk_take) || (smp_valid && eblk_read && !eblk_done && index[8:0] == fetch_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eblk_valid <= 1'b0;
      eblk_read <= 1'b0;
      eblk_spoilt <= 1'b0;
      eblk_lost <= 1'b0;
      skip_seen <= 1'b0;
      lost_seen <= 1'b0;
      est_skip <= '0;
    end else begin
      if (eblk_new) begin
        eblk_valid <= 1'b1;
      end else if (eblk_take || eblk_hit) begin
        eblk_valid <= 1'b0;
      end
      if (eblk_take) begin
        eblk_read <= 1'b1;
      end else if (eblk_done) begin
        eblk_read <= 1'b0;
      end
      if (read_hit) begin
        eblk_spoilt <= 1'b1;
      end else if (eblk_done) begin
        eblk_spoilt <= 1'b0;
      end
      if (eblk_done) begin
        eblk_lost <= eblk_spoilt;
      end
      skip_seen <= eblk_skip;
      lost_seen <= eblk_done && eblk_spoilt;
      est_skip <= skip_sum[8] ? 8'hff : skip_sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (eblk_new) begin
      eblk_first <= cls_index - 16'd255;
    end
  end

  // OVERFLOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if ((smp_valid && (hit_block || hit_fetch)) || block_lost || read_hit) begin
      overflow <= 1'b1;
    end
  end

  // GAP END
  // Raised one cycle after the gap's last estimation block becomes visible.
  logic gap_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_done <= 1'b0;
      gap_end <= 1'b0;
    end else begin
      gap_done <= cls_valid && cls_last;
      gap_end <= gap_done;
    end
  end

endmodule
