// Unit testbench of fft_engine and weight_ola with framer and designer stand-ins.
module tb_engine;
  import grackle_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = !clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT NETS
  logic [1:0]        fblk_valid;
  logic [1:0][8:0]   fblk_addr;
  logic [1:0][7:0]   fblk_count;
  logic [1:0]        fblk_close;
  logic [1:0][15:0]  fblk_first;
  logic [1:0]        fblk_take;
  logic [1:0]        fblk_done;
  logic [1:0]        eblk_valid;
  logic [1:0][8:0]   eblk_addr;
  logic [1:0]        eblk_take;
  logic [1:0]        eblk_done;
  logic [1:0]        in_rd_en;
  logic [1:0][8:0]   in_rd_addr;
  logic [1:0][31:0]  in_rd_data;
  logic              spec_rd_en;
  logic [7:0]        spec_rd_k;
  logic [31:0]       spec_rd_data;
  logic              ola_stall;
  logic              nd_pass_req;
  logic [2:0]        nd_pass_type;
  logic              nd_pass_ch;
  logic              nd_pass_start;
  logic              nd_src_valid;
  logic [31:0]       nd_src_data;
  logic              nd_src_take;
  logic [1:0]        e_pending;
  logic [1:0]        fclose_done;
  logic [1:0]        gap_lead = 2'b00;   // channels take turns
  logic              eng_adv;
  logic              eng_out_valid;
  logic [2:0]        eng_out_type;
  logic              eng_out_ch;
  logic [7:0]        eng_out_pos;
  logic [31:0]       eng_out_data;
  logic [7:0]        eng_out_m;
  logic              eng_out_close;
  logic [15:0]       eng_out_first;
  logic              perf_clear;
  logic [31:0]       perf_blocks;
  logic [31:0]       perf_fcyc;
  logic              resp_wr_en;
  logic [8:0]        resp_wr_addr;
  logic [31:0]       resp_wr_data;
  logic [1:0]        resp_valid;
  logic [1:0]        win_valid;
  logic [1:0][15:0]  win_start;
  logic [1:0][15:0]  win_len;
  logic [1:0]        win_pop;
  logic [1:0]        win_gap;
  logic              eqf_valid;
  logic              eqf_ready;
  logic [EQIN_W-1:0] eqf_data;

  fft_engine u_fft_engine (.*, .scan_en(1'b0));

  weight_ola u_weight_ola (.*);

  // FRAMER STAND-INS
  int blocks [2];
  int taken [2];
  int done [2];

  tb_framer #(.CH(0)) u_framer0 (
    .clk        (clk),
    .resp_valid (resp_valid[0]),
    .fblk_valid (fblk_valid[0]),
    .fblk_addr  (fblk_addr[0]),
    .fblk_count (fblk_count[0]),
    .fblk_close (fblk_close[0]),
    .fblk_first (fblk_first[0]),
    .fblk_take  (fblk_take[0]),
    .fblk_done  (fblk_done[0]),
    .rd_en      (in_rd_en[0]),
    .rd_addr    (in_rd_addr[0]),
    .rd_data    (in_rd_data[0]),
    .blocks     (blocks[0]),
    .taken      (taken[0]),
    .done       (done[0])
  );

  tb_framer #(.CH(1)) u_framer1 (
    .clk        (clk),
    .resp_valid (resp_valid[1]),
    .fblk_valid (fblk_valid[1]),
    .fblk_addr  (fblk_addr[1]),
    .fblk_count (fblk_count[1]),
    .fblk_close (fblk_close[1]),
    .fblk_first (fblk_first[1]),
    .fblk_take  (fblk_take[1]),
    .fblk_done  (fblk_done[1]),
    .rd_en      (in_rd_en[1]),
    .rd_addr    (in_rd_addr[1]),
    .rd_data    (in_rd_data[1]),
    .blocks     (blocks[1]),
    .taken      (taken[1]),
    .done       (done[1])
  );

  // VECTORS
  string       dir;
  logic [31:0] resp_words [2][256];
  int          win_count [2];
  int          win_s [2][64];
  int          win_l [2][64];
  int          win_g [2][64];
  int          expect_count [2];
  logic [34:0] expect_words [2][4096];
  int          nd_count;
  int          nd_time [8];
  int          nd_kind [8];
  int          nd_chan [8];
  logic [31:0] nd_words [2048];
  logic [31:0] nd_expect [2048];
  int          est_count;
  int          est_time [16];
  int          est_chan [16];
  int          est_addr [16];

  initial begin
    int fd;
    int code;
    logic [31:0] word_buf [256];
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "no +vectors");
    end
    for (int c = 0; c < 2; c++) begin
      $readmemh($sformatf("%s/resp%0d.txt", dir, c), word_buf);
      for (int k = 0; k < 256; k++) begin
        resp_words[c][k] = word_buf[k];
      end
      fd = $fopen($sformatf("%s/windows%0d.txt", dir, c), "r");
      code = $fscanf(fd, "%d", win_count[c]);
      for (int i = 0; i < win_count[c]; i++) begin
        code = $fscanf(fd, "%d %d %d", win_s[c][i], win_l[c][i], win_g[c][i]);
      end
      $fclose(fd);
      fd = $fopen($sformatf("%s/expect%0d.txt", dir, c), "r");
      code = $fscanf(fd, "%d", expect_count[c]);
      for (int i = 0; i < expect_count[c]; i++) begin
        code = $fscanf(fd, "%h", expect_words[c][i]);
      end
      $fclose(fd);
    end
    fd = $fopen($sformatf("%s/notch.txt", dir), "r");
    code = $fscanf(fd, "%d", nd_count);
    for (int i = 0; i < nd_count; i++) begin
      code = $fscanf(fd, "%d %d %d", nd_time[i], nd_kind[i], nd_chan[i]);
    end
    $fclose(fd);
    $readmemh($sformatf("%s/notch_words.txt", dir), nd_words);
    $readmemh($sformatf("%s/notch_expect.txt", dir), nd_expect);
    fd = $fopen($sformatf("%s/estimation.txt", dir), "r");
    code = $fscanf(fd, "%d", est_count);
    for (int i = 0; i < est_count; i++) begin
      code = $fscanf(fd, "%d %d %d", est_time[i], est_chan[i], est_addr[i]);
    end
    $fclose(fd);
  end

  // RESET
  initial begin
    perf_clear = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  // RESPONSES
  // Channel 1 has its response before its first block. Channel 0 gets one
  // after the close block of its first stream has left the pipeline.
  int close_seen0 = 0;

  always_ff @(posedge clk) begin
    close_seen0 <= close_seen0 + int'(fclose_done[0]);
  end

  initial begin
    resp_wr_en = 1'b0;
    resp_valid = 2'b00;
    wait (rst_n);
    for (int k = 0; k < 256; k++) begin
      @(negedge clk);
      resp_wr_en = 1'b1;
      resp_wr_addr = 9'(256 + k);
      resp_wr_data = resp_words[1][k];
    end
    @(negedge clk);
    resp_wr_en = 1'b0;
    resp_valid[1] = 1'b1;
    wait (close_seen0 > 0);
    repeat (300) @(negedge clk);
    for (int k = 0; k < 256; k++) begin
      @(negedge clk);
      resp_wr_en = 1'b1;
      resp_wr_addr = 9'(k);
      resp_wr_data = resp_words[0][k];
    end
    @(negedge clk);
    resp_wr_en = 1'b0;
    resp_valid[0] = 1'b1;
  end

  // ESTIMATION BLOCKS
  int est_taken = 0;
  int est_done = 0;

  always_ff @(posedge clk) begin
    est_taken <= est_taken + int'(eblk_take[0]) + int'(eblk_take[1]);
    est_done <= est_done + int'(eblk_done[0]) + int'(eblk_done[1]);
  end

  initial begin
    eblk_valid = 2'b00;
    eblk_addr = '0;
    #1;
    for (int i = 0; i < est_count; i++) begin
      wait (cycle >= est_time[i]);
      @(negedge clk);
      eblk_valid[est_chan[i]] = 1'b1;
      eblk_addr[est_chan[i]] = 9'(est_addr[i]);
      wait (est_taken > i);
      @(negedge clk);
      eblk_valid = 2'b00;
    end
  end

  // DESIGNER STAND-IN
  int nd_taken = 0;
  int nd_started = 0;

  always_ff @(posedge clk) begin
    nd_taken <= nd_taken + int'(nd_src_take);
    nd_started <= nd_started + int'(nd_pass_start);
    if (nd_pass_start && nd_src_take !== 1'b1) begin
      $display("ERROR nd_pass_start without a take");
      errors <= errors + 1;
    end
  end

  initial begin
    nd_pass_req = 1'b0;
    nd_src_valid = 1'b0;
    nd_pass_type = PASS_NI;
    nd_pass_ch = 1'b0;
    #1;
    for (int e = 0; e < nd_count; e++) begin
      wait (cycle >= nd_time[e]);
      @(negedge clk);
      nd_pass_type = 3'(nd_kind[e]);
      nd_pass_ch = nd_chan[e] != 0;
      nd_pass_req = 1'b1;
      nd_src_valid = 1'b1;
      nd_src_data = nd_words[e * 256];
      while (nd_taken < 256 * (e + 1)) begin
        @(negedge clk);
        if (nd_started > e) begin
          nd_pass_req = 1'b0;
        end
        nd_src_valid = nd_taken < 256 * (e + 1) && (nd_started <= e || $urandom_range(4) != 0);
        nd_src_data = nd_words[e * 256 + (nd_taken - 256 * e) % 256];
      end
      nd_src_valid = 1'b0;
    end
  end

  // BURST WINDOWS
  int win_index [2] = '{0, 0};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      win_valid[c] = win_index[c] < win_count[c];
      win_start[c] = 16'(win_s[c][win_index[c]]);
      win_len[c] = 16'(win_l[c][win_index[c]]);
      win_gap[c] = win_g[c][win_index[c]] != 0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (win_pop[c]) begin
        win_index[c] <= win_index[c] + 1;
      end
    end
  end

  // EQUALIZER STAND-IN
  // Takes a sample about every third cycle, which keeps the FIFO full
  // during long bursts.
  initial begin
    eqf_ready = 1'b0;
    forever begin
      @(negedge clk);
      eqf_ready = $urandom_range(2) == 0;
    end
  end

  int got [2] = '{0, 0};

  always_ff @(posedge clk) begin
    if (rst_n && eqf_valid && eqf_ready) begin
      automatic int c = int'(eqf_data[32]);
      if (got[c] >= expect_count[c]) begin
        $display("ERROR channel %0d: unexpected sample %09h", c, eqf_data);
        errors <= errors + 1;
      end else if (eqf_data !== expect_words[c][got[c]]) begin
        $display("ERROR channel %0d sample %0d: got %09h expected %09h", c, got[c], eqf_data,
                 expect_words[c][got[c]]);
        errors <= errors + 1;
      end
      got[c] <= got[c] + 1;
    end
  end

  // NOTCH AND ESTIMATION OUTPUT
  int nd_out = 0;
  int e_words = 0;

  always_ff @(posedge clk) begin
    if (rst_n && eng_adv && eng_out_valid) begin
      if (eng_out_type == PASS_NI || eng_out_type == PASS_NF) begin
        automatic int e = nd_out / 256;
        automatic int p = nd_out % 256;
        if (eng_out_type != 3'(nd_kind[e]) || eng_out_ch != (nd_chan[e] != 0) || eng_out_pos != 8'(p)
            || eng_out_data !== nd_expect[nd_out]) begin
          $display("ERROR notch pass %0d position %0d: got %08h at %0d expected %08h", e, p,
                   eng_out_data, eng_out_pos, nd_expect[nd_out]);
          errors <= errors + 1;
        end
        nd_out <= nd_out + 1;
      end
      if (eng_out_type == PASS_E) begin
        e_words <= e_words + 1;
      end
    end
  end

  // SCHEDULE TRACE
  int stall_cycles = 0;
  int adv_cycles = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      stall_cycles <= stall_cycles + int'(ola_stall);
      adv_cycles <= adv_cycles + int'(eng_adv);
    end
    if (rst_n && eng_adv && u_fft_engine.ip_pos == 8'd0 && $test$plusargs("trace")) begin
      $display("%0d pass %0d ch %0d", cycle, u_fft_engine.ip.kind, u_fft_engine.ip.ch);
    end
  end

  // END OF TEST
  initial begin
    #1;
    fork
      begin
        wait (got[0] == expect_count[0] && got[1] == expect_count[1] && done[0] == blocks[0]
              && done[1] == blocks[1] && nd_out == 256 * nd_count && e_words == 256 * est_count);
        repeat (3000) @(negedge clk);
      end
      begin
        wait (cycle == 200000);
        $display("ERROR time-out: channel 0 %0d of %0d, channel 1 %0d of %0d samples, blocks %0d/%0d %0d/%0d, notch words %0d, estimation words %0d",
                 got[0], expect_count[0], got[1], expect_count[1], done[0], blocks[0], done[1], blocks[1],
                 nd_out, e_words);
        errors += 1;
      end
    join_any
    if (perf_blocks != 32'(blocks[0] + blocks[1])) begin
      $display("ERROR perf_blocks %0d, expected %0d", perf_blocks, blocks[0] + blocks[1]);
      errors += 1;
    end
    if (est_done != est_count) begin
      $display("ERROR estimation blocks done %0d of %0d", est_done, est_count);
      errors += 1;
    end
    $display("samples %0d + %0d, blocks %0d, cycles %0d, advancing %0d, overlap-add stalls %0d",
             got[0], got[1], perf_blocks, cycle, adv_cycles, stall_cycles);
    $display("FIGURE fft_block_cycles %0d", perf_fcyc / (perf_blocks == 0 ? 1 : perf_blocks));
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
