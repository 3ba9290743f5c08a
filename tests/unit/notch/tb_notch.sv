// Spectral estimator and notch designer against a stand-in FFT engine.
`timescale 1ns / 1ps

module tb_notch;
  import grackle_pkg::*;

  localparam int RECORD_WORDS = 5 + 5 * 256 + 65 + 1;
  localparam int WINDOW_AT = 5;
  localparam int NI_SRC_AT = 5 + 256;
  localparam int NI_OUT_AT = 5 + 512;
  localparam int TAPS_AT = 5 + 768;
  localparam int NF_SRC_AT = 5 + 768 + 65;
  localparam int NF_OUT_AT = 5 + 1024 + 65;
  localparam int MU_AT = 5 + 1280 + 65;
  localparam int MAX_CYCLES = 400000;
  localparam int WINDOW_HOLD_MAX = 7;

  localparam int KIND_Z = 0;
  localparam int KIND_E = 1;
  localparam int KIND_F = 2;
  localparam int KIND_NI = 3;
  localparam int KIND_NF = 4;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE
  logic             eng_adv;
  logic             eng_out_valid;
  logic [2:0]       eng_out_type;
  logic             eng_out_ch;
  logic [7:0]       eng_out_pos;
  logic [31:0]      eng_out_data;
  logic             nd_pass_req;
  logic [2:0]       nd_pass_type;
  logic             nd_pass_ch;
  logic             nd_pass_start;
  logic             nd_src_valid;
  logic [31:0]      nd_src_data;
  logic             nd_src_take;
  logic [1:0]       gap_end;
  logic [1:0]       e_pending;
  logic [1:0]       fclose_done;
  logic [1:0]       eblk_lost = 2'b00;     // no overwrites in these vectors
  logic [1:0]       upd_resolved;
  logic [1:0]       gap_lead;
  logic [1:0]       resp_shown;
  logic             resp_wr_en;
  logic [8:0]       resp_wr_addr;
  logic [31:0]      resp_wr_data;
  logic [1:0]       resp_valid;
  logic [1:0][11:0] thresh;
  logic [1:0][7:0]  min_count;
  logic             avg_rd_req;
  logic [8:0]       avg_rd_addr;
  logic             avg_rd_ack;
  logic [31:0]      avg_rd_data;
  logic [1:0][7:0]  est_count;
  logic [1:0][15:0] upd_done_cnt;
  logic [1:0][15:0] upd_skip_cnt;
  logic [1:0][31:0] upd_cycles;
  logic [1:0][8:0]  notched;

  spectral_estimator dut (.*);

  // VECTORS
  logic [31:0] script [0:1023];
  logic [31:0] e_words [0:65535];
  logic [31:0] config_words [0:5];
  logic [31:0] expect0 [0:RECORD_WORDS * 10 - 1];
  logic [31:0] expect1 [0:RECORD_WORDS * 10 - 1];
  string       vector_dir;
  int          stall_percent = 25;

  function automatic logic [31:0] expected(input int channel, input int index);
    return channel == 0 ? expect0[index] : expect1[index];
  endfunction

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7 - i];
    end
    return result;
  endfunction

  function automatic logic [31:0] avg_word(input int address);
    return dut.mem_avg.u_macro.mem[address];
  endfunction

  // STAND-IN ENGINE
  // Passes of 256 words enter back to back, and a word leaves FFT_LATENCY advancing cycles
  // after it entered. E outputs come from the vectors and NI and NF outputs from the expected
  // records, so the designer's source words are checked as they are taken.
  int  t = 0;
  bit  running = 1'b0;
  bit  stall = 1'b0;
  int  slot_kind [4];
  int  slot_ch [4];
  bit  slot_close [4];
  bit  slot_dropped [4];       // E block expected to meet its channel's update
  int  slot_base [4];
  int  sp = 0;
  int  e_next = 0;
  int  delay_left = -1;
  bit  finished = 1'b0;
  int  record_index [2];
  int  resolved_count [2];

  int  in_slot;
  int  in_pos;
  int  in_kind;
  int  out_t;
  int  out_slot;
  int  out_pos;
  int  out_kind;
  int  out_ch;

  always_comb begin
    in_slot = t >> 8;
    in_pos = t & 255;
    in_kind = running ? slot_kind[in_slot % 4] : KIND_Z;
    out_t = t - FFT_LATENCY;
    out_slot = out_t >= 0 ? out_t >> 8 : 0;
    out_pos = out_t >= 0 ? out_t & 255 : 0;
    out_kind = out_t >= 0 ? slot_kind[out_slot % 4] : KIND_Z;
    out_ch = slot_ch[out_slot % 4];
  end

  assign eng_adv = running && !stall && !((in_kind == KIND_NI || in_kind == KIND_NF) && !nd_src_valid);
  assign nd_src_take = eng_adv && (in_kind == KIND_NI || in_kind == KIND_NF);
  assign nd_pass_start = nd_src_take && in_pos == 0;
  assign eng_out_valid = out_t >= 0 && out_kind != KIND_Z;
  assign eng_out_ch = out_ch[0];
  assign eng_out_pos = out_pos[7:0];

  always_comb begin
    case (out_kind)
      KIND_E: eng_out_type = PASS_E;
      KIND_F: eng_out_type = PASS_F;
      KIND_NI: eng_out_type = PASS_NI;
      KIND_NF: eng_out_type = PASS_NF;
      default: eng_out_type = PASS_Z;
    endcase
    case (out_kind)
      KIND_E: eng_out_data = e_words[slot_base[out_slot % 4] + out_pos];
      KIND_NI: eng_out_data = expected(out_ch, slot_base[out_slot % 4] + NI_OUT_AT + out_pos);
      KIND_NF: eng_out_data = expected(out_ch, slot_base[out_slot % 4] + NF_OUT_AT + out_pos);
      default: eng_out_data = 32'(out_pos * 32'h0101_0101);
    endcase
  end

  function automatic bit is_real(input int kind);
    return kind != KIND_Z;
  endfunction

  // An estimation block waits while it heads the script, and runs until its last word left.
  always_comb begin
    e_pending = 2'b00;
    if (script[sp][31:28] == 4'd1 && delay_left < 0) begin
      e_pending[script[sp][0]] = 1'b1;
    end
    for (int back = 0; back < 3; back++) begin
      int slot;
      slot = in_slot - back;
      if (slot >= 0 && slot_kind[slot % 4] == KIND_E && t <= 256 * slot + 255 + FFT_LATENCY) begin
        e_pending[slot_ch[slot % 4]] = 1'b1;
      end
    end
  end

  logic [1:0] gap_pulse = 2'b00;
  logic [1:0] close_pulse = 2'b00;

  assign gap_end = gap_pulse;
  assign fclose_done = close_pulse;

  int gap_cycle [2];
  int ni_after_nf = 0;          // NI passes started right behind another update's NF pass
  int nf_after_ni = 0;          // NF passes started right behind another update's NI pass
  int last_e_cycle [2];
  int last_resp_cycle [2];

  // Chooses the pass of slot j at its boundary. Returns 1 when a pass or flush starts.
  task automatic choose(input int j, output bit consumed);
    int  previous;
    bit  pending;
    logic [31:0] command;
    previous = j > 0 ? slot_kind[(j - 1) % 4] : KIND_Z;
    pending = (j > 0 && is_real(slot_kind[(j - 1) % 4])) || (j > 1 && is_real(slot_kind[(j - 2) % 4]));
    command = script[sp];
    consumed = 1'b0;
    slot_dropped[j % 4] = 1'b0;
    slot_close[j % 4] = 1'b0;
    if (nd_pass_req && previous != KIND_E) begin
      slot_kind[j % 4] = nd_pass_type == PASS_NI ? KIND_NI : KIND_NF;
      if (previous == KIND_NF && nd_pass_type == PASS_NI) begin
        ni_after_nf++;
      end
      if (previous == KIND_NI && nd_pass_type == PASS_NF && slot_ch[(j - 1) % 4] != int'(nd_pass_ch)) begin
        nf_after_ni++;
      end
      slot_ch[j % 4] = int'(nd_pass_ch);
      slot_base[j % 4] = record_index[nd_pass_ch] * RECORD_WORDS;
      check(expected(nd_pass_ch, slot_base[j % 4])[0], "pass requested for a gap that expects a skip");
      running = 1'b1;
    end else if (nd_pass_req && pending) begin
      // The pass before an NI or NF pass is never an E pass.
      slot_kind[j % 4] = KIND_Z;
      running = 1'b1;
    end else if (delay_left < 0 && (command[31:28] == 4'd1 || command[31:28] == 4'd2)) begin
      slot_kind[j % 4] = command[31:28] == 4'd1 ? KIND_E : KIND_F;
      slot_ch[j % 4] = int'(command[0]);
      slot_close[j % 4] = command[1] && command[31:28] == 4'd2;
      slot_dropped[j % 4] = command[31:28] == 4'd1 && command[8];
      if (command[31:28] == 4'd1) begin
        slot_base[j % 4] = e_next;
        e_next += 256;
      end
      sp++;
      consumed = 1'b1;
      running = 1'b1;
    end else if (pending) begin
      slot_kind[j % 4] = KIND_Z;
      running = 1'b1;
    end else begin
      slot_kind[j % 4] = KIND_Z;
      running = 1'b0;
    end
  endtask

  // The device samples on the rising edge, so the stand-in records there what it saw and
  // moves its own state on the falling edge. The estimator takes or drops a whole E block by
  // its channel's update as the first word leaves the engine, and acts on each word a cycle
  // later, from its bus register, so the word check waits that cycle.
  bit adv_seen = 1'b0;
  bit e_seen = 1'b0;
  int e_seen_ch;
  int e_seen_pos;
  bit e_seen_dropped;
  int straddled = 0;           // dropped blocks whose update ended during their output

  always @(posedge clk) begin
    adv_seen <= eng_adv;
    if (rst_n) begin
      if (e_seen) begin
        check(dut.est_word == !e_seen_dropped,
              $sformatf("E word %0d of channel %0d %s", e_seen_pos, e_seen_ch,
                        e_seen_dropped ? "taken from a dropped block" : "dropped"));
      end
      e_seen <= eng_adv && eng_out_valid && out_kind == KIND_E;
      e_seen_ch <= out_ch;
      e_seen_pos <= out_pos;
      e_seen_dropped <= slot_dropped[out_slot % 4];
      if (eng_adv && eng_out_valid && out_kind == KIND_E) begin
        if (out_pos == 0) begin
          check(dut.upd_active[out_ch] == slot_dropped[out_slot % 4],
                $sformatf("E block of channel %0d %s its channel's update", out_ch,
                          dut.upd_active[out_ch] ? "met" : "missed"));
        end
        if (out_pos == 255 && slot_dropped[out_slot % 4] && !dut.upd_active[out_ch]) begin
          straddled++;
        end
        if (out_pos == 255 && !slot_dropped[out_slot % 4]) begin
          last_e_cycle[out_ch] = cycle;
        end
      end
      for (int c = 0; c < 2; c++) begin
        if (gap_end[c] && !dut.u_notch_designer.held[c]) begin
          gap_cycle[c] = cycle;
        end
      end
      if (nd_pass_start && in_kind == KIND_NI) begin
        check(dut.u_notch_designer.limit == {expected(slot_ch[in_slot % 4], slot_base[in_slot % 4] + 3)[7:0],
                                             expected(slot_ch[in_slot % 4], slot_base[in_slot % 4] + 4)},
              $sformatf("F*T of channel %0d", slot_ch[in_slot % 4]));
      end
      if (nd_src_take) begin
        int at;
        at = slot_base[in_slot % 4] + (in_kind == KIND_NI ? NI_SRC_AT : NF_SRC_AT) + in_pos;
        check(nd_src_data == expected(slot_ch[in_slot % 4], at),
              $sformatf("%s source word %0d of channel %0d: %08x, expected %08x",
                        in_kind == KIND_NI ? "NI" : "NF", in_pos, slot_ch[in_slot % 4],
                        nd_src_data, expected(slot_ch[in_slot % 4], at)));
      end
    end
  end

  always @(negedge clk) begin
    bit consumed;
    logic [31:0] command;
    consumed = 1'b0;
    gap_pulse = 2'b00;
    close_pulse = 2'b00;

    if (rst_n) begin
      if (adv_seen) begin
        if (eng_out_valid && out_kind == KIND_F && slot_close[out_slot % 4] && out_pos == 255) begin
          close_pulse[out_ch] = 1'b1;
        end
        t = t + 1;
        if ((t & 255) == 0) begin
          choose(t >> 8, consumed);
        end
      end else if (!running) begin
        choose(in_slot, consumed);
      end

      command = script[sp];
      if (!consumed && !finished) begin
        if (delay_left > 0) begin
          delay_left--;
        end else if (delay_left == 0) begin
          delay_left = -1;
          sp++;
        end else begin
          case (command[31:28])
            4'd0: finished = 1'b1;
            4'd3: begin
              gap_pulse[command[0]] = 1'b1;
              sp++;
            end
            4'd4: begin
              if (resolved_count[command[0]] >= int'(command[15:8])) begin
                sp++;
              end
            end
            4'd5: begin
              if (dut.upd_active[command[0]]) begin
                sp++;
              end
            end
            4'd6: delay_left = int'(command[19:0]);
            4'd7: begin
              thresh[command[0]] = command[19:8];
              sp++;
            end
            4'd8: begin
              if (nd_pass_start && nd_pass_type == PASS_NF && nd_pass_ch == command[0]) begin
                sp++;
              end
            end
            4'd9: begin
              stall_percent = int'(command[15:8]);
              sp++;
            end
            4'd10: begin
              if (resolved_count[command[0]] >= int'(command[15:8])) begin
                $display("channel %0d resolved %0d cycles after its gap end", command[0],
                         cycle - gap_cycle[command[0]]);
                check(cycle - gap_cycle[command[0]] <= 4 * int'(command[27:16]),
                      $sformatf("channel %0d resolved %0d cycles after its gap end, limit %0d", command[0],
                                cycle - gap_cycle[command[0]], 4 * int'(command[27:16])));
                sp++;
              end
            end
            default: ;
          endcase
        end
      end
    end
    stall = ($urandom % 100) < stall_percent;
  end

  // RESPONSE MEMORY
  logic [31:0] resp_mem [0:511];

  always @(posedge clk) begin
    if (rst_n && resp_wr_en) begin
      resp_mem[resp_wr_addr] <= resp_wr_data;
      if (resp_wr_addr[7:0] == 8'd255) begin
        last_resp_cycle[resp_wr_addr[8]] = cycle;
      end
    end
  end

  // UPDATE CHECKS
  logic [1:0] active_seen = 2'b00;
  logic [1:0][15:0] done_before;
  logic [1:0][15:0] skip_before;

  task automatic check_window(input int channel, input int base, input string when);
    int wrong;
    wrong = 0;
    for (int k = 0; k < 256; k++) begin
      if (avg_word(256 * channel + k) !== expected(channel, base + WINDOW_AT + k)) begin
        if (wrong == 0) begin
          $display("  word %0d: %08x, expected %08x", k, avg_word(256 * channel + k),
                   expected(channel, base + WINDOW_AT + k));
        end
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%0d averages of channel %0d wrong %s", wrong, channel, when));
    check(est_count[channel] == expected(channel, base + 1)[7:0],
          $sformatf("block count of channel %0d is %0d %s, expected %0d", channel, est_count[channel],
                    when, expected(channel, base + 1)));
  endtask

  logic [1:0] update_resolved;

  always @(posedge clk) begin
    update_resolved <= dut.u_notch_designer.skip_seen | dut.u_notch_designer.count_clear;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 2; c++) begin
        if (dut.upd_active[c] && !active_seen[c]) begin
          check_window(c, record_index[c] * RECORD_WORDS, "at the update start");
        end
      end
      active_seen = dut.upd_active;

      for (int c = 0; c < 2; c++) begin
        if (update_resolved[c]) begin
          int base;
          base = record_index[c] * RECORD_WORDS;
          if (expected(c, base)[0]) begin
            int wrong;
            wrong = 0;
            for (int p = 0; p < 256; p++) begin
              if (resp_mem[256 * c + p] !== expected(c, base + NF_OUT_AT + p)) begin
                wrong++;
              end
            end
            check(wrong == 0, $sformatf("%0d response words of channel %0d wrong", wrong, c));
            check(resp_valid[c], $sformatf("response-valid flag of channel %0d", c));
            check(notched[c] == expected(c, base + 2)[8:0],
                  $sformatf("NOTCHED of channel %0d is %0d, expected %0d", c, notched[c], expected(c, base + 2)));
            check(upd_done_cnt[c] == done_before[c] + 16'd1, $sformatf("updates done of channel %0d", c));
            check(upd_skip_cnt[c] == skip_before[c], $sformatf("updates skipped of channel %0d", c));
            check(est_count[c] == 8'd0, $sformatf("block count of channel %0d after its update", c));
            check(upd_cycles[c][15:0] == 16'(last_resp_cycle[c] - last_e_cycle[c]),
                  $sformatf("UPD_CYCLES from the last block of channel %0d: %0d, expected %0d",
                            c, upd_cycles[c][15:0], last_resp_cycle[c] - last_e_cycle[c]));
            check(upd_cycles[c][31:16] == 16'(last_resp_cycle[c] - gap_cycle[c]),
                  $sformatf("UPD_CYCLES from the gap end of channel %0d: %0d, expected %0d",
                            c, upd_cycles[c][31:16], last_resp_cycle[c] - gap_cycle[c]));
            $display("update of channel %0d: %0d cycles from its last block, %0d from its gap end, %0d notched",
                     c, upd_cycles[c][15:0], upd_cycles[c][31:16], notched[c]);
          end else begin
            check_window(c, base, "at the skip");
            check(upd_skip_cnt[c] == skip_before[c] + 16'd1, $sformatf("updates skipped of channel %0d", c));
            check(upd_done_cnt[c] == done_before[c], $sformatf("updates done of channel %0d", c));
            $display("skip of channel %0d with %0d blocks", c, est_count[c]);
          end
          done_before[c] = upd_done_cnt[c];
          skip_before[c] = upd_skip_cnt[c];
          record_index[c]++;
          resolved_count[c]++;
        end
      end
    end
  end

  // FLOOR MEAN
  // mu is in place in the second cycle of the second floor pass. It comes from the
  // estimator's block sum unless the last block lost words, and then from the first floor
  // pass.
  int floor_was = 0;
  int floor_before = 0;
  int folded_means = 0;
  int read_means = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      int fc;
      int base;
      fc = int'(dut.u_notch_designer.floor_ch);
      base = record_index[fc] * RECORD_WORDS;
      if (dut.u_notch_designer.floor_state == dut.u_notch_designer.FLOOR_CLIP
          && floor_was == int'(dut.u_notch_designer.FLOOR_CLIP)
          && floor_before != int'(dut.u_notch_designer.FLOOR_CLIP)) begin
        check(dut.u_notch_designer.level == expected(fc, base + MU_AT),
              $sformatf("mu of channel %0d is %0d, expected %0d", fc, dut.u_notch_designer.level,
                        expected(fc, base + MU_AT)));
        check((floor_before == int'(dut.u_notch_designer.FLOOR_MEAN)) == expected(fc, base)[1],
              $sformatf("floor mean of channel %0d %s", fc,
                        expected(fc, base)[1] ? "taken from a partial block" : "read back"));
        if (floor_before == int'(dut.u_notch_designer.FLOOR_MEAN)) begin
          read_means++;
        end else begin
          folded_means++;
        end
      end
      floor_before = floor_was;
      floor_was = int'(dut.u_notch_designer.floor_state);
    end
  end

  // TAP READS
  // Each tap the NF feed reads from mem_avg must already be the final tap. Its word comes
  // back three cycles after the read is granted.
  logic [2:0] tap_read_valid = 3'b000;
  logic [2:0][8:0] tap_read_addr;
  int tap_reads = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (tap_read_valid[2]) begin
        int c;
        int n;
        c = int'(tap_read_addr[2][8]);
        n = int'(tap_read_addr[2][7:0]);
        check(dut.u_notch_designer.d3_valid && dut.u_notch_designer.forward
              && dut.u_notch_designer.rd_data == expected(c, record_index[c] * RECORD_WORDS + TAPS_AT + n),
              $sformatf("tap %0d of channel %0d read as %08x, expected %08x", n, c,
                        dut.u_notch_designer.rd_data, expected(c, record_index[c] * RECORD_WORDS + TAPS_AT + n)));
        tap_reads++;
      end
      tap_read_valid <= {tap_read_valid[1:0], dut.u_notch_designer.forward && dut.u_notch_designer.feed_req
                                              && dut.u_notch_designer.rd_grant};
      tap_read_addr <= {tap_read_addr[1:0], dut.u_notch_designer.rd_addr};
    end
  end

  // OVERLAP
  // Cycles in which one channel's floor unit work runs beside the other channel's passes.
  int overlap_cycles = 0;
  int overlap_reads = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_notch_designer.floor_state != dut.u_notch_designer.FLOOR_IDLE
        && dut.u_notch_designer.floor_state != dut.u_notch_designer.FLOOR_HELD
        && dut.u_notch_designer.pass_state != dut.u_notch_designer.PASS_IDLE
        && dut.u_notch_designer.floor_ch != dut.u_notch_designer.pass_ch) begin
      overlap_cycles++;
      if (dut.u_notch_designer.floor_launch) begin
        overlap_reads++;
      end
    end
  end

  // AVERAGE WINDOW READS
  // Half of the reads aim at the average or tap word the estimator is about to write. Each
  // must return what the memory holds once the read is answered.
  int   window_state = 0;
  int   window_wait = 10;
  int   window_reads = 0;
  int   window_hits = 0;
  int   held_cycles = 0;
  int   held_longest = 0;

  // A read held by a pending write of its word waits at most WINDOW_HOLD_MAX cycles.
  always @(posedge clk) begin
    if (rst_n && dut.window_want && dut.window_hit) begin
      held_cycles = held_cycles + 1;
      if (held_cycles > held_longest) begin
        held_longest = held_cycles;
      end
    end else begin
      held_cycles = 0;
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      avg_rd_req <= 1'b0;
      avg_rd_addr <= 9'd0;
    end else begin
      case (window_state)
        0: begin
          if (window_wait > 0) begin
            window_wait--;
          end else begin
            if (eng_adv && eng_out_valid && ($urandom % 2) == 0
                && (out_kind == KIND_E || (out_kind == KIND_NI && bitrev8(out_pos[7:0]) <= 8'd64))) begin
              avg_rd_addr <= {out_ch[0], bitrev8(out_pos[7:0])};
              window_hits++;
            end else begin
              avg_rd_addr <= 9'($urandom);
            end
            avg_rd_req <= 1'b1;
            window_state = 1;
          end
        end
        1: begin
          if (avg_rd_ack) begin
            check(avg_rd_data === avg_word(avg_rd_addr),
                  $sformatf("window word %0d read %08x, memory holds %08x", avg_rd_addr, avg_rd_data,
                            avg_word(avg_rd_addr)));
            window_reads++;
            avg_rd_req <= 1'b0;
            window_state = 2;
          end
        end
        default: begin
          if (!avg_rd_ack) begin
            window_state = 0;
            window_wait = $urandom % 24;
          end
        end
      endcase
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/notch/vectors";
    end
    void'($value$plusargs("stall_percent=%d", stall_percent));
    $readmemh({vector_dir, "/script.hex"}, script);
    $readmemh({vector_dir, "/e_words.hex"}, e_words);
    $readmemh({vector_dir, "/config.hex"}, config_words);
    $readmemh({vector_dir, "/expect0.hex"}, expect0);
    $readmemh({vector_dir, "/expect1.hex"}, expect1);
    thresh[0] = config_words[0][11:0];
    thresh[1] = config_words[1][11:0];
    min_count[0] = config_words[2][7:0];
    min_count[1] = config_words[3][7:0];
    for (int i = 0; i < 4; i++) begin
      slot_kind[i] = KIND_Z;
      slot_ch[i] = 0;
      slot_base[i] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      record_index[c] = 0;
      resolved_count[c] = 0;
      gap_cycle[c] = 0;
      last_e_cycle[c] = 0;
      last_resp_cycle[c] = 0;
    end
    done_before = '0;
    skip_before = '0;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    while (!finished && cycle < MAX_CYCLES) begin
      @(posedge clk);
    end
    repeat (600) @(posedge clk);

    check(finished, "script did not finish in time");
    for (int c = 0; c < 2; c++) begin
      check(record_index[c] == int'(config_words[4 + c]),
            $sformatf("channel %0d resolved %0d gaps, expected %0d", c, record_index[c], config_words[4 + c]));
    end
    check(window_hits > 5, $sformatf("only %0d window reads met a pending write", window_hits));
    check(folded_means >= 5,
          $sformatf("floor means: %0d from block sums, %0d read back", folded_means, read_means));
    check(straddled > 0, "no dropped E block outlasted its channel's update");
    check(tap_reads == 65 * (folded_means + read_means),
          $sformatf("%0d tap reads for %0d updates", tap_reads, folded_means + read_means));
    check(overlap_reads > 0, "no floor read ran beside the other channel's passes");
    check(nf_after_ni > 0, "no NF pass followed another update's NI pass directly");
    $display("floor means: %0d from block sums, %0d read back; %0d tap reads", folded_means, read_means, tap_reads);
    $display("floor unit beside the other channel's passes for %0d cycles, %0d reads", overlap_cycles, overlap_reads);
    $display("%0d NI passes right behind an NF pass, %0d NF passes right behind an NI pass",
             ni_after_nf, nf_after_ni);
    $display("%0d dropped blocks outlasted their update", straddled);
    check(held_longest <= WINDOW_HOLD_MAX,
          $sformatf("a window read waited %0d cycles for a pending write", held_longest));
    $display("window reads %0d, of which %0d met a pending write, held for at most %0d cycles",
             window_reads, window_hits, held_longest);
    $display("cycles %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
