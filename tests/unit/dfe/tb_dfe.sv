`timescale 1ns / 1ps

module tb_dfe
  import grackle_pkg::*;
#(
  parameter int FF_TAPS = 8
);

  // CLOCKS
  // Both divided clocks come from one core phase counter, as on the chip, so their edges coincide.
  logic [1:0] phase = 2'd3;
  logic       hclk = 1'b0;
  logic       qclk = 1'b0;

  always begin
    #6.667;
    phase = phase + 2'd1;
    hclk = (phase == 2'd0) || (phase == 2'd2);
    qclk = (phase == 2'd0) || (phase == 2'd1);
  end

  logic hrst_n = 1'b0;
  logic qrst_n = 1'b0;

  // SETTINGS AND VECTORS
  string       directory;
  logic [31:0] settings [6];                 // eq_cfg 0, eq_cfg 1, eq_scale 0, eq_scale 1, words, symbols
  logic [7:0]  preamble [64];
  logic [43:0] stimulus [200000];            // {gap[8:0], word[34:0]}
  int          ready_percent;
  int          word_count;
  int          symbol_count;

  logic [1:0][31:0] eq_cfg;
  logic [1:0][15:0] eq_scale;
  logic             pre_ch;
  logic [4:0]       pre_idx;
  logic [7:0]       pre_code;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "no +dir");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 60;
    end
    $readmemh({directory, "/settings.hex"}, settings);
    $readmemh({directory, "/preamble.hex"}, preamble);
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    eq_cfg[0] = settings[0];
    eq_cfg[1] = settings[1];
    eq_scale[0] = settings[2][15:0];
    eq_scale[1] = settings[3][15:0];
    word_count = settings[4];
    symbol_count = settings[5];
    if (word_count <= 0 || symbol_count <= 0) begin
      $fatal(1, "ERROR: no vectors in %s", directory);
    end
  end

  assign pre_code = preamble[{pre_ch, pre_idx}];

  // DEVICE
  logic              eqf_valid = 1'b0;
  logic              eqf_ready;
  logic [EQIN_W-1:0] eqf_data = '0;
  logic              symf_w_valid;
  logic              symf_w_ready;
  logic [SYM_W-1:0]  symf_w_data;
  logic              symf_r_valid;
  logic              symf_r_ready;
  logic [SYM_W-1:0]  symf_r_data;
  logic              sym_valid;
  logic              sym_ready = 1'b0;
  logic [SYM_W-1:0]  sym_data;
  logic              perf_clear = 1'b0;
  logic [31:0]       perf_syms;
  logic [31:0]       perf_scyc;

  dfe #(.FF_TAPS(FF_TAPS)) u_dfe (
    .hclk         (hclk),
    .hrst_n       (hrst_n),
    .qclk         (qclk),
    .qrst_n       (qrst_n),
    .scan_en      (1'b0),
    .eqf_valid    (eqf_valid),
    .eqf_ready    (eqf_ready),
    .eqf_data     (eqf_data),
    .symf_w_valid (symf_w_valid),
    .symf_w_ready (symf_w_ready),
    .symf_w_data  (symf_w_data),
    .symf_r_valid (symf_r_valid),
    .symf_r_ready (symf_r_ready),
    .symf_r_data  (symf_r_data),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_data     (sym_data),
    .eq_cfg       (eq_cfg),
    .eq_scale     (eq_scale),
    .pre_ch       (pre_ch),
    .pre_idx      (pre_idx),
    .pre_code     (pre_code),
    .perf_clear   (perf_clear),
    .perf_syms    (perf_syms),
    .perf_scyc    (perf_scyc)
  );

  xfer_fifo #(.W(SYM_W), .DEPTH(4)) u_symbol_fifo (
    .wclk         (hclk),
    .wrst_n       (hrst_n),
    .w_peer_rst_n (qrst_n),
    .w_valid      (symf_w_valid),
    .w_ready      (symf_w_ready),
    .w_data       (symf_w_data),
    .rclk         (qclk),
    .rrst_n       (qrst_n),
    .r_peer_rst_n (hrst_n),
    .r_valid      (symf_r_valid),
    .r_ready      (symf_r_ready),
    .r_data       (symf_r_data)
  );

  // SAMPLE SOURCE
  // Offers each word after its gap of idle cycles and holds it until it is taken.
  int   next_word = 0;
  int   wait_cycles = 0;
  logic started = 1'b0;
  int   first_take = -1;
  int   last_take = 0;
  int   half_cycles = 0;

  always @(posedge hclk) begin
    half_cycles <= half_cycles + 1;
    if (!hrst_n) begin
      started <= 1'b0;
    end else if (!started) begin
      started <= 1'b1;
      wait_cycles <= int'(stimulus[0][43:35]);
    end else if (eqf_valid && eqf_ready) begin
      if (first_take < 0) begin
        first_take <= half_cycles;
      end
      last_take <= half_cycles;
      next_word <= next_word + 1;
      if (next_word + 1 < word_count && stimulus[next_word + 1][43:35] == 9'd0) begin
        eqf_data <= stimulus[next_word + 1][34:0];
        wait_cycles <= 0;
      end else begin
        eqf_valid <= 1'b0;
        wait_cycles <= (next_word + 1 < word_count) ? int'(stimulus[next_word + 1][43:35]) - 1 : 0;
      end
    end else if (!eqf_valid && next_word < word_count) begin
      if (wait_cycles == 0) begin
        eqf_valid <= 1'b1;
        eqf_data <= stimulus[next_word][34:0];
      end else begin
        wait_cycles <= wait_cycles - 1;
      end
    end
  end

  // SYMBOL SINK
  int          out_file;
  int          received = 0;
  logic        held_valid = 1'b0;
  logic [35:0] held_data;
  int          errors = 0;

  always @(posedge qclk) begin
    if (qrst_n) begin
      if (held_valid && !sym_valid) begin
        $display("ERROR: sym_valid fell without a transfer");
        errors <= errors + 1;
      end
      if (held_valid && sym_valid && sym_data != held_data) begin
        $display("ERROR: sym_data changed while waiting");
        errors <= errors + 1;
      end
      if (sym_valid && sym_ready) begin
        $fwrite(out_file, "%09h\n", sym_data);
        received <= received + 1;
      end
      held_valid <= sym_valid && !sym_ready;
      held_data <= sym_data;
      sym_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // BACK-TO-BACK SLOTS
  // Slots that start right after a training slot of their own channel, per channel, while that
  // slot's step is still being formed.
  int back_to_back [2] = '{0, 0};

  always @(posedge hclk) begin
    if (hrst_n && u_dfe.stage_a && u_dfe.form_valid && u_dfe.form_ch == u_dfe.slot_ch) begin
      back_to_back[u_dfe.slot_ch] <= back_to_back[u_dfe.slot_ch] + 1;
    end
  end

  // RUN
  initial begin
    out_file = $fopen({directory, "/received.hex"}, "w");
    repeat (5) @(posedge qclk);
    hrst_n = 1'b1;
    qrst_n = 1'b1;

    fork
      wait (received == symbol_count);
      begin
        repeat (20 * word_count + 2000) @(posedge hclk);
        $display("ERROR: timeout with %0d of %0d symbols", received, symbol_count);
        errors = errors + 1;
      end
    join_any
    repeat (40) @(posedge qclk);

    $display("RESULT words %0d symbols %0d received %0d", word_count, symbol_count, received);
    $display("RESULT back_to_back %0d %0d", back_to_back[0], back_to_back[1]);
    $display("RESULT perf_syms %0d perf_scyc %0d input_cycles %0d", perf_syms, perf_scyc, last_take - first_take + 1);
    if (received != symbol_count) begin
      errors = errors + 1;
    end

    @(negedge hclk);
    perf_clear = 1'b1;
    @(negedge hclk);
    perf_clear = 1'b0;
    if (perf_syms != 0 || perf_scyc != 0) begin
      $display("ERROR: perf counters not cleared");
      errors = errors + 1;
    end

    $fclose(out_file);
    $display("RESULT protocol_errors %0d", errors);
    $finish;
  end

endmodule
