.. Written by scripts/crossing_report.tcl (make crossings, run by make timing-reports, run timing_r_eco4) on variant r_eco_eco_eco_eco, routed database 6_final.odb, with the parasitics of signoff_r_eco4_par (signoff run --only parasitics, SPEF at ss and ff), an extraction of the same database as the recorded run signoff_r_eco4_rec

Clock crossings in func mode
============================

Design ``/work/main/build/flow/results/sky130hd/grackle_ier/r_eco_eco_eco_eco/6_final.odb``, constraints ``constraints/func.sdc``, clocks propagated (widest register clock net 19 sinks, 2506 tree buffers).
The SRAMs are timed with their typical view ``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib``, ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib`` at every corner.

- ss_100C_1v60: ``sky130_fd_sc_hd__ss_100C_1v60.lib``, parasitics extracted (build/signoff_r_eco4_par/parasitics/ss_100C_1v60.spef)
- ff_n40C_1v95: ``sky130_fd_sc_hd__ff_n40C_1v95.lib``, parasitics extracted (build/signoff_r_eco4_par/parasitics/ff_n40C_1v95.spef)

================  ================  =========  ==================  =================  ==================  =================
Launch            Capture           Endpoints  Setup ss_100C_1v60  Hold ss_100C_1v60  Setup ff_n40C_1v95  Hold ff_n40C_1v95
================  ================  =========  ==================  =================  ==================  =================
clk_core          clk_core          20254      0.151               0.447              4.634 *             0.073
clk_core          clk_half          541        1.166               3.562              4.855               1.218
clk_core          clk_qtr           142        2.947               3.300              8.856               1.195
clk_half          clk_core          250        4.926               1.606              10.421              0.410
clk_half          clk_half          11160      1.352               0.532              11.959              0.101
clk_half          clk_qtr           114        9.748               3.683              11.074              1.172
clk_qtr           clk_core          534        1.531               1.703              9.642               0.398
clk_qtr           clk_half          259        13.677              4.833              22.011              1.546
clk_qtr           clk_qtr           622        40.358              0.768              47.918              0.179
clk_core inputs   clk_core          217        1.410               0.916              4.701               0.251
clk_core          clk_core outputs  149        3.102               0.913              5.184               0.297
clk_half inputs   clk_half          166        9.520               1.012              12.461              0.327
clk_half          clk_half outputs  39         11.162              1.166              13.012              0.368
clk_qtr inputs    clk_qtr           179        23.538              0.666              26.325              0.140
clk_qtr           clk_qtr outputs   38         25.770              1.154              27.056              0.365
unclocked inputs  clk_core          6          2.422               --                 4.264               --
unclocked inputs  clk_half          3          2.241               --                 4.162               --
clk_core inputs   clk_half          2          2.018               1.800              4.475               0.666
unclocked inputs  clk_qtr           3          3.551               --                 4.575               --
clk_half          clk_core outputs  2          3.106               2.372              5.245               0.699
clk_qtr           clk_core outputs  1          2.099               3.475              4.950               1.073
================  ================  =========  ==================  =================  ==================  =================

Slack is in ns. Setup covers setup, recovery, clock-gating and output checks, hold their early twins.
An endpoint is counted once for each class that reaches it.
A figure marked * rests on a path that starts or ends at an SRAM, so it is an estimate.

Worst paths
-----------

