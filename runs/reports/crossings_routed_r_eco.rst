.. Written by scripts/crossing_report.tcl (make crossings FLOW_VARIANT=r_eco) on variant r_eco, the ECO of variant r (run eco_r4), routed database 6_final.odb, with the flow's own extraction 6_final.spef read at both ss and ff: not the sign-off extraction, so an indication only

Clock crossings in func mode
============================

Design ``/work/main/build/flow/results/sky130hd/grackle_ier/r_eco/6_final.odb``, constraints ``constraints/func.sdc``, clocks propagated (widest register clock net 19 sinks, 2514 tree buffers).
The SRAMs are timed with their typical view ``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib``, ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib`` at every corner.

- ss_100C_1v60: ``sky130_fd_sc_hd__ss_100C_1v60.lib``, parasitics extracted (build/spef_r_eco/ss_100C_1v60.spef)
- ff_n40C_1v95: ``sky130_fd_sc_hd__ff_n40C_1v95.lib``, parasitics extracted (build/spef_r_eco/ff_n40C_1v95.spef)

================  ================  =========  ==================  =================  ==================  =================
Launch            Capture           Endpoints  Setup ss_100C_1v60  Hold ss_100C_1v60  Setup ff_n40C_1v95  Hold ff_n40C_1v95
================  ================  =========  ==================  =================  ==================  =================
clk_core          clk_core          20254      0.189               0.399              4.562 *             0.071
clk_core          clk_half          541        0.771               3.349              4.837               1.095
clk_core          clk_qtr           142        2.751               3.207              8.581               1.220
clk_half          clk_core          250        4.711               1.593              10.154              0.384
clk_half          clk_half          11160      1.865               0.375              11.939              0.101
clk_half          clk_qtr           114        9.818               3.457              11.071              1.108
clk_qtr           clk_core          534        1.531               1.705              9.613               0.396
clk_qtr           clk_half          259        14.199              4.389              22.088              1.404
clk_qtr           clk_qtr           622        40.479              0.783              47.849              0.187
clk_core inputs   clk_core          217        1.756               1.014              4.655               0.281
clk_core          clk_core outputs  149        3.457               0.902              4.881               0.331
clk_half inputs   clk_half          166        9.900               0.686              12.536              0.214
clk_half          clk_half outputs  39         11.501              1.426              13.062              0.459
clk_qtr inputs    clk_qtr           179        23.600              0.668              26.295              0.150
clk_qtr           clk_qtr outputs   38         25.762              1.147              27.015              0.367
unclocked inputs  clk_core          6          2.442               --                 4.255               --
unclocked inputs  clk_half          3          2.255               --                 4.151               --
clk_core inputs   clk_half          2          1.997               1.841              4.393               0.732
unclocked inputs  clk_qtr           3          3.567               --                 4.572               --
clk_half          clk_core outputs  2          3.571               2.181              5.308               0.705
clk_qtr           clk_core outputs  1          2.122               3.450              4.981               1.043
================  ================  =========  ==================  =================  ==================  =================

Slack is in ns. Setup covers setup, recovery, clock-gating and output checks, hold their early twins.
An endpoint is counted once for each class that reaches it.
A figure marked * rests on a path that starts or ends at an SRAM, so it is an estimate.

Worst paths
-----------

