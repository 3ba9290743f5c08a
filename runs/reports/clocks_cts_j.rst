.. Written by scripts/clock_report.tcl (make clocks) on variant j after the clock tree, before hold repair.

Clock tree and outline
======================

Design ``build/flow/results/sky130hd/grackle_ier/j/4_cts.odb``, constraints ``constraints/func.sdc``, clocks propagated, each corner in its own session.
- ss_100C_1v60: ``sky130_fd_sc_hd__ss_100C_1v60.lib``, parasitics estimated from placement
- ff_n40C_1v95: ``sky130_fd_sc_hd__ff_n40C_1v95.lib``, parasitics estimated from placement

No extracted parasitics were read at one corner or more, so the clock figures there are estimates.

Insertion delay is the arrival of each register's active clock edge, measured from the clk_core port and taken midway between its early and late arrival (the SDC's derates put them 5% either side), so a divided clock's includes its divider and multiplexer. Skew is the launch register's insertion delay less the capture register's, over every register pair that a timed path joins. Times are in ns.

Insertion delay
---------------

========  ============  =========  =====  =====  =====  =====  ======
Domain    Corner        Registers  Min    Mean   Max    Limit  Result
========  ============  =========  =====  =====  =====  =====  ======
clk_core  ss_100C_1v60  8240       3.680  4.959  5.411  3.5    MISSED
clk_half  ss_100C_1v60  4417       4.469  5.365  5.596  4.0    MISSED
clk_qtr   ss_100C_1v60  220        4.908  4.934  4.951  4.0    MISSED
clk_core  ff_n40C_1v95  8240       1.482  1.943  2.143  3.5    met
clk_half  ff_n40C_1v95  4417       1.663  1.994  2.110  4.0    met
clk_qtr   ff_n40C_1v95  220        1.773  1.788  1.798  4.0    met
========  ============  =========  =====  =====  =====  =====  ======

Skew within each domain
-----------------------

========  ============  ======  ======  =====  =====================================================================================================  =====  ======
Domain    Corner        Spread  Pairs   Worst  Pair                                                                                                   Limit  Result
========  ============  ======  ======  =====  =====================================================================================================  =====  ======
clk_core  ss_100C_1v60  1.731   182803  1.765  ``u_sample_framer/mem_in0/u_macro/clk1`` to ``u_fft_engine/in_cap[23]$_DFF_P_/CLK``                    0.6    MISSED
clk_half  ss_100C_1v60  1.127   393796  0.883  ``u_dfe/g_tap[4].u_tap/code_re[22]$_DFF_P_/CLK`` to ``scan_lockup_7_1389/GATE_N``                      0.6    MISSED
clk_qtr   ss_100C_1v60  0.043   1064    0.043  ``u_dfe/u_sym_port.spare_valid$_DFFE_PN0P_/CLK`` to ``u_dfe/u_sym_port.spare_data[16]$_DFFE_PP_/CLK``  0.6    met
clk_core  ff_n40C_1v95  0.661   182803  0.657  ``u_payload_pipe/pt_out[9]$_DFF_P_/CLK`` to ``scan_lockup_5_191/GATE_N``                               0.6    MISSED
clk_half  ff_n40C_1v95  0.446   393796  0.318  ``u_dfe/g_tap[4].u_tap/code_re[22]$_DFF_P_/CLK`` to ``scan_lockup_7_1389/GATE_N``                      0.6    met
clk_qtr   ff_n40C_1v95  0.025   1064    0.025  ``u_dfe/u_sym_port.spare_valid$_DFFE_PN0P_/CLK`` to ``u_dfe/u_sym_port.spare_data[16]$_DFFE_PP_/CLK``  0.6    met
========  ============  ======  ======  =====  =====================================================================================================  =====  ======

Spread is the latest register less the earliest, for reference.

Skew between domains
--------------------

