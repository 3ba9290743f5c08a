// Equalizer FIFO output: filtered indices, burst windows and the burst sample stream.
module ola_drain
  import grackle_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              seg_push,
  input  logic              seg_ch,
  input  logic              seg_close,
  input  logic [15:0]       seg_first,
  input  logic [7:0]        seg_len,
  output logic              seg_room,

  input  logic              reserve,
  output logic              fifo_room,
  input  logic [7:0]        fifo_written,
  output logic              rd_req,
  output logic [6:0]        rd_addr,
  input  logic              rd_grant,
  input  logic [31:0]       rd_data,

  input  logic [1:0]        win_valid,
  input  logic [1:0]        win_gap,
  input  logic [1:0][15:0]  win_start,
  input  logic [1:0][15:0]  win_len,
  output logic [1:0]        win_pop,

  output logic              eqf_valid,
  input  logic              eqf_ready,
  output logic [EQIN_W-1:0] eqf_data
);

  localparam logic [7:0] FIFO_WORDS = 8'd128;
  // Overlap-add's tail reads take port 1 of mem_tail for up to 64 cycles at the start of an I
  // pass, and the equalizer takes a sample every third core cycle in a backlog. The output
  // stage therefore reads ahead by 16 samples, which with the four-entry clk_half FIFO covers
  // 60 cycles without a read.
  localparam int OUT_DEPTH = 16;

  // SEGMENTS
  // One segment per block: its channel, the filtered index of its first
  // sample and the number of samples it puts into the FIFO.
  logic [3:0]  seg_ch_q;
  logic [3:0]  seg_close_q;
  logic [15:0] seg_first_q [4];
  logic [7:0]  seg_len_q [4];
  logic [1:0]  seg_rp;
  logic [1:0]  seg_wp;
  logic [2:0]  seg_cnt;
  logic [7:0]  pos;                // samples of the head segment taken
  logic [7:0]  fifo_read;          // FIFO words taken, with wrap bit

  assign seg_room = seg_cnt != 3'd4;

  // The free slot at seg_wp is written in every cycle and only seg_wp
  // follows seg_push, which keeps the late push off the slot enables.
  always_ff @(posedge clk) begin
    if (seg_room) begin
      seg_ch_q[seg_wp] <= seg_ch;
      seg_close_q[seg_wp] <= seg_close;
      seg_first_q[seg_wp] <= seg_first;
      seg_len_q[seg_wp] <= seg_len;
    end
  end

  // WINDOW COMPARE
  // Samples of a channel pass in index order, so a window is entered at the sample whose index
  // equals its start and left at the one that equals its last index. Index differences are
  // never read as signed, because a window may lie more than 32,767 samples ahead of the
  // head sample, and a window may be up to 65,534 samples long. The framer queues each long
  // gap among the windows. A gap entry is never entered and leaves only after its close
  // segment, so no window is compared across the gap.
  logic        have;
  logic        ch;                 // channel of the head segment
  logic [15:0] idx;                // filtered index of the head sample, less GROUP_DELAY
  logic [16:0] head_at_rp;         // channel and first index of a segment
  logic [16:0] head_at_next;
  logic        window_ch;          // channel that the window registers were loaded for
  logic        window_valid;
  logic        window_gap;         // head entry is a long gap
  logic [15:0] window_start;
  logic [15:0] window_span;        // window length less one
  logic [1:0]  entered;            // the channel's head window has been entered
  logic [1:0]  after_close;        // the channel's last segment closed its stream
  logic        barrier;
  logic        this_gap;
  logic [15:0] expect_idx [2];     // index that the channel's next sample should have
  logic [15:0] jump;               // samples of the head channel that never reach the FIFO
  logic [15:0] offset;
  logic        enter;
  logic        active;
  logic        stale;
  logic        burst;
  logic        last;
  logic        pop;
  logic [1:0]  pop_q;
  logic        pop_wait;
  logic        credit;
  logic        take;
  logic        seg_last;
  logic        seg_end;
  logic [7:0]  fifo_used;          // FIFO words reserved and not yet taken
  logic        t1_v;
  logic [2:0]  t1_tag;
  logic        t2_v;
  logic [2:0]  t2_tag;
  logic [4:0]  out_cnt;

  // The head channel's window is registered, so that ch and the framer's
  // queue outputs stay out of the compare. It is one cycle behind ch, and
  // the compare waits while window_ch differs from ch.
  always_ff @(posedge clk) begin
    window_ch <= ch;
    window_valid <= win_valid[ch];
    window_gap <= win_gap[ch];
    window_start <= win_start[ch];
    window_span <= win_len[ch] - 16'd1;
  end

  // A pop reaches the framer a cycle after the decision and its next window
  // is registered here a cycle after that, so two cycles are skipped.
  assign have = seg_cnt != 3'd0 && fifo_written != fifo_read && pop_q == 2'b00 && !pop_wait
                && window_ch == ch;

  // Samples go missing only where a filter block was dropped on an overflow, or across a long
  // gap. After a dropped block, a window whose start was missed is entered at the next sample,
  // and one that has ended by then is popped unused.
  assign jump = idx - expect_idx[ch];
  assign offset = idx - window_start;
  assign enter = window_valid && !window_gap && !entered[ch] && offset <= jump;
  assign active = entered[ch] || enter;
  assign stale = active && offset > window_span;
  assign burst = active && !stale;
  assign last = offset == window_span;

  // After a close segment, every entry up to its own gap entry is popped before the channel's
  // next sample is taken, and the gap entry sets the index at which the stream restarts. A
  // block dropped after the gap then still gives an exact jump, and a window that an overflow
  // left behind never stays at the head past the next gap.
  assign barrier = after_close[ch] && window_valid;
  assign this_gap = window_gap && window_start == expect_idx[ch] - GROUP_DELAY[15:0];

  // Reads in flight and the output stage never hold more than OUT_DEPTH samples.
  assign credit = ({1'b0, out_cnt} + {5'd0, t1_v} + {5'd0, t2_v}) < 6'(OUT_DEPTH);

  assign rd_req = have && !barrier && burst && credit;
  assign rd_addr = fifo_read[6:0];
  assign take = have && !barrier && (!burst && !stale || rd_req && rd_grant);
  assign seg_last = pos == seg_len_q[seg_rp] - 8'd1;
  assign seg_end = take && seg_last;
  assign fifo_room = fifo_used != FIFO_WORDS;
  assign pop = have && (barrier || stale || (rd_req && rd_grant && last));
  assign win_pop = pop_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_rp <= '0;
      seg_wp <= '0;
      seg_cnt <= '0;
      pos <= '0;
      fifo_read <= '0;
      fifo_used <= '0;
      pop_q <= '0;
      pop_wait <= 1'b0;
      t1_v <= 1'b0;
      t2_v <= 1'b0;
      entered <= '0;
      after_close <= '0;
      expect_idx[0] <= 16'd0 - GROUP_DELAY[15:0];
      expect_idx[1] <= 16'd0 - GROUP_DELAY[15:0];
    end else begin
      if (seg_push) begin
        seg_wp <= seg_wp + 2'd1;
      end
      if (seg_end) begin
        seg_rp <= seg_rp + 2'd1;
      end
      seg_cnt <= seg_cnt + {2'b00, seg_push} - {2'b00, seg_end};
      fifo_used <= fifo_used + {7'd0, reserve} - {7'd0, take};
      if (take) begin
        fifo_read <= fifo_read + 8'd1;
        pos <= seg_end ? 8'd0 : pos + 8'd1;
      end
      pop_q[0] <= pop && !ch;
      pop_q[1] <= pop && ch;
      pop_wait <= pop_q != 2'b00;
      t1_v <= rd_req && rd_grant;
      t2_v <= t1_v;
      if (pop) begin
        entered[ch] <= 1'b0;
      end else if (have && burst && rd_req && rd_grant) begin
        entered[ch] <= 1'b1;
      end
      if (pop && barrier && this_gap) begin
        expect_idx[ch] <= window_start + window_span + 16'd1 - GROUP_DELAY[15:0];
        after_close[ch] <= 1'b0;
      end else if (take) begin
        expect_idx[ch] <= idx + 16'd1;
        after_close[ch] <= seg_end && seg_close_q[seg_rp];
      end
    end
  end

  // HEAD SAMPLE
  // ch and idx follow the head segment and pos in registers, which keeps the
  // queue read and two adders out of the window compare. A segment pushed in
  // the cycle that the previous one ends is loaded a cycle later, while pos
  // is 0. Its first FIFO word is written three cycles after the push, so no
  // sample is taken with the stale values.
  assign head_at_rp = {seg_ch_q[seg_rp], seg_first_q[seg_rp]};
  assign head_at_next = {seg_ch_q[seg_rp + 2'd1], seg_first_q[seg_rp + 2'd1]};

  always_ff @(posedge clk) begin
    if (take && seg_end) begin
      ch <= head_at_next[16];
      idx <= head_at_next[15:0] - GROUP_DELAY[15:0];
    end else if (take) begin
      idx <= idx + 16'd1;
    end else if (pos == 8'd0) begin
      ch <= head_at_rp[16];
      idx <= head_at_rp[15:0] - GROUP_DELAY[15:0];
    end
  end

  always_ff @(posedge clk) begin
    t1_tag <= {last, offset == 16'd0, ch};
    t2_tag <= t1_tag;
  end

  // OUTPUT STAGE
  logic [EQIN_W-1:0] out_q [OUT_DEPTH];
  logic [3:0]        out_wp;
  logic [3:0]        out_rp;
  logic              out_pop;

  assign eqf_valid = out_cnt != 5'd0;
  assign eqf_data = out_q[out_rp];
  assign out_pop = eqf_valid && eqf_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wp <= '0;
      out_rp <= '0;
      out_cnt <= '0;
    end else begin
      if (t2_v) begin
        out_wp <= out_wp + 4'd1;
      end
      if (out_pop) begin
        out_rp <= out_rp + 4'd1;
      end
      out_cnt <= out_cnt + {4'd0, t2_v} - {4'd0, out_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (t2_v) begin
      out_q[out_wp] <= {t2_tag, rd_data};
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
`ifndef __ICARUS__
  // Icarus does not parse concurrent assertions.
  property fifo_bounds;
    @(posedge clk) disable iff (!rst_n)
      (fifo_written - fifo_read) <= FIFO_WORDS && fifo_used <= FIFO_WORDS;
  endproperty
  assert property (fifo_bounds);

  property segment_bounds;
    @(posedge clk) disable iff (!rst_n)
      seg_push |-> seg_room;
  endproperty
  assert property (segment_bounds);

  // A sample is only taken with the head registers up to date.
  property head_current;
    @(posedge clk) disable iff (!rst_n)
      take |-> ch == seg_ch_q[seg_rp] && idx == seg_first_q[seg_rp] - GROUP_DELAY[15:0] + {8'd0, pos};
  endproperty
  assert property (head_current);

  // Every burst sample lies in the window that the framer shows.
  property window_current;
    @(posedge clk) disable iff (!rst_n)
      have && burst |-> win_valid[ch] && idx - win_start[ch] < win_len[ch];
  endproperty
  assert property (window_current);

  property output_bounds;
    @(posedge clk) disable iff (!rst_n)
      out_cnt <= 5'(OUT_DEPTH) && !(t2_v && out_cnt == 5'(OUT_DEPTH) && !out_pop);
  endproperty
  assert property (output_bounds);
`endif
`endif

endmodule
