.. Written by scripts/clock_report.tcl (make clocks) on variant i after the clock tree, before hold repair.

Clock tree and outline
======================

Design ``build/flow/results/sky130hd/grackle_ier/i/4_cts.odb``, constraints ``constraints/func.sdc``, clocks propagated, each corner in its own session.
- ss_100C_1v60: ``sky130_fd_sc_hd__ss_100C_1v60.lib``, parasitics estimated from placement
- ff_n40C_1v95: ``sky130_fd_sc_hd__ff_n40C_1v95.lib``, parasitics estimated from placement

No extracted parasitics were read at one corner or more, so the clock figures there are estimates.

Insertion delay is the arrival of each register's active clock edge, measured from the clk_core port and taken midway between its early and late arrival (the SDC's derates put them 5% either side), so a divided clock's includes its divider and multiplexer. Skew is the launch register's insertion delay less the capture register's, over every register pair that a timed path joins. Times are in ns.

Insertion delay
---------------

========  ============  =========  =====  =====  =====  =====  ======
Domain    Corner        Registers  Min    Mean   Max    Limit  Result
========  ============  =========  =====  =====  =====  =====  ======
clk_core  ss_100C_1v60  7850       4.455  5.246  6.036  3.5    MISSED
clk_half  ss_100C_1v60  4192       4.497  5.288  5.483  4.0    MISSED
clk_qtr   ss_100C_1v60  220        5.212  5.227  5.259  4.0    MISSED
clk_core  ff_n40C_1v95  7850       1.743  2.076  2.494  3.5    met
clk_half  ff_n40C_1v95  4192       1.674  1.971  2.047  4.0    met
clk_qtr   ff_n40C_1v95  220        1.885  1.893  1.911  4.0    met
========  ============  =========  =====  =====  =====  =====  ======

Skew within each domain
-----------------------

========  ============  ======  ======  ======  ==============================================================================================  =====  ======
Domain    Corner        Spread  Pairs   Worst   Pair                                                                                            Limit  Result
========  ============  ======  ======  ======  ==============================================================================================  =====  ======
clk_core  ss_100C_1v60  1.582   295040  0.938   ``u_payload_pipe/pt_out[9]$_DFF_P_/CLK`` to ``scan_lockup_5_186/GATE_N``                        0.6    MISSED
clk_half  ss_100C_1v60  0.986   340034  0.883   ``u_dfe/g_tap[3].u_tap/line_diff[24]$_DFF_P_/CLK`` to ``scan_lockup_7_1312/GATE_N``             0.6    MISSED
clk_qtr   ss_100C_1v60  0.047   1064    0.045   ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/CLK`` to ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/CLK``  0.6    met
clk_core  ff_n40C_1v95  0.751   295040  0.486   ``u_payload_pipe/pt_out[9]$_DFF_P_/CLK`` to ``scan_lockup_5_186/GATE_N``                        0.6    met
clk_half  ff_n40C_1v95  0.374   340034  -0.301  ``u_dfe/u_feedback/multiple_re[56]$_DFF_P_/CLK`` to ``u_dfe/queue_data[53]$_DFFE_PP_/CLK``      0.6    met
clk_qtr   ff_n40C_1v95  0.027   1064    0.026   ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/CLK`` to ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/CLK``  0.6    met
========  ============  ======  ======  ======  ==============================================================================================  =====  ======

Spread is the latest register less the earliest, for reference.

Skew between domains
--------------------

