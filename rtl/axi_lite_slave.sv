// AXI4-Lite slave that serves one write and one read at a time, writes first.
module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        wr_en,         // one cycle, with address, data and strobes
  output logic [11:0] wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  output logic        rd_en,         // one cycle, rd_addr holds until rd_done
  output logic [11:0] rd_addr,
  input  logic        rd_done,       // may come in the rd_en cycle or later
  input  logic [31:0] rd_data,
  input  logic        rd_error
);

  // WRITE ADDRESS AND DATA
  logic aw_full;
  logic w_full;
  logic aw_take;
  logic w_take;
  logic b_room;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign wr_en = aw_full && w_full && b_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      aw_full <= aw_take || (aw_full && !wr_en);
      w_full <= w_take || (w_full && !wr_en);
      s_axi_awready <= !(aw_take || (aw_full && !wr_en));
      s_axi_wready <= !(w_take || (w_full && !wr_en));
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      wr_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      wr_data <= s_axi_wdata;
      wr_strb <= s_axi_wstrb;
    end
  end

  // WRITE RESPONSE
  logic [1:0] b_unused;

  response_stage #(.W(2)) u_b_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (wr_en),
    .push_data (2'b00),
    .room      (b_room),
    .out_valid (s_axi_bvalid),
    .out_ready (s_axi_bready),
    .out_data  (b_unused)
  );

  assign s_axi_bresp = b_unused;

  // READ ADDRESS
  // A read starts only when no complete write waits, so a write and a read that meet go write first.
  logic ar_full;
  logic ar_take;
  logic rd_busy;
  logic r_room;

  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign rd_en = ar_full && !rd_busy && r_room && !(aw_full && w_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_full <= 1'b0;
      s_axi_arready <= 1'b0;
      rd_busy <= 1'b0;
    end else begin
      ar_full <= ar_take || (ar_full && !rd_done);
      s_axi_arready <= !(ar_take || (ar_full && !rd_done));
      rd_busy <= (rd_en || rd_busy) && !rd_done;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      rd_addr <= s_axi_araddr;
    end
  end

  // READ RESPONSE
  logic [33:0] r_word;

  response_stage #(.W(34)) u_r_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rd_done),
    .push_data ({rd_error, 1'b0, rd_data}),
    .room      (r_room),
    .out_valid (s_axi_rvalid),
    .out_ready (s_axi_rready),
    .out_data  (r_word)
  );

  assign s_axi_rdata = r_word[31:0];
  assign s_axi_rresp = r_word[33:32];

endmodule
