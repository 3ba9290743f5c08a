`timescale 1ns/1ps

`ifndef GRACKLE_TB_EQ_BAR
`define GRACKLE_TB_EQ_BAR 3
`endif

module grackle_tb;
  import grackle_pkg::*;

  // VECTOR SIZES
  localparam int SAMPLE_DEPTH = 65536;
  localparam int MAP_DEPTH = 1024;
  localparam int SYMBOL_DEPTH = 32768;
  localparam int SCRIPT_DEPTH = 2048;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  // SCRIPT OPERATIONS
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_DIVSYNC = 8'h06;
  localparam logic [7:0] OP_SYM_READY = 8'h07;
  localparam logic [7:0] OP_AXI_MODE = 8'h08;
  localparam logic [7:0] OP_PERF = 8'h09;
  localparam logic [7:0] OP_UPDATE_WAIT = 8'h0A;
  localparam logic [7:0] OP_UPDATE_FIGURE = 8'h0B;
  localparam logic [7:0] OP_WAIT_SYMBOLS = 8'h0C;
  localparam logic [7:0] OP_IRQ_MEET = 8'h0D;
  localparam logic [7:0] OP_READ_SEQUENCE = 8'h0E;
  localparam logic [7:0] OP_CANDIDATE = 8'h0F;
  localparam logic [7:0] OP_WRITE_READ = 8'h10;
  localparam logic [7:0] OP_IRQ_PIN = 8'h11;
  localparam logic [7:0] OP_MARK = 8'h12;
  localparam logic [7:0] OP_DEADLINE = 8'h13;
  localparam logic [7:0] OP_MAP_READY_WAIT = 8'h14;
  localparam logic [7:0] OP_WATCHDOG = 8'h15;
  localparam logic [7:0] OP_WRITE_PAIR = 8'h17;
  localparam logic [7:0] OP_READ_PAIR = 8'h18;
  localparam logic [7:0] OP_READ_CHOICE = 8'h19;
  localparam logic [7:0] OP_UPDATE_BOUND = 8'h1A;
  localparam logic [7:0] OP_BACKLOG = 8'h1B;
  localparam logic [7:0] OP_PACE_FIGURE = 8'h1C;
  localparam logic [7:0] OP_MAP_TAKEN = 8'h1D;

  // SYMBOL TAGS
  localparam logic [3:0] TAG_REQUIRED = 4'h0;
  localparam logic [3:0] TAG_OPTIONAL = 4'h1;
  localparam logic [3:0] TAG_ANY = 4'h2;
  localparam logic [3:0] TAG_END = 4'hF;

  // REGISTERS
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_PERF_BLOCKS = 12'h014;
  localparam logic [11:0] REG_PERF_FCYC = 12'h018;
  localparam logic [11:0] REG_PERF_SYMS = 12'h01C;
  localparam logic [11:0] REG_PERF_SCYC = 12'h020;

  // DUT PORTS
  logic               clk_core;
  logic               div_sync;
  logic               rst_core_n;
  logic               rst_half_n;
  logic               rst_qtr_n;
  logic [31:0]        smp0_data;
  logic               smp0_valid;
  logic [31:0]        smp1_data;
  logic               smp1_valid;
  logic [143:0]       pt_in;
  logic [143:0]       pt_out;
  logic               map_valid;
  logic               map_ready;
  logic [MAP_W-1:0]   map_data;
  logic               sym_valid;
  logic               sym_ready;
  logic [SYM_W-1:0]   sym_data;
  logic               s_axi_awvalid;
  logic               s_axi_awready;
  logic [11:0]        s_axi_awaddr;
  logic               s_axi_wvalid;
  logic               s_axi_wready;
  logic [31:0]        s_axi_wdata;
  logic [3:0]         s_axi_wstrb;
  logic               s_axi_bvalid;
  logic               s_axi_bready;
  logic [1:0]         s_axi_bresp;
  logic               s_axi_arvalid;
  logic               s_axi_arready;
  logic [11:0]        s_axi_araddr;
  logic               s_axi_rvalid;
  logic               s_axi_rready;
  logic [31:0]        s_axi_rdata;
  logic [1:0]         s_axi_rresp;
  logic               irq;
  logic               scan_clk;
  logic               scan_mode;
  logic               scan_en;
  logic [7:0]         scan_in;
  logic [7:0]         scan_out;

  grackle_ier dut (
    .clk_core      (clk_core),
    .div_sync      (div_sync),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .smp0_data     (smp0_data),
    .smp0_valid    (smp0_valid),
    .smp1_data     (smp1_data),
    .smp1_valid    (smp1_valid),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .map_valid     (map_valid),
    .map_ready     (map_ready),
    .map_data      (map_data),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VECTORS
  logic [63:0]  smp0_mem [SAMPLE_DEPTH];   // {traffic cycle, sample}
  logic [63:0]  smp1_mem [SAMPLE_DEPTH];
  logic [127:0] map_mem [MAP_DEPTH];       // {offer cycle, taken before, entry}
  logic [39:0]  sym0_mem [SYMBOL_DEPTH];   // {tag, symbol word}
  logic [39:0]  sym1_mem [SYMBOL_DEPTH];
  logic [127:0] script_mem [SCRIPT_DEPTH]; // {op, flags, a, b, c}

  // BENCH STATE
  real         period_ns = 13.333;
  string       test_name;
  string       case_names [$];        // cases of this run, in order
  string       case_name;
  string       failed_cases;
  int          case_errors;
  bit          case_abandoned;        // error limit reached, the rest of the case is skipped
  int unsigned traffic_total;         // traffic cycles of the cases closed so far
  int unsigned cyc;                 // clk_core rising edges so far
  int unsigned t0;                  // traffic time origin, a multiple of four
  int unsigned tcyc;                // traffic cycle of the last rising edge
  bit          traffic_on;
  bit          edge_check_on;
  int unsigned watchdog_limit;
  int          errors;
  int          max_errors;

  // Pins as the script wants them from the next falling edge on
  logic        core_pin_next;
  logic        half_pin_next;
  logic        qtr_pin_next;
  logic [7:0]  core_pin_history;    // bit k: rst_core_n at the core edge k before the coming one
  logic [3:0]  half_pin_history;    // the same at clk_half edges
  logic [3:0]  qtr_pin_history;     // the same at clk_qtr edges

  // div_sync anomalies
  int          sync_mode;
  int          sync_count;
  bit          sync_late;

  // Samples and map entries
  int          smp_ptr [2];
  int          map_ptr;
  bit          map_fire;
  bit          map_ready_seen;

  // Symbols
  int          sym_ptr [2];
  int          last_required [2];
  int          received [2];
  int          holes [2];
  int          wild [2];
  int          sym_mode;
  bit          sym_fire;
  bit          sym_wait;
  logic [SYM_W-1:0] sym_held;

  // Pass-through
  logic [143:0] pt_driven [4];

  // Port outputs at the last falling edge
  logic [44:0] half_seen;
  logic [37:0] qtr_seen;

  // AXI master
  int          axi_mode;
  bit          wr_req;
  bit          rd_req;
  bit          wr_busy;
  bit          rd_busy;
  bit          wr_done;
  bit          rd_done;
  bit          aw_done;
  bit          w_done;
  bit          ar_done;
  int          aw_delay;
  int          w_delay;
  int          ar_delay;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic [11:0] rd_addr;
  logic [1:0]  wr_resp;
  logic [31:0] rd_data;
  logic [1:0]  rd_resp;
  bit          aw_fire;
  bit          w_fire;
  bit          b_fire;
  bit          ar_fire;
  bit          r_fire;
  logic [1:0]  b_seen;
  logic [31:0] r_seen;
  logic [1:0]  r_resp_seen;
  bit          b_wait;
  bit          r_wait;
  logic [1:0]  b_held;
  logic [33:0] r_held;
  int unsigned aw_count;
  int unsigned w_count;
  int unsigned b_count;
  int unsigned ar_count;
  int unsigned r_count;
  int unsigned irq_high;            // clk_half edges with irq high
  int unsigned irq_high_at_ar;      // irq_high when the last read address was taken

  // Figures
  int unsigned update_cycles_max;
  int          updates_seen;

  // Equalizer pace at the symbol port
  bit          pace_on;             // counting symbols after a release of sym_ready
  int          pace_first;          // measured symbols after the release, counted from 1
  int          pace_last;
  int          pace_count;
  int          pace_release;        // symbols taken before the release
  int          pace_windows;        // windows opened and closed in this case
  int          pace_closed;
  int unsigned port_time [2];       // clk_half count of the last two symbols, newest first
  int unsigned pace_worst;          // widest span of two intervals, clk_half cycles
  int unsigned window_worst;
  int          pace_spans;
  int          symbols_taken;

`ifdef GRACKLE_TB_EQ_PROBE
  // Equalizer input, RTL only
  localparam int EQ_BAR = `GRACKLE_TB_EQ_BAR;   // clk_half cycles a symbol in a backlog
  int unsigned half_count;
  int          accepts;
  bit          interval_backlog [SYMBOL_DEPTH];   // by the number of the accept that opens it
  int unsigned accept_time;
  bit          accept_backlog;      // a whole further symbol was at the input at the last accept
  int unsigned input_worst;
  int          input_intervals;
`endif

  // REPORTING
  task automatic finish_run();
    close_case();
    $display("FIGURE cycles %0d", traffic_total);
`ifdef GRACKLE_TB_EQ_PROBE
    $display("equalizer input: %0d backlog intervals, the longest %0d clk_half cycles", input_intervals,
             input_worst);
    if (input_intervals > 0)
      $display("FIGURE eq_input_symbol_cycles %0d", input_worst);
`endif
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, failed_cases);
    $finish;
    // $finish ends the simulation at the end of this time step; the calling process waits here,
    // so that the script interpreter reads nothing past its end.
    forever
      @(negedge clk_core);
  endtask

  // Once a case reaches the error limit, a later case of the run still runs
  task automatic fail(input string what);
    errors = errors + 1;
    case_errors = case_errors + 1;
    if (case_abandoned)
      return;
    $display("ERROR in %s at traffic cycle %0d: %s", case_name, tcyc, what);
    if (case_errors >= max_errors) begin
      if (case_names.size() == 0)
        finish_run();
      $display("%s stopped after %0d errors", case_name, case_errors);
      case_abandoned = 1'b1;
    end
  endtask

  task automatic close_case();
    $display("%s: symbols received %0d and %0d, holes %0d and %0d, unchecked %0d and %0d", case_name,
             received[0], received[1], holes[0], holes[1], wild[0], wild[1]);
    if (case_errors > 0)
      failed_cases = failed_cases.len() == 0 ? case_name : {failed_cases, ", ", case_name};
    traffic_total = traffic_total + tcyc;
  endtask

  // SYMBOL CHECK
  function automatic logic [39:0] expected_symbol(input int chan, input int index);
    if (index >= SYMBOL_DEPTH)
      return {TAG_END, 36'd0};
    return chan == 0 ? sym0_mem[index] : sym1_mem[index];
  endfunction

  function automatic bit channel_done(input int chan);
    return sym_ptr[chan] > last_required[chan];
  endfunction

  task automatic take_symbol(input logic [SYM_W-1:0] word);
    int chan;
    int index;
    logic [39:0] entry;
    logic [39:0] after;
    bit found;

    if (case_abandoned)
      return;
    chan = int'(word[32]);
    index = sym_ptr[chan];
    entry = expected_symbol(chan, index);
    received[chan] = received[chan] + 1;

    case (entry[39:36])
      TAG_REQUIRED: begin
        if (entry[35:0] !== word)
          fail($sformatf("channel %0d symbol %0d is %09h, expected %09h", chan, index, word, entry[35:0]));
        index = index + 1;
      end

      // A reset may drop a run of symbols inside an optional stretch
      TAG_OPTIONAL: begin
        if (entry[35:0] === word) begin
          index = index + 1;
        end else begin
          found = 1'b0;
          index = index + 1;
          after = expected_symbol(chan, index);
          while (!found && (after[39:36] == TAG_OPTIONAL || after[39:36] == TAG_REQUIRED)) begin
            if (after[35:0] === word)
              found = 1'b1;
            else if (after[39:36] == TAG_REQUIRED)
              break;
            index = index + 1;
            after = expected_symbol(chan, index);
          end
          if (found) begin
            holes[chan] = holes[chan] + 1;
            if (holes[chan] > 1)
              fail($sformatf("channel %0d lost symbols in a second place, before symbol %0d", chan, index - 1));
          end else begin
            fail($sformatf("channel %0d symbol %09h fits no expected symbol after %0d", chan, word, sym_ptr[chan]));
            index = sym_ptr[chan] + 1;
          end
        end
      end

      // After a clk_half reset the burst in progress is not checked
      TAG_ANY: begin
        after = expected_symbol(chan, index + 1);
        if (after[39:36] != TAG_END && after[35:0] === word)
          index = index + 2;
        else
          wild[chan] = wild[chan] + 1;
      end

      default: begin
        fail($sformatf("channel %0d symbol %09h beyond the %0d expected", chan, word, index));
      end
    endcase
    sym_ptr[chan] = index;
  endtask

  // EQUALIZER PACE AT THE PORT
  // Only the case's window of symbols after a release of sym_ready is measured, all accepted
  // from a full equalizer input. A symbol leaves a fixed time after its accept, rounded up to a
  // clk_qtr edge, so two successive intervals are measured together.
  task automatic measure_pace();
    int unsigned now;
    int unsigned span;

    now = cyc / 2;
    pace_count = pace_count + 1;

    // A held equalizer fills the output stage and the symbol FIFO
    if (pace_count >= 2 && pace_count <= 6 && now - port_time[0] != 2)
      fail($sformatf("symbol %0d after the release came %0d clk_half cycles after the one before",
                     pace_count, now - port_time[0]));

    if (pace_count >= pace_first) begin
      span = now - port_time[1];
      pace_spans = pace_spans + 1;
      if (span > pace_worst)
        pace_worst = span;
      if (span > window_worst)
        window_worst = span;
    end
    port_time[1] = port_time[0];
    port_time[0] = now;

    if (pace_count == pace_last) begin
      pace_on = 1'b0;
      pace_closed = pace_closed + 1;
      $display("release %0d: symbols %0d to %0d after it, the widest span %0d clk_half cycles", pace_closed,
               pace_first, pace_last, window_worst);
`ifdef GRACKLE_TB_EQ_PROBE
      check_window();
`endif
    end
  endtask

`ifdef GRACKLE_TB_EQ_PROBE
  // EQUALIZER INPUT PROBE
  // RTL only. It names signals inside the design, which a netlist does not keep and which the
  // sign-off bench rules refuse, so sign-off never builds it. A backlog interval runs from an
  // accept at which the samples of a whole further symbol were already at the equalizer's input
  // (held in the pairing stage, waiting in the sample FIFO, or a pair of the other channel) to
  // the next accept. It is called before every clk_half edge.
  task automatic probe_equalizer();
    int          samples [2];
    logic [2:0]  depth;
    logic [2:0]  slot;
    logic [EQIN_W-1:0] word;
    logic [1:0]  live;
    int unsigned interval;

    half_count = half_count + 1;

    // An interval in which a reset or a full symbol output holds the equalizer back is not judged
    if (!rst_core_n || !rst_half_n || !rst_qtr_n)
      accept_backlog = 1'b0;
    if (dut.u_dfe.free && dut.u_dfe.pair_valid != 2'b00 && dut.u_dfe.reserved == 2'd2)
      accept_backlog = 1'b0;
    if (!dut.u_dfe.accept)
      return;

    accepts = accepts + 1;
    if (accepts > 1 && accepts <= SYMBOL_DEPTH)
      interval_backlog[accepts - 2] = accept_backlog;
    if (accept_backlog) begin
      interval = half_count - accept_time;
      input_intervals = input_intervals + 1;
      if (interval > input_worst)
        input_worst = interval;
      if (interval > EQ_BAR)
        fail($sformatf("equalizer input: %0d clk_half cycles between accepts in a backlog, bar %0d",
                       interval, EQ_BAR));
    end

    // Samples of each channel held in the pairing stage or waiting in the sample FIFO. Outside a
    // burst, as after a reset, the equalizer drops samples until a first one, so those do not count.
    samples[0] = int'(dut.u_dfe.hold_valid[0]);
    samples[1] = int'(dut.u_dfe.hold_valid[1]);
    live = dut.u_dfe.active;
    depth = dut.u_sample_fifo.r_valid ? dut.u_sample_fifo.wptr - dut.u_sample_fifo.rptr : 3'd0;
    for (int k = 0; k < int'(depth); k++) begin
      slot = dut.u_sample_fifo.rptr + 3'(k);
      word = dut.u_sample_fifo.store[slot[1:0]];
      if (word[33])
        live[word[32]] = 1'b1;
      if (live[word[32]])
        samples[int'(word[32])] += 1;
    end
    accept_backlog = samples[0] >= 2 || samples[1] >= 2 || dut.u_dfe.pair_valid[!dut.u_dfe.accept_ch];
    accept_time = half_count;
  endtask

  // Symbols leave in the order of their accepts, so the port's window maps onto accepts
  task automatic check_window();
    int first;
    int last;
    int outside;

    first = pace_release + pace_first - 2;
    last = pace_release + pace_last - 1;
    outside = 0;
    for (int m = first; m <= last; m++) begin
      if (!interval_backlog[m - 1])
        outside = outside + 1;
    end
    $display("equalizer input: window of accepts %0d to %0d, %0d of %0d intervals not in a backlog", first,
             last + 1, outside, last - first + 1);
  endtask
`endif

  // PORT OBSERVATION BEFORE A CLK_HALF EDGE
  task automatic observe_half();
    half_pin_history = {half_pin_history[2:0], rst_half_n};

    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire = s_axi_wvalid && s_axi_wready;
    b_fire = s_axi_bvalid && s_axi_bready;
    ar_fire = s_axi_arvalid && s_axi_arready;
    r_fire = s_axi_rvalid && s_axi_rready;

    if (edge_check_on) begin
      // Nothing is taken once the synchronized reset has reached the port
      if ((!half_pin_history[2] || !half_pin_history[3]) && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready high while clk_half is in reset");

      // Responses stay until taken, unchanged
      if (b_wait && !(s_axi_bvalid && s_axi_bresp == b_held))
        fail("BVALID fell or BRESP changed before BREADY");
      if (r_wait && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == r_held))
        fail("RVALID fell or RDATA changed before RREADY");
      b_wait = s_axi_bvalid && !s_axi_bready;
      r_wait = s_axi_rvalid && !s_axi_rready;
      b_held = s_axi_bresp;
      r_held = {s_axi_rresp, s_axi_rdata};

      // A response answers a request
      if (s_axi_bvalid && !(aw_count > b_count && w_count > b_count))
        fail("BVALID without a write address and data taken");
      if (s_axi_rvalid && !(ar_count > r_count))
        fail("RVALID without a read address taken");
    end

    if (aw_fire)
      aw_count = aw_count + 1;
    if (w_fire)
      w_count = w_count + 1;
    if (b_fire) begin
      b_count = b_count + 1;
      b_seen = s_axi_bresp;
    end
    if (ar_fire) begin
      ar_count = ar_count + 1;
      irq_high_at_ar = irq_high;
    end
    if (r_fire) begin
      r_count = r_count + 1;
      r_seen = s_axi_rdata;
      r_resp_seen = s_axi_rresp;
    end
    if (irq === 1'b1)
      irq_high = irq_high + 1;
  endtask

  // PORT OBSERVATION BEFORE A CLK_QTR EDGE
  task automatic observe_qtr();
    qtr_pin_history = {qtr_pin_history[2:0], rst_qtr_n};

    map_fire = map_valid && map_ready;
    sym_fire = sym_valid && sym_ready;

    if (!edge_check_on) begin
      if (sym_fire)
        fail("symbol taken during a chip reset");
      return;
    end

    if ((!qtr_pin_history[2] || !qtr_pin_history[3]) && map_ready)
      fail("map_ready high while clk_qtr is in reset");
    if ((!qtr_pin_history[2] || !qtr_pin_history[3]) && sym_valid)
      fail("sym_valid high while clk_qtr is in reset");
    if (!core_pin_history[6] && map_ready)
      fail("map_ready high while the core is in reset");

    // A reset of the port may drop a waiting symbol; otherwise it stays until taken
    if (sym_wait && qtr_pin_history[3:1] == 3'b111 && !(sym_valid && sym_data == sym_held))
      fail("sym_valid fell or sym_data changed before sym_ready");
    sym_wait = sym_valid && !sym_ready;
    sym_held = sym_data;

    if (map_ready)
      map_ready_seen = 1'b1;
    if (sym_fire) begin
      symbols_taken = symbols_taken + 1;
      take_symbol(sym_data);
      if (pace_on)
        measure_pace();
    end
  endtask

  // DRIVE AFTER A CLK_HALF EDGE
  task automatic drive_half();
    if (aw_fire) begin
      s_axi_awvalid = 1'b0;
      aw_done = 1'b1;
    end
    if (w_fire) begin
      s_axi_wvalid = 1'b0;
      w_done = 1'b1;
    end
    if (b_fire) begin
      wr_busy = 1'b0;
      wr_resp = b_seen;
      wr_done = 1'b1;
    end
    if (ar_fire) begin
      s_axi_arvalid = 1'b0;
      ar_done = 1'b1;
    end
    if (r_fire) begin
      rd_busy = 1'b0;
      rd_data = r_seen;
      rd_resp = r_resp_seen;
      rd_done = 1'b1;
    end
    aw_fire = 1'b0;
    w_fire = 1'b0;
    b_fire = 1'b0;
    ar_fire = 1'b0;
    r_fire = 1'b0;

    // New requests; in mode 1 address and data come apart by up to three cycles
    if (wr_req && !wr_busy) begin
      wr_req = 1'b0;
      wr_busy = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      aw_delay = axi_mode == 1 ? int'($urandom_range(0, 3)) : 0;
      w_delay = axi_mode == 1 ? int'($urandom_range(0, 3)) : 0;
    end
    if (rd_req && !rd_busy) begin
      rd_req = 1'b0;
      rd_busy = 1'b1;
      ar_done = 1'b0;
      ar_delay = axi_mode == 1 ? int'($urandom_range(0, 2)) : 0;
    end

    if (wr_busy && !aw_done && !s_axi_awvalid) begin
      if (aw_delay == 0) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = wr_addr;
      end else begin
        aw_delay = aw_delay - 1;
      end
    end
    if (wr_busy && !w_done && !s_axi_wvalid) begin
      if (w_delay == 0) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = wr_data;
        s_axi_wstrb = wr_strb;
      end else begin
        w_delay = w_delay - 1;
      end
    end
    if (rd_busy && !ar_done && !s_axi_arvalid) begin
      if (ar_delay == 0) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = rd_addr;
      end else begin
        ar_delay = ar_delay - 1;
      end
    end

    // Idle buses carry noise
    if (!s_axi_awvalid)
      s_axi_awaddr = 12'($urandom);
    if (!s_axi_wvalid) begin
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
    end
    if (!s_axi_arvalid)
      s_axi_araddr = 12'($urandom);

    // Mode 2 holds both response channels off
    case (axi_mode)
      0: begin
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
      1: begin
        s_axi_bready = 1'($urandom_range(0, 1));
        s_axi_rready = 1'($urandom_range(0, 1));
      end
      default: begin
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end
    endcase
  endtask

  // DRIVE AFTER A CLK_QTR EDGE
  task automatic drive_qtr();
    logic [127:0] entry;

    if (map_fire) begin
      entry = map_mem[map_ptr];
      if (tcyc >= entry[95:64])
        fail($sformatf("map entry %0d taken at %0d, not before %0d", map_ptr, tcyc, entry[95:64]));
      map_ptr = map_ptr + 1;
      map_valid = 1'b0;
    end
    map_fire = 1'b0;
    sym_fire = 1'b0;

    entry = map_mem[map_ptr];
    if (!map_valid && traffic_on && entry[127:96] != NONE && entry[127:96] <= tcyc) begin
      map_valid = 1'b1;
      map_data = entry[MAP_W-1:0];
    end
    if (!map_valid)
      map_data = MAP_W'({$urandom, $urandom});

    case (sym_mode)
      0: sym_ready = 1'b1;
      1: sym_ready = 1'($urandom_range(0, 1));
      default: sym_ready = 1'b0;
    endcase
  endtask

  // DRIVE FOR THE NEXT CLK_CORE EDGE
  task automatic drive_core();
    int unsigned coming;

    coming = tcyc + 1;
    smp0_valid = 1'b0;
    smp1_valid = 1'b0;
    smp0_data = $urandom;
    smp1_data = $urandom;
    if (traffic_on) begin
      if (smp0_mem[smp_ptr[0]][63:32] != NONE && smp0_mem[smp_ptr[0]][63:32] < coming)
        fail("channel 0 sample schedule fell behind");
      if (smp1_mem[smp_ptr[1]][63:32] != NONE && smp1_mem[smp_ptr[1]][63:32] < coming)
        fail("channel 1 sample schedule fell behind");
      if (smp0_mem[smp_ptr[0]][63:32] == coming) begin
        smp0_valid = 1'b1;
        smp0_data = smp0_mem[smp_ptr[0]][31:0];
        smp_ptr[0] = smp_ptr[0] + 1;
      end
      if (smp1_mem[smp_ptr[1]][63:32] == coming) begin
        smp1_valid = 1'b1;
        smp1_data = smp1_mem[smp_ptr[1]][31:0];
        smp_ptr[1] = smp_ptr[1] + 1;
      end
    end

    // div_sync is high in the cycle before both divided clocks rise
    div_sync = 1'b0;
    if (sync_late) begin
      div_sync = 1'b1;
      sync_late = 1'b0;
    end
    if (cyc[1:0] == 2'd3) begin
      case (sync_mode)
        1: sync_mode = 0;
        2: begin
          sync_mode = 0;
          sync_late = 1'b1;
        end
        3: ;
        default: div_sync = 1'b1;
      endcase
    end
    if (cyc[1:0] == 2'd1 && sync_mode == 3) begin
      div_sync = 1'b1;
      sync_count = sync_count - 1;
      if (sync_count <= 0)
        sync_mode = 0;
    end

    pt_in = 144'({$urandom, $urandom, $urandom, $urandom, $urandom});
    pt_driven[cyc % 4] = pt_in;
  endtask

  // EVERY FALLING EDGE
  // clk_core has no value before the clock generator starts. From a random start value of 1,
  // its first assignment at time 0 is a falling edge that is no clock edge; it is not counted,
  // so that the bench keeps its phase to the divided clocks from any start state.
  always @(negedge clk_core) begin
    if ($realtime > 0.0)
      falling_edge();
  end

  task automatic falling_edge();
    cyc = cyc + 1;
    tcyc = cyc - t0;

    rst_core_n = core_pin_next;
    rst_half_n = half_pin_next;
    rst_qtr_n = qtr_pin_next;
    core_pin_history = {core_pin_history[6:0], rst_core_n};

    // The payload bus has no reset and is two edges deep
    if (cyc >= 4 && pt_out !== pt_driven[(cyc - 2) % 4])
      fail("pt_out is not pt_in of two edges before");

    // Divided-clock outputs move only on their own edges
    if (edge_check_on) begin
      if (cyc[0] && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                     s_axi_rdata, s_axi_rresp, irq} !== half_seen)
        fail("a clk_half output moved between clk_half edges");
      if (cyc[1:0] != 2'd0 && {map_ready, sym_valid, sym_data} !== qtr_seen)
        fail("a clk_qtr output moved between clk_qtr edges");
    end
    half_seen = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                 s_axi_rdata, s_axi_rresp, irq};
    qtr_seen = {map_ready, sym_valid, sym_data};

    if (cyc[0])
      observe_half();
`ifdef GRACKLE_TB_EQ_PROBE
    if (cyc[0])
      probe_equalizer();
`endif
    if (cyc[1:0] == 2'd3)
      observe_qtr();
    if (!cyc[0])
      drive_half();
    if (cyc[1:0] == 2'd0)
      drive_qtr();
    drive_core();

    if (traffic_on && tcyc > watchdog_limit && !case_abandoned) begin
      fail($sformatf("watchdog: still running at traffic cycle %0d", tcyc));
      if (case_names.size() == 0)
        finish_run();
      case_abandoned = 1'b1;
    end
    if (cyc > 3_000_000) begin
      fail("watchdog: no progress");
      finish_run();
    end
  endtask

  // SCRIPT HELPERS
  task automatic tick();
    @(negedge clk_core);
    #(period_ns / 8.0);
  endtask

  task automatic wait_until(input int unsigned time_point);
    while (tcyc < time_point && !case_abandoned)
      tick();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int unsigned start;

    wr_addr = address;
    wr_data = data;
    wr_strb = strobe;
    wr_done = 1'b0;
    wr_req = 1'b1;
    start = cyc;
    while (!wr_done) begin
      tick();
      if (cyc - start > 4000) begin
        fail($sformatf("write of 0x%03h got no response", address));
        finish_run();
      end
    end
    response = wr_resp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int unsigned start;

    rd_addr = address;
    rd_done = 1'b0;
    rd_req = 1'b1;
    start = cyc;
    while (!rd_done) begin
      tick();
      if (cyc - start > 4000) begin
        fail($sformatf("read of 0x%03h got no response", address));
        finish_run();
      end
    end
    data = rd_data;
    response = rd_resp;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expect_data,
                            input logic [31:0] mask, input logic [1:0] expect_response);
    logic [31:0] data;
    logic [1:0] response;

    axi_read(address, data, response);
    if (((data ^ expect_data) & mask) != 0 || response != expect_response)
      fail($sformatf("read of 0x%03h gave %08h (%0d), expected %08h under mask %08h (%0d)",
                     address, data, response, expect_data, mask, expect_response));
  endtask

  // PIPELINED REQUESTS
  // These drive the request channels directly, one clk_half cycle at a time, so that a second
  // request is offered while the first is still held. drive_half drops each valid after its
  // handshake.
  task automatic half_cycle();
    do
      tick();
    while (cyc[0]);
  endtask

  function automatic int unsigned handshakes(input int channel);
    case (channel)
      0: return aw_count;
      1: return w_count;
      2: return b_count;
      3: return ar_count;
      default: return r_count;
    endcase
  endfunction

  task automatic wait_count(input int channel, input int unsigned target, input string what);
    int waited;

    waited = 0;
    while (handshakes(channel) < target) begin
      half_cycle();
      waited = waited + 1;
      if (waited > 400) begin
        fail($sformatf("%s did not complete", what));
        finish_run();
      end
    end
  endtask

  // Data of the first write, then its address once the data of the second waits behind it
  task automatic write_pair(input logic [11:0] first, input logic [11:0] second,
                            input logic [31:0] first_data, input logic [31:0] second_data,
                            input int hold);
    int unsigned aw_start;
    int unsigned w_start;
    int unsigned b_start;
    int unsigned b_last;
    int saved_mode;

    aw_start = aw_count;
    w_start = w_count;
    b_start = b_count;
    saved_mode = axi_mode;
    axi_mode = 2;
    half_cycle();
    s_axi_wvalid = 1'b1;
    s_axi_wdata = first_data;
    s_axi_wstrb = 4'hF;
    wait_count(1, w_start + 1, "first write data");
    s_axi_wvalid = 1'b1;
    s_axi_wdata = second_data;
    s_axi_wstrb = 4'hF;
    repeat (hold)
      half_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = first;
    wait_count(0, aw_start + 1, "first write address");
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = second;
    repeat (hold)
      half_cycle();
    axi_mode = saved_mode;
    b_last = b_count;
    while (b_count < b_start + 2) begin
      wait_count(2, b_last + 1, "write pair response");
      b_last = b_count;
      if (wr_resp != 2'd0)
        fail($sformatf("write pair response %0d is %0d", b_last - b_start, wr_resp));
    end
    wait_count(0, aw_start + 2, "second write address");
    wait_count(1, w_start + 2, "second write data");
  endtask

  // A second read address offered as soon as the first is taken, with RREADY held low
  task automatic read_pair(input logic [11:0] first, input logic [11:0] second,
                           input logic [31:0] first_data, input logic [31:0] second_data,
                           input int hold);
    int unsigned ar_start;
    int unsigned r_start;
    logic [31:0] data [2];
    logic [1:0] response [2];
    int saved_mode;

    ar_start = ar_count;
    r_start = r_count;
    saved_mode = axi_mode;
    axi_mode = 2;
    half_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = first;
    wait_count(3, ar_start + 1, "first read address");
    s_axi_arvalid = 1'b1;
    s_axi_araddr = second;
    repeat (hold)
      half_cycle();
    axi_mode = saved_mode;
    for (int k = 0; k < 2; k++) begin
      wait_count(4, r_start + k + 1, "read pair response");
      data[k] = rd_data;
      response[k] = rd_resp;
    end
    wait_count(3, ar_start + 2, "second read address");
    if (data[0] != first_data || response[0] != 2'd0)
      fail($sformatf("first of a read pair, 0x%03h, gave %08h (%0d), expected %08h", first, data[0],
                     response[0], first_data));
    if (data[1] != second_data || response[1] != 2'd0)
      fail($sformatf("second of a read pair, 0x%03h, gave %08h (%0d), expected %08h", second, data[1],
                     response[1], second_data));
  endtask

  task automatic wait_lock();
    logic [31:0] data;
    logic [1:0] response;
    int unsigned start;

    start = cyc;
    data = 32'd0;
    while (!data[0]) begin
      axi_read(REG_STATUS, data, response);
      if (cyc - start > 2000) begin
        fail("no lock after the chip reset");
        finish_run();
      end
    end
  endtask

  // SCRIPT OPERATIONS
  task automatic execute(input logic [127:0] op);
    logic [7:0] code;
    logic [23:0] flags;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] data;
    logic [1:0] response;
    int unsigned start;
    int unsigned blocks;
    int unsigned engine_cycles;
    int unsigned symbols;
    int unsigned symbol_cycles;

    {code, flags, a, b, c} = op;
    case (code)
      OP_WAIT: wait_until(a);

      OP_WRITE: begin
        axi_write(a[11:0], b, flags[3:0], response);
        if (response != flags[9:8])
          fail($sformatf("write of 0x%03h answered %0d, expected %0d", a[11:0], response, flags[9:8]));
      end

      OP_READ: check_read(a[11:0], b, c, flags[9:8]);

      OP_POLL: begin
        start = tcyc;
        data = ~b;
        while (((data ^ b) & c) != 0 && !case_abandoned) begin
          axi_read(a[11:0], data, response);
          if (tcyc - start > flags) begin
            fail($sformatf("0x%03h did not reach %08h under mask %08h, last %08h", a[11:0], b, c, data));
            break;
          end
        end
      end

      OP_DIVSYNC: begin
        sync_mode = int'(flags);
        sync_count = int'(a);
      end

      OP_SYM_READY: sym_mode = int'(flags);

      OP_AXI_MODE: axi_mode = int'(flags);

      // Engine cycles per filter block and clk_half cycles per symbol while the equalizer is busy
      OP_PERF: begin
        axi_read(REG_PERF_BLOCKS, data, response);
        blocks = data;
        axi_read(REG_PERF_FCYC, data, response);
        engine_cycles = data;
        axi_read(REG_PERF_SYMS, data, response);
        symbols = data;
        axi_read(REG_PERF_SCYC, data, response);
        symbol_cycles = data;
        $display("perf: %0d filter blocks in %0d engine cycles, %0d symbols in %0d clk_half cycles",
                 blocks, engine_cycles, symbols, symbol_cycles);
        if (blocks == 0 || symbols == 0) begin
          fail("PERF counters show no filter block or no symbol");
        end else if (engine_cycles != 512 * blocks) begin
          // Every filter block is one forward and one inverse pass of 256 words.
          fail($sformatf("PERF_FCYC %0d is not 512 cycles for each of %0d blocks", engine_cycles, blocks));
        end else begin
          $display("FIGURE fft_block_cycles %0.2f", real'(engine_cycles) / real'(blocks));
          $display("FIGURE eq_symbol_cycles_busy_mean %0.3f", real'(symbol_cycles) / real'(symbols));
        end
      end

      // Wait for an update and keep the longer of its two UPD_CYCLES fields
      OP_UPDATE_WAIT: begin
        start = tcyc;
        data = 32'd0;
        while (data[15:0] < b[15:0] && !case_abandoned) begin
          axi_read(12'h114 + 12'(flags[0]) * 12'h040, data, response);
          if (tcyc - start > a) begin
            fail($sformatf("channel %0d update %0d did not come", flags[0], b));
            break;
          end
        end
        axi_read(12'h118 + 12'(flags[0]) * 12'h040, data, response);
        $display("channel %0d update %0d: UPD_CYCLES %0d after its last block, %0d after its gap end",
                 flags[0], b, data[15:0], data[31:16]);
        updates_seen = updates_seen + 1;
        if (data[15:0] > update_cycles_max)
          update_cycles_max = data[15:0];
        if (data[31:16] > update_cycles_max)
          update_cycles_max = data[31:16];
      end

      OP_UPDATE_FIGURE: begin
        if (updates_seen == 0)
          fail("no notch update was measured");
        else
          $display("FIGURE notch_update_cycles %0d", update_cycles_max);
      end

      OP_WAIT_SYMBOLS: begin
        while (!(channel_done(0) && channel_done(1)) && !case_abandoned) begin
          tick();
          if (tcyc > a) begin
            for (int chan = 0; chan < 2; chan++) begin
              if (!channel_done(chan))
                fail($sformatf("channel %0d symbols missing: at %0d of %0d", chan, sym_ptr[chan],
                               last_required[chan] + 1));
            end
            break;
          end
        end
      end

      // An update that meets a clear of its IRQ_STATUS bit must still be seen on irq
      OP_IRQ_MEET: begin
        int unsigned irq_mark;
        axi_write(REG_IRQ_ENABLE, 32'd1 << flags[0], 4'hF, response);
        axi_write(REG_IRQ_STATUS, 32'd1 << flags[0], 4'hF, response);
        axi_read(12'h114 + 12'(flags[0]) * 12'h040, data, response);
        irq_mark = irq_high_at_ar;
        if (data[15:0] >= b[15:0])
          fail($sformatf("channel %0d update %0d came before the clears began", flags[0], b));
        start = tcyc;
        while (data[15:0] < b[15:0]) begin
          axi_write(REG_IRQ_STATUS, 32'd1 << flags[0], 4'hF, response);
          axi_read(12'h114 + 12'(flags[0]) * 12'h040, data, response);
          if (data[15:0] < b[15:0])
            irq_mark = irq_high_at_ar;
          if (tcyc - start > a) begin
            fail($sformatf("channel %0d update %0d did not come", flags[0], b));
            break;
          end
        end
        repeat (16)
          tick();
        if (irq_high == irq_mark)
          fail($sformatf("channel %0d update %0d never showed on irq", flags[0], b));
      end

      OP_WRITE_READ: begin
        logic [1:0] read_response;
        wr_addr = a[11:0];
        wr_data = b;
        wr_strb = flags[3:0];
        rd_addr = a[11:0];
        wr_done = 1'b0;
        rd_done = 1'b0;
        wr_req = 1'b1;
        rd_req = 1'b1;
        start = tcyc;
        while (!(wr_done && rd_done)) begin
          tick();
          if (tcyc - start > 4000) begin
            fail($sformatf("write and read of 0x%03h got no response", a[11:0]));
            finish_run();
          end
        end
        read_response = rd_resp;
        if (((rd_data ^ b) & c) != 0 || read_response != 2'd0 || wr_resp != 2'd0)
          fail($sformatf("read of 0x%03h met by a write of %08h gave %08h", a[11:0], b, rd_data));
      end

      OP_IRQ_PIN: begin
        if (irq !== flags[0])
          fail($sformatf("irq is %b, expected %b", irq, flags[0]));
      end

      OP_MARK: $display("mark %0d at traffic cycle %0d", a, tcyc);

      OP_DEADLINE: begin
        if (tcyc > a)
          fail($sformatf("set-up finished at traffic cycle %0d, after %0d", tcyc, a));
      end

      OP_MAP_READY_WAIT: begin
        start = tcyc;
        map_ready_seen = 1'b0;
        while (!map_ready_seen) begin
          tick();
          if (tcyc - start > a) begin
            fail("map_ready did not return");
            break;
          end
        end
      end

      OP_WATCHDOG: watchdog_limit = a;

      // The later of the channels' last updates, by UPD_CYCLES, within a window
      OP_UPDATE_BOUND: begin
        int unsigned longest;
        int unsigned cycles;
        longest = 0;
        for (int chan = 0; chan < 2; chan++) begin
          if (flags[chan]) begin
            axi_read(12'h118 + 12'(chan) * 12'h040, data, response);
            $display("channel %0d: UPD_CYCLES %0d after its last block, %0d after its gap end", chan,
                     data[15:0], data[31:16]);
            cycles = flags[8] ? data[31:16] : data[15:0];
            if (cycles > longest)
              longest = cycles;
          end
        end
        if (longest < b || longest > c)
          fail($sformatf("the later update took %0d cycles, expected %0d to %0d", longest, b, c));
      end

      // Release sym_ready and measure symbols a to b after it
      OP_BACKLOG: begin
        if (pace_on)
          fail("a window opened before the last one closed");
        sym_mode = 0;
        pace_on = 1'b1;
        pace_first = int'(a);
        pace_last = int'(b);
        pace_count = 0;
        window_worst = 0;
        pace_release = symbols_taken;
        pace_windows = pace_windows + 1;
`ifdef GRACKLE_TB_EQ_PROBE
        $display("equalizer input at the release: %0d words in the input FIFO, %0d in the sample FIFO, pairs %b, held %b, %0d symbols reserved",
                 8'(dut.u_weight_ola.u_drain.fifo_written - dut.u_weight_ola.u_drain.fifo_read),
                 3'(dut.u_sample_fifo.wptr - dut.u_sample_fifo.rptr), dut.u_dfe.pair_valid,
                 dut.u_dfe.hold_valid, dut.u_dfe.reserved);
`endif
      end

      OP_PACE_FIGURE: begin
        if (pace_first < 3 || pace_last < pace_first || pace_closed < pace_windows)
          fail($sformatf("%0d of %0d windows closed, the last with %0d symbols of %0d to %0d", pace_closed,
                         pace_windows, pace_count, pace_first, pace_last));
        else if (pace_spans == 0)
          fail("no span was measured");
        else
          $display("FIGURE eq_symbol_cycles %0.1f", real'(pace_worst) / 2.0);
      end

      OP_MAP_TAKEN: begin
        if (map_ptr != a || !map_valid || map_ready)
          fail($sformatf("%0d map entries taken, expected %0d with the next one held off", map_ptr, a));
      end

      OP_WRITE_PAIR: write_pair(a[11:0], a[27:16], b, c, int'(flags[7:0]));

      OP_READ_PAIR: read_pair(a[11:0], a[27:16], b, c, int'(flags[7:0]));

      default: fail($sformatf("unknown script operation %02h", code));
    endcase
  endtask

  // Assert the chosen pins at traffic cycle a and release them at b, running some operations
  // during the hold. With a = 0 the reset starts now and b is its length.
  task automatic reset_pins(input logic [23:0] flags, input logic [31:0] a, input logic [31:0] b,
                            inout int pc);
    int unsigned assert_at;
    int unsigned release_at;

    if (a == 0) begin
      assert_at = tcyc + 1;
      release_at = assert_at + b;
      release_at = release_at + ((4 - release_at % 4) % 4);
    end else begin
      assert_at = a;
      release_at = b;
    end
    while (tcyc + 1 < assert_at && !case_abandoned)
      tick();

    if (flags[2:0] == 3'b111)
      edge_check_on = 1'b0;
    if (flags[0])
      core_pin_next = 1'b0;
    if (flags[1])
      half_pin_next = 1'b0;
    if (flags[2])
      qtr_pin_next = 1'b0;
    $display("reset %0b from traffic cycle %0d to %0d", flags[2:0], assert_at, release_at);

    for (int k = 0; k < int'(flags[15:8]); k++) begin
      execute(script_mem[pc]);
      pc = pc + 1;
    end

    while (tcyc + 1 < release_at && !case_abandoned)
      tick();
    core_pin_next = 1'b1;
    half_pin_next = 1'b1;
    qtr_pin_next = 1'b1;

    // A chip reset needs the first div_sync before the divided domains leave reset
    if (flags[2:0] == 3'b111) begin
      tick();
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_wait = 1'b0;
      r_wait = 1'b0;
      sym_wait = 1'b0;
      wait_lock();
      repeat (8)
        tick();
      edge_check_on = 1'b1;
    end
  endtask

  // With bit 0 of flags set, the word has not been written since power-up when the sequence
  // starts. The memory is not cleared (only the block count is), so the first step stands for
  // any value, and reads may return it until the estimator's first write.
  task automatic read_sequence(input logic [23:0] count, input logic [31:0] address,
                               input logic [31:0] flags, input logic [31:0] deadline, inout int pc);
    logic [31:0] candidates [$];
    logic [31:0] data;
    logic [1:0] response;
    int position;
    int reads;
    bit found;

    for (int k = 0; k < int'(count); k++) begin
      candidates.push_back(script_mem[pc][63:32]);
      pc = pc + 1;
    end
    position = 0;
    reads = 0;
    while (position < candidates.size() - 1 && tcyc <= deadline) begin
      axi_read(address[11:0], data, response);
      reads = reads + 1;
      found = 1'b0;
      for (int k = position; k < candidates.size() && !found; k++) begin
        if (candidates[k] == data) begin
          found = 1'b1;
          position = k;
        end
      end
      if (!found && position == 0 && flags[0])
        found = 1'b1;
      if (!found || response != 2'd0) begin
        fail($sformatf("read %0d of 0x%03h gave %08h (%0d), which the estimator never held after step %0d",
                       reads, address[11:0], data, response, position));
        break;
      end
    end
    $display("average window 0x%03h read %0d times up to step %0d of %0d", address[11:0], reads, position,
             candidates.size() - 1);
    if (position != candidates.size() - 1)
      fail($sformatf("0x%03h never showed its final sum", address[11:0]));
  endtask

  // CASES
  // Bench state at the start of a case
  task automatic clear_bench();
    map_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    sync_mode = 0;
    sync_count = 0;
    sync_late = 1'b0;
    smp_ptr[0] = 0;
    smp_ptr[1] = 0;
    map_ptr = 0;
    map_fire = 1'b0;
    map_ready_seen = 1'b0;
    for (int chan = 0; chan < 2; chan++) begin
      sym_ptr[chan] = 0;
      last_required[chan] = -1;
      received[chan] = 0;
      holes[chan] = 0;
      wild[chan] = 0;
    end
    sym_mode = 0;
    sym_fire = 1'b0;
    sym_wait = 1'b0;
    sym_held = '0;
    half_seen = '0;
    qtr_seen = '0;
    axi_mode = 0;
    wr_req = 1'b0;
    rd_req = 1'b0;
    wr_busy = 1'b0;
    rd_busy = 1'b0;
    wr_done = 1'b0;
    rd_done = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    aw_delay = 0;
    w_delay = 0;
    ar_delay = 0;
    wr_addr = '0;
    wr_data = '0;
    wr_strb = '0;
    rd_addr = '0;
    wr_resp = '0;
    rd_data = '0;
    rd_resp = '0;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    b_fire = 1'b0;
    ar_fire = 1'b0;
    r_fire = 1'b0;
    b_seen = '0;
    r_seen = '0;
    r_resp_seen = '0;
    b_wait = 1'b0;
    r_wait = 1'b0;
    b_held = '0;
    r_held = '0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    irq_high = 0;
    irq_high_at_ar = 0;
    update_cycles_max = 0;
    updates_seen = 0;
    pace_on = 1'b0;
    pace_count = 0;
    pace_windows = 0;
    pace_closed = 0;
    symbols_taken = 0;
`ifdef GRACKLE_TB_EQ_PROBE
    accepts = 0;
    for (int k = 0; k < SYMBOL_DEPTH; k++)
      interval_backlog[k] = 1'b0;
`endif
    case_errors = 0;
    case_abandoned = 1'b0;
  endtask

  task automatic load_case();
    $readmemh({"tests/cases/", case_name, "/smp0.hex"}, smp0_mem);
    $readmemh({"tests/cases/", case_name, "/smp1.hex"}, smp1_mem);
    $readmemh({"tests/cases/", case_name, "/map.hex"}, map_mem);
    $readmemh({"tests/cases/", case_name, "/sym0.hex"}, sym0_mem);
    $readmemh({"tests/cases/", case_name, "/sym1.hex"}, sym1_mem);
    $readmemh({"tests/cases/", case_name, "/script.hex"}, script_mem);
    last_required[0] = -1;
    last_required[1] = -1;
    for (int k = 0; k < SYMBOL_DEPTH; k++) begin
      if (sym0_mem[k][39:36] == TAG_END)
        break;
      if (sym0_mem[k][39:36] == TAG_REQUIRED)
        last_required[0] = k;
    end
    for (int k = 0; k < SYMBOL_DEPTH; k++) begin
      if (sym1_mem[k][39:36] == TAG_END)
        break;
      if (sym1_mem[k][39:36] == TAG_REQUIRED)
        last_required[1] = k;
    end
    $display("test %s: %0d and %0d symbols required, clk_core period %0.3f ns", case_name,
             last_required[0] + 1, last_required[1] + 1, period_ns);
  endtask

  // Reads that must all agree with one of several outcomes. The script gives each address and
  // mask, then the values of every outcome in the same order.
  task automatic read_choice(input logic [23:0] count, input logic [31:0] outcomes, inout int pc);
    logic [11:0] address [$];
    logic [31:0] mask [$];
    logic [31:0] seen [$];
    logic [31:0] data;
    logic [1:0] response;
    int matched;
    bit agree;

    for (int k = 0; k < int'(count); k++) begin
      address.push_back(script_mem[pc][75:64]);
      mask.push_back(script_mem[pc][31:0]);
      pc = pc + 1;
    end
    for (int k = 0; k < int'(count); k++) begin
      axi_read(address[k], data, response);
      seen.push_back(data);
      if (response != 2'd0)
        fail($sformatf("read of 0x%03h answered %0d", address[k], response));
    end

    matched = -1;
    for (int n = 0; n < int'(outcomes) && matched < 0; n++) begin
      agree = 1'b1;
      for (int k = 0; k < int'(count); k++) begin
        if (((script_mem[pc + n * int'(count) + k][63:32] ^ seen[k]) & mask[k]) != 0)
          agree = 1'b0;
      end
      if (agree)
        matched = n;
    end
    if (matched < 0) begin
      for (int k = 0; k < int'(count); k++)
        $display("0x%03h reads %08h, first outcome %08h", address[k], seen[k],
                 script_mem[pc + k][63:32] & mask[k]);
      fail($sformatf("%0d reads from 0x%03h on agree with none of %0d outcomes", count, address[0],
                     outcomes));
    end else begin
      $display("%0d reads from 0x%03h on agree with outcome %0d of %0d", count, address[0], matched,
               outcomes);
    end
    pc = pc + int'(outcomes) * int'(count);
  endtask

  // START
  // A run holds one case or several separated by commas, each after a chip reset.
  initial begin
    string name;

    period_ns = 13.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    name = "";
    for (int k = 0; k < test_name.len(); k++) begin
      if (test_name[k] == ",") begin
        case_names.push_back(name);
        name = "";
      end else begin
        name = {name, test_name.substr(k, k)};
      end
    end
    case_names.push_back(name);

    cyc = 0;
    t0 = 0;
    tcyc = 0;
    traffic_on = 1'b0;
    edge_check_on = 1'b0;
    watchdog_limit = 200000;
    errors = 0;
    failed_cases = "";
    traffic_total = 0;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 8;
    core_pin_next = 1'b0;
    half_pin_next = 1'b0;
    qtr_pin_next = 1'b0;
    core_pin_history = '0;
    half_pin_history = '0;
    qtr_pin_history = '0;
    for (int k = 0; k < 4; k++)
      pt_driven[k] = '0;
    port_time[0] = 0;
    port_time[1] = 0;
    pace_worst = 0;
    pace_spans = 0;
`ifdef GRACKLE_TB_EQ_PROBE
    half_count = 0;
    accept_time = 0;
    accept_backlog = 1'b0;
    input_worst = 0;
    input_intervals = 0;
`endif
    case_name = case_names[0];
    clear_bench();

    div_sync = 1'b0;
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    smp0_data = '0;
    smp0_valid = 1'b0;
    smp1_data = '0;
    smp1_valid = 1'b0;
    pt_in = '0;
    map_valid = 1'b0;
    map_data = '0;
    sym_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    clk_core = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
    join_none
  end

  // CHIP RESET, LOCK, THEN THE SCRIPT OF EACH CASE
  initial begin : run
    int pc;
    logic [127:0] op;
    string next_case;

    #1;
    while (case_names.size() > 0) begin
      next_case = case_names.pop_front();
      traffic_on = 1'b0;
      edge_check_on = 1'b0;
      core_pin_next = 1'b0;
      half_pin_next = 1'b0;
      qtr_pin_next = 1'b0;
      repeat (16)
        tick();
      case_name = next_case;
      clear_bench();
      load_case();
      core_pin_next = 1'b1;
      half_pin_next = 1'b1;
      qtr_pin_next = 1'b1;
      tick();
      wait_lock();
      repeat (8)
        tick();
      t0 = cyc - (cyc % 4);
      tcyc = cyc - t0;
      traffic_on = 1'b1;
      edge_check_on = 1'b1;

      pc = 0;
      op = script_mem[0];
      while (op[127:120] != OP_END && !case_abandoned) begin
        op = script_mem[pc];
        pc = pc + 1;
        case (op[127:120])
          OP_END: ;
          OP_RESET: reset_pins(op[119:96], op[95:64], op[63:32], pc);
          OP_READ_SEQUENCE: read_sequence(op[119:96], op[95:64], op[63:32], op[31:0], pc);
          OP_READ_CHOICE: read_choice(op[119:96], op[95:64], pc);
          default: execute(op);
        endcase
      end
      if (!case_abandoned) begin
        repeat (600)
          tick();
        if (!(channel_done(0) && channel_done(1)))
          fail("symbols missing at the end");
      end
      if (case_names.size() > 0)
        close_case();
    end
    finish_run();
  end

endmodule