========  ========  ============  =====  ======  =======================================================================================================================================  =====  ======
Launch    Capture   Corner        Pairs  Worst   Pair                                                                                                                                     Limit  Result
========  ========  ============  =====  ======  =======================================================================================================================================  =====  ======
clk_core  clk_half  ss_100C_1v60  4039   0.493   ``u_sample_fifo/store[102]$_DFFE_PP_/CLK`` to ``u_dfe/hold_sample[60]$_DFFE_PP_/CLK``                                                    0.6    met
clk_core  clk_qtr   ss_100C_1v60  425    0.324   ``u_sample_framer/u_map_fifo/rptr[0]$_DFFE_PN0P_/CLK`` to ``u_sample_framer/u_map_fifo/store[33]$_DFFE_PP_/CLK``                         0.6    met
clk_half  clk_core  ss_100C_1v60  718    -0.564  ``u_reg_port/avg_rd_addr[2]$_DFFE_PP_/CLK`` to ``u_spectral_estimator/window_wait1$_DFF_PN0_/CLK``                                       0.6    met
clk_half  clk_qtr   ss_100C_1v60  452    0.134   ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/CLK`` to ``u_dfe/u_sym_port.spare_data[3]$_DFFE_PP_/CLK``                                   0.6    met
clk_qtr   clk_core  ss_100C_1v60  43626  -0.479  ``u_sample_framer/u_map_fifo/store[33]$_DFFE_PP_/CLK`` to ``u_sample_framer/g_channel[0].u_channel/u_gap_queue/slot[62]$_DFFE_PP_/CLK``  0.6    met
clk_qtr   clk_half  ss_100C_1v60  1036   0.142   ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/CLK`` to ``u_dfe/queue_data[38]$_DFFE_PP_/CLK``                                              0.6    met
clk_core  clk_half  ff_n40C_1v95  4039   0.306   ``u_sample_fifo/store[102]$_DFFE_PP_/CLK`` to ``u_dfe/hold_sample[60]$_DFFE_PP_/CLK``                                                    0.6    met
clk_core  clk_qtr   ff_n40C_1v95  425    0.285   ``u_sample_framer/u_map_fifo/rptr[0]$_DFFE_PN0P_/CLK`` to ``u_sample_framer/u_map_fifo/store[33]$_DFFE_PP_/CLK``                         0.6    met
clk_half  clk_core  ff_n40C_1v95  718    -0.327  ``u_reg_port/avg_rd_addr[2]$_DFFE_PP_/CLK`` to ``u_spectral_estimator/window_wait1$_DFF_PN0_/CLK``                                       0.6    met
clk_half  clk_qtr   ff_n40C_1v95  452    0.142   ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/CLK`` to ``u_dfe/u_sym_port.spare_data[3]$_DFFE_PP_/CLK``                                   0.6    met
clk_qtr   clk_core  ff_n40C_1v95  43626  -0.367  ``u_sample_framer/u_map_fifo/store[33]$_DFFE_PP_/CLK`` to ``u_sample_framer/g_channel[0].u_channel/u_gap_queue/slot[62]$_DFFE_PP_/CLK``  0.6    met
clk_qtr   clk_half  ff_n40C_1v95  1036   -0.145  ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/CLK`` to ``u_dfe/queue_data[70]$_DFFE_PP_/CLK``                                                      0.6    met
========  ========  ============  =====  ======  =======================================================================================================================================  =====  ======

SRAM clock pins, counted as sinks in the pairs above:

========  ============  ====  =====  =====
Domain    Corner        Pins  Min    Max
========  ============  ====  =====  =====
clk_core  ss_100C_1v60  16    4.987  6.024
clk_core  ff_n40C_1v95  16    1.982  2.324
========  ============  ====  =====  =====

Left out as sinks: 2 dividers. Left out of the pairs: 15 timed endpoints on those cells and 12262 scan inputs (SCD, SCE), which scan_en holds unselected in functional mode.

Outline and layers
------------------

==========================  =============================================  =======================  ======
Figure                      Measured                                       Target                   Result
==========================  =============================================  =======================  ======
outline aspect ratio (die)  1.296 (3099.48 x 2390.88 um)                   1.3 +/- 1%               met
core aspect ratio           1.300 (3079.24 x 2369.12 um)
utilization                 45.8% (cells 1344610 um2, macros 1994830 um2)  46.0% +/- 1.0            met
signal layers               not routed                                     met1, met2, met3, met4   MISSED
supply layers               met1, met4, met5                               met4, met5 (met1 rails)  met
==========================  =============================================  =======================  ======

Utilization counts every standard cell but fillers, and the macros, over the core area.

Result
------

FAIL:

- clk_core insertion delay 6.036 ns at ss_100C_1v60, limit 3.5 ns
- clk_core skew 0.938 ns at ss_100C_1v60 (``u_payload_pipe/pt_out[9]$_DFF_P_/CLK`` to ``scan_lockup_5_186/GATE_N``)
- clk_half insertion delay 5.483 ns at ss_100C_1v60, limit 4.0 ns
- clk_half skew 0.883 ns at ss_100C_1v60 (``u_dfe/g_tap[3].u_tap/line_diff[24]$_DFF_P_/CLK`` to ``scan_lockup_7_1312/GATE_N``)
- clk_qtr insertion delay 5.259 ns at ss_100C_1v60, limit 4.0 ns
- no signal net is routed, so the signal layers cannot be measured
