.. Written by scripts/crossing_report.tcl (make crossings) on variant m, routed database 6_final.odb before the ECO stage, with the parasitics of sign-off run signoff_m_route (SPEF at ss and ff).

Clock crossings in func mode
============================

Design ``/work/main/build/flow/results/sky130hd/grackle_ier/m/6_final.odb``, constraints ``constraints/func.sdc``, clocks propagated (widest register clock net 19 sinks, 263 tree buffers).
The SRAMs are timed with their typical view ``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib``, ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib`` at every corner.

- ss_100C_1v60: ``sky130_fd_sc_hd__ss_100C_1v60.lib``, parasitics extracted (build/signoff_m_route/parasitics/ss_100C_1v60.spef)
- ff_n40C_1v95: ``sky130_fd_sc_hd__ff_n40C_1v95.lib``, parasitics extracted (build/signoff_m_route/parasitics/ff_n40C_1v95.spef)

================  ================  =========  ==================  =================  ==================  =================
Launch            Capture           Endpoints  Setup ss_100C_1v60  Hold ss_100C_1v60  Setup ff_n40C_1v95  Hold ff_n40C_1v95
================  ================  =========  ==================  =================  ==================  =================
clk_core          clk_core          20280      -0.400              -0.349 *           4.257 *             -0.187 *
clk_core          clk_half          541        0.578               3.165              4.668               0.939
clk_core          clk_qtr           142        2.103               3.736              8.706               1.271
clk_half          clk_core          250        5.065               1.067              10.404              0.254
clk_half          clk_half          11194      1.586               0.629              11.965              0.149
clk_half          clk_qtr           114        9.458               4.035              10.981              1.303
clk_qtr           clk_core          534        3.593               1.298              10.214              0.325
clk_qtr           clk_half          259        13.442              4.714              21.925              1.507
clk_qtr           clk_qtr           622        40.208              0.759              48.057              0.183
clk_core inputs   clk_core          217        2.030               0.519              4.810               0.185
clk_core          clk_core outputs  149        3.198               0.994              5.147               0.293
clk_half inputs   clk_half          166        9.265               0.938              12.397              0.212
clk_half          clk_half outputs  39         12.046              1.039              13.279              0.334
clk_qtr inputs    clk_qtr           179        23.243              0.688              26.212              0.149
clk_qtr           clk_qtr outputs   38         25.893              1.124              27.113              0.350
unclocked inputs  clk_core          6          2.394               --                 4.255               --
unclocked inputs  clk_half          3          2.297               --                 4.176               --
clk_core inputs   clk_half          2          0.936               2.389              4.223               0.813
unclocked inputs  clk_qtr           3          2.307               --                 4.181               --
clk_half          clk_core outputs  2          3.836               1.007              5.417               0.313
clk_qtr           clk_core outputs  1          5.073               0.909              5.880               0.264
================  ================  =========  ==================  =================  ==================  =================

Slack is in ns. Setup covers setup, recovery, clock-gating and output checks, hold their early twins.
An endpoint is counted once for each class that reaches it.
A figure marked * rests on a path that starts or ends at an SRAM, so it is an estimate.

Worst paths
-----------