================  ================  ==================  ======  ============  ===================================================================================================================================
Launch            Capture           Check               Slack   Kind          Path
================  ================  ==================  ======  ============  ===================================================================================================================================
clk_core          clk_core          setup ss_100C_1v60  0.151   setup         ``u_spectral_estimator/block_words[15]$_DFFE_PN0P_/Q`` to ``u_spectral_estimator/block_mean[55]$_DFFE_PP_/D``
clk_core          clk_core          hold ff_n40C_1v95   0.073   hold          ``u_fft_engine/u_pipeline.u_bf1i/delay_line[575]$_DFF_P_/Q`` to ``u_fft_engine/u_pipeline.u_bf1i/delay_line[543]$_DFF_P_/D``
clk_core          clk_half          setup ss_100C_1v60  1.166   setup         ``u_spectral_estimator/u_notch_designer/upd_done_cnt[21]$_DFFE_PN0P_/Q`` to ``u_reg_port/u_axi/u_r_stage.slot1[5]$_DFFE_PP_/D``
clk_core          clk_half          hold ff_n40C_1v95   1.218   hold          ``u_fft_engine/perf_blocks[29]$_DFFE_PN0P_/Q`` to ``u_reg_port/u_axi/u_r_stage.slot1[29]$_DFFE_PP_/D``
clk_core          clk_qtr           setup ss_100C_1v60  2.947   setup         ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/Q`` to ``u_sample_framer/u_map_port.out_data[23]$_DFFE_PP_/D``
clk_core          clk_qtr           hold ff_n40C_1v95   1.195   hold          ``u_sample_framer/u_map_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_sample_framer/u_map_port.map_ready$_DFF_PN0_/D``
clk_half          clk_core          setup ss_100C_1v60  4.926   setup         ``u_reg_port/avg_rd_addr[8]$_DFFE_PP_/Q`` to ``u_spectral_estimator/window_wait1$_DFF_PN0_/D``
clk_half          clk_core          hold ff_n40C_1v95   0.410   hold          ``u_sample_fifo/rptr[1]$_DFFE_PN0P_/Q`` to ``u_sample_fifo/wptr[2]$_DFFE_PN0P_/D``
clk_half          clk_half          setup ss_100C_1v60  1.352   setup         ``u_dfe/g_tap[2].u_tap/product_re[25]$_DFF_P_/Q`` to ``u_dfe/u_feedback/value_re[27]$_DFF_P_/D``
clk_half          clk_half          hold ff_n40C_1v95   0.101   hold          ``u_dfe/u_feedback/coef_im[125]$_SDFF_PP0_/Q`` to ``u_dfe/u_feedback/coef_re[87]$_SDFF_PP0_/SCD``
clk_half          clk_qtr           setup ss_100C_1v60  9.748   setup         ``scan_lockup_7_1389/Q`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/SCD``
clk_half          clk_qtr           hold ff_n40C_1v95   1.172   hold          ``u_symbol_fifo/store[120]$_DFFE_PP_/Q`` to ``u_dfe/u_sym_port.spare_data[12]$_DFFE_PP_/D``
clk_qtr           clk_core          setup ss_100C_1v60  1.531   setup         ``u_sample_framer/u_map_fifo/store[18]$_DFFE_PP_/Q`` to ``u_sample_framer/g_channel[0].u_channel/u_gap_queue/slot[94]$_DFFE_PP_/D``
clk_qtr           clk_core          hold ff_n40C_1v95   0.398   hold          ``u_sample_framer/u_map_fifo/store[54]$_DFFE_PP_/Q`` to ``u_sample_framer/g_channel[0].u_channel/u_win_queue/slot[18]$_DFFE_PP_/D``
clk_qtr           clk_half          setup ss_100C_1v60  13.677  setup         ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_dfe/symf_w_data[5]$_DFFE_PP_/D``
clk_qtr           clk_half          hold ff_n40C_1v95   1.546   hold          ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_symbol_fifo/wptr[2]$_DFFE_PN0P_/D``
clk_qtr           clk_qtr           setup ss_100C_1v60  40.358  setup         ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_dfe/u_sym_port.spare_data[14]$_DFFE_PP_/DE``
clk_qtr           clk_qtr           hold ff_n40C_1v95   0.179   hold          ``u_sample_framer/u_map_fifo/store[7]$_DFFE_PP_/Q`` to ``u_sample_framer/u_map_fifo/store[36]$_DFFE_PP_/SCD``
clk_core inputs   clk_core          setup ss_100C_1v60  1.410   setup         ``div_sync`` to ``u_clock_reset.div_sync_q$_DFF_P_/D``
clk_core inputs   clk_core          hold ff_n40C_1v95   0.251   hold          ``smp0_data[15]`` to ``u_sample_framer/smp_data_q[15]$_DFF_P_/D``
clk_core          clk_core outputs  setup ss_100C_1v60  3.102   output setup  ``u_payload_pipe/pt_out[39]$_DFF_P_/Q`` to ``pt_out[39]``
clk_core          clk_core outputs  hold ff_n40C_1v95   0.297   output hold   ``u_payload_pipe/pt_out[123]$_DFF_P_/Q`` to ``pt_out[123]``
clk_half inputs   clk_half          setup ss_100C_1v60  9.520   setup         ``s_axi_rready`` to ``u_reg_port/u_axi/u_r_stage.slot1[28]$_DFFE_PP_/DE``
clk_half inputs   clk_half          hold ff_n40C_1v95   0.327   hold          ``s_axi_arvalid`` to ``u_reg_port/u_axi/ar_full$_DFF_PN0_/D``
clk_half          clk_half outputs  setup ss_100C_1v60  11.162  output setup  ``u_reg_port/u_axi/u_r_stage.out_data[5]$_DFFE_PP_/Q`` to ``s_axi_rdata[5]``
clk_half          clk_half outputs  hold ff_n40C_1v95   0.368   output hold   ``u_reg_port/u_axi/u_r_stage.out_data[7]$_DFFE_PP_/Q`` to ``s_axi_rdata[7]``
clk_qtr inputs    clk_qtr           setup ss_100C_1v60  23.538  setup         ``sym_ready`` to ``u_dfe/u_sym_port.spare_data[14]$_DFFE_PP_/DE``
clk_qtr inputs    clk_qtr           hold ff_n40C_1v95   0.140   hold          ``map_data[1]`` to ``u_sample_framer/u_map_port.slot1[1]$_DFFE_PP_/D``
clk_qtr           clk_qtr outputs   setup ss_100C_1v60  25.770  output setup  ``u_sample_framer/u_map_port.map_ready$_DFF_PN0_/Q`` to ``map_ready``
clk_qtr           clk_qtr outputs   hold ff_n40C_1v95   0.365   output hold   ``u_dfe/u_sym_port.sym_data[33]$_DFFE_PP_/Q`` to ``sym_data[33]``
unclocked inputs  clk_core          setup ss_100C_1v60  2.422   setup         ``rst_core_n`` to ``u_clock_reset.u_lock_sync.stage1$_DFF_PN0_/D``
unclocked inputs  clk_half          setup ss_100C_1v60  2.241   setup         ``rst_half_n`` to ``u_clock_reset.u_half_sync.stage1$_DFF_PN0_/D``
clk_core inputs   clk_half          setup ss_100C_1v60  2.018   setup         ``scan_in[7]`` to ``u_dfe/g_tap[1].u_tap/coef_re[14]$_SDFF_PP1_/SCD``
clk_core inputs   clk_half          hold ff_n40C_1v95   0.666   hold          ``scan_in[6]`` to ``u_dfe/g_tap[0].u_tap/code_re[22]$_DFF_P_/SCD``
unclocked inputs  clk_qtr           setup ss_100C_1v60  3.551   setup         ``rst_qtr_n`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/D``
clk_half          clk_core outputs  setup ss_100C_1v60  3.106   output setup  ``u_dfe/g_tap[1].u_tap/weight_re[2]$_DFF_P_/Q`` to ``scan_out[6]``
clk_half          clk_core outputs  hold ff_n40C_1v95   0.699   output hold   ``u_dfe/pair_late[14]$_DFFE_PP_/Q`` to ``scan_out[5]``
clk_qtr           clk_core outputs  setup ss_100C_1v60  2.099   output setup  ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``scan_out[7]``
clk_qtr           clk_core outputs  hold ff_n40C_1v95   1.073   output hold   ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``scan_out[7]``
================  ================  ==================  ======  ============  ===================================================================================================================================

Exceptions
----------

=======================  ==============  =======  ================================================================================================================================================================
Where                    Command         Applied  Reason
=======================  ==============  =======  ================================================================================================================================================================
constraints/func.sdc:58  set_max_delay   1        The reset pins are asynchronous to every clock. Each is bounded from the pin to the synchronizers and to the chip-level clear, whatever the clock arrival there.
constraints/func.sdc:60  set_false_path  1        Hold is not checked from an asynchronous pin, since no clock launches it.
=======================  ==============  =======  ================================================================================================================================================================

Applied counts the calls that the timer saw in this session; 0 marks a command that did not run.

Result
------

PASS: every class is timed, no slack is negative and every exception has a written reason.
