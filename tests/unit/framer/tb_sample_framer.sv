`timescale 1ns/1ps
module tb_sample_framer;
  import grackle_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic qclk = 1'b0;
  logic rst_n = 1'b0;
  logic qrst_n = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #5;
    forever begin
      qclk = 1'b1;
      #20;
      qclk = 1'b0;
      #20;
    end
  end

  // DUT
  logic [1:0][31:0] smp_data;
  logic [1:0]       smp_valid;
  logic             map_valid;
  logic             map_ready;
  logic [MAP_W-1:0] map_data;
  logic [1:0]       in_rd_en;
  logic [1:0][8:0]  in_rd_addr;
  logic [1:0][31:0] in_rd_data;
  logic [1:0]       fblk_valid;
  logic [1:0][8:0]  fblk_addr;
  logic [1:0][7:0]  fblk_count;
  logic [1:0]       fblk_close;
  logic [1:0][15:0] fblk_first;
  logic [1:0]       fblk_take;
  logic [1:0]       fblk_done;
  logic [1:0]       eblk_valid;
  logic [1:0][8:0]  eblk_addr;
  logic [1:0]       eblk_take;
  logic [1:0]       eblk_done;
  logic [1:0]       eblk_lost;
  logic [1:0]       gap_end;
  logic [1:0]       upd_resolved;
  logic [1:0]       win_valid;
  logic [1:0]       win_gap;
  logic [1:0][15:0] win_start;
  logic [1:0][15:0] win_len;
  logic [1:0]       win_pop;
  logic [1:0]       overflow;
  logic [1:0][7:0]  est_skip;
  logic [7:0]       map_late;

  sample_framer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .qclk         (qclk),
    .qrst_n       (qrst_n),
    .smp0_data    (smp_data[0]),
    .smp0_valid   (smp_valid[0]),
    .smp1_data    (smp_data[1]),
    .smp1_valid   (smp_valid[1]),
    .map_valid    (map_valid),
    .map_ready    (map_ready),
    .map_data     (map_data),
    .in_rd_en     (in_rd_en),
    .in_rd_addr   (in_rd_addr),
    .in_rd_data   (in_rd_data),
    .fblk_valid   (fblk_valid),
    .fblk_addr    (fblk_addr),
    .fblk_count   (fblk_count),
    .fblk_close   (fblk_close),
    .fblk_first   (fblk_first),
    .fblk_take    (fblk_take),
    .fblk_done    (fblk_done),
    .eblk_valid   (eblk_valid),
    .eblk_addr    (eblk_addr),
    .eblk_take    (eblk_take),
    .eblk_done    (eblk_done),
    .eblk_lost    (eblk_lost),
    .gap_end      (gap_end),
    .upd_resolved (upd_resolved),
    .win_valid    (win_valid),
    .win_gap      (win_gap),
    .win_start    (win_start),
    .win_len      (win_len),
    .win_pop      (win_pop),
    .overflow     (overflow),
    .est_skip     (est_skip),
    .map_late     (map_late)
  );


  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic logic [31:0] sample_word(input int c, input int index);
    return {8'ha0 + 8'(c), 8'h5c, 16'(index)};
  endfunction

  // Samples by which the equalizer FIFO output can trail a channel's input before an overflow
  localparam int LAG = 1056;

  // SCENARIO
  // Per channel: long gaps, bursts, and the expected blocks derived from them.
  typedef struct {
    int first;
    int count;
    bit close;
    int gen;                          // long gaps ended before the block
  } block_t;

  int          n_samples [2];
  int          period [2];
  int          gap_start [2][$];
  int          gap_len [2][$];
  block_t      expect_f [2][$];
  int          expect_e [2][$];
  int          gap_last [2][$];
  int          resolve_delay [2];
  int          read_spacing [2];        // cycles per estimation read, 1 for back to back
  int          block_pause [2];         // cycles without samples after every 192nd, 0 for none
  int          pause_step [2];          // added to the pause after each block
  int          window_latency [2];      // samples after a window ends before it pops, -1 at random
  bit          window_hold [2];         // no window pops
  bit          engine_on [2];
  bit          estimate_on [2];

  int sent [2];                       // samples driven so far in the phase
  time resume [2];                    // no sample is driven before this time
  time drive_time [2][int];
  bit go;
  int gaps_seen [2];
  int resolved [2];
  int taken_e [2];
  int taken_f [2];
  int late_expected;
  int lost_seen [2];
  bit phase_run;

  function automatic void derive(input int c);
    int m;
    int g;
    int gen;
    bit in_gap;
    int offset;
    m = 0;
    gen = 0;
    expect_f[c].delete();
    expect_e[c].delete();
    gap_last[c].delete();
    for (int i = 0; i < n_samples[c]; i++) begin
      in_gap = 0;
      offset = 0;
      for (g = 0; g < gap_start[c].size(); g++) begin
        if (i >= gap_start[c][g] && i < gap_start[c][g] + gap_len[c][g]) begin
          in_gap = 1;
          offset = i - gap_start[c][g];
          break;
        end
      end
      if (in_gap) begin
        if (offset == 0) begin
          expect_f[c].push_back('{i - m, m, 1'b1, gen});
          m = 0;
        end
        if (offset % 256 == 255) begin
          expect_e[c].push_back(i - 255);
        end
        if (offset == gap_len[c][g] - 1) begin
          gap_last[c].push_back(i);
          gen++;
        end
      end else begin
        m++;
        if (m == 192) begin
          expect_f[c].push_back('{i - 191, 192, 1'b0, gen});
          m = 0;
        end
      end
    end
  endfunction

  // SAMPLE SOURCES
  for (genvar c = 0; c < 2; c++) begin : g_source
    initial begin
      smp_valid[c] = 1'b0;
      smp_data[c] = '0;
      forever begin
        @(posedge clk);
        #1;
        smp_valid[c] = 1'b0;
        if (phase_run && go && sent[c] < n_samples[c] && ($time / 10) % period[c] == 0 && $time >= resume[c]) begin
          smp_valid[c] = 1'b1;
          smp_data[c] = sample_word(c, sent[c]);
          drive_time[c][sent[c]] = $time;
          if (block_pause[c] != 0 && sent[c] % 192 == 191) begin
            resume[c] = $time + 10 * (block_pause[c] + pause_step[c] * (sent[c] / 192));
          end
          sent[c]++;
        end
      end
    end
  end

  // ENGINE
  // Takes filter blocks ahead of estimation blocks and reads each sample back.
  for (genvar c = 0; c < 2; c++) begin : g_engine
    initial begin
      block_t want;
      int first;
      int count;
      int addr;
      bit close;
      in_rd_en[c] = 1'b0;
      in_rd_addr[c] = '0;
      fblk_take[c] = 1'b0;
      fblk_done[c] = 1'b0;
      eblk_take[c] = 1'b0;
      eblk_done[c] = 1'b0;
      forever begin
        @(posedge clk);
        if (engine_on[c] && fblk_valid[c]) begin
          first = int'(fblk_first[c]);
          count = int'(fblk_count[c]);
          close = fblk_close[c];
          addr = int'(fblk_addr[c]);
          if (expect_f[c].size() == 0) begin
            fail($sformatf("ch%0d unexpected filter block first %0d count %0d", c, first, count));
          end else begin
            want = expect_f[c].pop_front();
            if (first != want.first || count != want.count || close != want.close) begin
              fail($sformatf("ch%0d filter block first %0d count %0d close %0d, expected %0d %0d %0d",
                             c, first, count, close, want.first, want.count, want.close));
            end
            if (want.gen > resolved[c]) begin
              fail($sformatf("ch%0d block %0d shown before its update resolved", c, first));
            end
          end
          if (addr != first % 512) begin
            fail($sformatf("ch%0d block address %0d for first %0d", c, addr, first));
          end
          taken_f[c]++;
          #1;
          fblk_take[c] = 1'b1;
          for (int k = 0; k <= count; k++) begin
            // After the last read the address rests one past the block, as the engine's does.
            in_rd_en[c] = k < count;
            in_rd_addr[c] = 9'((addr + k) % 512);
            @(posedge clk);
            if (k > 0 && in_rd_data[c] != sample_word(c, first + k - 1)) begin
              fail($sformatf("ch%0d sample %0d read %h", c, first + k - 1, in_rd_data[c]));
            end
            #1;
            fblk_take[c] = 1'b0;
          end
          fblk_done[c] = 1'b1;
          @(posedge clk);
          #1;
          fblk_done[c] = 1'b0;
        end else if (estimate_on[c] && eblk_valid[c]) begin
          addr = int'(eblk_addr[c]);
          first = -1;
          foreach (expect_e[c][j]) begin
            if (expect_e[c][j] % 512 == addr) begin
              first = expect_e[c][j];
            end
          end
          if (first < 0) begin
            fail($sformatf("ch%0d unexpected estimation block at %0d", c, addr));
            first = 0;
          end
          taken_e[c]++;
          #1;
          eblk_take[c] = 1'b1;
          // A slow read leaves the address on the next word, as the engine's fetch does.
          if (read_spacing[c] > 1) begin
            for (int k = 0; k < 256; k++) begin
              in_rd_en[c] = 1'b1;
              in_rd_addr[c] = 9'((addr + k) % 512);
              @(posedge clk);
              #1;
              eblk_take[c] = 1'b0;
              in_rd_en[c] = 1'b0;
              in_rd_addr[c] = 9'((addr + k + 1) % 512);
              repeat (read_spacing[c] - 1) @(posedge clk);
              #1;
            end
            eblk_done[c] = 1'b1;
            @(posedge clk);
            if (eblk_lost[c]) begin
              lost_seen[c]++;
            end
            #1;
            eblk_done[c] = 1'b0;
            continue;
          end
          for (int k = 0; k <= 256; k++) begin
            if (k < 256) begin
              in_rd_en[c] = 1'b1;
              in_rd_addr[c] = 9'((addr + k) % 512);
            end else begin
              in_rd_en[c] = 1'b0;
            end
            @(posedge clk);
            if (k > 0 && in_rd_data[c] != sample_word(c, first + k - 1)) begin
              fail($sformatf("ch%0d estimation sample %0d read %h", c, first + k - 1, in_rd_data[c]));
            end
            #1;
            eblk_take[c] = 1'b0;
          end
          eblk_done[c] = 1'b1;
          @(posedge clk);
          #1;
          eblk_done[c] = 1'b0;
        end
      end
    end
  end

  // UPDATER
  // Answers every gap end after a fixed delay and checks when the pulse comes.
  for (genvar c = 0; c < 2; c++) begin : g_updater
    initial begin
      int last;
      upd_resolved[c] = 1'b0;
      forever begin
        @(posedge clk);
        if (gap_end[c]) begin
          if (gaps_seen[c] >= gap_last[c].size()) begin
            fail($sformatf("ch%0d gap_end without a long gap", c));
          end else begin
            last = gap_last[c][gaps_seen[c]];
            // Pin register, write, classification, last estimation block, then gap_end
            if (!drive_time[c].exists(last) || $time != drive_time[c][last] + 49) begin
              fail($sformatf("ch%0d gap_end for last index %0d at the wrong time", c, last));
            end
          end
          gaps_seen[c]++;
          fork
            begin
              repeat (resolve_delay[c]) @(posedge clk);
              #1;
              upd_resolved[c] = 1'b1;
              @(posedge clk);
              #1;
              upd_resolved[c] = 1'b0;
              resolved[c]++;
            end
          join_none
        end
      end
    end
  end

  // WINDOW READER
  // Long gaps are queued among the windows, flagged by win_gap.
  int expect_win_start [2][$];
  int expect_win_len [2][$];
  bit expect_win_gap [2][$];

  for (genvar c = 0; c < 2; c++) begin : g_window
    initial begin
      win_pop[c] = 1'b0;
      forever begin
        @(posedge clk);
        #1;
        win_pop[c] = 1'b0;
        if (win_valid[c] && !window_hold[c]
            && (window_latency[c] < 0 ? ($urandom % 8) == 0
                : sent[c] >= int'(win_start[c]) + int'(win_len[c]) + window_latency[c])) begin
          if (expect_win_start[c].size() == 0) begin
            fail($sformatf("ch%0d unexpected window %0d", c, win_start[c]));
          end else if (int'(win_start[c]) != expect_win_start[c][0] || int'(win_len[c]) != expect_win_len[c][0]
                       || win_gap[c] != expect_win_gap[c][0]) begin
            fail($sformatf("ch%0d window %0d+%0d gap %0d, expected %0d+%0d gap %0d", c, win_start[c], win_len[c],
                           win_gap[c], expect_win_start[c][0], expect_win_len[c][0], expect_win_gap[c][0]));
          end
          if (expect_win_start[c].size() != 0) begin
            void'(expect_win_start[c].pop_front());
            void'(expect_win_len[c].pop_front());
            void'(expect_win_gap[c].pop_front());
          end
          win_pop[c] = 1'b1;
        end
      end
    end
  end

  // MAP DRIVER
  task automatic send_entry(input int c, input bit kind, input int start, input int len);
    @(posedge qclk);
    #1;
    map_valid = 1'b1;
    map_data = {16'(len), 16'(start), kind, 1'(c)};
    forever begin
      @(posedge qclk);
      if (map_ready) begin
        break;
      end
    end
    #1;
    map_valid = 1'b0;
  endtask

  task automatic wait_index(input int c, input int index);
    while (sent[c] < index) begin
      @(posedge clk);
    end
  endtask

  // PORT RULES
  // map_ready must be low at every clk_qtr edge after a clk_qtr cycle of core reset.
  logic core_rst_seen;

  always @(posedge qclk) begin
    if (map_ready && (core_rst_seen || !qrst_n)) begin
      fail("map_ready high while a domain behind it is in reset");
    end
    core_rst_seen <= !rst_n;
  end

  // PHASES
  task automatic start_phase();
    for (int c = 0; c < 2; c++) begin
      derive(c);
      sent[c] = 0;
      resume[c] = 0;
      gaps_seen[c] = 0;
      resolved[c] = 0;
      taken_e[c] = 0;
      taken_f[c] = 0;
      lost_seen[c] = 0;
      drive_time[c].delete();
    end
    go = 1'b0;
    phase_run = 1'b1;
  endtask

  task automatic finish_phase(input string name, input int skip0, input int skip1,
                              input bit over0, input bit over1, input int late);
    int skips [2];
    skips[0] = skip0;
    skips[1] = skip1;
    wait (sent[0] == n_samples[0] && sent[1] == n_samples[1]);
    repeat (3000) @(posedge clk);
    for (int c = 0; c < 2; c++) begin
      if (engine_on[c] && expect_f[c].size() != 0) begin
        fail($sformatf("%s ch%0d: %0d filter blocks never shown, next first %0d",
                       name, c, expect_f[c].size(), expect_f[c][0].first));
      end
      if (gaps_seen[c] != gap_last[c].size()) begin
        fail($sformatf("%s ch%0d: %0d gap ends, expected %0d", name, c, gaps_seen[c], gap_last[c].size()));
      end
      // A negative count asks for at least one lost estimation block, each counted as skipped.
      if (skips[c] < 0 && (lost_seen[c] == 0 || int'(est_skip[c]) < lost_seen[c])) begin
        fail($sformatf("%s ch%0d: est_skip %0d with %0d blocks lost", name, c, est_skip[c], lost_seen[c]));
      end
      if (skips[c] >= 0 && int'(est_skip[c]) != skips[c]) begin
        fail($sformatf("%s ch%0d: est_skip %0d, expected %0d", name, c, est_skip[c], skips[c]));
      end
      if (expect_win_start[c].size() != 0) begin
        fail($sformatf("%s ch%0d: %0d windows never shown", name, c, expect_win_start[c].size()));
      end
    end
    if (overflow != {over1, over0}) begin
      fail($sformatf("%s: overflow %b, expected %b", name, overflow, {over1, over0}));
    end
    if (int'(map_late) != late) begin
      fail($sformatf("%s: map_late %0d, expected %0d", name, map_late, late));
    end
    $display("%s: filter blocks %0d/%0d, estimation blocks %0d/%0d, gap ends %0d/%0d, skips %0d/%0d, late %0d",
             name, taken_f[0], taken_f[1], taken_e[0], taken_e[1], gaps_seen[0], gaps_seen[1],
             est_skip[0], est_skip[1], map_late);
    $display("%s done, %0d errors so far", name, errors);
    phase_run = 1'b0;
  endtask

  task automatic core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  initial begin
    map_valid = 1'b0;
    map_data = '0;
    phase_run = 1'b0;
    for (int c = 0; c < 2; c++) begin
      n_samples[c] = 0;
      period[c] = 3;
      engine_on[c] = 1'b1;
      estimate_on[c] = 1'b1;
      resolve_delay[c] = 100;
      read_spacing[c] = 1;
      block_pause[c] = 0;
      pause_step[c] = 0;
      window_latency[c] = -1;
      window_hold[c] = 1'b0;
    end

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    qrst_n = 1'b1;

    // Phase A: gaps, bursts, late entries and two outstanding updates
    n_samples[0] = 2000;
    period[0] = 3;
    gap_start[0] = '{500, 1700};
    gap_len[0] = '{600, 256};
    resolve_delay[0] = 200;
    n_samples[1] = 2000;
    period[1] = 5;
    gap_start[1] = '{0, 1000, 1300};
    gap_len[1] = '{300, 256, 300};
    resolve_delay[1] = 2000;
    expect_win_start[0] = '{200, 500, 1200, 1500, 1700};
    expect_win_len[0] = '{64, 600, 96, 40, 256};
    expect_win_gap[0] = '{0, 1, 0, 0, 1};
    expect_win_start[1] = '{0, 400, 700, 1000, 1300};
    expect_win_len[1] = '{300, 64, 32, 256, 300};
    expect_win_gap[1] = '{1, 0, 0, 1, 1};
    start_phase();
    fork
      begin
        send_entry(1, 1'b1, 0, 300);
        send_entry(0, 1'b0, 200, 64);
        send_entry(0, 1'b1, 500, 600);
        send_entry(1, 1'b0, 400, 64);
        send_entry(1, 1'b0, 700, 32);
        send_entry(1, 1'b1, 1000, 256);
        send_entry(0, 1'b0, 1200, 96);
        send_entry(0, 1'b1, 1300, 100);
        send_entry(1, 1'b1, 1300, 300);
        go = 1'b1;
        wait_index(0, 600);
        send_entry(0, 1'b0, 50, 64);
        send_entry(0, 1'b1, 100, 300);
        send_entry(0, 1'b0, 1500, 40);
        send_entry(0, 1'b1, 1700, 256);
      end
    join_none
    finish_phase("phase A", 0, 0, 1'b0, 1'b0, 2);

    // Core reset in mid-traffic; samples and entries offered meanwhile are dropped
    n_samples[0] = 100000;
    n_samples[1] = 100000;
    gap_start[0] = '{};
    gap_len[0] = '{};
    gap_start[1] = '{};
    gap_len[1] = '{};
    engine_on[0] = 1'b0;
    engine_on[1] = 1'b0;
    start_phase();
    go = 1'b1;
    fork
      send_entry(0, 1'b0, 60000, 64);
    join_none
    repeat (300) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    if (fblk_valid != 2'b00 || eblk_valid != 2'b00 || win_valid != 2'b00 || overflow != 2'b00 || map_late != 8'd0) begin
      fail("core reset left block, window or flag state");
    end
    phase_run = 1'b0;
    #1;
    rst_n = 1'b1;

    // Phase B: replaced and overwritten estimation blocks, overflow on channel 1
    n_samples[0] = 1000;
    period[0] = 2;
    gap_start[0] = '{100};
    gap_len[0] = '{600};
    engine_on[0] = 1'b1;
    estimate_on[0] = 1'b0;
    resolve_delay[0] = 10;
    n_samples[1] = 700;
    period[1] = 2;
    engine_on[1] = 1'b0;
    expect_win_start[0] = '{900, 100};
    expect_win_len[0] = '{32, 600};
    expect_win_gap[0] = '{0, 1};
    start_phase();
    @(posedge qclk);
    #1;
    qrst_n = 1'b0;
    fork
      begin
        send_entry(0, 1'b0, 900, 32);
        send_entry(0, 1'b1, 100, 600);
        go = 1'b1;
      end
    join_none
    repeat (4) @(posedge qclk);
    #1;
    qrst_n = 1'b1;
    finish_phase("phase B", 2, 0, 1'b0, 1'b1, 0);
    if (eblk_valid[0]) begin
      fail("overwritten estimation block still shown");
    end

    // Phase C: a channel's full window queue holds no entry of the other channel
    core_reset();
    n_samples[0] = 0;
    n_samples[1] = 300;
    period[1] = 8;
    engine_on[0] = 1'b1;
    engine_on[1] = 1'b1;
    estimate_on[0] = 1'b1;
    gap_start[0] = '{};
    gap_len[0] = '{};
    gap_start[1] = '{};
    gap_len[1] = '{};
    window_hold[0] = 1'b1;
    expect_win_start[0] = '{1000, 1100, 1200, 1300, 1400};
    expect_win_len[0] = '{64, 64, 64, 64, 64};
    expect_win_gap[0] = '{0, 0, 0, 0, 0};
    expect_win_start[1] = '{16};
    expect_win_len[1] = '{64};
    expect_win_gap[1] = '{0};
    start_phase();
    for (int k = 0; k < 5; k++) begin
      send_entry(0, 1'b0, 1000 + 100 * k, 64);
    end
    send_entry(1, 1'b0, 16, 64);
    go = 1'b1;
    wait (sent[1] == n_samples[1]);
    repeat (200) @(posedge clk);
    window_hold[0] = 1'b0;
    finish_phase("phase C", 0, 0, 1'b0, 1'b0, 0);

    // Phase D: back-to-back bursts of 32 samples, windows held until 400 samples after their
    // burst, each entry offered 3,000 cycles before its first sample or when ready allows
    core_reset();
    n_samples[0] = 100 + 24 * 32 + 600;
    period[0] = 7;
    n_samples[1] = 0;
    window_latency[0] = 400;
    expect_win_start[0] = '{};
    expect_win_len[0] = '{};
    expect_win_gap[0] = '{};
    expect_win_start[1] = '{};
    expect_win_len[1] = '{};
    expect_win_gap[1] = '{};
    for (int k = 0; k < 24; k++) begin
      expect_win_start[0].push_back(100 + 32 * k);
      expect_win_len[0].push_back(32);
      expect_win_gap[0].push_back(1'b0);
    end
    start_phase();
    go = 1'b1;
    fork
      for (int k = 0; k < 24; k++) begin
        wait_index(0, 100 + 32 * k - 3000 / 7);
        send_entry(0, 1'b0, 100 + 32 * k, 32);
      end
    join_none
    finish_phase("phase D", 0, 0, 1'b0, 1'b0, 0);
    window_latency[0] = -1;

    // Phase E: an estimation block read slower than its samples arrive is overwritten
    core_reset();
    expect_win_start[0] = '{100};
    expect_win_len[0] = '{1024};
    expect_win_gap[0] = '{1};
    n_samples[0] = 100 + 1024 + 60;
    period[0] = 2;
    gap_start[0] = '{100};
    gap_len[0] = '{1024};
    read_spacing[0] = 8;
    resolve_delay[0] = 10;
    start_phase();
    fork
      begin
        send_entry(0, 1'b1, 100, 1024);
        go = 1'b1;
      end
    join_none
    finish_phase("phase E", -1, 0, 1'b1, 1'b0, 0);
    read_spacing[0] = 1;

    // Phase F: the input pauses after each filter block for 180 to 211 cycles, so that one
    // write lands on the address after the block between its last read and fblk_done
    core_reset();
    expect_win_start[0] = '{};
    expect_win_len[0] = '{};
    expect_win_gap[0] = '{};
    n_samples[0] = 32 * 192;
    n_samples[1] = 0;
    period[0] = 1;
    gap_start[0] = '{};
    gap_len[0] = '{};
    block_pause[0] = 180;
    pause_step[0] = 1;
    start_phase();
    go = 1'b1;
    finish_phase("phase F", 0, 0, 1'b0, 1'b0, 0);
    block_pause[0] = 0;
    pause_step[0] = 0;

    // Phase G: back-to-back bursts of 32 samples, each window held until LAG samples after
    // its burst, and every entry offered as soon as ready allows
    core_reset();
    n_samples[0] = 100 + 64 * 32 + LAG + 200;
    period[0] = 2;
    n_samples[1] = 0;
    window_latency[0] = LAG;
    for (int k = 0; k < 64; k++) begin
      expect_win_start[0].push_back(100 + 32 * k);
      expect_win_len[0].push_back(32);
      expect_win_gap[0].push_back(1'b0);
    end
    start_phase();
    go = 1'b1;
    fork
      for (int k = 0; k < 64; k++) begin
        send_entry(0, 1'b0, 100 + 32 * k, 32);
      end
    join_none
    finish_phase("phase G", 0, 0, 1'b0, 1'b0, 0);
    window_latency[0] = -1;

    if (errors == 0) begin
      $display("PASS tb_sample_framer");
    end else begin
      $display("FAIL tb_sample_framer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_sample_framer: time-out");
    $finish;
  end

endmodule
