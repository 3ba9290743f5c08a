// FIFO output stage against the burst windows, with segments pushed as the drain ends the last.
module tb_ola_drain;
  import grackle_pkg::*;

  localparam int SEGMENTS = 700;
  localparam int WINDOWS = 256;

  // With +long, each channel has a window of 32,768 samples or more, then a long gap of
  // 40,000 to 60,000 samples and short windows after it, shown while the drain is still
  // before the gap. With +drop as well, each gap is 60,000 samples long. On channel 0 the
  // first block after the gap is lost on an overflow and the first window after the gap
  // starts inside it. On channel 1 the first window after the gap starts 20,000 samples after
  // its end, where a compare across the gap would read it as passed.
  bit long_mode = $test$plusargs("long");
  bit drop_mode = $test$plusargs("drop");
  int segment_count = long_mode ? 700 : 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = !clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic              seg_push;
  logic              seg_ch;
  logic              seg_close;
  logic [15:0]       seg_first;
  logic [7:0]        seg_len;
  logic              seg_room;
  logic              reserve;
  logic              fifo_room;
  logic [7:0]        fifo_written;
  logic              rd_req;
  logic [6:0]        rd_addr;
  logic              rd_grant;
  logic [31:0]       rd_data;
  logic [1:0]        win_valid;
  logic [1:0]        win_gap;
  logic [1:0][15:0]  win_start;
  logic [1:0][15:0]  win_len;
  logic [1:0]        win_pop;
  logic              eqf_valid;
  logic              eqf_ready;
  logic [EQIN_W-1:0] eqf_data;

  ola_drain dut (.*);

  // SEGMENTS AND WINDOWS
  // Segments of both channels follow each other with rising first indices.
  // Each channel has windows over parts of them, some starting before or
  // ending after a segment, some between segments, and each window appears
  // only some cycles after the previous one has been popped.
  int seg_ch_list [SEGMENTS];
  int seg_first_list [SEGMENTS];
  int seg_len_list [SEGMENTS];
  int seg_gap_list [SEGMENTS];       // idle cycles before the push
  int window_count [2];
  int window_first [2][WINDOWS];
  int window_length [2][WINDOWS];
  bit window_is_gap [2][WINDOWS];
  logic [EQIN_W-1:0] expected [2][$];

  int seg_close_list [SEGMENTS];

  initial begin
    int next_first [2];
    int position [2];
    int long_first [2];
    int long_length [2];
    int gap_first [2];
    int jump_end [2];
    bit jumped [2];
    bit dropped [2];
    int kept;
    next_first[0] = 100;
    next_first[1] = 300;
    for (int c = 0; c < 2; c++) begin
      long_first[c] = next_first[c] + 250 + 2 * $urandom_range(50);
      long_length[c] = 32768 + 2 * $urandom_range(3000);
      jump_end[c] = 0;
      jumped[c] = 1'b0;
      dropped[c] = 1'b0;
    end

    // Segments as the blocks are formed; a lost block is left out after its indices are used.
    kept = 0;
    for (int k = 0; k < segment_count; k++) begin
      int c;
      bit lost;
      c = $urandom_range(1);
      lost = 1'b0;
      seg_ch_list[kept] = c;
      seg_first_list[kept] = next_first[c];
      seg_close_list[kept] = 0;
      if (long_mode) begin
        seg_len_list[kept] = $urandom_range(99) < 80 ? 192 : $urandom_range(64, 255);
      end else begin
        seg_len_list[kept] = $urandom_range(99) < 20 ? $urandom_range(64, 255) : $urandom_range(2, 24);
      end
      if (drop_mode && c == 0 && jumped[c] && !dropped[c]) begin
        seg_len_list[kept] = 192;
        dropped[c] = 1'b1;
        lost = 1'b1;
      end
      seg_gap_list[kept] = $urandom_range(30);
      next_first[c] += seg_len_list[kept];
      if (long_mode && !jumped[c] && next_first[c] > long_first[c] + long_length[c] + 300) begin
        seg_close_list[kept] = 1;
        jumped[c] = 1'b1;
        gap_first[c] = next_first[c] - 64;
        next_first[c] += drop_mode ? 60000 : 40000 + $urandom_range(20000);
        jump_end[c] = next_first[c];
      end
      if (!lost) begin
        kept++;
      end
    end
    segment_count = kept;

    // Windows in map order, each long gap among them
    for (int c = 0; c < 2; c++) begin
      window_count[c] = 0;
      if (long_mode) begin
        window_first[c][0] = long_first[c];
        window_length[c][0] = long_length[c];
        window_is_gap[c][0] = 1'b0;
        window_first[c][1] = gap_first[c];
        window_length[c][1] = jump_end[c] - gap_first[c];
        window_is_gap[c][1] = 1'b1;
        position[c] = !drop_mode ? jump_end[c] + 32 : c == 0 ? jump_end[c] : jump_end[c] + 20000;
        window_count[c] = 2;
      end else begin
        position[c] = 50 + c * 200;
      end
      while (window_count[c] < WINDOWS && position[c] < next_first[c] - 300) begin
        window_first[c][window_count[c]] = position[c] + $urandom_range(1, 120);
        window_length[c][window_count[c]] = $urandom_range(99) < 10 ? 1 : $urandom_range(2, 40);
        window_is_gap[c][window_count[c]] = 1'b0;
        position[c] = window_first[c][window_count[c]] + window_length[c][window_count[c]];
        window_count[c]++;
      end
    end

    for (int k = 0; k < segment_count; k++) begin
      int c;
      c = seg_ch_list[k];
      for (int n = 0; n < seg_len_list[k]; n++) begin
        int index;
        index = seg_first_list[k] + n - 32;
        for (int w = 0; w < window_count[c]; w++) begin
          if (!window_is_gap[c][w] && index >= window_first[c][w]
              && index < window_first[c][w] + window_length[c][w]) begin
            expected[c].push_back({index == window_first[c][w] + window_length[c][w] - 1,
                                   index == window_first[c][w], c[0], word_of(k, n)});
          end
        end
      end
    end
  end

  function automatic logic [31:0] word_of(input int k, input int n);
    return {seg_ch_list[k][0], 15'(k), 16'(seg_first_list[k] + n)};
  endfunction

  // FRAMER STAND-IN
  // The next window shows one cycle after a pop. When it starts after every
  // sample pushed so far, it may show later, as when it reaches an empty
  // queue, but one cycle after the next push of its channel at the latest,
  // because its map entry comes before the samples that it covers. A window
  // after a gap entry was queued with it and always shows at once.
  int window_index [2] = '{0, 0};
  int window_shown_at [2] = '{0, 0};
  int pushed_end [2] = '{0, 0};      // index after the last pushed sample

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      win_valid[c] = window_index[c] < window_count[c] && cycle >= window_shown_at[c];
      win_gap[c] = window_is_gap[c][window_index[c] % WINDOWS];
      win_start[c] = 16'(window_first[c][window_index[c] % WINDOWS]);
      win_len[c] = 16'(window_length[c][window_index[c] % WINDOWS]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (win_pop[c]) begin
        if (!win_valid[c]) begin
          $display("ERROR cycle %0d: channel %0d pops without a window", cycle, c);
          errors++;
        end
        window_index[c] <= window_index[c] + 1;
        if (window_first[c][(window_index[c] + 1) % WINDOWS] >= pushed_end[c] && !(seg_push && seg_ch == c[0])
            && !window_is_gap[c][window_index[c] % WINDOWS] && $urandom_range(3) == 0) begin
          window_shown_at[c] <= cycle + 1 + $urandom_range(1, 20);
        end else begin
          window_shown_at[c] <= cycle + 1;
        end
      end else if (seg_push && seg_ch == c[0] && window_shown_at[c] > cycle + 1) begin
        window_shown_at[c] <= cycle + 1;
      end
      if (seg_push && seg_ch == c[0]) begin
        pushed_end[c] <= seg_first_list[seg_next] + seg_len_list[seg_next] - 32;
      end
    end
  end

  // OVERLAP-ADD STAND-IN
  // One word a cycle while the FIFO and the segment queue have room, each
  // written into the FIFO three cycles after its read. Tail reads take
  // port 1 away from the drain at random.
  logic [31:0] fifo [128];
  int          seg_next = 0;
  int          word_next = 0;
  int          wait_left = 0;
  logic [3:0]  write_pipe;
  logic [31:0] word_pipe [3];
  logic [6:0]  write_slot;
  logic [6:0]  read_addr [2];
  int          same_cycle_pushes = 0;

  // The segment fields hold other values outside the push cycle.
  logic [25:0] noise;

  always_comb begin
    seg_push = 1'b0;
    reserve = 1'b0;
    if (rst_n && seg_next < segment_count && wait_left == 0 && fifo_room && (word_next != 0 || seg_room)) begin
      reserve = 1'b1;
      seg_push = word_next == 0;
    end
    {seg_close, seg_ch, seg_first, seg_len} = noise;
    if (seg_push) begin
      seg_ch = seg_ch_list[seg_next][0];
      seg_close = seg_close_list[seg_next][0];
      seg_first = 16'(seg_first_list[seg_next]);
      seg_len = 8'(seg_len_list[seg_next]);
    end
  end

  always_ff @(posedge clk) begin
    noise <= 26'($urandom());
    rd_grant <= $urandom_range(4) != 0;
    eqf_ready <= $urandom_range(2) != 0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pipe <= '0;
      write_slot <= '0;
      fifo_written <= '0;
    end else begin
      write_pipe <= {write_pipe[2:0], reserve};
      if (write_pipe[2]) begin
        fifo[write_slot] <= word_pipe[2];
        write_slot <= write_slot + 7'd1;
        fifo_written <= fifo_written + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_pipe[0] <= word_of(seg_next % SEGMENTS, word_next);
    word_pipe[1] <= word_pipe[0];
    word_pipe[2] <= word_pipe[1];
    if (reserve) begin
      if (word_next == seg_len_list[seg_next] - 1) begin
        seg_next <= seg_next + 1;
        word_next <= 0;
        wait_left <= seg_gap_list[(seg_next + 1) % SEGMENTS];
      end else begin
        word_next <= word_next + 1;
      end
    end else if (wait_left != 0) begin
      wait_left <= wait_left - 1;
    end
    if (rst_n && seg_push && dut.seg_end && dut.seg_cnt == 3'd1) begin
      same_cycle_pushes++;
    end
  end

  // FIFO read: the word of a granted request is on rd_data two cycles later.
  always_ff @(posedge clk) begin
    read_addr[0] <= rd_addr;
    read_addr[1] <= read_addr[0];
  end

  assign rd_data = fifo[read_addr[1]];

  // CHECK
  int got [2] = '{0, 0};

  always_ff @(posedge clk) begin
    if (rst_n && eqf_valid && eqf_ready) begin
      automatic int c = int'(eqf_data[32]);
      if (expected[c].size() == 0) begin
        $display("ERROR cycle %0d channel %0d: unexpected sample %09h", cycle, c, eqf_data);
        errors++;
      end else begin
        if (eqf_data !== expected[c][0]) begin
          $display("ERROR cycle %0d channel %0d sample %0d: got %09h expected %09h", cycle, c,
                   got[c], eqf_data, expected[c][0]);
          errors++;
        end
        void'(expected[c].pop_front());
      end
      got[c] <= got[c] + 1;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (seg_next == segment_count && fifo_written == dut.fifo_read);
    repeat (20) @(posedge clk);
    for (int c = 0; c < 2; c++) begin
      if (expected[c].size() != 0) begin
        $display("ERROR channel %0d: %0d samples missing, the first %09h", c, expected[c].size(), expected[c][0]);
        errors++;
      end
    end
    if (same_cycle_pushes == 0) begin
      $display("ERROR: no segment was pushed in the cycle in which the drain ended the last one");
      errors++;
    end
    $display("cycle %0d: samples %0d + %0d, pushes in the cycle of a segment end %0d", cycle,
             got[0], got[1], same_cycle_pushes);
    if (errors == 0) begin
      $display("PASS tb_ola_drain");
    end else begin
      $display("FAIL tb_ola_drain: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL tb_ola_drain: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
