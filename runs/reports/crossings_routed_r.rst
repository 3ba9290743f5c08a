.. Written by scripts/crossing_report.tcl (make crossings, run by make timing-reports) on variant r, routed database 6_final.odb, with the parasitics of sign-off run signoff_r (SPEF at ss and ff), the same extraction of the same database as signoff_r_route

Clock crossings in func mode
============================

Design ``/work/main/build/flow/results/sky130hd/grackle_ier/r/6_final.odb``, constraints ``constraints/func.sdc``, clocks propagated (widest register clock net 19 sinks, 2510 tree buffers).
The SRAMs are timed with their typical view ``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib``, ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib`` at every corner.

- ss_100C_1v60: ``sky130_fd_sc_hd__ss_100C_1v60.lib``, parasitics extracted (build/signoff_r/parasitics/ss_100C_1v60.spef)
- ff_n40C_1v95: ``sky130_fd_sc_hd__ff_n40C_1v95.lib``, parasitics extracted (build/signoff_r/parasitics/ff_n40C_1v95.spef)

================  ================  =========  ==================  =================  ==================  =================
Launch            Capture           Endpoints  Setup ss_100C_1v60  Hold ss_100C_1v60  Setup ff_n40C_1v95  Hold ff_n40C_1v95
================  ================  =========  ==================  =================  ==================  =================
clk_core          clk_core          20254      -0.160              0.312              4.641 *             0.075
clk_core          clk_half          541        0.989               2.128              4.875               0.632
clk_core          clk_qtr           142        2.331               3.298              8.640               1.193
clk_half          clk_core          250        5.507               1.182              10.615              0.218
clk_half          clk_half          11160      1.373               0.410              11.955              0.110
clk_half          clk_qtr           114        9.741               3.543              11.071              1.076
clk_qtr           clk_core          534        2.120               1.339              9.875               0.261
clk_qtr           clk_half          259        14.147              4.315              22.176              1.369
clk_qtr           clk_qtr           622        40.338              0.783              47.914              0.184
clk_core inputs   clk_core          217        1.781               0.996              4.747               0.278
clk_core          clk_core outputs  149        3.385               0.965              5.169               0.284
clk_half inputs   clk_half          166        9.826               0.711              12.568              0.201
clk_half          clk_half outputs  39         11.504              1.415              13.089              0.459
clk_qtr inputs    clk_qtr           179        23.526              0.672              26.323              0.140
clk_qtr           clk_qtr outputs   38         25.769              1.155              27.056              0.366
unclocked inputs  clk_core          6          2.414               --                 4.262               --
unclocked inputs  clk_half          3          2.230               --                 4.159               --
clk_core inputs   clk_half          2          1.902               1.893              4.435               0.698
unclocked inputs  clk_qtr           3          3.556               --                 4.576               --
clk_half          clk_core outputs  2          3.527               2.229              5.347               0.659
clk_qtr           clk_core outputs  1          2.220               3.365              4.992               1.035
================  ================  =========  ==================  =================  ==================  =================

Slack is in ns. Setup covers setup, recovery, clock-gating and output checks, hold their early twins.
An endpoint is counted once for each class that reaches it.
A figure marked * rests on a path that starts or ends at an SRAM, so it is an estimate.

Worst paths
-----------

