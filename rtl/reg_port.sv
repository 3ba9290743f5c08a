// Register file, preamble store, interrupt and average window behind the AXI4-Lite port.
module reg_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_rst_n,    // core domain reset, seen as data

  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [11:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              irq,

  output logic [1:0][11:0]  thresh,
  output logic [1:0][7:0]   min_count,
  output logic [1:0][31:0]  eq_cfg,
  output logic [1:0][15:0]  eq_scale,
  input  logic              pre_ch,
  input  logic [4:0]        pre_idx,
  output logic [7:0]        pre_code,
  output logic              avg_rd_req,
  output logic [8:0]        avg_rd_addr,
  input  logic              avg_rd_ack,
  input  logic [31:0]       avg_rd_data,

  input  logic              locked,
  input  logic              div_error,
  input  logic [1:0]        resp_valid,
  input  logic [1:0]        overflow,
  input  logic [1:0][7:0]   est_count,
  input  logic [1:0][7:0]   est_skip,
  input  logic [1:0][15:0]  upd_done_cnt,
  input  logic [1:0][15:0]  upd_skip_cnt,
  input  logic [1:0][31:0]  upd_cycles,
  input  logic [1:0][8:0]   notched,
  input  logic [7:0]        map_late,
  output logic              perf_clear,
  input  logic [31:0]       perf_blocks,
  input  logic [31:0]       perf_fcyc,
  input  logic [31:0]       perf_syms,
  input  logic [31:0]       perf_scyc
);

  // AXI4-LITE
  logic        wr_en;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic        rd_en;
  logic [11:0] rd_addr;
  logic        rd_done;
  logic [31:0] rd_data;
  logic        rd_error;

  axi_lite_slave u_axi (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_done       (rd_done),
    .rd_data       (rd_data),
    .rd_error      (rd_error)
  );

  // WRITE DECODE
  logic [31:0] byte_mask;
  logic        wr_global;
  logic        wr_channel;
  logic        wr_preamble;
  logic        wr_chan;

  assign byte_mask = {{8{wr_strb[3]}}, {8{wr_strb[2]}}, {8{wr_strb[1]}}, {8{wr_strb[0]}}};
  assign wr_global = wr_en && (wr_addr[11:8] == 4'h0);
  assign wr_channel = wr_en && (wr_addr[11:7] == 5'b00010);
  assign wr_preamble = wr_en && (wr_addr[11:8] == 4'h2);
  assign wr_chan = wr_addr[6];

  // CHANNEL REGISTERS
  // EQ_CFG keeps only its defined fields, so the other bits read 0.
  localparam logic [31:0] EQ_CFG_FIELDS = 32'h003f_7df3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        thresh[c] <= 12'h680;
        min_count[c] <= 8'h04;
        eq_cfg[c] <= 32'h0010_0ce0;
        eq_scale[c] <= 16'h0800;
      end
    end else if (wr_channel && wr_addr[5:2] == 4'd0) begin
      thresh[wr_chan] <= (thresh[wr_chan] & ~byte_mask[11:0]) | (wr_data[11:0] & byte_mask[11:0]);
    end else if (wr_channel && wr_strb[0] && wr_addr[5:2] == 4'd1) begin
      min_count[wr_chan] <= wr_data[7:0];
    end else if (wr_channel && wr_addr[5:2] == 4'd2) begin
      eq_cfg[wr_chan] <= ((eq_cfg[wr_chan] & ~byte_mask) | (wr_data & byte_mask)) & EQ_CFG_FIELDS;
    end else if (wr_channel && wr_addr[5:2] == 4'd3) begin
      eq_scale[wr_chan] <= (eq_scale[wr_chan] & ~byte_mask[15:0]) | (wr_data[15:0] & byte_mask[15:0]);
    end
  end

  // PREAMBLE STORE
  logic [7:0] preamble [2][32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        for (int n = 0; n < 32; n++) begin
          preamble[c][n] <= '0;
        end
      end
    end else if (wr_preamble && wr_strb[0]) begin
      preamble[wr_addr[7]][wr_addr[6:2]] <= wr_data[7:0];
    end
  end

  assign pre_code = preamble[pre_ch][pre_idx];

  // INTERRUPT
  // Core counters are compared with a copy taken every cycle. The copies have no reset, so
  // they track the counters through a clk_half reset and no event is seen on its release.
  logic [1:0][15:0] done_copy;
  logic [1:0][15:0] skip_copy;
  logic [1:0]       overflow_copy;
  logic [7:0]       late_copy;
  logic             div_error_copy;
  logic             core_rst_q;
  logic             core_events;
  logic [7:0]       irq_event;
  logic [7:0]       irq_status;
  logic [7:0]       irq_status_next;
  logic [7:0]       irq_enable;
  logic [7:0]       irq_enable_next;

  always_ff @(posedge clk) begin
    done_copy <= upd_done_cnt;
    skip_copy <= upd_skip_cnt;
    overflow_copy <= overflow;
    late_copy <= map_late;
    div_error_copy <= div_error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_q <= 1'b0;
    end else begin
      core_rst_q <= core_rst_n;
    end
  end

  // No core event counts while the core is in reset or in the cycle after
  assign core_events = core_rst_n & core_rst_q;

  always_comb begin
    irq_event = '0;
    for (int c = 0; c < 2; c++) begin
      irq_event[c] = core_events && (upd_done_cnt[c] != done_copy[c]);
      irq_event[2 + c] = core_events && (upd_skip_cnt[c] != skip_copy[c]);
      irq_event[4 + c] = core_events && overflow[c] && !overflow_copy[c];
    end
    irq_event[6] = div_error && !div_error_copy;
    irq_event[7] = core_events && (map_late != late_copy);
  end

  // A new event wins over a W1C clear of the same bit
  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (wr_global && wr_strb[0] && wr_addr[7:2] == 6'd2) begin
      irq_status_next = irq_status & ~wr_data[7:0];
    end
    if (wr_global && wr_strb[0] && wr_addr[7:2] == 6'd3) begin
      irq_enable_next = wr_data[7:0];
    end
    irq_status_next = irq_status_next | irq_event;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // PERFORMANCE CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_clear <= 1'b0;
    end else begin
      perf_clear <= wr_global && wr_strb[0] && wr_data[0] && wr_addr[7:2] == 6'd4;
    end
  end

  // READ MUX
  logic [31:0] global_word;
  logic [31:0] channel_word;
  logic [31:0] preamble_word;
  logic        rd_chan;

  assign rd_chan = rd_addr[6];

  always_comb begin
    case (rd_addr[7:2])
      6'd0: global_word = 32'h4749_4552;
      6'd1: global_word = {26'd0, overflow, resp_valid, div_error, locked};
      6'd2: global_word = {24'd0, irq_status};
      6'd3: global_word = {24'd0, irq_enable};
      6'd5: global_word = perf_blocks;
      6'd6: global_word = perf_fcyc;
      6'd7: global_word = perf_syms;
      6'd8: global_word = perf_scyc;
      6'd9: global_word = {24'd0, map_late};
      default: global_word = '0;
    endcase
  end

  always_comb begin
    case (rd_addr[5:2])
      4'd0: channel_word = {20'd0, thresh[rd_chan]};
      4'd1: channel_word = {24'd0, min_count[rd_chan]};
      4'd2: channel_word = eq_cfg[rd_chan];
      4'd3: channel_word = {16'd0, eq_scale[rd_chan]};
      4'd4: channel_word = {16'd0, est_skip[rd_chan], est_count[rd_chan]};
      4'd5: channel_word = {upd_skip_cnt[rd_chan], upd_done_cnt[rd_chan]};
      4'd6: channel_word = upd_cycles[rd_chan];
      4'd7: channel_word = {23'd0, notched[rd_chan]};
      default: channel_word = '0;
    endcase
  end

  assign preamble_word = {24'd0, preamble[rd_addr[7]][rd_addr[6:2]]};

  // AVERAGE WINDOW
  // Four-phase handshake with the estimator. The request rises only once the previous
  // acknowledge has fallen, which also covers a handshake cut short by a clk_half reset.
  logic avg_read;
  logic avg_start;
  logic avg_busy;
  logic avg_answer;

  assign avg_read = rd_addr[11];
  assign avg_start = rd_en && avg_read && core_rst_n;
  assign avg_answer = avg_busy && avg_rd_req && avg_rd_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_busy <= 1'b0;
      avg_rd_req <= 1'b0;
    end else if (avg_start) begin
      avg_busy <= 1'b1;
    end else if (avg_busy && (!core_rst_n || avg_answer)) begin
      avg_busy <= 1'b0;
      avg_rd_req <= 1'b0;
    end else if (avg_busy && !avg_rd_ack) begin
      avg_rd_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (avg_start) begin
      avg_rd_addr <= rd_addr[10:2];
    end
  end

  // READ RESPONSE
  // Register reads answer in their first cycle. A window read answers with the held data
  // in the acknowledge cycle, or with SLVERR and 0 while the core is in reset.
  always_comb begin
    rd_done = 1'b0;
    rd_data = '0;
    rd_error = 1'b0;
    if (!avg_read) begin
      rd_done = rd_en;
      case (rd_addr[11:8])
        4'h0: rd_data = global_word;
        4'h1: rd_data = rd_addr[7] ? 32'd0 : channel_word;
        4'h2: rd_data = preamble_word;
        default: rd_data = '0;
      endcase
    end else if ((rd_en || avg_busy) && !core_rst_n) begin
      rd_done = 1'b1;
      rd_error = 1'b1;
    end else if (avg_answer) begin
      rd_done = 1'b1;
      rd_data = avg_rd_data;
    end
  end

endmodule