================  ================  ==================  ======  ============  ===================================================================================================================================
Launch            Capture           Check               Slack   Kind          Path
================  ================  ==================  ======  ============  ===================================================================================================================================
clk_core          clk_core          setup ss_100C_1v60  0.189   setup         ``u_spectral_estimator/s3_square_a[0]$_DFF_P_/Q`` to ``u_spectral_estimator/s4_data[10]$_DFF_P_/D``
clk_core          clk_core          hold ff_n40C_1v95   0.071   hold          ``u_fft_engine/u_pipeline.u_bf1i/delay_line[575]$_DFF_P_/Q`` to ``u_fft_engine/u_pipeline.u_bf1i/delay_line[543]$_DFF_P_/D``
clk_core          clk_half          setup ss_100C_1v60  0.771   setup         ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/Q`` to ``u_reg_port/u_axi/u_r_stage.out_data[30]$_DFFE_PP_/D``
clk_core          clk_half          hold ff_n40C_1v95   1.095   hold          ``u_sample_framer/g_channel[1].u_channel/est_skip[3]$_DFFE_PN0P_/Q`` to ``u_reg_port/u_axi/u_r_stage.slot1[11]$_DFFE_PP_/D``
clk_core          clk_qtr           setup ss_100C_1v60  2.751   setup         ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/Q`` to ``u_sample_framer/u_map_port.out_data[23]$_DFFE_PP_/D``
clk_core          clk_qtr           hold ff_n40C_1v95   1.220   hold          ``u_sample_framer/u_map_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_sample_framer/u_map_fifo/store[10]$_DFFE_PP_/DE``
clk_half          clk_core          setup ss_100C_1v60  4.711   setup         ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/Q`` to ``u_sample_fifo/store[16]$_DFFE_PP_/DE``
clk_half          clk_core          hold ff_n40C_1v95   0.384   hold          ``u_sample_fifo/rptr[1]$_DFFE_PN0P_/Q`` to ``u_sample_fifo/wptr[2]$_DFFE_PN0P_/D``
clk_half          clk_half          setup ss_100C_1v60  1.865   setup         ``u_dfe/g_tap[2].u_tap/product_re[25]$_DFF_P_/Q`` to ``u_dfe/u_feedback/value_re[27]$_DFF_P_/D``
clk_half          clk_half          hold ff_n40C_1v95   0.101   hold          ``u_dfe/g_tap[1].u_tap/product_im[27]$_DFF_P_/Q`` to ``u_dfe/g_tap[1].u_tap/weight_im[15]$_DFF_P_/SCD``
clk_half          clk_qtr           setup ss_100C_1v60  9.818   setup         ``scan_lockup_7_1389/Q`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/SCD``
clk_half          clk_qtr           hold ff_n40C_1v95   1.108   hold          ``u_symbol_fifo/store[111]$_DFFE_PP_/Q`` to ``u_dfe/u_sym_port.sym_data[3]$_DFFE_PP_/D``
clk_qtr           clk_core          setup ss_100C_1v60  1.531   setup         ``u_sample_framer/u_map_fifo/store[18]$_DFFE_PP_/Q`` to ``u_sample_framer/g_channel[0].u_channel/u_gap_queue/slot[94]$_DFFE_PP_/D``
clk_qtr           clk_core          hold ff_n40C_1v95   0.396   hold          ``u_sample_framer/u_map_fifo/store[7]$_DFFE_PP_/Q`` to ``u_sample_framer/g_channel[0].u_channel/u_gap_queue/slot[5]$_DFFE_PP_/D``
clk_qtr           clk_half          setup ss_100C_1v60  14.199  setup         ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_dfe/symf_w_data[5]$_DFFE_PP_/D``
clk_qtr           clk_half          hold ff_n40C_1v95   1.404   hold          ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_symbol_fifo/wptr[2]$_DFFE_PN0P_/D``
clk_qtr           clk_qtr           setup ss_100C_1v60  40.479  setup         ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_dfe/u_sym_port.spare_data[14]$_DFFE_PP_/DE``
clk_qtr           clk_qtr           hold ff_n40C_1v95   0.187   hold          ``u_sample_framer/u_map_fifo/store[7]$_DFFE_PP_/Q`` to ``u_sample_framer/u_map_fifo/store[36]$_DFFE_PP_/SCD``
clk_core inputs   clk_core          setup ss_100C_1v60  1.756   setup         ``div_sync`` to ``u_clock_reset.div_sync_q$_DFF_P_/D``
clk_core inputs   clk_core          hold ff_n40C_1v95   0.281   hold          ``smp0_data[15]`` to ``u_sample_framer/smp_data_q[15]$_DFF_P_/D``
clk_core          clk_core outputs  setup ss_100C_1v60  3.457   output setup  ``u_payload_pipe/pt_out[24]$_DFF_P_/Q`` to ``pt_out[24]``
clk_core          clk_core outputs  hold ff_n40C_1v95   0.331   output hold   ``u_payload_pipe/pt_out[123]$_DFF_P_/Q`` to ``pt_out[123]``
clk_half inputs   clk_half          setup ss_100C_1v60  9.900   setup         ``s_axi_rready`` to ``u_reg_port/u_axi/u_r_stage.slot1[28]$_DFFE_PP_/DE``
clk_half inputs   clk_half          hold ff_n40C_1v95   0.214   hold          ``s_axi_arvalid`` to ``u_reg_port/u_axi/ar_full$_DFF_PN0_/D``
clk_half          clk_half outputs  setup ss_100C_1v60  11.501  output setup  ``u_reg_port/u_axi/u_r_stage.out_data[14]$_DFFE_PP_/Q`` to ``s_axi_rdata[14]``
clk_half          clk_half outputs  hold ff_n40C_1v95   0.459   output hold   ``u_reg_port/u_axi/u_r_stage.out_data[5]$_DFFE_PP_/Q`` to ``s_axi_rdata[5]``
clk_qtr inputs    clk_qtr           setup ss_100C_1v60  23.600  setup         ``sym_ready`` to ``u_dfe/u_sym_port.spare_data[14]$_DFFE_PP_/DE``
clk_qtr inputs    clk_qtr           hold ff_n40C_1v95   0.150   hold          ``map_data[1]`` to ``u_sample_framer/u_map_port.slot1[1]$_DFFE_PP_/D``
clk_qtr           clk_qtr outputs   setup ss_100C_1v60  25.762  output setup  ``u_sample_framer/u_map_port.map_ready$_DFF_PN0_/Q`` to ``map_ready``
clk_qtr           clk_qtr outputs   hold ff_n40C_1v95   0.367   output hold   ``u_dfe/u_sym_port.sym_data[33]$_DFFE_PP_/Q`` to ``sym_data[33]``
unclocked inputs  clk_core          setup ss_100C_1v60  2.442   setup         ``rst_core_n`` to ``u_clock_reset.u_lock_sync.stage1$_DFF_PN0_/D``
unclocked inputs  clk_half          setup ss_100C_1v60  2.255   setup         ``rst_half_n`` to ``u_clock_reset.u_half_sync.stage1$_DFF_PN0_/D``
clk_core inputs   clk_half          setup ss_100C_1v60  1.997   setup         ``scan_in[7]`` to ``u_dfe/g_tap[1].u_tap/coef_re[14]$_SDFF_PP1_/SCD``
clk_core inputs   clk_half          hold ff_n40C_1v95   0.732   hold          ``scan_in[6]`` to ``u_dfe/g_tap[0].u_tap/code_re[22]$_DFF_P_/SCD``
unclocked inputs  clk_qtr           setup ss_100C_1v60  3.567   setup         ``rst_qtr_n`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/D``
clk_half          clk_core outputs  setup ss_100C_1v60  3.571   output setup  ``u_dfe/pair_late[14]$_DFFE_PP_/Q`` to ``scan_out[5]``
clk_half          clk_core outputs  hold ff_n40C_1v95   0.705   output hold   ``u_dfe/pair_late[14]$_DFFE_PP_/Q`` to ``scan_out[5]``
clk_qtr           clk_core outputs  setup ss_100C_1v60  2.122   output setup  ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``scan_out[7]``
clk_qtr           clk_core outputs  hold ff_n40C_1v95   1.043   output hold   ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``scan_out[7]``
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