================  ================  ==================  ======  ============  ==================================================================================================================================
Launch            Capture           Check               Slack   Kind          Path
================  ================  ==================  ======  ============  ==================================================================================================================================
clk_core          clk_core          setup ss_100C_1v60  -0.160  setup         ``u_spectral_estimator/s3_square_b[8]$_DFF_P_/Q`` to ``u_spectral_estimator/s4_data[27]$_DFF_P_/D``
clk_core          clk_core          hold ff_n40C_1v95   0.075   hold          ``u_fft_engine/u_pipeline.u_bf3i/delayed[26]$_DFF_P_/Q`` to ``u_fft_engine/u_pipeline.u_bf3i/out_data[20]$_DFF_P_/SCD``
clk_core          clk_half          setup ss_100C_1v60  0.989   setup         ``u_spectral_estimator/u_notch_designer/upd_done_cnt[10]$_DFFE_PN0P_/Q`` to ``u_reg_port/irq$_DFF_PN0_/D``
clk_core          clk_half          hold ff_n40C_1v95   0.632   hold          ``u_spectral_estimator/u_notch_designer/notched[1]$_DFFE_PN0P_/Q`` to ``u_reg_port/u_axi/u_r_stage.slot1[1]$_DFFE_PP_/D``
clk_core          clk_qtr           setup ss_100C_1v60  2.331   setup         ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/Q`` to ``u_sample_framer/u_map_port.out_data[23]$_DFFE_PP_/D``
clk_core          clk_qtr           hold ff_n40C_1v95   1.193   hold          ``u_sample_framer/u_map_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_sample_framer/u_map_port.map_ready$_DFF_PN0_/D``
clk_half          clk_core          setup ss_100C_1v60  5.507   setup         ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/Q`` to ``u_sample_fifo/store[16]$_DFFE_PP_/DE``
clk_half          clk_core          hold ff_n40C_1v95   0.218   hold          ``u_reg_port/thresh[5]$_DFFE_PN0P_/Q`` to ``u_spectral_estimator/u_notch_designer/threshold[5]$_DFFE_PP_/D``
clk_half          clk_half          setup ss_100C_1v60  1.373   setup         ``u_dfe/g_tap[2].u_tap/product_re[25]$_DFF_P_/Q`` to ``u_dfe/u_feedback/value_re[27]$_DFF_P_/D``
clk_half          clk_half          hold ff_n40C_1v95   0.110   hold          ``u_dfe/g_tap[1].u_tap/product_im[27]$_DFF_P_/Q`` to ``u_dfe/g_tap[1].u_tap/weight_im[15]$_DFF_P_/SCD``
clk_half          clk_qtr           setup ss_100C_1v60  9.741   setup         ``scan_lockup_7_1389/Q`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/SCD``
clk_half          clk_qtr           hold ff_n40C_1v95   1.076   hold          ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/Q`` to ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/D``
clk_qtr           clk_core          setup ss_100C_1v60  2.120   setup         ``u_sample_framer/u_map_fifo/store[10]$_DFFE_PP_/Q`` to ``u_sample_framer/map_late[6]$_DFFE_PN0P_/D``
clk_qtr           clk_core          hold ff_n40C_1v95   0.261   hold          ``u_sample_framer/u_map_fifo/store[45]$_DFFE_PP_/Q`` to ``u_sample_framer/g_channel[0].u_channel/u_gap_queue/slot[9]$_DFFE_PP_/D``
clk_qtr           clk_half          setup ss_100C_1v60  14.147  setup         ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_dfe/symf_w_data[5]$_DFFE_PP_/D``
clk_qtr           clk_half          hold ff_n40C_1v95   1.369   hold          ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_symbol_fifo/wptr[2]$_DFFE_PN0P_/D``
clk_qtr           clk_qtr           setup ss_100C_1v60  40.338  setup         ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_dfe/u_sym_port.spare_data[14]$_DFFE_PP_/DE``
clk_qtr           clk_qtr           hold ff_n40C_1v95   0.184   hold          ``u_sample_framer/u_map_fifo/store[7]$_DFFE_PP_/Q`` to ``u_sample_framer/u_map_fifo/store[36]$_DFFE_PP_/SCD``
clk_core inputs   clk_core          setup ss_100C_1v60  1.781   setup         ``div_sync`` to ``u_clock_reset.div_sync_q$_DFF_P_/D``
clk_core inputs   clk_core          hold ff_n40C_1v95   0.278   hold          ``smp0_data[15]`` to ``u_sample_framer/smp_data_q[15]$_DFF_P_/D``
clk_core          clk_core outputs  setup ss_100C_1v60  3.385   output setup  ``u_payload_pipe/pt_out[24]$_DFF_P_/Q`` to ``pt_out[24]``
clk_core          clk_core outputs  hold ff_n40C_1v95   0.284   output hold   ``u_fft_engine/_2941_/Q`` to ``scan_out[2]``
clk_half inputs   clk_half          setup ss_100C_1v60  9.826   setup         ``s_axi_rready`` to ``u_reg_port/u_axi/u_r_stage.slot1[28]$_DFFE_PP_/DE``
clk_half inputs   clk_half          hold ff_n40C_1v95   0.201   hold          ``s_axi_arvalid`` to ``u_reg_port/u_axi/ar_full$_DFF_PN0_/D``
clk_half          clk_half outputs  setup ss_100C_1v60  11.504  output setup  ``u_reg_port/u_axi/u_r_stage.out_data[14]$_DFFE_PP_/Q`` to ``s_axi_rdata[14]``
clk_half          clk_half outputs  hold ff_n40C_1v95   0.459   output hold   ``u_reg_port/u_axi/u_r_stage.out_data[5]$_DFFE_PP_/Q`` to ``s_axi_rdata[5]``
clk_qtr inputs    clk_qtr           setup ss_100C_1v60  23.526  setup         ``sym_ready`` to ``u_dfe/u_sym_port.spare_data[14]$_DFFE_PP_/DE``
clk_qtr inputs    clk_qtr           hold ff_n40C_1v95   0.140   hold          ``map_data[1]`` to ``u_sample_framer/u_map_port.slot1[1]$_DFFE_PP_/D``
clk_qtr           clk_qtr outputs   setup ss_100C_1v60  25.769  output setup  ``u_sample_framer/u_map_port.map_ready$_DFF_PN0_/Q`` to ``map_ready``
clk_qtr           clk_qtr outputs   hold ff_n40C_1v95   0.366   output hold   ``u_dfe/u_sym_port.sym_data[33]$_DFFE_PP_/Q`` to ``sym_data[33]``
unclocked inputs  clk_core          setup ss_100C_1v60  2.414   setup         ``rst_core_n`` to ``u_clock_reset.u_lock_sync.stage1$_DFF_PN0_/D``
unclocked inputs  clk_half          setup ss_100C_1v60  2.230   setup         ``rst_half_n`` to ``u_clock_reset.u_half_sync.stage1$_DFF_PN0_/D``
clk_core inputs   clk_half          setup ss_100C_1v60  1.902   setup         ``scan_in[7]`` to ``u_dfe/g_tap[1].u_tap/coef_re[14]$_SDFF_PP1_/SCD``
clk_core inputs   clk_half          hold ff_n40C_1v95   0.698   hold          ``scan_in[6]`` to ``u_dfe/g_tap[0].u_tap/code_re[22]$_DFF_P_/SCD``
unclocked inputs  clk_qtr           setup ss_100C_1v60  3.556   setup         ``rst_qtr_n`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/D``
clk_half          clk_core outputs  setup ss_100C_1v60  3.527   output setup  ``u_dfe/pair_late[14]$_DFFE_PP_/Q`` to ``scan_out[5]``
clk_half          clk_core outputs  hold ff_n40C_1v95   0.659   output hold   ``u_dfe/g_tap[1].u_tap/weight_re[2]$_DFF_P_/Q`` to ``scan_out[6]``
clk_qtr           clk_core outputs  setup ss_100C_1v60  2.220   output setup  ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``scan_out[7]``
clk_qtr           clk_core outputs  hold ff_n40C_1v95   1.035   output hold   ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``scan_out[7]``
================  ================  ==================  ======  ============  ==================================================================================================================================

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

FAIL:

- clk_core to clk_core: setup slack -0.160 ns at ss_100C_1v60 (setup, ``u_spectral_estimator/s3_square_b[8]$_DFF_P_/Q`` to ``u_spectral_estimator/s4_data[27]$_DFF_P_/D``)
