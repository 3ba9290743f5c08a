.. Written by scripts/crossing_report.tcl (make crossings) on variant i after the clock tree, before hold repair.

Clock crossings in func mode
============================

Design ``build/flow/results/sky130hd/grackle_ier/i/4_cts.odb``, constraints ``constraints/func.sdc``, clocks propagated (widest register clock net 60 sinks, 619 tree buffers).
The SRAMs are timed with their typical view ``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib``, ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib`` at every corner.

- ss_100C_1v60: ``sky130_fd_sc_hd__ss_100C_1v60.lib``, parasitics estimated from placement
- ff_n40C_1v95: ``sky130_fd_sc_hd__ff_n40C_1v95.lib``, parasitics estimated from placement

No extracted parasitics were read at one corner or more, so every slack below is an estimate.

================  ================  =========  ==================  =================  ==================  =================
Launch            Capture           Endpoints  Setup ss_100C_1v60  Hold ss_100C_1v60  Setup ff_n40C_1v95  Hold ff_n40C_1v95
================  ================  =========  ==================  =================  ==================  =================
clk_core          clk_core          18585      -5.179 *            -4.437             4.536 *             -1.846
clk_core          clk_half          541        3.244               0.491              4.883               0.171
clk_core          clk_qtr           142        4.776               1.015              9.237               0.434
clk_half          clk_core          250        6.056 *             0.071              10.798 *            -0.169
clk_half          clk_half          9563       -10.181             0.231              11.713              -0.045
clk_half          clk_qtr           114        9.915               1.204              11.077              0.360
clk_qtr           clk_core          1046       2.140               0.573              9.724               -0.117
clk_qtr           clk_half          259        17.487              1.198              23.128              0.242
clk_qtr           clk_qtr           622        45.136              0.622              49.537              0.208
clk_core inputs   clk_core          217        0.466               -0.319             4.001               -0.286
clk_core          clk_core outputs  149        2.464               1.020              4.341               0.425
clk_half inputs   clk_half          166        10.488              0.272              12.722              -0.026
clk_half          clk_half outputs  39         11.751              1.216              13.144              0.394
clk_qtr inputs    clk_qtr           179        23.826              0.493              26.364              0.096
clk_qtr           clk_qtr outputs   38         25.840              1.311              27.093              0.420
unclocked inputs  clk_core          6          2.419               --                 4.238               --
unclocked inputs  clk_half          3          3.696               --                 4.592               --
clk_core inputs   clk_half          2          3.645               0.409              4.930               0.290
unclocked inputs  clk_qtr           3          3.592               --                 4.559               --
clk_half          clk_core outputs  2          4.326               1.108              5.564               0.252
clk_qtr           clk_core outputs  1          4.529               1.462              5.815               0.271
================  ================  =========  ==================  =================  ==================  =================

Slack is in ns. Setup covers setup, recovery, clock-gating and output checks, hold their early twins.
An endpoint is counted once for each class that reaches it.
A figure marked * rests on a path that starts or ends at an SRAM, so it is an estimate.

Worst paths
-----------

