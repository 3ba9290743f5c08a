// Notch update sequencer: noise floor, mask, windowed taps and the new response.
module notch_designer
  import grackle_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bus_take,     // engine output word, registered by the estimator
  input  logic [2:0]       bus_type,
  input  logic             bus_ch,
  input  logic [7:0]       bus_pos,
  input  logic [31:0]      bus_data,

  output logic             nd_pass_req,
  output logic [2:0]       nd_pass_type,
  output logic             nd_pass_ch,
  input  logic             nd_pass_start,
  output logic             nd_src_valid,
  output logic [31:0]      nd_src_data,
  input  logic             nd_src_take,

  input  logic [1:0]       gap_end,
  input  logic [1:0]       e_pending,
  input  logic [1:0]       fclose_done,
  output logic [1:0]       upd_resolved,
  output logic [1:0]       gap_lead,     // channel holding the oldest unresolved gap end

  output logic             resp_wr_en,
  output logic [8:0]       resp_wr_addr,
  output logic [31:0]      resp_wr_data,
  output logic [1:0]       resp_valid,
  output logic [1:0]       resp_shown,   // STATUS copy, set when the update is counted

  input  logic [1:0][11:0] thresh,
  input  logic [1:0][7:0]  min_count,
  input  logic [1:0][7:0]  est_count,
  input  logic [1:0]       block_done,   // last word of an accumulated block
  input  logic [1:0]       pipe_busy,    // words of the channel still in the estimator pipeline
  input  logic [1:0]       mean_valid,   // the last block was written whole
  input  logic [1:0][31:0] block_mean,   // its 256 averages summed, shifted right by 8
  output logic [1:0]       count_clear,
  output logic [1:0]       upd_active,

  output logic             rd_req,       // port 1: mask and tap reads
  output logic [8:0]       rd_addr,
  input  logic             rd_grant,
  input  logic [31:0]      rd_data,      // mem_avg word of the read granted three cycles back
  output logic             floor_req,    // port 0: floor reads
  output logic [8:0]       floor_addr,
  input  logic             floor_grant,
  input  logic [31:0]      floor_data,   // as rd_data, for port 0

  output logic [1:0][15:0] upd_done_cnt,
  output logic [1:0][15:0] upd_skip_cnt,
  output logic [1:0][31:0] upd_cycles,
  output logic [1:0][8:0]  notched
);

  localparam int SOURCE_DEPTH = 5;   // source buffer words

  // An update holds the floor unit through its floor passes and the F*T product, and then
  // the pass unit through its NI and NF feeds. The floor unit takes the other channel's
  // update as soon as the first one has moved on, so its floor passes overlap those passes.
  // The floor reads use port 0, the feeds port 1, so a floor pass runs beside an NI feed. The
  // pass unit feeds one pass at a time, and an update whose NI pass has been fed waits for
  // its NF feed, so the other channel's NI pass can go between them.
  typedef enum logic [2:0] {
    FLOOR_IDLE,
    FLOOR_MEAN,
    FLOOR_CLIP,
    PRODUCT,
    FLOOR_HELD
  } floor_state_t;

  typedef enum logic [1:0] {
    PASS_IDLE,
    NI_FEED,
    NF_FEED
  } pass_state_t;

  floor_state_t floor_state;
  pass_state_t  pass_state;
  logic         floor_ch;
  logic         pass_ch;
  logic         hand_off;
  logic         nf_start;
  logic         plan_valid;     // pass after the running NI pass, requested ahead
  logic         plan_ni;
  logic         plan_ch;

  // BUS EVENTS
  logic ni_word;
  logic nf_word;
  logic nf_last_word;

  assign ni_word = bus_take && bus_type == PASS_NI;
  assign nf_word = bus_take && bus_type == PASS_NF;
  assign nf_last_word = nf_word && bus_pos == 8'd255;

  // TAP TRACKING
  // The NF feed reads tap n as soon as NI output position bitrev8(n) is in mem_avg, so the
  // NF pass can start one pass after the NI pass has been fed instead of two. A tap is
  // written seven cycles after the bus register holds it, and a read, which reaches the
  // macro a cycle after it is granted, waits until seven more positions have arrived. No tap
  // needs a word that leaves after its own NF input slot, so a short stall of the NF pass
  // cannot lock the pipeline. Each channel is tracked, since the other channel's NI output
  // can follow before the NF feed has read every tap.
  logic signed [9:0]      tap_reach [2];   // last NI position seen less 7, -1 before the first
  logic [1:0]             ni_last;
  logic                   taps_begun;  // the first five taps of the waiting NF are in
  logic [7:0]        tap_position;
  logic [7:0]        next_tap;
  logic [7:0]        next_position;
  logic              tap_now;       // tap of read_index written, as of the last cycle
  logic              tap_next;      // the same for the tap after it
  logic              forward_seen;
  logic              tap_written;

  // DECISIONS
  // The block minimum arrives from clk_half and is copied first, to keep the crossing out of
  // the decision logic, and the count compare is registered too, so a new minimum takes
  // effect two cycles later. The compare lags the count by a cycle, which no decision
  // sees: a block's last word keeps the pipeline busy for several cycles, and a served
  // update sets the compare together with clearing the count.
  logic [1:0][7:0] minimum;
  logic [1:0] gap_seen;           // gap end accepted, not yet resolved
  logic [1:0][1:0] gap_behind;    // gap ends skipped behind the held one, not yet resolved
  logic [1:0] held;
  logic [1:0] accept;
  logic [1:0] drop;
  logic [1:0] ready;
  logic [1:0] below;
  logic [1:0] skip;
  logic [1:0] skip_seen;
  logic [1:0] want;
  logic       start;
  logic       start_ch;
  logic       turn;
  logic [1:0] response_done;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ready[c] = gap_seen[c] && !e_pending[c] && !pipe_busy[c] && !upd_active[c];
      skip[c] = ready[c] && below[c];
      want[c] = ready[c] && !below[c];
    end
  end

  // A gap end that comes while the channel still holds an earlier one has its update skipped.
  // The skip resolves once the earlier update has ended, so the channel's blocks are released
  // in gap order, and a channel never has more than one update waiting for the engine.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      held[c] = gap_seen[c] || upd_active[c] || gap_behind[c] != 2'd0;
      accept[c] = gap_end[c] && !held[c];
      drop[c] = gap_behind[c] != 2'd0 && !gap_seen[c] && !upd_active[c];
    end
  end

  assign start = floor_state == FLOOR_IDLE && want != 2'b00;
  assign start_ch = want[1] && (!want[0] || (gap_lead != 2'b00 ? gap_lead[1] : turn));
  assign count_clear = response_done;

  always_ff @(posedge clk) begin
    minimum <= min_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      below <= 2'b11;
      skip_seen <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (count_clear[c]) begin
          below[c] <= 1'b1;
        end else begin
          below[c] <= est_count[c] == 8'd0 || est_count[c] < minimum[c];
        end
      end
      skip_seen <= skip | drop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_seen <= 2'b00;
      gap_behind <= '0;
      upd_active <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (accept[c]) begin
          gap_seen[c] <= 1'b1;
        end else if (skip[c] || (start && start_ch == c[0])) begin
          gap_seen[c] <= 1'b0;
        end
        gap_behind[c] <= gap_behind[c] + {1'b0, gap_end[c] && held[c]} - {1'b0, drop[c]};
        if (start && start_ch == c[0]) begin
          upd_active[c] <= 1'b1;
        end else if (count_clear[c]) begin
          upd_active[c] <= 1'b0;
        end
      end
    end
  end

  // CLOSE BLOCK CREDIT
  // Counts close blocks through their F pass against resolved gaps, so an NF pass waits for
  // the close block of its own gap even when an earlier gap was skipped before its close.
  logic [1:0][1:0] credit;
  logic            close_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (fclose_done[c] && !(skip_seen[c] || count_clear[c]) && credit[c] != 2'b01) begin
          credit[c] <= credit[c] + 2'b01;
        end else if (!fclose_done[c] && (skip_seen[c] || count_clear[c]) && credit[c] != 2'b10) begin
          credit[c] <= credit[c] - 2'b01;
        end
      end
    end
  end

  // NF ORDER
  // An update whose NI pass has been fed waits for its NF feed. When both channels wait, the
  // one with the older gap end goes first. An NF pass already requested keeps its channel,
  // because the gap order can change before its feed starts.
  logic [1:0] waiting;
  logic       older;
  logic       nf_first;
  logic       nf_ch;
  logic       nf_ready;

  always_comb begin
    if (plan_valid && !plan_ni) begin
      nf_first = plan_ch;
    end else if (gap_lead != 2'b00) begin
      nf_first = gap_lead[1];
    end else begin
      nf_first = older;
    end
  end
  assign nf_ch = waiting[nf_first] ? nf_first : !nf_first;
  assign close_ready = credit[nf_ch] == 2'b01;
  assign nf_ready = waiting[nf_ch] && close_ready;
  assign taps_begun = ni_last[nf_ch] || (!tap_reach[nf_ch][9] && (tap_reach[nf_ch][8] || tap_reach[nf_ch][7:6] == 2'b11));

  // FLOOR READS
  logic       floor_reading;
  logic [8:0] floor_index;
  logic       floor_launch;
  logic       floor_d1;
  logic       floor_d2;
  logic       floor_d3;

  assign floor_reading = floor_state == FLOOR_MEAN || floor_state == FLOOR_CLIP;
  assign floor_req = floor_reading && !floor_index[8];

  // FEED READS
  // The NI feed starts g bins below bin 0 and runs g bins past bin 255, so every source word
  // sees the stand-out bits of its whole guard, around the band edge included. The first 2g
  // reads only fill the stand-out history.
  logic       feeding;
  logic       forward;
  logic [8:0] read_index;
  logic [3:0] guard;           // g of the pass unit's update
  logic [3:0] lead;
  logic [8:0] read_end;
  logic [7:0] read_bin;
  logic       emit;
  logic [2:0] fifo_count;
  logic       d1_valid;
  logic       d1_emit;
  logic [2:0] d1_bin;
  logic       d2_valid;
  logic       d2_emit;
  logic [2:0] d2_bin;
  logic       d3_valid;
  logic       d3_emit;
  logic [2:0] d3_bin;
  logic [3:0] in_flight;
  logic       fetch;
  logic       feed_req;
  logic       launch;

  assign feeding = pass_state == NI_FEED || pass_state == NF_FEED;
  assign forward = pass_state == NF_FEED;

  assign lead = pass_state == NI_FEED ? guard : 4'd0;
  assign read_end = forward ? 9'd65 : 9'd256 + {4'd0, lead, 1'b0};
  assign read_bin = read_index[7:0] - {4'd0, lead};
  assign emit = read_index >= {4'd0, lead, 1'b0};

  assign in_flight = {1'b0, fifo_count} + {3'd0, d1_valid} + {3'd0, d2_valid} + {3'd0, d3_valid};
  assign fetch = feeding && in_flight < 4'(SOURCE_DEPTH) && read_index != read_end
              && (!forward || tap_written);

  // The NF feed has no lead, so its read index is the tap number. The tap compare is
  // registered for this tap and the next, and a feed read granted in the last cycle selects
  // the next. Its tap_reach is then a cycle old, which can only hold a read back.
  assign next_tap = read_index[7:0] + 8'd1;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tap_position[i] = read_index[7 - i];
      next_position[i] = next_tap[7 - i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_seen <= 1'b0;
    end else begin
      forward_seen <= forward;
    end
  end

  always_ff @(posedge clk) begin
    tap_now <= $signed({2'b00, tap_position}) <= tap_reach[pass_ch];
    tap_next <= $signed({2'b00, next_position}) <= tap_reach[pass_ch];
  end

  assign tap_written = (forward_seen && (d1_valid ? tap_next : tap_now))
                    || (ni_last[pass_ch] && !pipe_busy[pass_ch]);

  // READ PORTS
  assign feed_req = fetch;
  assign rd_req = feed_req;
  assign rd_addr = {pass_ch, read_bin};
  assign launch = feed_req && rd_grant;
  assign floor_addr = {floor_ch, floor_index[7:0]};
  assign floor_launch = floor_req && floor_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      floor_d1 <= 1'b0;
      floor_d2 <= 1'b0;
      floor_d3 <= 1'b0;
    end else begin
      d1_valid <= launch;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      floor_d1 <= floor_launch;
      floor_d2 <= floor_d1;
      floor_d3 <= floor_d2;
    end
  end

  always_ff @(posedge clk) begin
    d1_emit <= emit;
    d1_bin <= read_index[2:0] - {lead[1:0], 1'b0};
    d2_emit <= d1_emit;
    d2_bin <= d1_bin;
    d3_emit <= d2_emit;
    d3_bin <= d2_bin;
  end

  // FLOOR SUMS
  // One 40-bit accumulator serves both floor passes and then forms F*T by shift and add. Its
  // addend is always the registered clip value, which carries T's bits times F during the
  // product, so the product takes one cycle more than T has bits. When the last block was
  // written whole, the estimator has already summed it and the first pass is left out. The
  // accumulator and mu are loaded in the cycle after the start, from the registered channel,
  // to keep the late start decision off their 72 loads. The first floor read returns later.
  logic        floor_load;
  logic        clip_valid;
  logic [31:0] clip_value;
  logic [39:0] acc;
  logic [31:0] level;          // mu, then F
  logic        floor_end;
  logic [7:0]  threshold;      // T, shifted out from its top bit during the product
  logic [3:0]  floor_guard;

  assign floor_end = floor_reading && floor_index[8] && !floor_d1 && !floor_d2 && !floor_d3 && !clip_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_load <= 1'b0;
      clip_valid <= 1'b0;
    end else begin
      floor_load <= start;
      clip_valid <= floor_d3;
    end
  end

  always_ff @(posedge clk) begin
    if (floor_end) begin
      clip_value <= 32'd0;
    end else if (floor_state == PRODUCT) begin
      clip_value <= threshold[7] ? level : 32'd0;
    end else if (floor_state == FLOOR_CLIP && {1'b0, floor_data} > {level, 1'b0}) begin
      clip_value <= {level[30:0], 1'b0};
    end else begin
      clip_value <= floor_data;
    end
  end

  always_ff @(posedge clk) begin
    if (floor_load || floor_end) begin
      acc <= 40'd0;
    end else if (floor_state == PRODUCT) begin
      acc <= {acc[38:0], 1'b0} + {8'd0, clip_value};
    end else if (clip_valid) begin
      acc <= acc + {8'd0, clip_value};
    end
  end

  always_ff @(posedge clk) begin
    if (floor_load) begin
      level <= block_mean[floor_ch];
    end else if (floor_end) begin
      level <= acc[39:8];
    end
  end

  always_ff @(posedge clk) begin
    if (floor_end) begin
      {floor_guard, threshold} <= floor_ch ? thresh[1] : thresh[0];
    end else if (floor_state == PRODUCT) begin
      threshold <= {threshold[6:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_state <= FLOOR_IDLE;
      floor_ch <= 1'b0;
      turn <= 1'b0;
      floor_index <= 9'd0;
    end else begin
      case (floor_state)
        FLOOR_IDLE: begin
          if (start && mean_valid[start_ch]) begin
            floor_state <= FLOOR_CLIP;
          end else if (start) begin
            floor_state <= FLOOR_MEAN;
          end
          if (start) begin
            floor_ch <= start_ch;
            turn <= !start_ch;
          end
          floor_index <= 9'd0;
        end

        FLOOR_MEAN,
        FLOOR_CLIP: begin
          if (floor_end && floor_state == FLOOR_MEAN) begin
            floor_state <= FLOOR_CLIP;
            floor_index <= 9'd0;
          end else if (floor_end) begin
            floor_state <= PRODUCT;
            floor_index <= 9'd0;
          end else if (floor_launch) begin
            floor_index <= floor_index + 9'd1;
          end
        end

        PRODUCT: begin
          if (floor_index[3:0] == 4'd8) begin
            floor_state <= FLOOR_HELD;
          end else begin
            floor_index <= floor_index + 9'd1;
          end
        end

        default: begin
          if (hand_off) begin
            floor_state <= FLOOR_IDLE;
          end
        end
      endcase
    end
  end

  // STAND-OUT HISTORY
  logic [39:0] limit;          // F*T of the pass unit's update
  logic        stand_out;
  logic [29:0] history;        // newest stand-out bit in bit 0
  logic [29:0] guard_mask;
  logic        notch;

  always_ff @(posedge clk) begin
    if (hand_off) begin
      limit <= acc;
      guard <= floor_guard;
    end
  end

  assign stand_out = {4'd0, rd_data, 4'd0} > limit;

  always_ff @(posedge clk) begin
    if (pass_state == NI_FEED && d3_valid) begin
      history <= {history[28:0], stand_out};
    end
  end

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      guard_mask[i] = i < 2 * int'(guard);
    end
  end

  assign notch = stand_out || (history & guard_mask) != 30'd0;

  // SOURCE WORDS
  logic [31:0] pass_word;
  logic [31:0] default_word;
  logic [8:0]  notch_total;
  logic [1:0][8:0] notch_held; // NI count of each channel, kept for its response count

  always_comb begin
    case (d3_bin)
      3'd0: default_word = 32'h0000_7fff;
      3'd1: default_word = 32'ha57e_5a82;
      3'd2: default_word = 32'h8001_0000;
      3'd3: default_word = 32'ha57e_a57e;
      3'd4: default_word = 32'h0000_8001;
      3'd5: default_word = 32'h5a82_a57e;
      3'd6: default_word = 32'h7fff_0000;
      default: default_word = 32'h5a82_5a82;
    endcase
  end

  always_comb begin
    if (forward) begin
      pass_word = rd_data;
    end else begin
      pass_word = notch ? 32'd0 : default_word;
    end
  end

  // SOURCE BUFFER
  // Five words keep one word a cycle flowing past the three-cycle read latency. The NF pass
  // takes its 191 zeros after tap 64 from a counter instead, which frees the buffer for the
  // next update's NI words while the NF pass still runs, so that NI pass can follow it
  // directly. The valid and zero flags are registered, because the engine's advance waits
  // on them.
  logic [31:0] fifo_data [SOURCE_DEPTH];
  logic [2:0]  fifo_wr_ptr;
  logic [2:0]  fifo_rd_ptr;
  logic [2:0]  fifo_next;
  logic        push;
  logic        pop;
  logic        pass_started;
  logic        last_tap_taken;
  logic [7:0]  zeros_left;
  logic [7:0]  zeros_next;
  logic        zeros_active;   // zeros_left is not 0
  logic        zeros_stay;
  logic        fifo_stay;

  assign push = d3_valid && d3_emit && feeding;
  assign pop = nd_src_take && !zeros_active && fifo_count != 3'd0;
  assign last_tap_taken = pop && forward && read_index == read_end && !d1_valid && !d2_valid && !d3_valid
                       && fifo_count == 3'd1;
  assign fifo_next = fifo_count + {2'd0, push} - {2'd0, pop};

  // Next-state flags, with the engine's take entering last
  assign zeros_stay = last_tap_taken || (zeros_active && !(nd_src_take && zeros_left == 8'd1));
  assign fifo_stay = pop ? fifo_count > 3'd1 || (fifo_count == 3'd1 && push) : fifo_count != 3'd0 || push;

  always_comb begin
    if (last_tap_taken) begin
      zeros_next = 8'd191;
    end else if (nd_src_take && zeros_active) begin
      zeros_next = zeros_left - 8'd1;
    end else begin
      zeros_next = zeros_left;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zeros_left <= 8'd0;
      zeros_active <= 1'b0;
      nd_src_valid <= 1'b0;
    end else begin
      zeros_left <= zeros_next;
      zeros_active <= zeros_stay;
      nd_src_valid <= fifo_stay || zeros_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_off) begin
      notch_total <= 9'd0;
    end else if (pass_state == NI_FEED && push && notch) begin
      notch_total <= notch_total + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_ptr <= 3'd0;
      fifo_rd_ptr <= 3'd0;
      fifo_count <= 3'd0;
    end else begin
      if (push) begin
        fifo_wr_ptr <= fifo_wr_ptr == 3'(SOURCE_DEPTH - 1) ? 3'd0 : fifo_wr_ptr + 3'd1;
      end
      if (pop) begin
        fifo_rd_ptr <= fifo_rd_ptr == 3'(SOURCE_DEPTH - 1) ? 3'd0 : fifo_rd_ptr + 3'd1;
      end
      fifo_count <= fifo_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_wr_ptr] <= pass_word;
    end
  end

  assign nd_src_data = zeros_active ? 32'd0 : fifo_data[fifo_rd_ptr];
  // The pass after a running NI pass is requested while that pass runs, so the engine
  // starts it right behind and stalls a few cycles for its first words. Its words never wait
  // on the engine: an NI feed reads averages, and an NF pass is planned only once its first
  // five taps are in mem_avg.
  logic plan_want;

  assign plan_want = pass_state == NI_FEED && pass_started && !plan_valid
                  && (floor_state == FLOOR_HELD || (nf_ready && taps_begun));

  assign nd_pass_req = plan_valid || (feeding && !pass_started && fifo_count == 3'(SOURCE_DEPTH));
  assign nd_pass_type = (plan_valid ? !plan_ni : forward) ? PASS_NF : PASS_NI;
  assign nd_pass_ch = plan_valid ? plan_ch : pass_ch;

  // PASS SEQUENCE
  // The pass unit is free once tap 64 has been taken, or the last NI word. A new NI pass goes
  // ahead of a waiting NF pass. Response words are counted per channel from the bus.
  logic feed_done;

  assign feed_done = pass_started && read_index == read_end && !d1_valid && !d2_valid && !d3_valid
                  && fifo_count == 3'd0;
  assign hand_off = pass_state == PASS_IDLE && floor_state == FLOOR_HELD && !(plan_valid && !plan_ni);
  assign nf_start = pass_state == PASS_IDLE && !hand_off && nf_ready && !(plan_valid && plan_ni);

  always_ff @(posedge clk) begin
    if (pass_state == NI_FEED && feed_done) begin
      notch_held[pass_ch] <= notch_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      pass_ch <= 1'b0;
      read_index <= 9'd0;
      pass_started <= 1'b0;
      plan_valid <= 1'b0;
      plan_ni <= 1'b0;
      plan_ch <= 1'b0;
      waiting <= 2'b00;
      older <= 1'b0;
      tap_reach[0] <= -10'sd1;
      tap_reach[1] <= -10'sd1;
      ni_last <= 2'b00;
    end else begin
      if (feeding && nd_pass_start) begin
        pass_started <= 1'b1;
      end

      // Plan
      if (plan_want) begin
        plan_valid <= 1'b1;
        plan_ni <= floor_state == FLOOR_HELD;
        plan_ch <= floor_state == FLOOR_HELD ? floor_ch : nf_ch;
      end else if (nd_pass_start) begin
        plan_valid <= 1'b0;
      end

      // Taps
      for (int c = 0; c < 2; c++) begin
        if (hand_off && floor_ch == c[0]) begin
          tap_reach[c] <= -10'sd1;
          ni_last[c] <= 1'b0;
        end else if (ni_word && bus_ch == c[0]) begin
          tap_reach[c] <= $signed({2'b00, bus_pos}) - 10'sd7;
          if (bus_pos == 8'd255) begin
            ni_last[c] <= 1'b1;
          end
        end
      end

      // NF order
      if (pass_state == NI_FEED && feed_done) begin
        waiting[pass_ch] <= 1'b1;
        if (!waiting[!pass_ch]) begin
          older <= pass_ch;
        end
      end
      if (nf_start) begin
        waiting[nf_ch] <= 1'b0;
      end

      // Feed
      case (pass_state)
        PASS_IDLE: begin
          if (hand_off || nf_start) begin
            if (hand_off) begin
              pass_state <= NI_FEED;
            end else begin
              pass_state <= NF_FEED;
            end
            pass_ch <= hand_off ? floor_ch : nf_ch;
            read_index <= 9'd0;
            pass_started <= 1'b0;
          end
        end

        default: begin
          if (feed_done) begin
            pass_state <= PASS_IDLE;
          end else if (launch) begin
            read_index <= read_index + 9'd1;
          end
        end
      endcase
    end
  end

  // RESPONSE WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_wr_en <= 1'b0;
      response_done <= 2'b00;
    end else begin
      resp_wr_en <= nf_word;
      for (int c = 0; c < 2; c++) begin
        response_done[c] <= nf_last_word && bus_ch == c[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    resp_wr_addr <= {bus_ch, bus_pos};
    resp_wr_data <= bus_data;
  end

  // CYCLE COUNTS
  // A block is counted from the cycle its last word left the engine, one before the bus
  // register shows it. No block is accumulated while the channel's update runs, so the last
  // one before the update is its own.
  logic [1:0][15:0] since_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_block <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (block_done[c]) begin
          since_block[c] <= 16'd2;
        end else if (since_block[c] != 16'hffff) begin
          since_block[c] <= since_block[c] + 16'd1;
        end
      end
    end
  end

  // An accepted gap end is the only one its channel holds until its update ends or is skipped.
  logic [1:0][15:0] since_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_gap <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (accept[c]) begin
          since_gap[c] <= 16'd1;
        end else if (since_gap[c] != 16'hffff) begin
          since_gap[c] <= since_gap[c] + 16'd1;
        end
      end
    end
  end

  // GAP ORDER
  // since_gap times the gap end that a channel holds, unresolved or with its update running,
  // so the compare names the channel whose first filter block after a gap is due
  // first. The estimation, floor, notch and filter choices all follow it.
  logic [1:0] gap_held;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      gap_held[c] = gap_seen[c] || upd_active[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_lead <= 2'b00;
    end else begin
      gap_lead[0] <= gap_held[0] && (!gap_held[1] || since_gap[0] >= since_gap[1]);
      gap_lead[1] <= gap_held[1] && (!gap_held[0] || since_gap[1] > since_gap[0]);
    end
  end

  // STATUS
  // The channel's held filter blocks are released when its NF pass starts, and the response is
  // marked valid at its first word. Every F pass that follows reads each response word after
  // it has been written, and the earlier release keeps the update inside the input buffer's time.
  // STATUS shows the flag only when the update is counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_resolved <= 2'b00;
      resp_valid <= 2'b00;
      resp_shown <= 2'b00;
      upd_done_cnt <= '0;
      upd_skip_cnt <= '0;
      upd_cycles <= '0;
      notched <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        upd_resolved[c] <= skip_seen[c] || (nd_pass_start && forward && pass_ch == c[0]);
        if (skip_seen[c]) begin
          upd_skip_cnt[c] <= upd_skip_cnt[c] + 16'd1;
        end
        if (nf_word && bus_pos == 8'd0 && bus_ch == c[0]) begin
          resp_valid[c] <= 1'b1;
        end
        if (count_clear[c]) begin
          resp_shown[c] <= 1'b1;
          upd_done_cnt[c] <= upd_done_cnt[c] + 16'd1;
          upd_cycles[c] <= {since_gap[c], since_block[c]};
          notched[c] <= notch_held[c];
        end
      end
    end
  end

endmodule