========  ========  ============  =====  ======  ==================================================================================================================================  =====  ======
Launch    Capture   Corner        Pairs  Worst   Pair                                                                                                                                Limit  Result
========  ========  ============  =====  ======  ==================================================================================================================================  =====  ======
clk_core  clk_half  ss_100C_1v60  4039   -1.053  ``u_spectral_estimator/u_notch_designer/resp_valid[0]$_DFFE_PN0P_/CLK`` to ``u_reg_port/u_axi/u_r_stage.slot1[2]$_DFFE_PP_/CLK``    0.6    MISSED
clk_core  clk_qtr   ss_100C_1v60  425    -0.066  ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_sample_framer/u_map_port.out_data[6]$_DFFE_PP_/CLK``                      0.6    met
clk_half  clk_core  ss_100C_1v60  718    1.559   ``u_reg_port/avg_rd_addr[8]$_DFFE_PP_/CLK`` to ``u_spectral_estimator/rd_addr[8]$_DFF_P_/CLK``                                      0.6    MISSED
clk_half  clk_qtr   ss_100C_1v60  452    0.540   ``u_symbol_fifo/store[97]$_DFFE_PP_/CLK`` to ``u_dfe/u_sym_port.sym_data[25]$_DFFE_PP_/CLK``                                        0.6    met
clk_qtr   clk_core  ss_100C_1v60  3914   -0.354  ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/CLK`` to ``u_sample_framer/g_channel[1].u_channel/u_win_queue/count[0]$_DFF_PN0_/CLK``  0.6    met
clk_qtr   clk_half  ss_100C_1v60  1036   -0.539  ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/CLK`` to ``u_symbol_fifo/store[24]$_DFFE_PP_/CLK``                                      0.6    met
clk_core  clk_half  ff_n40C_1v95  4039   -0.342  ``u_spectral_estimator/u_notch_designer/resp_valid[0]$_DFFE_PN0P_/CLK`` to ``u_reg_port/u_axi/u_r_stage.slot1[2]$_DFFE_PP_/CLK``    0.6    met
clk_core  clk_qtr   ff_n40C_1v95  425    0.141   ``u_sample_framer/u_map_fifo/rptr[0]$_DFFE_PN0P_/CLK`` to ``u_sample_framer/u_map_fifo/store[67]$_DFFE_PP_/CLK``                    0.6    met
clk_half  clk_core  ff_n40C_1v95  718    0.466   ``u_reg_port/avg_rd_addr[8]$_DFFE_PP_/CLK`` to ``u_spectral_estimator/rd_addr[8]$_DFF_P_/CLK``                                      0.6    met
clk_half  clk_qtr   ff_n40C_1v95  452    0.291   ``u_symbol_fifo/store[97]$_DFFE_PP_/CLK`` to ``u_dfe/u_sym_port.sym_data[25]$_DFFE_PP_/CLK``                                        0.6    met
clk_qtr   clk_core  ff_n40C_1v95  3914   -0.274  ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/CLK`` to ``u_sample_framer/g_channel[1].u_channel/u_win_queue/count[0]$_DFF_PN0_/CLK``  0.6    met
clk_qtr   clk_half  ff_n40C_1v95  1036   -0.290  ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/CLK`` to ``u_symbol_fifo/store[24]$_DFFE_PP_/CLK``                                      0.6    met
========  ========  ============  =====  ======  ==================================================================================================================================  =====  ======

SRAM clock pins, counted as sinks in the pairs above:

========  ============  ====  =====  =====
Domain    Corner        Pins  Min    Max
========  ============  ====  =====  =====
clk_core  ss_100C_1v60  16    4.552  5.854
clk_core  ff_n40C_1v95  16    1.849  2.289
========  ============  ====  =====  =====

Left out as sinks: 2 dividers. Left out of the pairs: 18 timed endpoints on those cells and 12877 scan inputs (SCD, SCE), which scan_en holds unselected in functional mode.

Outline and layers
------------------

==========================  =============================================  =======================  ======
Figure                      Measured                                       Target                   Result
==========================  =============================================  =======================  ======
outline aspect ratio (die)  1.296 (3099.48 x 2390.88 um)                   1.3 +/- 1%               met
core aspect ratio           1.300 (3079.24 x 2369.12 um)
utilization                 46.8% (cells 1419789 um2, macros 1994830 um2)  46.0% +/- 1.0            met
signal layers               not routed                                     met1, met2, met3, met4   MISSED
supply layers               met1, met4, met5                               met4, met5 (met1 rails)  met
==========================  =============================================  =======================  ======

Utilization counts every standard cell but fillers, and the macros, over the core area.

Result
------

FAIL:

- clk_core insertion delay 5.411 ns at ss_100C_1v60, limit 3.5 ns
- clk_core skew 1.765 ns at ss_100C_1v60 (``u_sample_framer/mem_in0/u_macro/clk1`` to ``u_fft_engine/in_cap[23]$_DFF_P_/CLK``)
- clk_half insertion delay 5.596 ns at ss_100C_1v60, limit 4.0 ns
- clk_half skew 0.883 ns at ss_100C_1v60 (``u_dfe/g_tap[4].u_tap/code_re[22]$_DFF_P_/CLK`` to ``scan_lockup_7_1389/GATE_N``)
- clk_qtr insertion delay 4.951 ns at ss_100C_1v60, limit 4.0 ns
- clk_core to clk_half skew -1.053 ns at ss_100C_1v60 (``u_spectral_estimator/u_notch_designer/resp_valid[0]$_DFFE_PN0P_/CLK`` to ``u_reg_port/u_axi/u_r_stage.slot1[2]$_DFFE_PP_/CLK``)
- clk_half to clk_core skew 1.559 ns at ss_100C_1v60 (``u_reg_port/avg_rd_addr[8]$_DFFE_PP_/CLK`` to ``u_spectral_estimator/rd_addr[8]$_DFF_P_/CLK``)
- clk_core skew 0.657 ns at ff_n40C_1v95 (``u_payload_pipe/pt_out[9]$_DFF_P_/CLK`` to ``scan_lockup_5_191/GATE_N``)
- no signal net is routed, so the signal layers cannot be measured