================  ================  ==================  ========  ============  ===================================================================================================================================
Launch            Capture           Check               Slack     Kind          Path
================  ================  ==================  ========  ============  ===================================================================================================================================
clk_core          clk_core          setup ss_100C_1v60  -5.179 *  setup         ``u_fft_engine/oq_rp[0]$_DFFE_PN0P_/Q`` to ``u_spectral_estimator/mem_avg/u_macro/csb1``
clk_core          clk_core          hold ff_n40C_1v95   -1.846    hold          ``u_clock_reset.qtr_q$_SDFFE_PP1N_/Q`` to ``u_clock_reset.div_sync_q$_DFF_P_/SCD``
clk_core          clk_half          setup ss_100C_1v60  3.244     setup         ``scan_lockup_5_186/Q`` to ``u_reg_port/u_axi/s_axi_wready$_DFF_PN0_/SCD``
clk_core          clk_half          hold ff_n40C_1v95   0.171     hold          ``u_spectral_estimator/u_notch_designer/upd_done_cnt[12]$_DFFE_PN0P_/Q`` to ``u_reg_port/done_copy[12]$_DFF_P_/D``
clk_core          clk_qtr           setup ss_100C_1v60  4.776     setup         ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/Q`` to ``u_sample_framer/u_map_port.out_data[3]$_DFFE_PP_/D``
clk_core          clk_qtr           hold ff_n40C_1v95   0.434     hold          ``u_clock_reset.locked$_DFFE_PN0P_/Q`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/D``
clk_half          clk_core          setup ss_100C_1v60  6.056 *   setup         ``u_reg_port/avg_rd_addr[1]$_DFFE_PP_/Q`` to ``u_spectral_estimator/mem_avg/u_macro/csb1``
clk_half          clk_core          hold ff_n40C_1v95   -0.169    hold          ``u_reg_port/min_count[13]$_DFFE_PN0P_/Q`` to ``u_spectral_estimator/u_notch_designer/minimum[13]$_DFF_P_/D``
clk_half          clk_half          setup ss_100C_1v60  -10.181   setup         ``u_dfe/step_ch$_DFFE_PP_/Q`` to ``u_dfe/g_tap[4].u_tap/product_b[29]$_DFF_P_/D``
clk_half          clk_half          hold ff_n40C_1v95   -0.045    hold          ``u_dfe/u_feedback/multiple_re[56]$_DFF_P_/Q`` to ``u_dfe/u_feedback/history_im[4]$_SDFFE_PP0P_/SCD``
clk_half          clk_qtr           setup ss_100C_1v60  9.915     setup         ``scan_lockup_7_1312/Q`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/SCD``
clk_half          clk_qtr           hold ff_n40C_1v95   0.360     hold          ``u_symbol_fifo/store[1]$_DFFE_PP_/Q`` to ``u_dfe/u_sym_port.spare_data[1]$_DFFE_PP_/D``
clk_qtr           clk_core          setup ss_100C_1v60  2.140     setup         ``u_sample_framer/u_map_fifo/store[16]$_DFFE_PP_/Q`` to ``u_sample_framer/g_channel[0].u_channel/u_win_queue/slot[54]$_DFFE_PP_/D``
clk_qtr           clk_core          hold ff_n40C_1v95   -0.117    hold          ``u_sample_framer/u_map_fifo/store[21]$_DFFE_PP_/Q`` to ``u_sample_framer/g_channel[0].u_channel/u_gap_queue/slot[19]$_DFFE_PP_/D``
clk_qtr           clk_half          setup ss_100C_1v60  17.487    setup         ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_dfe/symf_w_data[17]$_DFFE_PP_/D``
clk_qtr           clk_half          hold ff_n40C_1v95   0.242     hold          ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``u_symbol_fifo/wptr[2]$_DFFE_PN0P_/D``
clk_qtr           clk_qtr           setup ss_100C_1v60  45.136    setup         ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_dfe/u_sym_port.spare_data[30]$_DFFE_PP_/DE``
clk_qtr           clk_qtr           hold ff_n40C_1v95   0.208     hold          ``u_dfe/u_sym_port.spare_data[12]$_DFFE_PP_/Q`` to ``u_dfe/u_sym_port.spare_data[25]$_DFFE_PP_/SCD``
clk_core inputs   clk_core          setup ss_100C_1v60  0.466     setup         ``scan_in[0]`` to ``u_clock_reset.half_q$_SDFF_PP0_/SCD``
clk_core inputs   clk_core          hold ff_n40C_1v95   -0.286    hold          ``smp1_data[16]`` to ``u_sample_framer/smp_data_q[48]$_DFF_P_/D``
clk_core          clk_core outputs  setup ss_100C_1v60  2.464     output setup  ``u_payload_pipe/pt_out[60]$_DFF_P_/Q`` to ``pt_out[60]``
clk_core          clk_core outputs  hold ff_n40C_1v95   0.425     output hold   ``u_fft_engine/u_pipeline.head_data[14]$_DFF_P_/Q`` to ``scan_out[2]``
clk_half inputs   clk_half          setup ss_100C_1v60  10.488    setup         ``s_axi_rready`` to ``u_reg_port/u_axi/u_r_stage.slot1[17]$_DFFE_PP_/DE``
clk_half inputs   clk_half          hold ff_n40C_1v95   -0.026    hold          ``s_axi_awaddr[11]`` to ``u_reg_port/u_axi/wr_addr[11]$_DFFE_PP_/D``
clk_half          clk_half outputs  setup ss_100C_1v60  11.751    output setup  ``u_reg_port/u_axi/u_r_stage.out_data[4]$_DFFE_PP_/Q`` to ``s_axi_rdata[4]``
clk_half          clk_half outputs  hold ff_n40C_1v95   0.394     output hold   ``u_reg_port/u_axi/s_axi_wready$_DFF_PN0_/Q`` to ``s_axi_wready``
clk_qtr inputs    clk_qtr           setup ss_100C_1v60  23.826    setup         ``sym_ready`` to ``u_dfe/u_sym_port.spare_data[30]$_DFFE_PP_/DE``
clk_qtr inputs    clk_qtr           hold ff_n40C_1v95   0.096     hold          ``map_data[8]`` to ``u_sample_framer/u_map_port.slot1[8]$_DFFE_PP_/D``
clk_qtr           clk_qtr outputs   setup ss_100C_1v60  25.840    output setup  ``u_sample_framer/u_map_port.map_ready$_DFF_PN0_/Q`` to ``map_ready``
clk_qtr           clk_qtr outputs   hold ff_n40C_1v95   0.420     output hold   ``u_dfe/u_sym_port.sym_data[7]$_DFFE_PP_/Q`` to ``sym_data[7]``
unclocked inputs  clk_core          setup ss_100C_1v60  2.419     setup         ``rst_core_n`` to ``u_clock_reset.u_lock_sync.stage1$_DFF_PN0_/D``
unclocked inputs  clk_half          setup ss_100C_1v60  3.696     setup         ``rst_half_n`` to ``u_clock_reset.u_half_sync.stage1$_DFF_PN0_/D``
clk_core inputs   clk_half          setup ss_100C_1v60  3.645     setup         ``scan_in[6]`` to ``u_dfe/hold_sample[50]$_DFFE_PP_/SCD``
clk_core inputs   clk_half          hold ff_n40C_1v95   0.290     hold          ``scan_in[7]`` to ``u_dfe/g_tap[2].u_tap/line_sum[24]$_DFF_P_/SCD``
unclocked inputs  clk_qtr           setup ss_100C_1v60  3.592     setup         ``rst_qtr_n`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/D``
clk_half          clk_core outputs  setup ss_100C_1v60  4.326     output setup  ``u_dfe/pair_early[25]$_DFFE_PP_/Q`` to ``scan_out[5]``
clk_half          clk_core outputs  hold ff_n40C_1v95   0.252     output hold   ``u_dfe/g_tap[2].u_tap/line_sum[3]$_DFF_P_/Q`` to ``scan_out[6]``
clk_qtr           clk_core outputs  setup ss_100C_1v60  4.529     output setup  ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``scan_out[7]``
clk_qtr           clk_core outputs  hold ff_n40C_1v95   0.271     output hold   ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``scan_out[7]``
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

- clk_core to clk_core: setup slack -5.179 * ns at ss_100C_1v60 (setup, ``u_fft_engine/oq_rp[0]$_DFFE_PN0P_/Q`` to ``u_spectral_estimator/mem_avg/u_macro/csb1``)
- clk_core to clk_core: hold slack -4.437 ns at ss_100C_1v60 (hold, ``u_clock_reset.qtr_q$_SDFFE_PP1N_/Q`` to ``u_clock_reset.div_sync_q$_DFF_P_/SCD``)
- clk_core to clk_core: hold slack -1.846 ns at ff_n40C_1v95 (hold, ``u_clock_reset.qtr_q$_SDFFE_PP1N_/Q`` to ``u_clock_reset.div_sync_q$_DFF_P_/SCD``)
- clk_half to clk_core: hold slack -0.169 ns at ff_n40C_1v95 (hold, ``u_reg_port/min_count[13]$_DFFE_PN0P_/Q`` to ``u_spectral_estimator/u_notch_designer/minimum[13]$_DFF_P_/D``)
- clk_half to clk_half: setup slack -10.181 ns at ss_100C_1v60 (setup, ``u_dfe/step_ch$_DFFE_PP_/Q`` to ``u_dfe/g_tap[4].u_tap/product_b[29]$_DFF_P_/D``)
- clk_half to clk_half: hold slack -0.045 ns at ff_n40C_1v95 (hold, ``u_dfe/u_feedback/multiple_re[56]$_DFF_P_/Q`` to ``u_dfe/u_feedback/history_im[4]$_SDFFE_PP0P_/SCD``)
- clk_qtr to clk_core: hold slack -0.117 ns at ff_n40C_1v95 (hold, ``u_sample_framer/u_map_fifo/store[21]$_DFFE_PP_/Q`` to ``u_sample_framer/g_channel[0].u_channel/u_gap_queue/slot[19]$_DFFE_PP_/D``)
- clk_core inputs to clk_core: hold slack -0.319 ns at ss_100C_1v60 (hold, ``div_sync`` to ``u_clock_reset.div_sync_q$_DFF_P_/D``)
- clk_core inputs to clk_core: hold slack -0.286 ns at ff_n40C_1v95 (hold, ``smp1_data[16]`` to ``u_sample_framer/smp_data_q[48]$_DFF_P_/D``)
- clk_half inputs to clk_half: hold slack -0.026 ns at ff_n40C_1v95 (hold, ``s_axi_awaddr[11]`` to ``u_reg_port/u_axi/wr_addr[11]$_DFFE_PP_/D``)