================  ================  ==================  ========  ============  ===================================================================================================================================
Launch            Capture           Check               Slack     Kind          Path
================  ================  ==================  ========  ============  ===================================================================================================================================
clk_core          clk_core          setup ss_100C_1v60  -0.400    setup         ``u_spectral_estimator/s3_square_b[8]$_DFF_P_/Q`` to ``u_spectral_estimator/s4_data[27]$_DFF_P_/D``
clk_core          clk_core          hold ff_n40C_1v95   -0.187 *  hold          ``u_sample_framer/smp_valid_q[0]$_DFF_PN0_/Q`` to ``u_sample_framer/mem_in0/u_macro/csb0``
clk_core          clk_half          setup ss_100C_1v60  0.578     setup         ``u_spectral_estimator/u_notch_designer/upd_done_cnt[0]$_DFFE_PN0P_/Q`` to ``u_reg_port/u_axi/u_r_stage.out_data[0]$_DFFE_PP_/D``
clk_core          clk_half          hold ff_n40C_1v95   0.939     hold          ``u_spectral_estimator/avg_rd_data[19]$_DFFE_PP_/Q`` to ``u_reg_port/u_axi/u_r_stage.slot1[19]$_DFFE_PP_/D``
clk_core          clk_qtr           setup ss_100C_1v60  2.103     setup         ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/Q`` to ``u_sample_framer/u_map_port.out_data[21]$_DFFE_PP_/D``
clk_core          clk_qtr           hold ff_n40C_1v95   1.271     hold          ``u_sample_framer/u_map_fifo/rptr[1]$_DFFE_PN0P_/Q`` to ``u_sample_framer/u_map_fifo/store[34]$_DFFE_PP_/DE``
clk_half          clk_core          setup ss_100C_1v60  5.065     setup         ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/Q`` to ``u_sample_fifo/store[60]$_DFFE_PP_/DE``
clk_half          clk_core          hold ff_n40C_1v95   0.254     hold          ``u_reg_port/thresh[6]$_DFFE_PN0P_/Q`` to ``u_spectral_estimator/u_notch_designer/threshold[6]$_DFFE_PP_/D``
clk_half          clk_half          setup ss_100C_1v60  1.586     setup         ``u_dfe/g_tap[2].u_tap/product_re[25]$_DFF_P_/Q`` to ``u_dfe/u_feedback/value_re[27]$_DFF_P_/D``
clk_half          clk_half          hold ff_n40C_1v95   0.149     hold          ``u_dfe/g_tap[3].u_tap/sample_im[10]$_DFF_P_/Q`` to ``u_dfe/g_tap[2].u_tap/product_re[27]$_DFF_P_/SCD``
clk_half          clk_qtr           setup ss_100C_1v60  9.458     setup         ``scan_lockup_7_1389/Q`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/SCD``
clk_half          clk_qtr           hold ff_n40C_1v95   1.303     hold          ``u_symbol_fifo/store[88]$_DFFE_PP_/Q`` to ``u_dfe/u_sym_port.spare_data[16]$_DFFE_PP_/D``
clk_qtr           clk_core          setup ss_100C_1v60  3.593     setup         ``u_sample_framer/u_map_fifo/store[36]$_DFFE_PP_/Q`` to ``u_sample_framer/map_late[6]$_DFFE_PN0P_/D``
clk_qtr           clk_core          hold ff_n40C_1v95   0.325     hold          ``u_sample_framer/u_map_fifo/store[48]$_DFFE_PP_/Q`` to ``u_sample_framer/g_channel[0].u_channel/u_gap_queue/slot[12]$_DFFE_PP_/D``
clk_qtr           clk_half          setup ss_100C_1v60  13.442    setup         ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_dfe/symf_w_data[24]$_DFFE_PP_/D``
clk_qtr           clk_half          hold ff_n40C_1v95   1.507     hold          ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/Q`` to ``u_symbol_fifo/store[90]$_DFFE_PP_/DE``
clk_qtr           clk_qtr           setup ss_100C_1v60  40.208    setup         ``u_symbol_fifo/rptr[1]$_DFFE_PN0P_/Q`` to ``u_dfe/u_sym_port.sym_data[25]$_DFFE_PP_/D``
clk_qtr           clk_qtr           hold ff_n40C_1v95   0.183     hold          ``u_dfe/u_sym_port.sym_data[4]$_DFFE_PP_/Q`` to ``u_dfe/u_sym_port.spare_data[4]$_DFFE_PP_/SCD``
clk_core inputs   clk_core          setup ss_100C_1v60  2.030     setup         ``pt_in[124]`` to ``u_payload_pipe/stage1[124]$_DFF_P_/D``
clk_core inputs   clk_core          hold ff_n40C_1v95   0.185     hold          ``scan_in[0]`` to ``u_fft_engine/u_pipeline.u_bf3i/delay_line[46]$_DFF_P_/SCD``
clk_core          clk_core outputs  setup ss_100C_1v60  3.198     output setup  ``u_fft_engine/u_pipeline.u_bf1i/delay_line[512]$_DFF_P_/Q`` to ``scan_out[3]``
clk_core          clk_core outputs  hold ff_n40C_1v95   0.293     output hold   ``u_sample_framer/g_channel[1].u_channel/stream_count[7]$_DFFE_PN0P_/Q`` to ``scan_out[0]``
clk_half inputs   clk_half          setup ss_100C_1v60  9.265     setup         ``s_axi_rready`` to ``u_reg_port/u_axi/u_r_stage.slot1[12]$_DFFE_PP_/DE``
clk_half inputs   clk_half          hold ff_n40C_1v95   0.212     hold          ``s_axi_wdata[9]`` to ``u_reg_port/u_axi/wr_data[9]$_DFFE_PP_/D``
clk_half          clk_half outputs  setup ss_100C_1v60  12.046    output setup  ``u_reg_port/u_axi/u_r_stage.out_data[4]$_DFFE_PP_/Q`` to ``s_axi_rdata[4]``
clk_half          clk_half outputs  hold ff_n40C_1v95   0.334     output hold   ``u_reg_port/u_axi/u_r_stage.out_data[7]$_DFFE_PP_/Q`` to ``s_axi_rdata[7]``
clk_qtr inputs    clk_qtr           setup ss_100C_1v60  23.243    setup         ``sym_ready`` to ``u_dfe/u_sym_port.spare_data[34]$_DFFE_PP_/DE``
clk_qtr inputs    clk_qtr           hold ff_n40C_1v95   0.149     hold          ``map_data[33]`` to ``u_sample_framer/u_map_port.slot1[33]$_DFFE_PP_/D``
clk_qtr           clk_qtr outputs   setup ss_100C_1v60  25.893    output setup  ``u_dfe/u_sym_port.sym_data[26]$_DFFE_PP_/Q`` to ``sym_data[26]``
clk_qtr           clk_qtr outputs   hold ff_n40C_1v95   0.350     output hold   ``u_dfe/u_sym_port.sym_data[32]$_DFFE_PP_/Q`` to ``sym_data[32]``
unclocked inputs  clk_core          setup ss_100C_1v60  2.394     setup         ``rst_core_n`` to ``u_clock_reset.u_lock_sync.stage1$_DFF_PN0_/D``
unclocked inputs  clk_half          setup ss_100C_1v60  2.297     setup         ``rst_half_n`` to ``u_clock_reset.u_half_sync.stage1$_DFF_PN0_/D``
clk_core inputs   clk_half          setup ss_100C_1v60  0.936     setup         ``scan_in[6]`` to ``u_dfe/u_feedback/multiple_re[16]$_DFF_P_/SCD``
clk_core inputs   clk_half          hold ff_n40C_1v95   0.813     hold          ``scan_in[7]`` to ``u_dfe/g_tap[1].u_tap/weight_re[15]$_DFF_P_/SCD``
unclocked inputs  clk_qtr           setup ss_100C_1v60  2.307     setup         ``rst_qtr_n`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/D``
clk_half          clk_core outputs  setup ss_100C_1v60  3.836     output setup  ``u_dfe/u_feedback/multiple_re[61]$_DFF_P_/Q`` to ``scan_out[5]``
clk_half          clk_core outputs  hold ff_n40C_1v95   0.313     output hold   ``u_dfe/g_tap[1].u_tap/product_re[23]$_DFF_P_/Q`` to ``scan_out[6]``
clk_qtr           clk_core outputs  setup ss_100C_1v60  5.073     output setup  ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``scan_out[7]``
clk_qtr           clk_core outputs  hold ff_n40C_1v95   0.264     output hold   ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``scan_out[7]``
================  ================  ==================  ========  ============  ===================================================================================================================================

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

- clk_core to clk_core: setup slack -0.400 ns at ss_100C_1v60 (setup, ``u_spectral_estimator/s3_square_b[8]$_DFF_P_/Q`` to ``u_spectral_estimator/s4_data[27]$_DFF_P_/D``)
- clk_core to clk_core: hold slack -0.349 * ns at ss_100C_1v60 (hold, ``u_sample_framer/smp_valid_q[0]$_DFF_PN0_/Q`` to ``u_sample_framer/mem_in0/u_macro/csb0``)
- clk_core to clk_core: hold slack -0.187 * ns at ff_n40C_1v95 (hold, ``u_sample_framer/smp_valid_q[0]$_DFF_PN0_/Q`` to ``u_sample_framer/mem_in0/u_macro/csb0``)
