// Two-channel frequency-domain ingress-excision receiver with a payload pass-through.
module grackle_ier
  import grackle_pkg::*;
(
  input  logic               clk_core,
  input  logic               div_sync,
  input  logic               rst_core_n,
  input  logic               rst_half_n,
  input  logic               rst_qtr_n,

  input  logic [31:0]        smp0_data,
  input  logic               smp0_valid,
  input  logic [31:0]        smp1_data,
  input  logic               smp1_valid,

  input  logic [143:0]       pt_in,
  output logic [143:0]       pt_out,

  input  logic               map_valid,
  output logic               map_ready,
  input  logic [MAP_W-1:0]   map_data,

  output logic               sym_valid,
  input  logic               sym_ready,
  output logic [SYM_W-1:0]   sym_data,

  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  output logic [1:0]         s_axi_bresp,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  input  logic [11:0]        s_axi_araddr,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic               irq,

  input  logic               scan_clk,
  input  logic               scan_mode,
  input  logic               scan_en,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  // CLOCKS AND RESETS
  logic core_clk;
  logic half_clk;
  logic qtr_clk;
  logic core_rst_n;
  logic half_rst_n;
  logic qtr_rst_n;
  logic locked;
  logic div_error;

  clock_reset u_clock_reset (
    .clk_core_pin   (clk_core),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .div_sync       (div_sync),
    .rst_core_pin_n (rst_core_n),
    .rst_half_pin_n (rst_half_n),
    .rst_qtr_pin_n  (rst_qtr_n),
    .core_clk       (core_clk),
    .half_clk       (half_clk),
    .qtr_clk        (qtr_clk),
    .core_rst_n     (core_rst_n),
    .half_rst_n     (half_rst_n),
    .qtr_rst_n      (qtr_rst_n),
    .locked         (locked),
    .div_error      (div_error)
  );

  // Chains are stitched after placement; until then the outputs are held low.
  assign scan_out = 8'h00;

  // PASS-THROUGH
  payload_pipe u_payload_pipe (
    .clk    (core_clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // UNIT NETS
  logic [1:0]        in_rd_en;
  logic [1:0][8:0]   in_rd_addr;
  logic [1:0][31:0]  in_rd_data;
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
  logic [1:0]        eblk_lost;
  logic [1:0]        gap_end;
  logic [1:0]        upd_resolved;
  logic [1:0]        win_valid;
  logic [1:0]        win_gap;
  logic [1:0][15:0]  win_start;
  logic [1:0][15:0]  win_len;
  logic [1:0]        win_pop;
  logic [1:0]        overflow;
  logic [1:0][7:0]   est_skip;
  logic [7:0]        map_late;

  logic              eng_adv;
  logic              eng_out_valid;
  logic [2:0]        eng_out_type;
  logic              eng_out_ch;
  logic [7:0]        eng_out_pos;
  logic [31:0]       eng_out_data;
  logic [7:0]        eng_out_m;
  logic              eng_out_close;
  logic [15:0]       eng_out_first;
  logic              spec_rd_en;
  logic [7:0]        spec_rd_k;
  logic [31:0]       spec_rd_data;
  logic              ola_stall;
  logic [1:0]        e_pending;
  logic [1:0]        gap_lead;
  logic [1:0]        fclose_done;
  logic              nd_pass_req;
  logic [2:0]        nd_pass_type;
  logic              nd_pass_ch;
  logic              nd_pass_start;
  logic              nd_src_valid;
  logic [31:0]       nd_src_data;
  logic              nd_src_take;

  logic              resp_wr_en;
  logic [8:0]        resp_wr_addr;
  logic [31:0]       resp_wr_data;
  logic [1:0]        resp_valid;
  logic [1:0]        resp_shown;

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
  logic [1:0][7:0]   est_count;
  logic [1:0][15:0]  upd_done_cnt;
  logic [1:0][15:0]  upd_skip_cnt;
  logic [1:0][31:0]  upd_cycles;
  logic [1:0][8:0]   notched;
  logic              perf_clear;
  logic [31:0]       perf_blocks;
  logic [31:0]       perf_fcyc;
  logic [31:0]       perf_syms;
  logic [31:0]       perf_scyc;

  logic              eqf_w_valid;
  logic              eqf_w_ready;
  logic [EQIN_W-1:0] eqf_w_data;
  logic              eqf_r_valid;
  logic              eqf_r_ready;
  logic [EQIN_W-1:0] eqf_r_data;
  logic              symf_w_valid;
  logic              symf_w_ready;
  logic [SYM_W-1:0]  symf_w_data;
  logic              symf_r_valid;
  logic              symf_r_ready;
  logic [SYM_W-1:0]  symf_r_data;

  // SAMPLE FRAMER
  sample_framer u_sample_framer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .qclk         (qtr_clk),
    .qrst_n       (qtr_rst_n),
    .smp0_data    (smp0_data),
    .smp0_valid   (smp0_valid),
    .smp1_data    (smp1_data),
    .smp1_valid   (smp1_valid),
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

  // FFT ENGINE AND SCHEDULER
  fft_engine u_fft_engine (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fblk_valid    (fblk_valid),
    .fblk_addr     (fblk_addr),
    .fblk_count    (fblk_count),
    .fblk_close    (fblk_close),
    .fblk_first    (fblk_first),
    .fblk_take     (fblk_take),
    .fblk_done     (fblk_done),
    .eblk_valid    (eblk_valid),
    .eblk_addr     (eblk_addr),
    .eblk_take     (eblk_take),
    .eblk_done     (eblk_done),
    .in_rd_en      (in_rd_en),
    .in_rd_addr    (in_rd_addr),
    .in_rd_data    (in_rd_data),
    .spec_rd_en    (spec_rd_en),
    .spec_rd_k     (spec_rd_k),
    .spec_rd_data  (spec_rd_data),
    .ola_stall     (ola_stall),
    .nd_pass_req   (nd_pass_req),
    .nd_pass_type  (nd_pass_type),
    .nd_pass_ch    (nd_pass_ch),
    .nd_pass_start (nd_pass_start),
    .nd_src_valid  (nd_src_valid),
    .nd_src_data   (nd_src_data),
    .nd_src_take   (nd_src_take),
    .e_pending     (e_pending),
    .fclose_done   (fclose_done),
    .gap_lead      (gap_lead),
    .eng_adv       (eng_adv),
    .eng_out_valid (eng_out_valid),
    .eng_out_type  (eng_out_type),
    .eng_out_ch    (eng_out_ch),
    .eng_out_pos   (eng_out_pos),
    .eng_out_data  (eng_out_data),
    .eng_out_m     (eng_out_m),
    .eng_out_close (eng_out_close),
    .eng_out_first (eng_out_first),
    .perf_clear    (perf_clear),
    .perf_blocks   (perf_blocks),
    .perf_fcyc     (perf_fcyc)
  );

  // WEIGHTING AND OVERLAP-ADD
  weight_ola u_weight_ola (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .eng_adv       (eng_adv),
    .eng_out_valid (eng_out_valid),
    .eng_out_type  (eng_out_type),
    .eng_out_ch    (eng_out_ch),
    .eng_out_pos   (eng_out_pos),
    .eng_out_data  (eng_out_data),
    .eng_out_m     (eng_out_m),
    .eng_out_close (eng_out_close),
    .eng_out_first (eng_out_first),
    .spec_rd_en    (spec_rd_en),
    .spec_rd_k     (spec_rd_k),
    .spec_rd_data  (spec_rd_data),
    .ola_stall     (ola_stall),
    .resp_wr_en    (resp_wr_en),
    .resp_wr_addr  (resp_wr_addr),
    .resp_wr_data  (resp_wr_data),
    .resp_valid    (resp_valid),
    .win_valid     (win_valid),
    .win_gap       (win_gap),
    .win_start     (win_start),
    .win_len       (win_len),
    .win_pop       (win_pop),
    .eqf_valid     (eqf_w_valid),
    .eqf_ready     (eqf_w_ready),
    .eqf_data      (eqf_w_data)
  );

  // SPECTRAL ESTIMATOR AND NOTCH DESIGNER
  spectral_estimator u_spectral_estimator (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .eng_adv       (eng_adv),
    .eng_out_valid (eng_out_valid),
    .eng_out_type  (eng_out_type),
    .eng_out_ch    (eng_out_ch),
    .eng_out_pos   (eng_out_pos),
    .eng_out_data  (eng_out_data),
    .nd_pass_req   (nd_pass_req),
    .nd_pass_type  (nd_pass_type),
    .nd_pass_ch    (nd_pass_ch),
    .nd_pass_start (nd_pass_start),
    .nd_src_valid  (nd_src_valid),
    .nd_src_data   (nd_src_data),
    .nd_src_take   (nd_src_take),
    .gap_end       (gap_end),
    .e_pending     (e_pending),
    .fclose_done   (fclose_done),
    .eblk_lost     (eblk_lost),
    .upd_resolved  (upd_resolved),
    .gap_lead      (gap_lead),
    .resp_wr_en    (resp_wr_en),
    .resp_wr_addr  (resp_wr_addr),
    .resp_wr_data  (resp_wr_data),
    .resp_valid    (resp_valid),
    .resp_shown    (resp_shown),
    .thresh        (thresh),
    .min_count     (min_count),
    .avg_rd_req    (avg_rd_req),
    .avg_rd_addr   (avg_rd_addr),
    .avg_rd_ack    (avg_rd_ack),
    .avg_rd_data   (avg_rd_data),
    .est_count     (est_count),
    .upd_done_cnt  (upd_done_cnt),
    .upd_skip_cnt  (upd_skip_cnt),
    .upd_cycles    (upd_cycles),
    .notched       (notched)
  );

  // CORE TO EQUALIZER
  xfer_fifo #(.W(EQIN_W), .DEPTH(4)) u_sample_fifo (
    .wclk         (core_clk),
    .wrst_n       (core_rst_n),
    .w_peer_rst_n (half_rst_n),
    .w_valid      (eqf_w_valid),
    .w_ready      (eqf_w_ready),
    .w_data       (eqf_w_data),
    .rclk         (half_clk),
    .rrst_n       (half_rst_n),
    .r_peer_rst_n (core_rst_n),
    .r_valid      (eqf_r_valid),
    .r_ready      (eqf_r_ready),
    .r_data       (eqf_r_data)
  );

  // EQUALIZER AND SYMBOL PORT
  dfe u_dfe (
    .hclk         (half_clk),
    .hrst_n       (half_rst_n),
    .qclk         (qtr_clk),
    .qrst_n       (qtr_rst_n),
    .scan_en      (scan_en),
    .eqf_valid    (eqf_r_valid),
    .eqf_ready    (eqf_r_ready),
    .eqf_data     (eqf_r_data),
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
    .wclk         (half_clk),
    .wrst_n       (half_rst_n),
    .w_peer_rst_n (qtr_rst_n),
    .w_valid      (symf_w_valid),
    .w_ready      (symf_w_ready),
    .w_data       (symf_w_data),
    .rclk         (qtr_clk),
    .rrst_n       (qtr_rst_n),
    .r_peer_rst_n (half_rst_n),
    .r_valid      (symf_r_valid),
    .r_ready      (symf_r_ready),
    .r_data       (symf_r_data)
  );

  // REGISTER PORT
  reg_port u_reg_port (
    .clk           (half_clk),
    .rst_n         (half_rst_n),
    .core_rst_n    (core_rst_n),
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
    .resp_valid    (resp_shown),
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

endmodule
