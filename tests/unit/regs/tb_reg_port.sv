`timescale 1ns/1ps
module tb_reg_port;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic              awvalid;
  logic              awready;
  logic [11:0]       awaddr;
  logic              wvalid;
  logic              wready;
  logic [31:0]       wdata;
  logic [3:0]        wstrb;
  logic              bvalid;
  logic              bready;
  logic [1:0]        bresp;
  logic              arvalid;
  logic              arready;
  logic [11:0]       araddr;
  logic              rvalid;
  logic              rready;
  logic [31:0]       rdata;
  logic [1:0]        rresp;
  logic              irq;
  logic [1:0][11:0]  thresh;
  logic [1:0][7:0]   min_count;
  logic [1:0][31:0]  eq_cfg;
  logic [1:0][15:0]  eq_scale;
  logic              pre_ch;
  logic [4:0]        pre_idx;
  logic [7:0]        pre_code;
  logic              avg_rd_req;
  logic [8:0]        avg_rd_addr;
  logic              avg_rd_ack;
  logic [31:0]       avg_rd_data;
  logic              locked;
  logic              div_error;
  logic [1:0]        resp_valid;
  logic [1:0]        overflow;
  logic [1:0][7:0]   est_count;
  logic [1:0][7:0]   est_skip;
  logic [1:0][15:0]  upd_done_cnt;
  logic [1:0][15:0]  upd_skip_cnt;
  logic [1:0][31:0]  upd_cycles;
  logic [1:0][8:0]   notched;
  logic [7:0]        map_late;
  logic              perf_clear;
  logic [31:0]       perf_blocks;
  logic [31:0]       perf_fcyc;
  logic [31:0]       perf_syms;
  logic [31:0]       perf_scyc;

  reg_port dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .irq           (irq),
    .thresh        (thresh),
    .min_count     (min_count),
    .eq_cfg        (eq_cfg),
    .eq_scale      (eq_scale),
    .pre_ch        (pre_ch),
    .pre_idx       (pre_idx),
    .pre_code      (pre_code),
    .avg_rd_req    (avg_rd_req),
    .avg_rd_addr   (avg_rd_addr),
    .avg_rd_ack    (avg_rd_ack),
    .avg_rd_data   (avg_rd_data),
    .locked        (locked),
    .div_error     (div_error),
    .resp_valid    (resp_valid),
    .overflow      (overflow),
    .est_count     (est_count),
    .est_skip      (est_skip),
    .upd_done_cnt  (upd_done_cnt),
    .upd_skip_cnt  (upd_skip_cnt),
    .upd_cycles    (upd_cycles),
    .notched       (notched),
    .map_late      (map_late),
    .perf_clear    (perf_clear),
    .perf_blocks   (perf_blocks),
    .perf_fcyc     (perf_fcyc),
    .perf_syms     (perf_syms),
    .perf_scyc     (perf_scyc)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // RESPONSE READY
  // 0 holds ready high, 1 toggles it at random, 2 holds it low
  int ready_mode = 0;

  always @(posedge clk) begin
    #1;
    case (ready_mode)
      0: begin
        bready = 1'b1;
        rready = 1'b1;
      end
      1: begin
        bready = 1'($urandom);
        rready = 1'($urandom);
      end
      default: begin
        bready = 1'b0;
        rready = 1'b0;
      end
    endcase
  end

  // PROTOCOL CHECKS
  // A response stays offered and unchanged until taken, and each is taken once.
  logic        b_wait;
  logic        r_wait;
  logic [33:0] r_held;
  int          b_seen = 0;
  int          r_seen = 0;
  logic [33:0] r_log [$];

  always @(posedge clk) begin
    if (b_wait && !bvalid && rst_n) begin
      fail("bvalid fell before bready");
    end
    if (r_wait && rst_n && (!rvalid || {rresp, rdata} != r_held)) begin
      fail("read response changed before rready");
    end
    if (!rst_n && (awready || wready || arready)) begin
      fail("address or data ready high in reset");
    end
    b_wait <= bvalid && !bready;
    r_wait <= rvalid && !rready;
    r_held <= {rresp, rdata};
    if (bvalid && bready) begin
      b_seen++;
      if (bresp != 2'b00) begin
        fail("write response not OKAY");
      end
    end
    if (rvalid && rready) begin
      r_seen++;
      r_log.push_back({rresp, rdata});
    end
  end

  // MASTER
  // order 0 sends the address first, 1 the data first, 2 both together
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order = 2, input int lag = 0);
    int expect_b;
    expect_b = b_seen + 1;
    fork
      begin
        if (order == 1) begin
          repeat (lag) @(posedge clk);
        end
        #1;
        awvalid = 1'b1;
        awaddr = addr;
        do @(posedge clk); while (!awready);
        #1;
        awvalid = 1'b0;
        awaddr = 'x;
      end
      begin
        if (order == 0) begin
          repeat (lag) @(posedge clk);
        end
        #1;
        wvalid = 1'b1;
        wdata = data;
        wstrb = strb;
        do @(posedge clk); while (!wready);
        #1;
        wvalid = 1'b0;
        wdata = 'x;
      end
    join
    while (b_seen < expect_b) begin
      @(posedge clk);
    end
    #1;
    if (b_seen != expect_b) begin
      fail("extra write response");
    end
  endtask

  // Address and data handshakes only; the response is counted by the protocol checks
  task automatic issue_write(input logic [11:0] addr, input logic [31:0] data);
    #1;
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    fork
      begin
        do @(posedge clk); while (!awready);
        #1;
        awvalid = 1'b0;
      end
      begin
        do @(posedge clk); while (!wready);
        #1;
        wvalid = 1'b0;
      end
    join
  endtask

  task automatic issue_read(input logic [11:0] addr);
    #1;
    arvalid = 1'b1;
    araddr = addr;
    do @(posedge clk); while (!arready);
    #1;
    arvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int expect_r;
    logic [33:0] word;
    expect_r = r_seen + 1;
    #1;
    arvalid = 1'b1;
    araddr = addr;
    do @(posedge clk); while (!arready);
    #1;
    arvalid = 1'b0;
    araddr = 'x;
    while (r_seen < expect_r) begin
      @(posedge clk);
    end
    #1;
    if (r_seen != expect_r) begin
      fail("extra read response");
    end
    word = r_log.pop_back();
    r_log.delete();
    data = word[31:0];
    resp = word[33:32];
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp = 2'b00);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (data !== want || resp !== want_resp) begin
      fail($sformatf("read %h gave %h/%0d, expected %h/%0d", addr, data, resp, want, want_resp));
    end
  endtask

  // ESTIMATOR MODEL
  // Four-phase answer with random delays; the word is a function of the address.
  function automatic logic [31:0] avg_word(input logic [8:0] addr);
    return {7'h55, addr, 16'hbeef} ^ {addr, 23'd0};
  endfunction

  initial begin
    avg_rd_ack = 1'b0;
    avg_rd_data = '0;
    forever begin
      @(posedge clk);
      if (!core_rst_n) begin
        #1;
        avg_rd_ack = 1'b0;
      end else if (avg_rd_req && !avg_rd_ack) begin
        repeat ($urandom % 4) @(posedge clk);
        #1;
        avg_rd_data = avg_word(avg_rd_addr);
        avg_rd_ack = 1'b1;
      end else if (!avg_rd_req && avg_rd_ack) begin
        repeat ($urandom % 3) @(posedge clk);
        #1;
        avg_rd_ack = 1'b0;
        avg_rd_data = 'x;
      end
    end
  end

  // PERF CLEAR
  int perf_pulses = 0;

  always @(posedge clk) begin
    if (perf_clear) begin
      perf_pulses++;
    end
  end

  // TESTS
  task automatic defaults_check(input string name);
    check_read(12'h000, 32'h4749_4552);
    check_read(12'h100, 32'h680);
    check_read(12'h104, 32'h04);
    check_read(12'h108, 32'h0010_0ce0);
    check_read(12'h10c, 32'h0800);
    check_read(12'h140, 32'h680);
    check_read(12'h148, 32'h0010_0ce0);
    check_read(12'h008, 32'h0);
    check_read(12'h00c, 32'h0);
    check_read(12'h27c, 32'h0);
    $display("%s checked", name);
  endtask

  logic [31:0] data;
  logic [1:0]  resp;
  logic [7:0]  shadow [2][32];

  initial begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
    pre_ch = 1'b0;
    pre_idx = '0;
    locked = 1'b1;
    div_error = 1'b0;
    resp_valid = 2'b01;
    overflow = 2'b00;
    est_count = {8'd7, 8'd3};
    est_skip = {8'd2, 8'd1};
    upd_done_cnt = '0;
    upd_skip_cnt = '0;
    upd_cycles = {32'h0123_4567, 32'h89ab_cdef};
    notched = {9'd257, 9'd12};
    map_late = '0;
    perf_blocks = 32'd11;
    perf_fcyc = 32'd22;
    perf_syms = 32'd33;
    perf_scyc = 32'd44;
    b_wait = 1'b0;
    r_wait = 1'b0;

    // Access offered in the first cycle after the reset ends
    repeat (3) @(posedge clk);
    fork
      begin
        #1;
        arvalid = 1'b1;
        araddr = 12'h000;
      end
    join_none
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    do @(posedge clk); while (!arready);
    #1;
    arvalid = 1'b0;
    wait (r_seen == 1);
    if (r_log[0] != {2'b00, 32'h4749_4552}) begin
      fail("first read after reset");
    end
    r_log.delete();
    defaults_check("defaults");

    // Status and counters
    check_read(12'h004, {26'd0, 2'b00, 2'b01, 1'b0, 1'b1});
    check_read(12'h014, 32'd11);
    check_read(12'h020, 32'd44);
    check_read(12'h150, {16'd0, 8'd2, 8'd7});
    check_read(12'h110, {16'd0, 8'd1, 8'd3});
    check_read(12'h158, 32'h0123_4567);
    check_read(12'h15c, 32'd257);
    check_read(12'h11c, 32'd12);

    // Strobes and both orders of address and data
    axi_write(12'h10c, 32'h0000_abcd, 4'b0010, 0, 3);
    check_read(12'h10c, 32'h0000_ab00);
    axi_write(12'h14c, 32'h1234_5678, 4'b1111, 1, 4);
    check_read(12'h14c, 32'h0000_5678);
    axi_write(12'h108, 32'hffff_ffff, 4'b0101, 0, 1);
    check_read(12'h108, (32'h0010_0ce0 & 32'hff00_ff00) | (32'h00ff_00ff & 32'h003f_7df3));
    axi_write(12'h100, 32'h0000_0033, 4'b0001, 1, 1);
    axi_write(12'h144, 32'h0000_0009, 4'b1110);
    if (thresh[0] != 12'h633 || min_count[1] != 8'h04 || eq_scale[1] != 16'h5678) begin
      fail("configuration outputs");
    end

    // Unmapped addresses answer OKAY, read 0 and change nothing
    axi_write(12'h028, 32'hffff_ffff, 4'b1111);
    axi_write(12'h180, 32'hffff_ffff, 4'b1111);
    axi_write(12'h004, 32'hffff_ffff, 4'b1111);
    check_read(12'h028, 32'h0);
    check_read(12'h180, 32'h0);
    check_read(12'h1fc, 32'h0);
    check_read(12'h3fc, 32'h0);
    check_read(12'h100, 32'h633);
    check_read(12'h004, {26'd0, 2'b00, 2'b01, 1'b0, 1'b1});

    // Preamble store through AXI and the equalizer's read port
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < 32; n++) begin
        shadow[c][n] = 8'($urandom);
        axi_write(12'h200 + 12'(c * 128 + 4 * n), {24'hffffff, shadow[c][n]}, 4'b1111, $urandom % 3, $urandom % 3);
      end
    end
    ready_mode = 1;
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < 32; n++) begin
        check_read(12'h200 + 12'(c * 128 + 4 * n), {24'd0, shadow[c][n]});
        pre_ch = 1'(c);
        pre_idx = 5'(n);
        #1;
        if (pre_code != shadow[c][n]) begin
          fail($sformatf("pre_code %0d/%0d", c, n));
        end
      end
    end

    // Interrupts: events, enable, W1C
    axi_write(12'h00c, 32'hff, 4'b0001);
    @(posedge clk);
    #1;
    upd_done_cnt[1] = 16'd1;
    map_late = 8'd1;
    @(posedge clk);
    #1;
    overflow[0] = 1'b1;
    div_error = 1'b1;
    repeat (3) @(posedge clk);
    check_read(12'h008, 32'hd2);
    if (!irq) begin
      fail("irq low with enabled status");
    end
    axi_write(12'h008, 32'h52, 4'b0001, 0, 2);
    check_read(12'h008, 32'h80);
    axi_write(12'h00c, 32'h7f, 4'b0001);
    repeat (2) @(posedge clk);
    if (irq) begin
      fail("irq high with status masked");
    end
    axi_write(12'h008, 32'hff, 4'b0001);
    check_read(12'h008, 32'h0);

    // Core reset: counters fall to 0 without an event, window reads answer SLVERR
    #1;
    core_rst_n = 1'b0;
    upd_done_cnt = '0;
    map_late = '0;
    overflow = '0;
    repeat (2) @(posedge clk);
    check_read(12'h804, 32'h0, 2'b10);
    #1;
    core_rst_n = 1'b1;
    upd_skip_cnt[0] = 16'd5;
    repeat (3) @(posedge clk);
    check_read(12'h008, 32'h0);
    upd_skip_cnt[0] = 16'd6;
    repeat (3) @(posedge clk);
    check_read(12'h008, 32'h4);
    axi_write(12'h008, 32'h4, 4'b0001);

    // Average window, ready held high, toggled and held low for a while
    for (int mode = 0; mode < 2; mode++) begin
      ready_mode = mode;
      for (int k = 0; k < 40; k++) begin
        logic [8:0] word;
        word = 9'($urandom);
        check_read(12'h800 + {word, 2'b00}, avg_word(word));
      end
    end

    // A write and a read of the same register waiting together: the write goes first
    ready_mode = 0;
    fork
      axi_write(12'h104, 32'h0000_0077, 4'b0001, 2, 0);
      begin
        #1;
        arvalid = 1'b1;
        araddr = 12'h104;
      end
    join_none
    do @(posedge clk); while (!(arvalid && arready));
    #1;
    arvalid = 1'b0;
    wait (r_seen > 0 && r_log.size() > 0);
    if (r_log[r_log.size() - 1][31:0] != 32'h77) begin
      fail("read overtook the waiting write");
    end
    r_log.delete();
    repeat (10) @(posedge clk);

    // Responses held back by a low ready are neither dropped nor repeated
    ready_mode = 2;
    b_seen = 0;
    r_seen = 0;
    r_log.delete();
    issue_write(12'h100, 32'h11);
    issue_write(12'h140, 32'h22);
    issue_read(12'h100);
    issue_read(12'h140);
    fork
      issue_write(12'h104, 32'h33);
      issue_read(12'h000);
      begin
        repeat (20) @(posedge clk);
        if (b_seen != 0 || r_seen != 0) begin
          fail("response taken with ready low");
        end
        ready_mode = 1;
      end
    join
    repeat (20) @(posedge clk);
    if (b_seen != 3 || r_seen != 3) begin
      fail($sformatf("%0d write and %0d read responses after three of each", b_seen, r_seen));
    end else if (r_log[0][31:0] != 32'h11 || r_log[1][31:0] != 32'h22 || r_log[2][31:0] != 32'h4749_4552) begin
      fail("read responses out of order or changed");
    end
    r_log.delete();
    ready_mode = 1;
    for (int k = 0; k < 60; k++) begin
      logic [11:0] target;
      logic [31:0] value;
      target = ($urandom % 2) ? 12'h100 : 12'h140;
      value = 32'($urandom % 256);
      fork
        axi_write(target, value, 4'b0001, $urandom % 3, $urandom % 4);
      join
      check_read(target, value);
    end

    // PERF_CTRL
    axi_write(12'h010, 32'h0, 4'b0001);
    axi_write(12'h010, 32'h1, 4'b0001);
    check_read(12'h010, 32'h0);
    if (perf_pulses != 1) begin
      fail($sformatf("perf_clear pulses %0d", perf_pulses));
    end

    // clk_half reset in mid-traffic, then an access in the first cycle after it ends
    ready_mode = 1;
    fork
      begin
        #1;
        awvalid = 1'b1;
        awaddr = 12'h100;
        wvalid = 1'b1;
        wdata = 32'h99;
        wstrb = 4'hf;
        arvalid = 1'b1;
        araddr = 12'h804;
      end
    join_none
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    b_seen = 0;
    r_seen = 0;
    r_log.delete();
    defaults_check("defaults after clk_half reset");
    check_read(12'h200, 32'h0);
    check_read(12'h008, 32'h0);

    if (errors == 0) begin
      $display("PASS tb_reg_port");
    end else begin
      $display("FAIL tb_reg_port: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_reg_port: time-out");
    $finish;
  end

endmodule
