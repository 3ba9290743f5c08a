.. Written by scripts/crossing_report.tcl (make crossings) on variant p, routed database 6_final.odb, with the parasitics of sign-off run signoff_p_par (SPEF at ss and ff), which extracted the same database as signoff_p_route.

Clock crossings in func mode
============================

Design ``/work/main/build/flow/results/sky130hd/grackle_ier/p/6_final.odb``, constraints ``constraints/func.sdc``, clocks propagated (widest register clock net 19 sinks, 2521 tree buffers).
The SRAMs are timed with their typical view ``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib``, ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib`` at every corner.

- ss_100C_1v60: ``sky130_fd_sc_hd__ss_100C_1v60.lib``, parasitics extracted (build/signoff_p_par/parasitics/ss_100C_1v60.spef)
- ff_n40C_1v95: ``sky130_fd_sc_hd__ff_n40C_1v95.lib``, parasitics extracted (build/signoff_p_par/parasitics/ff_n40C_1v95.spef)

================  ================  =========  ==================  =================  ==================  =================
Launch            Capture           Endpoints  Setup ss_100C_1v60  Hold ss_100C_1v60  Setup ff_n40C_1v95  Hold ff_n40C_1v95
================  ================  =========  ==================  =================  ==================  =================
clk_core          clk_core          20254      0.055               0.367              4.641 *             0.066
clk_core          clk_half          541        1.177               2.153              4.872               0.639
clk_core          clk_qtr           142        2.536               3.397              8.710               1.222
clk_half          clk_core          250        5.691               1.356              10.670              0.264
clk_half          clk_half          11160      1.297               0.360              11.961              0.072
clk_half          clk_qtr           114        9.762               3.554              11.070              1.055
clk_qtr           clk_core          534        2.141               1.344              9.886               0.264
clk_qtr           clk_half          259        14.184              4.303              22.188              1.356
clk_qtr           clk_qtr           622        40.359              0.782              47.915              0.183
clk_core inputs   clk_core          217        2.637               0.263              4.997               0.008
clk_core          clk_core outputs  149        3.241               0.941              5.134               0.224
clk_half inputs   clk_half          166        9.873               0.669              12.582              0.188
clk_half          clk_half outputs  39         11.565              1.449              13.079              0.471
clk_qtr inputs    clk_qtr           179        23.522              0.667              26.320              0.138
clk_qtr           clk_qtr outputs   38         25.975              1.150              27.148              0.364
unclocked inputs  clk_core          6          2.423               --                 4.264               --
unclocked inputs  clk_half          3          2.230               --                 4.159               --
clk_core inputs   clk_half          2          1.893               1.902              4.442               0.695
unclocked inputs  clk_qtr           3          3.462               --                 4.549               --
clk_half          clk_core outputs  2          3.410               2.166              5.284               0.633
clk_qtr           clk_core outputs  1          2.207               3.377              4.987               1.039
================  ================  =========  ==================  =================  ==================  =================

Slack is in ns. Setup covers setup, recovery, clock-gating and output checks, hold their early twins.
An endpoint is counted once for each class that reaches it.
A figure marked * rests on a path that starts or ends at an SRAM, so it is an estimate.

Worst paths
-----------

