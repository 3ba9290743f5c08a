// FFT engine: pass scheduler, input fetch and output tracking around the pipeline.
module fft_engine
  import grackle_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       fblk_valid,
  input  logic [1:0][8:0]  fblk_addr,
  input  logic [1:0][7:0]  fblk_count,
  input  logic [1:0]       fblk_close,
  input  logic [1:0][15:0] fblk_first,
  output logic [1:0]       fblk_take,
  output logic [1:0]       fblk_done,
  input  logic [1:0]       eblk_valid,
  input  logic [1:0][8:0]  eblk_addr,
  output logic [1:0]       eblk_take,
  output logic [1:0]       eblk_done,

  output logic [1:0]       in_rd_en,
  output logic [1:0][8:0]  in_rd_addr,
  input  logic [1:0][31:0] in_rd_data,
  output logic             spec_rd_en,
  output logic [7:0]       spec_rd_k,
  input  logic [31:0]      spec_rd_data,
  input  logic             ola_stall,

  input  logic             nd_pass_req,
  input  logic [2:0]       nd_pass_type,
  input  logic             nd_pass_ch,
  output logic             nd_pass_start,
  input  logic             nd_src_valid,
  input  logic [31:0]      nd_src_data,
  output logic             nd_src_take,
  output logic [1:0]       e_pending,
  output logic [1:0]       fclose_done,
  input  logic [1:0]       gap_lead,       // channel holding the oldest unresolved gap end

  output logic             eng_adv,
  output logic             eng_out_valid,
  output logic [2:0]       eng_out_type,
  output logic             eng_out_ch,
  output logic [7:0]       eng_out_pos,
  output logic [31:0]      eng_out_data,
  output logic [7:0]       eng_out_m,
  output logic             eng_out_close,
  output logic [15:0]      eng_out_first,

  input  logic             perf_clear,
  output logic [31:0]      perf_blocks,
  output logic [31:0]      perf_fcyc
);

  // The weighting pipeline of weight_ola registers a spectrum write into
  // mem_reorder this many edges after the edge on which the F word left the
  // pipeline. The read guard below models that delay, and weight_ola asserts
  // that no spectrum word is read before it is written.
  localparam int SPEC_WR_DELAY = 5;

  // Pipeline contents after reset, tracked as flush passes
  localparam int INIT_PASSES = (FFT_LATENCY + FFT_N - 1) / FFT_N;

  localparam logic [1:0] SRC_IN0  = 2'd0;
  localparam logic [1:0] SRC_IN1  = 2'd1;
  localparam logic [1:0] SRC_SPEC = 2'd2;
  localparam logic [1:0] SRC_ZERO = 2'd3;

  typedef struct packed {
    logic [2:0]  kind;
    logic        ch;
    logic [7:0]  m;
    logic        close;
    logic [15:0] first;
  } pass_t;

  // Pass descriptors are reset whole. A descriptor reset in part keeps its other fields
  // by an enable that takes rst_n as data, which put the reset tree on a setup path.
  localparam pass_t NO_PASS = '{kind: PASS_Z, ch: 1'b0, m: 8'd0, close: 1'b0, first: 16'd0};

  function automatic logic [7:0] bitrev8(input logic [7:0] v);
    for (int i = 0; i < 8; i++) begin
      bitrev8[i] = v[7 - i];
    end
  endfunction

  function automatic logic [1:0] sched_of(input logic [2:0] kind);
    case (kind)
      PASS_I:  sched_of = SCHED_INV;
      PASS_NI: sched_of = SCHED_NINV;
      PASS_NF: sched_of = SCHED_NFWD;
      default: sched_of = SCHED_FWD;
    endcase
  endfunction

  // FETCH SIDE STATE
  pass_t       fe;                 // pass being fetched
  logic        fe_active;          // words of the fetch pass left to issue
  logic        fe_ahead;           // fetch pass not yet begun at the input side
  logic [7:0]  fe_cnt;             // words issued
  logic [8:0]  fe_addr;            // next mem_in address
  logic        fe_done_sent;

  // INPUT SIDE STATE
  pass_t       ip;                 // pass entering the pipeline
  logic        ip_valid;
  logic [7:0]  ip_pos;

  // SCHEDULER STATE
  logic [2:0]  last_kind;          // kind of the pass chosen last
  logic        last_ch;
  logic [1:0]  upd_passes;         // NI pass of the channel chosen, the pass after its NF not yet
  logic        f_turn;             // channel preferred for the next F pass, first of an NF pair
  logic        e_turn;             // channel preferred for the next E pass
  pass_t [1:0] spec_q;              // spectra written or being written, waiting for their I pass
  logic        spec_rp;
  logic [1:0]  spec_cnt;

  // PASS CHOICE
  logic        nd_pass;            // ip_valid with an NI or NF pass
  logic        ip_free;
  logic        can_choose;
  logic        real_inside;
  logic [3:0]  oq_real;
  logic        choose;
  pass_t       pick;
  logic [8:0]  pick_addr;
  logic        nd_ok;
  logic        i_ok;
  logic        f_ok;
  logic        f_first;
  logic        f_ch;
  logic        e_ok;
  logic        e_first;
  logic        e_ch;
  logic [1:0]  e_valid;

  assign can_choose = !fe_active && !fe_ahead && !nd_pass;
  assign real_inside = (ip_valid && ip.kind != PASS_Z) || oq_real != '0;

  assign nd_ok = nd_pass_req && last_kind != PASS_E;
  assign i_ok = spec_cnt != 2'd0 && !(last_kind == PASS_F && spec_cnt == 2'd1);
  assign f_ok = fblk_valid != 2'b00 && spec_cnt != 2'd2;
  // The channel with the oldest unresolved gap end goes first, otherwise the channels take turns
  assign f_first = gap_lead != 2'b00 ? gap_lead[1] : f_turn;
  assign f_ch = fblk_valid[f_first] ? f_first : !f_first;
  // An update that waits behind an E pass must not be held off by further E passes. An E pass
  // of a channel whose NI or NF pass is being chosen waits until the pass after its NF pass,
  // because its first word would leave while the update runs and the block would be dropped.
  assign e_valid = eblk_valid & ~upd_passes;
  assign e_ok = e_valid != 2'b00 && !(nd_pass_req && last_kind == PASS_E);
  assign e_first = gap_lead != 2'b00 ? gap_lead[1] : e_turn;
  assign e_ch = e_valid[e_first] ? e_first : !e_first;

  // Estimation blocks go ahead of filter blocks, because a channel's update, and with it the
  // blocks it holds, waits for its gap's last estimation block. A waiting spectrum's I pass
  // goes last, since it holds no input buffer words.
  always_comb begin
    pick = spec_q[spec_rp];
    pick.kind = PASS_I;
    pick_addr = '0;
    choose = can_choose;
    if (spec_cnt == 2'd2) begin
      pick.kind = PASS_I;
    end else if (nd_ok) begin
      pick.kind = nd_pass_type;
      pick.ch = nd_pass_ch;
    end else if (e_ok) begin
      pick.kind = PASS_E;
      pick.ch = e_ch;
      pick_addr = eblk_addr[e_ch];
    end else if (f_ok) begin
      pick.kind = PASS_F;
      pick.ch = f_ch;
      pick.m = fblk_count[f_ch];
      pick.close = fblk_close[f_ch];
      pick.first = fblk_first[f_ch];
      pick_addr = fblk_addr[f_ch];
    end else if (i_ok) begin
      pick.kind = PASS_I;
    end else if (real_inside) begin
      pick.kind = PASS_Z;
    end else begin
      choose = 1'b0;
    end
  end

  // The take pulses come in the decision cycle itself, so the framer never
  // withdraws or replaces a block that the engine has just chosen.
  always_comb begin
    fblk_take = 2'b00;
    eblk_take = 2'b00;
    if (choose && pick.kind == PASS_F) begin
      fblk_take[pick.ch] = 1'b1;
    end
    if (choose && pick.kind == PASS_E) begin
      eblk_take[pick.ch] = 1'b1;
    end
  end

  // INPUT FETCH
  logic        in_rq1_v;
  logic [1:0]  in_rq1_src;
  logic        in_rq2_v;
  logic [1:0]  in_rq2_src;
  logic [2:0]  buf_cnt;
  logic [2:0]  buf_cnt_next;
  logic        buf_filled;         // buf_cnt != 0
  logic [1:0]  buf_wp;
  logic [1:0]  buf_rp;
  logic [31:0] buf_data [4];
  logic        credit_ok;
  logic        spec_ready;
  logic        issue;
  logic [1:0]  issue_src;
  logic [10:0] spec_written;       // F words written into mem_reorder since reset
  logic [10:0] spec_read;          // spectrum reads issued since reset
  logic [10:0] spec_needed;
  logic [10:0] spec_margin;
  logic [SPEC_WR_DELAY-1:0] f_left_dly;

  // A read is issued only while the buffer and the reads in flight leave room,
  // so every word that returns finds a free entry.
  assign credit_ok = ({1'b0, buf_cnt} + {3'b000, in_rq1_v} + {3'b000, in_rq2_v}) < 4'd4;

  // Bin k of a spectrum sits at F output position bitrev8(k), which may still
  // be on its way through the weighting pipeline.
  assign spec_needed = {spec_read[10:8], bitrev8(spec_read[7:0])};
  assign spec_margin = spec_written - spec_needed;
  assign spec_ready = spec_margin != '0 && !spec_margin[10];

  always_comb begin
    case (fe.kind)
      PASS_F:  issue_src = (fe_cnt < fe.m) ? {1'b0, fe.ch} : SRC_ZERO;
      PASS_E:  issue_src = {1'b0, fe.ch};
      PASS_I:  issue_src = SRC_SPEC;
      default: issue_src = SRC_ZERO;
    endcase
  end

  assign issue = fe_active && credit_ok && (fe.kind != PASS_I || spec_ready);

  assign in_rd_en[0] = issue && issue_src == SRC_IN0;
  assign in_rd_en[1] = issue && issue_src == SRC_IN1;
  assign in_rd_addr[0] = fe_addr;
  assign in_rd_addr[1] = fe_addr;
  assign spec_rd_en = issue && issue_src == SRC_SPEC;
  assign spec_rd_k = fe_cnt;

  // READ CAPTURE
  logic [1:0][31:0] in_cap;
  logic [31:0]      spec_cap;

  always_ff @(posedge clk) begin
    in_cap <= in_rd_data;
    spec_cap <= spec_rd_data;
  end

  // PIPELINE INPUT
  logic        word_ready;
  logic        pass_end;
  logic [31:0] in_word;
  logic [31:0] buf_word;

  assign buf_word = buf_data[buf_rp];
  assign word_ready = nd_pass ? nd_src_valid : buf_filled;
  assign eng_adv = ip_valid && word_ready && !ola_stall;
  assign pass_end = eng_adv && ip_pos == 8'd255;
  assign ip_free = !ip_valid || pass_end;
  assign in_word = nd_pass ? nd_src_data : buf_word;

  assign nd_src_take = eng_adv && nd_pass;
  assign nd_pass_start = eng_adv && nd_pass && ip_pos == 8'd0;

  // OUTPUT TRACKING
  // Passes follow each other without a gap while anything is inside, so the
  // output position trails the input position by the fixed latency.
  pass_t       oq [4];             // passes with words inside the pipeline
  logic [1:0]  oq_rp;
  logic [1:0]  oq_wp;
  logic        oq_push;
  pass_t       head;               // copy of oq[oq_rp]
  logic        head_real;          // head.kind != PASS_Z
  pass_t       head_next;
  logic [7:0]  out_pos;
  logic        out_end;
  logic [1:0]  pipe_sched;
  logic [7:0]  pipe_pos;

  assign out_pos = ip_pos - FFT_LATENCY[7:0];
  assign out_end = eng_adv && out_pos == 8'd255;
  assign oq_push = eng_adv && ip_pos == 8'd0;

  // The queue head is held in its own register, so that the outputs to
  // weighting and the estimator, and the stall that comes back, start at
  // flip-flops and not at a read pointer decode. The entry that becomes the
  // head was pushed FFT_LATENCY advancing cycles earlier.
  assign head_next = out_end ? oq[oq_rp + 2'd1] : head;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      oq_real[i] = oq[i].kind != PASS_Z;
    end
  end

  fft_pipeline u_pipeline (
    .clk       (clk),
    .scan_en   (scan_en),
    .advance   (eng_adv),
    .in_sched  (sched_of(ip.kind)),
    .in_pos    (ip_pos),
    .in_data   (in_word),
    .out_sched (pipe_sched),
    .out_pos   (pipe_pos),
    .out_data  (eng_out_data)
  );

  assign eng_out_valid = head_real;
  assign eng_out_type = head.kind;
  assign eng_out_ch = head.ch;
  assign eng_out_pos = pipe_pos;
  assign eng_out_m = head.m;
  assign eng_out_close = head.close;
  assign eng_out_first = head.first;

  // SCHEDULER AND FETCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe <= NO_PASS;
      fe_active <= 1'b0;
      fe_ahead <= 1'b0;
      fe_cnt <= '0;
      fe_done_sent <= 1'b0;
      last_kind <= PASS_Z;
      last_ch <= 1'b0;
      upd_passes <= 2'b00;
      f_turn <= 1'b0;
      e_turn <= 1'b0;
      spec_rp <= 1'b0;
      spec_cnt <= '0;
      fblk_done <= '0;
      eblk_done <= '0;
    end else begin
      fblk_done <= '0;
      eblk_done <= '0;

      if (issue) begin
        fe_cnt <= fe_cnt + 8'd1;
        if (fe_cnt == 8'd255) begin
          fe_active <= 1'b0;
        end
        if (fe.kind == PASS_E && fe_cnt == 8'd255) begin
          eblk_done[fe.ch] <= 1'b1;
        end
      end

      // The framer may reuse the block's words once the last read has been taken.
      if (fe_active && fe.kind == PASS_F && !fe_done_sent && fe_cnt == fe.m) begin
        fblk_done[fe.ch] <= 1'b1;
        fe_done_sent <= 1'b1;
      end

      if (fe_ahead && ip_free) begin
        fe_ahead <= 1'b0;
      end

      if (choose) begin
        fe <= pick;
        fe_cnt <= '0;
        fe_done_sent <= 1'b0;
        fe_active <= pick.kind != PASS_NI && pick.kind != PASS_NF;
        fe_ahead <= !ip_free;
        last_kind <= pick.kind;
        last_ch <= pick.ch;
        if (last_kind == PASS_NF) begin
          upd_passes[last_ch] <= 1'b0;
        end
        if (pick.kind == PASS_NI) begin
          upd_passes[pick.ch] <= 1'b1;
        end
        case (pick.kind)
          PASS_F: begin
            f_turn <= !pick.ch;
            spec_cnt <= spec_cnt + 2'd1;
          end
          PASS_E: begin
            e_turn <= !pick.ch;
          end
          PASS_NF: begin
            if (last_kind != PASS_NF) begin
              f_turn <= pick.ch;
            end
          end
          PASS_I: begin
            spec_rp <= !spec_rp;
            spec_cnt <= spec_cnt - 2'd1;
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && issue_src != SRC_ZERO && issue_src != SRC_SPEC) begin
      fe_addr <= fe_addr + 9'd1;
    end
    if (choose) begin
      fe_addr <= pick_addr;
    end
    if (choose && pick.kind == PASS_F) begin
      spec_q[spec_rp + spec_cnt[0]] <= pick;
    end
  end

  // READ PIPELINE AND INPUT BUFFER
  assign buf_cnt_next = buf_cnt + {2'b00, in_rq2_v} - {2'b00, eng_adv && !nd_pass};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_rq1_v <= 1'b0;
      in_rq2_v <= 1'b0;
      buf_cnt <= '0;
      buf_filled <= 1'b0;
      buf_wp <= '0;
      buf_rp <= '0;
      spec_read <= '0;
      spec_written <= '0;
      f_left_dly <= '0;
    end else begin
      in_rq1_v <= issue;
      in_rq2_v <= in_rq1_v;
      if (in_rq2_v) begin
        buf_wp <= buf_wp + 2'd1;
      end
      if (eng_adv && !nd_pass) begin
        buf_rp <= buf_rp + 2'd1;
      end
      buf_cnt <= buf_cnt_next;
      buf_filled <= buf_cnt_next != 3'd0;
      if (spec_rd_en) begin
        spec_read <= spec_read + 11'd1;
      end
      f_left_dly <= {f_left_dly[SPEC_WR_DELAY-2:0], eng_adv && head.kind == PASS_F};
      if (f_left_dly[SPEC_WR_DELAY-1]) begin
        spec_written <= spec_written + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_rq1_src <= issue_src;
    in_rq2_src <= in_rq1_src;
    if (in_rq2_v) begin
      case (in_rq2_src)
        SRC_IN0:  buf_data[buf_wp] <= in_cap[0];
        SRC_IN1:  buf_data[buf_wp] <= in_cap[1];
        SRC_SPEC: buf_data[buf_wp] <= spec_cap;
        default:  buf_data[buf_wp] <= '0;
      endcase
    end
  end

  // INPUT SIDE AND OUTPUT QUEUE
  logic [1:0] oq_e0;
  logic [1:0] oq_e1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ip_valid <= 1'b0;
      ip <= NO_PASS;
      nd_pass <= 1'b0;
      ip_pos <= '0;
      for (int i = 0; i < 4; i++) begin
        oq[i] <= NO_PASS;
      end
      oq_rp <= '0;
      oq_wp <= INIT_PASSES[1:0];
      head <= NO_PASS;
      head_real <= 1'b0;
      oq_e0 <= '0;
      oq_e1 <= '0;
      fclose_done <= '0;
    end else begin
      fclose_done <= '0;

      if (eng_adv) begin
        ip_pos <= ip_pos + 8'd1;
      end
      if (choose && ip_free) begin
        ip <= pick;
        ip_valid <= 1'b1;
        nd_pass <= pick.kind == PASS_NI || pick.kind == PASS_NF;
      end else if (fe_ahead && ip_free) begin
        ip <= fe;
        ip_valid <= 1'b1;
        nd_pass <= fe.kind == PASS_NI || fe.kind == PASS_NF;
      end else if (pass_end) begin
        ip_valid <= 1'b0;
        nd_pass <= 1'b0;
      end

      if (oq_push) begin
        oq[oq_wp] <= ip;
        oq_wp <= oq_wp + 2'd1;
      end
      if (out_end) begin
        oq[oq_rp].kind <= PASS_Z;
        oq_rp <= oq_rp + 2'd1;
        if (head.kind == PASS_F && head.close) begin
          fclose_done[head.ch] <= 1'b1;
        end
      end
      head <= head_next;
      head_real <= head_next.kind != PASS_Z;

      oq_e0 <= oq_e0 + {1'b0, oq_push && ip.kind == PASS_E && !ip.ch}
                     - {1'b0, out_end && head.kind == PASS_E && !head.ch};
      oq_e1 <= oq_e1 + {1'b0, oq_push && ip.kind == PASS_E && ip.ch}
                     - {1'b0, out_end && head.kind == PASS_E && head.ch};
    end
  end

  // ESTIMATION PENDING
  logic [1:0] fe_e;
  logic [1:0] ip_e;

  assign fe_e[0] = (fe_active || fe_ahead) && fe.kind == PASS_E && !fe.ch;
  assign fe_e[1] = (fe_active || fe_ahead) && fe.kind == PASS_E && fe.ch;
  assign ip_e[0] = ip_valid && ip.kind == PASS_E && !ip.ch;
  assign ip_e[1] = ip_valid && ip.kind == PASS_E && ip.ch;
  assign e_pending[0] = eblk_valid[0] || fe_e[0] || ip_e[0] || oq_e0 != '0;
  assign e_pending[1] = eblk_valid[1] || fe_e[1] || ip_e[1] || oq_e1 != '0;

  // PERFORMANCE COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_blocks <= '0;
      perf_fcyc <= '0;
    end else if (perf_clear) begin
      perf_blocks <= '0;
      perf_fcyc <= '0;
    end else begin
      if (out_end && head.kind == PASS_I) begin
        perf_blocks <= perf_blocks + 32'd1;
      end
      if (eng_adv && (ip.kind == PASS_F || ip.kind == PASS_I)) begin
        perf_fcyc <= perf_fcyc + 32'd1;
      end
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
`ifndef __ICARUS__
  // Icarus does not parse concurrent assertions.
  property committed_inverse;
    @(posedge clk) disable iff (!rst_n)
      choose && spec_cnt == 2'd2 |-> pick.kind == PASS_I;
  endproperty
  assert property (committed_inverse);

  property inverse_not_after_own_forward;
    @(posedge clk) disable iff (!rst_n)
      choose && pick.kind == PASS_I |-> !(last_kind == PASS_F && spec_cnt == 2'd1);
  endproperty
  assert property (inverse_not_after_own_forward);

  property no_estimation_before_notch;
    @(posedge clk) disable iff (!rst_n)
      choose && (pick.kind == PASS_NI || pick.kind == PASS_NF) |-> last_kind != PASS_E;
  endproperty
  assert property (no_estimation_before_notch);

  property buffer_bounds;
    @(posedge clk) disable iff (!rst_n)
      buf_cnt <= 3'd4 && !(in_rq2_v && buf_cnt == 3'd4);
  endproperty
  assert property (buffer_bounds);

  property output_position_tracks;
    @(posedge clk) disable iff (!rst_n)
      eng_adv && eng_out_valid |-> pipe_pos == out_pos && pipe_sched == sched_of(head.kind);
  endproperty
  assert property (output_position_tracks);

  property queue_bounds;
    @(posedge clk) disable iff (!rst_n)
      oq_push |-> oq[oq_wp].kind == PASS_Z || out_end;
  endproperty
  assert property (queue_bounds);

  property registered_decodes;
    @(posedge clk) disable iff (!rst_n)
      nd_pass == (ip_valid && (ip.kind == PASS_NI || ip.kind == PASS_NF))
      && buf_filled == (buf_cnt != 3'd0);
  endproperty
  assert property (registered_decodes);

  property head_matches_queue;
    @(posedge clk) disable iff (!rst_n)
      head == oq[oq_rp] && head_real == (oq[oq_rp].kind != PASS_Z);
  endproperty
  assert property (head_matches_queue);
`endif
`endif

endmodule
