.. Written by scripts/crossing_report.tcl (make crossings) on variant j after the clock tree, before hold repair.

Clock crossings in func mode
============================

Design ``build/flow/results/sky130hd/grackle_ier/j/4_cts.odb``, constraints ``constraints/func.sdc``, clocks propagated (widest register clock net 60 sinks, 675 tree buffers).
The SRAMs are timed with their typical view ``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib``, ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib`` at every corner.

- ss_100C_1v60: ``sky130_fd_sc_hd__ss_100C_1v60.lib``, parasitics estimated from placement
- ff_n40C_1v95: ``sky130_fd_sc_hd__ff_n40C_1v95.lib``, parasitics estimated from placement

No extracted parasitics were read at one corner or more, so every slack below is an estimate.

================  ================  =========  ==================  =================  ==================  =================
Launch            Capture           Endpoints  Setup ss_100C_1v60  Hold ss_100C_1v60  Setup ff_n40C_1v95  Hold ff_n40C_1v95
================  ================  =========  ==================  =================  ==================  =================
clk_core          clk_core          19454      -0.384              -3.774             4.130 *             -1.547
clk_core          clk_half          541        3.324               -0.446             5.390               -0.207
clk_core          clk_qtr           142        4.582               0.822              9.208               0.318
clk_half          clk_core          250        6.013               0.597              10.567              0.060
clk_half          clk_half          10054      2.548               0.245              11.521              -0.058
clk_half          clk_qtr           114        9.823               1.574              11.041              0.498
clk_qtr           clk_core          534        3.157               1.006              10.126              0.105
clk_qtr           clk_half          259        17.874              1.031              23.340              0.188
clk_qtr           clk_qtr           622        44.912              0.470              49.424              0.197
clk_core inputs   clk_core          217        0.791               -0.174             4.142               -0.143
clk_core          clk_core outputs  149        2.642               1.271              4.484               0.515
clk_half inputs   clk_half          166        10.538              0.261              12.748              -0.037
clk_half          clk_half outputs  39         11.605              1.399              13.070              0.473
clk_qtr inputs    clk_qtr           179        23.841              0.430              26.371              0.071
clk_qtr           clk_qtr outputs   38         25.801              1.251              27.110              0.398
unclocked inputs  clk_core          6          2.466               --                 4.257               --
unclocked inputs  clk_half          3          3.612               --                 4.567               --
clk_core inputs   clk_half          2          4.056               0.070              5.057               0.105
unclocked inputs  clk_qtr           3          3.577               --                 4.559               --
clk_half          clk_core outputs  2          3.294               1.780              5.229               0.573
clk_qtr           clk_core outputs  1          4.585               1.351              5.816               0.259
================  ================  =========  ==================  =================  ==================  =================

Slack is in ns. Setup covers setup, recovery, clock-gating and output checks, hold their early twins.
An endpoint is counted once for each class that reaches it.
A figure marked * rests on a path that starts or ends at an SRAM, so it is an estimate.

Worst paths
-----------