================  ================  ==================  ======  ============  ==================================================================================================================================
Launch            Capture           Check               Slack   Kind          Path
================  ================  ==================  ======  ============  ==================================================================================================================================
clk_core          clk_core          setup ss_100C_1v60  0.055   setup         ``u_weight_ola/s4_im[0]$_DFF_P_/Q`` to ``u_weight_ola/reorder_w_data[19]$_DFF_P_/D``
clk_core          clk_core          hold ff_n40C_1v95   0.066   hold          ``u_fft_engine/u_pipeline.u_bf1i/delay_line[575]$_DFF_P_/Q`` to ``u_fft_engine/u_pipeline.u_bf1i/delay_line[543]$_DFF_P_/D``
clk_core          clk_half          setup ss_100C_1v60  1.177   setup         ``u_spectral_estimator/u_notch_designer/upd_done_cnt[16]$_DFFE_PN0P_/Q`` to ``u_reg_port/u_axi/u_r_stage.out_data[0]$_DFFE_PP_/D``
clk_core          clk_half          hold ff_n40C_1v95   0.639   hold          ``u_spectral_estimator/avg_rd_data[17]$_DFFE_PP_/Q`` to ``u_reg_port/u_axi/u_r_stage.slot1[17]$_DFFE_PP_/D``
clk_core          clk_qtr           setup ss_100C_1v60  2.536   setup         ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/Q`` to ``u_sample_framer/u_map_port.out_data[23]$_DFFE_PP_/D``
clk_core          clk_qtr           hold ff_n40C_1v95   1.222   hold          ``u_sample_framer/u_map_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_sample_framer/u_map_port.map_ready$_DFF_PN0_/D``
clk_half          clk_core          setup ss_100C_1v60  5.691   setup         ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/Q`` to ``u_sample_fifo/store[16]$_DFFE_PP_/DE``
clk_half          clk_core          hold ff_n40C_1v95   0.264   hold          ``u_reg_port/thresh[1]$_DFFE_PN0P_/Q`` to ``u_spectral_estimator/u_notch_designer/threshold[1]$_DFFE_PP_/D``
clk_half          clk_half          setup ss_100C_1v60  1.297   setup         ``u_dfe/g_tap[2].u_tap/product_re[25]$_DFF_P_/Q`` to ``u_dfe/u_feedback/value_re[27]$_DFF_P_/D``
clk_half          clk_half          hold ff_n40C_1v95   0.072   hold          ``u_reg_port/preamble[45]$_DFFE_PN0P_/Q`` to ``u_reg_port/preamble[61]$_DFFE_PN0P_/SCD``
clk_half          clk_qtr           setup ss_100C_1v60  9.762   setup         ``scan_lockup_7_1389/Q`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/SCD``
clk_half          clk_qtr           hold ff_n40C_1v95   1.055   hold          ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/Q`` to ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/D``
clk_qtr           clk_core          setup ss_100C_1v60  2.141   setup         ``u_sample_framer/u_map_fifo/store[10]$_DFFE_PP_/Q`` to ``u_sample_framer/map_late[6]$_DFFE_PN0P_/D``
clk_qtr           clk_core          hold ff_n40C_1v95   0.264   hold          ``u_sample_framer/u_map_fifo/store[40]$_DFFE_PP_/Q`` to ``u_sample_framer/g_channel[0].u_channel/u_gap_queue/slot[4]$_DFFE_PP_/D``
clk_qtr           clk_half          setup ss_100C_1v60  14.184  setup         ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_dfe/symf_w_data[5]$_DFFE_PP_/D``
clk_qtr           clk_half          hold ff_n40C_1v95   1.356   hold          ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_symbol_fifo/wptr[2]$_DFFE_PN0P_/D``
clk_qtr           clk_qtr           setup ss_100C_1v60  40.359  setup         ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_dfe/u_sym_port.spare_data[14]$_DFFE_PP_/DE``
clk_qtr           clk_qtr           hold ff_n40C_1v95   0.183   hold          ``u_sample_framer/u_map_fifo/store[7]$_DFFE_PP_/Q`` to ``u_sample_framer/u_map_fifo/store[36]$_DFFE_PP_/SCD``
clk_core inputs   clk_core          setup ss_100C_1v60  2.637   setup         ``pt_in[89]`` to ``u_payload_pipe/stage1[89]$_DFF_P_/D``
clk_core inputs   clk_core          hold ff_n40C_1v95   0.008   hold          ``smp1_valid`` to ``u_sample_framer/smp_valid_q[1]$_DFF_PN0_/D``
clk_core          clk_core outputs  setup ss_100C_1v60  3.241   output setup  ``u_payload_pipe/pt_out[38]$_DFF_P_/Q`` to ``pt_out[38]``
clk_core          clk_core outputs  hold ff_n40C_1v95   0.224   output hold   ``u_fft_engine/_2941_/Q`` to ``scan_out[2]``
clk_half inputs   clk_half          setup ss_100C_1v60  9.873   setup         ``s_axi_rready`` to ``u_reg_port/u_axi/u_r_stage.slot1[28]$_DFFE_PP_/DE``
clk_half inputs   clk_half          hold ff_n40C_1v95   0.188   hold          ``s_axi_arvalid`` to ``u_reg_port/u_axi/ar_full$_DFF_PN0_/D``
clk_half          clk_half outputs  setup ss_100C_1v60  11.565  output setup  ``u_reg_port/u_axi/u_r_stage.out_data[6]$_DFFE_PP_/Q`` to ``s_axi_rdata[6]``
clk_half          clk_half outputs  hold ff_n40C_1v95   0.471   output hold   ``u_reg_port/u_axi/u_r_stage.out_data[5]$_DFFE_PP_/Q`` to ``s_axi_rdata[5]``
clk_qtr inputs    clk_qtr           setup ss_100C_1v60  23.522  setup         ``sym_ready`` to ``u_dfe/u_sym_port.spare_data[14]$_DFFE_PP_/DE``
clk_qtr inputs    clk_qtr           hold ff_n40C_1v95   0.138   hold          ``map_data[1]`` to ``u_sample_framer/u_map_port.slot1[1]$_DFFE_PP_/D``
clk_qtr           clk_qtr outputs   setup ss_100C_1v60  25.975  output setup  ``u_dfe/u_sym_port.sym_valid$_DFFE_PN0P_/Q`` to ``sym_valid``
clk_qtr           clk_qtr outputs   hold ff_n40C_1v95   0.364   output hold   ``u_dfe/u_sym_port.sym_data[33]$_DFFE_PP_/Q`` to ``sym_data[33]``
unclocked inputs  clk_core          setup ss_100C_1v60  2.423   setup         ``rst_core_n`` to ``u_clock_reset.u_lock_sync.stage1$_DFF_PN0_/D``
unclocked inputs  clk_half          setup ss_100C_1v60  2.230   setup         ``rst_half_n`` to ``u_clock_reset.u_half_sync.stage1$_DFF_PN0_/D``
clk_core inputs   clk_half          setup ss_100C_1v60  1.893   setup         ``scan_in[7]`` to ``u_dfe/g_tap[1].u_tap/coef_re[14]$_SDFF_PP1_/SCD``
clk_core inputs   clk_half          hold ff_n40C_1v95   0.695   hold          ``scan_in[6]`` to ``u_dfe/g_tap[0].u_tap/code_re[22]$_DFF_P_/SCD``
unclocked inputs  clk_qtr           setup ss_100C_1v60  3.462   setup         ``rst_qtr_n`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/D``
clk_half          clk_core outputs  setup ss_100C_1v60  3.410   output setup  ``u_dfe/pair_late[14]$_DFFE_PP_/Q`` to ``scan_out[5]``
clk_half          clk_core outputs  hold ff_n40C_1v95   0.633   output hold   ``u_dfe/g_tap[1].u_tap/weight_re[2]$_DFF_P_/Q`` to ``scan_out[6]``
clk_qtr           clk_core outputs  setup ss_100C_1v60  2.207   output setup  ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``scan_out[7]``
clk_qtr           clk_core outputs  hold ff_n40C_1v95   1.039   output hold   ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``scan_out[7]``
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

PASS: every class is timed, no slack is negative and every exception has a written reason.