================  ================  ==================  ======  ============  ==================================================================================================================================
Launch            Capture           Check               Slack   Kind          Path
================  ================  ==================  ======  ============  ==================================================================================================================================
clk_core          clk_core          setup ss_100C_1v60  -0.384  setup         ``u_spectral_estimator/block_words[15]$_DFFE_PN0P_/Q`` to ``u_spectral_estimator/block_mean[55]$_DFFE_PP_/D``
clk_core          clk_core          hold ff_n40C_1v95   -1.547  hold          ``u_clock_reset.qtr_q$_SDFFE_PP1N_/Q`` to ``u_clock_reset.div_sync_q$_DFF_P_/SCD``
clk_core          clk_half          setup ss_100C_1v60  3.324   setup         ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/Q`` to ``u_dfe/pair_early[15]$_DFFE_PP_/DE``
clk_core          clk_half          hold ff_n40C_1v95   -0.207  hold          ``u_spectral_estimator/u_notch_designer/upd_done_cnt[31]$_DFFE_PN0P_/Q`` to ``u_reg_port/done_copy[31]$_DFF_P_/D``
clk_core          clk_qtr           setup ss_100C_1v60  4.582   setup         ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/Q`` to ``u_sample_framer/u_map_port.out_data[18]$_DFFE_PP_/D``
clk_core          clk_qtr           hold ff_n40C_1v95   0.318   hold          ``u_clock_reset.locked$_DFFE_PN0P_/Q`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/D``
clk_half          clk_core          setup ss_100C_1v60  6.013   setup         ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/Q`` to ``u_sample_fifo/store[35]$_DFFE_PP_/DE``
clk_half          clk_core          hold ff_n40C_1v95   0.060   hold          ``u_reg_port/min_count[6]$_DFFE_PN0P_/Q`` to ``u_spectral_estimator/u_notch_designer/minimum[6]$_DFF_P_/D``
clk_half          clk_half          setup ss_100C_1v60  2.548   setup         ``u_dfe/g_tap[3].u_tap/product_re[26]$_DFF_P_/Q`` to ``u_dfe/u_feedback/value_re[55]$_DFF_P_/D``
clk_half          clk_half          hold ff_n40C_1v95   -0.058  hold          ``u_dfe/g_tap[0].u_tap/sample_im[28]$_DFF_P_/Q`` to ``u_dfe/hold_sample[55]$_DFFE_PP_/SCD``
clk_half          clk_qtr           setup ss_100C_1v60  9.823   setup         ``scan_lockup_7_1389/Q`` to ``u_dfe/u_sym_port.spare_data[28]$_DFFE_PP_/SCD``
clk_half          clk_qtr           hold ff_n40C_1v95   0.498   hold          ``u_symbol_fifo/store[1]$_DFFE_PP_/Q`` to ``u_dfe/u_sym_port.spare_data[1]$_DFFE_PP_/D``
clk_qtr           clk_core          setup ss_100C_1v60  3.157   setup         ``u_sample_framer/u_map_fifo/store[8]$_DFFE_PP_/Q`` to ``u_sample_framer/map_late[6]$_DFFE_PN0P_/D``
clk_qtr           clk_core          hold ff_n40C_1v95   0.105   hold          ``u_sample_framer/u_map_fifo/store[37]$_DFFE_PP_/Q`` to ``u_sample_framer/g_channel[0].u_channel/u_gap_queue/slot[1]$_DFFE_PP_/D``
clk_qtr           clk_half          setup ss_100C_1v60  17.874  setup         ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_dfe/symf_w_data[4]$_DFFE_PP_/D``
clk_qtr           clk_half          hold ff_n40C_1v95   0.188   hold          ``u_symbol_fifo/rptr[2]$_DFFE_PN0P_/Q`` to ``u_symbol_fifo/wptr[2]$_DFFE_PN0P_/D``
clk_qtr           clk_qtr           setup ss_100C_1v60  44.912  setup         ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/Q`` to ``u_dfe/u_sym_port.spare_data[29]$_DFFE_PP_/DE``
clk_qtr           clk_qtr           hold ff_n40C_1v95   0.197   removal       ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/Q`` to ``u_dfe/u_sym_port.spare_valid$_DFFE_PN0P_/RESET_B``
clk_core inputs   clk_core          setup ss_100C_1v60  0.791   setup         ``scan_in[0]`` to ``u_clock_reset.half_q$_SDFF_PP0_/SCD``
clk_core inputs   clk_core          hold ff_n40C_1v95   -0.143  hold          ``smp1_data[31]`` to ``u_sample_framer/smp_data_q[63]$_DFF_P_/D``
clk_core          clk_core outputs  setup ss_100C_1v60  2.642   output setup  ``u_payload_pipe/pt_out[77]$_DFF_P_/Q`` to ``pt_out[77]``
clk_core          clk_core outputs  hold ff_n40C_1v95   0.515   output hold   ``u_fft_engine/u_pipeline.u_bf2ii/delay_line[76]$_DFF_P_/Q`` to ``scan_out[2]``
clk_half inputs   clk_half          setup ss_100C_1v60  10.538  setup         ``s_axi_rready`` to ``u_reg_port/u_axi/u_r_stage.slot1[11]$_DFFE_PP_/DE``
clk_half inputs   clk_half          hold ff_n40C_1v95   -0.037  hold          ``s_axi_wstrb[0]`` to ``u_reg_port/u_axi/wr_strb[0]$_DFFE_PP_/D``
clk_half          clk_half outputs  setup ss_100C_1v60  11.605  output setup  ``u_reg_port/u_axi/u_r_stage.out_data[33]$_DFFE_PP_/Q`` to ``s_axi_rresp[1]``
clk_half          clk_half outputs  hold ff_n40C_1v95   0.473   output hold   ``u_reg_port/u_axi/s_axi_awready$_DFF_PN0_/Q`` to ``s_axi_awready``
clk_qtr inputs    clk_qtr           setup ss_100C_1v60  23.841  setup         ``sym_ready`` to ``u_dfe/u_sym_port.spare_data[29]$_DFFE_PP_/DE``
clk_qtr inputs    clk_qtr           hold ff_n40C_1v95   0.071   hold          ``map_data[0]`` to ``u_sample_framer/u_map_port.slot1[0]$_DFFE_PP_/D``
clk_qtr           clk_qtr outputs   setup ss_100C_1v60  25.801  output setup  ``u_dfe/u_sym_port.sym_data[24]$_DFFE_PP_/Q`` to ``sym_data[24]``
clk_qtr           clk_qtr outputs   hold ff_n40C_1v95   0.398   output hold   ``u_dfe/u_sym_port.sym_data[33]$_DFFE_PP_/Q`` to ``sym_data[33]``
unclocked inputs  clk_core          setup ss_100C_1v60  2.466   setup         ``rst_core_n`` to ``u_clock_reset.u_lock_sync.stage1$_DFF_PN0_/D``
unclocked inputs  clk_half          setup ss_100C_1v60  3.612   setup         ``rst_half_n`` to ``u_clock_reset.u_half_sync.stage1$_DFF_PN0_/D``
clk_core inputs   clk_half          setup ss_100C_1v60  4.056   setup         ``scan_in[7]`` to ``u_dfe/g_tap[1].u_tap/product_re[11]$_DFF_P_/SCD``
clk_core inputs   clk_half          hold ff_n40C_1v95   0.105   hold          ``scan_in[6]`` to ``u_dfe/u_feedback/history_re[22]$_SDFFE_PP0P_/SCD``
unclocked inputs  clk_qtr           setup ss_100C_1v60  3.577   setup         ``rst_qtr_n`` to ``u_clock_reset.u_qtr_sync.stage1$_DFF_PN0_/D``
clk_half          clk_core outputs  setup ss_100C_1v60  3.294   output setup  ``u_dfe/g_tap[1].u_tap/product_re[9]$_DFF_P_/Q`` to ``scan_out[6]``
clk_half          clk_core outputs  hold ff_n40C_1v95   0.573   output hold   ``u_dfe/u_feedback/history_re[4]$_SDFFE_PP0P_/Q`` to ``scan_out[5]``
clk_qtr           clk_core outputs  setup ss_100C_1v60  4.585   output setup  ``u_sample_framer/u_map_fifo/store[16]$_DFFE_PP_/Q`` to ``scan_out[7]``
clk_qtr           clk_core outputs  hold ff_n40C_1v95   0.259   output hold   ``u_sample_framer/u_map_fifo/store[16]$_DFFE_PP_/Q`` to ``scan_out[7]``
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

- clk_core to clk_core: setup slack -0.384 ns at ss_100C_1v60 (setup, ``u_spectral_estimator/block_words[15]$_DFFE_PN0P_/Q`` to ``u_spectral_estimator/block_mean[55]$_DFFE_PP_/D``)
- clk_core to clk_core: hold slack -3.774 ns at ss_100C_1v60 (hold, ``u_clock_reset.qtr_q$_SDFFE_PP1N_/Q`` to ``u_clock_reset.div_sync_q$_DFF_P_/SCD``)
- clk_core to clk_core: hold slack -1.547 ns at ff_n40C_1v95 (hold, ``u_clock_reset.qtr_q$_SDFFE_PP1N_/Q`` to ``u_clock_reset.div_sync_q$_DFF_P_/SCD``)
- clk_core to clk_half: hold slack -0.446 ns at ss_100C_1v60 (hold, ``u_spectral_estimator/u_notch_designer/upd_done_cnt[31]$_DFFE_PN0P_/Q`` to ``u_reg_port/done_copy[31]$_DFF_P_/D``)
- clk_core to clk_half: hold slack -0.207 ns at ff_n40C_1v95 (hold, ``u_spectral_estimator/u_notch_designer/upd_done_cnt[31]$_DFFE_PN0P_/Q`` to ``u_reg_port/done_copy[31]$_DFF_P_/D``)
- clk_half to clk_half: hold slack -0.058 ns at ff_n40C_1v95 (hold, ``u_dfe/g_tap[0].u_tap/sample_im[28]$_DFF_P_/Q`` to ``u_dfe/hold_sample[55]$_DFFE_PP_/SCD``)
- clk_core inputs to clk_core: hold slack -0.174 ns at ss_100C_1v60 (hold, ``smp1_data[31]`` to ``u_sample_framer/smp_data_q[63]$_DFF_P_/D``)
- clk_core inputs to clk_core: hold slack -0.143 ns at ff_n40C_1v95 (hold, ``smp1_data[31]`` to ``u_sample_framer/smp_data_q[63]$_DFF_P_/D``)
- clk_half inputs to clk_half: hold slack -0.037 ns at ff_n40C_1v95 (hold, ``s_axi_wstrb[0]`` to ``u_reg_port/u_axi/wr_strb[0]$_DFFE_PP_/D``)
