.. Written by scripts/clock_report.tcl (make clocks, run by make timing-reports) on variant r, routed database 6_final.odb, with the parasitics of sign-off run signoff_r (SPEF at ss and ff), the same extraction of the same database as signoff_r_route

Clock tree and outline
======================

Design ``/work/main/build/flow/results/sky130hd/grackle_ier/r/6_final.odb``, constraints ``constraints/func.sdc``, clocks propagated, each corner in its own session.
- ss_100C_1v60: ``sky130_fd_sc_hd__ss_100C_1v60.lib``, parasitics extracted (build/signoff_r/parasitics/ss_100C_1v60.spef)
- ff_n40C_1v95: ``sky130_fd_sc_hd__ff_n40C_1v95.lib``, parasitics extracted (build/signoff_r/parasitics/ff_n40C_1v95.spef)

Insertion delay is the arrival of each register's active clock edge, measured from the clk_core port and taken midway between its early and late arrival (the SDC's derates put them 5% either side), so a divided clock's includes its divider and multiplexer. Skew is the launch register's insertion delay less the capture register's, over every register pair that a timed path joins. Times are in ns.

Insertion delay
---------------

========  ============  =========  =====  =====  =====  =====  ======
Domain    Corner        Registers  Min    Mean   Max    Limit  Result
========  ============  =========  =====  =====  =====  =====  ======
clk_core  ss_100C_1v60  8240       3.907  4.447  5.042  3.5    MISSED
clk_half  ss_100C_1v60  4417       4.023  4.348  4.762  4.0    MISSED
clk_qtr   ss_100C_1v60  220        4.444  4.521  4.552  4.0    MISSED
clk_core  ff_n40C_1v95  8240       1.417  1.614  1.821  3.5    met
clk_half  ff_n40C_1v95  4417       1.383  1.512  1.643  4.0    met
clk_qtr   ff_n40C_1v95  220        1.538  1.569  1.583  4.0    met
========  ============  =========  =====  =====  =====  =====  ======

Skew within each domain
-----------------------

========  ============  ======  ======  =====  ===============================================================================================================  =====  ======
Domain    Corner        Spread  Pairs   Worst  Pair                                                                                                             Limit  Result
========  ============  ======  ======  =====  ===============================================================================================================  =====  ======
clk_core  ss_100C_1v60  1.136   182803  0.941  ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_weight_ola/reorder_w_en$_DFF_PN0_/CLK``                0.6    MISSED
clk_half  ss_100C_1v60  0.739   393796  0.706  ``u_dfe/scaled_im[15]$_DFF_P_/CLK`` to ``u_dfe/g_tap[2].u_tap/weight_im[0]$_DFF_P_/CLK``                         0.6    MISSED
clk_qtr   ss_100C_1v60  0.108   1064    0.108  ``u_sample_framer/u_map_port.out_valid$_DFF_PN0_/CLK`` to ``u_sample_framer/u_map_fifo/store[3]$_DFFE_PP_/CLK``  0.6    met
clk_core  ff_n40C_1v95  0.404   182803  0.346  ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_weight_ola/reorder_w_en$_DFF_PN0_/CLK``                0.6    met
clk_half  ff_n40C_1v95  0.260   393796  0.245  ``u_dfe/scaled_im[15]$_DFF_P_/CLK`` to ``u_dfe/g_tap[2].u_tap/weight_im[0]$_DFF_P_/CLK``                         0.6    met
clk_qtr   ff_n40C_1v95  0.045   1064    0.045  ``u_sample_framer/u_map_port.out_valid$_DFF_PN0_/CLK`` to ``u_sample_framer/u_map_fifo/store[3]$_DFFE_PP_/CLK``  0.6    met
========  ============  ======  ======  =====  ===============================================================================================================  =====  ======

Spread is the latest register less the earliest, for reference.

Skew between domains
--------------------

========  ========  ============  =====  ======  =======================================================================================================================================  =====  ======
Launch    Capture   Corner        Pairs  Worst   Pair                                                                                                                                     Limit  Result
========  ========  ============  =====  ======  =======================================================================================================================================  =====  ======
clk_core  clk_half  ss_100C_1v60  4039   0.956   ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_reg_port/avg_rd_addr[4]$_DFFE_PP_/CLK``                                        0.6    MISSED
clk_core  clk_qtr   ss_100C_1v60  425    0.560   ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_sample_framer/u_map_fifo/store[3]$_DFFE_PP_/CLK``                              0.6    met
clk_half  clk_core  ss_100C_1v60  718    0.513   ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/CLK`` to ``u_sample_fifo/store[16]$_DFFE_PP_/CLK``                                          0.6    met
clk_half  clk_qtr   ss_100C_1v60  452    0.090   ``u_symbol_fifo/store[66]$_DFFE_PP_/CLK`` to ``u_dfe/u_sym_port.sym_data[30]$_DFFE_PP_/CLK``                                             0.6    met
clk_qtr   clk_core  ss_100C_1v60  3914   0.268   ``u_sample_framer/u_map_fifo/store[49]$_DFFE_PP_/CLK`` to ``u_sample_framer/g_channel[0].u_channel/u_gap_queue/slot[45]$_DFFE_PP_/CLK``  0.6    met
clk_qtr   clk_half  ss_100C_1v60  1036   0.260   ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/CLK`` to ``u_dfe/reserved[1]$_DFF_PN0_/CLK``                                                 0.6    met
clk_core  clk_half  ff_n40C_1v95  4039   0.396   ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_reg_port/avg_rd_addr[4]$_DFFE_PP_/CLK``                                        0.6    met
clk_core  clk_qtr   ff_n40C_1v95  425    0.277   ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_sample_framer/u_map_fifo/store[3]$_DFFE_PP_/CLK``                              0.6    met
clk_half  clk_core  ff_n40C_1v95  718    -0.222  ``u_sample_fifo/rptr[0]$_DFFE_PN0P_/CLK`` to ``u_sample_fifo/store[97]$_DFFE_PP_/CLK``                                                   0.6    met
clk_half  clk_qtr   ff_n40C_1v95  452    0.044   ``u_symbol_fifo/store[66]$_DFFE_PP_/CLK`` to ``u_dfe/u_sym_port.sym_data[30]$_DFFE_PP_/CLK``                                             0.6    met
clk_qtr   clk_core  ff_n40C_1v95  3914   -0.091  ``u_sample_framer/u_map_fifo/store[3]$_DFFE_PP_/CLK`` to ``u_sample_framer/g_channel[0].u_channel/u_win_queue/slot[33]$_DFFE_PP_/CLK``   0.6    met
clk_qtr   clk_half  ff_n40C_1v95  1036   0.067   ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/CLK`` to ``u_dfe/reserved[1]$_DFF_PN0_/CLK``                                                 0.6    met
========  ========  ============  =====  ======  =======================================================================================================================================  =====  ======

SRAM clock pins, counted as sinks in the pairs above:

========  ============  ====  =====  =====
Domain    Corner        Pins  Min    Max
========  ============  ====  =====  =====
clk_core  ss_100C_1v60  16    4.103  4.476
clk_core  ff_n40C_1v95  16    1.490  1.637
========  ============  ====  =====  =====

Left out as sinks: 2 dividers. Left out of the pairs: 1924 timed endpoints on those cells and 12877 scan inputs (SCD, SCE), which scan_en holds unselected in functional mode.

Outline and layers
------------------

==========================  ==================================================================================  =======================  ======
Figure                      Measured                                                                            Target                   Result
==========================  ==================================================================================  =======================  ======
outline aspect ratio (die)  1.296 (3099.48 x 2390.88 um)                                                        1.3 +/- 1%               met
core aspect ratio           1.300 (3079.24 x 2369.12 um)
utilization                 49.0% (cells 1579120 um2, macros 1994830 um2)                                       46.0% +/- 1.0            MISSED
signal layers               met1 2869815 um, met2 2435069 um, met3 1210825 um, met4 399713 um; 0 nets unrouted  met1, met2, met3, met4   met
supply layers               met1, met4, met5                                                                    met4, met5 (met1 rails)  met
==========================  ==================================================================================  =======================  ======

Utilization counts every standard cell but fillers, and the macros, over the core area.

Result
------

FAIL:

- clk_core insertion delay 5.042 ns at ss_100C_1v60, limit 3.5 ns
- clk_core skew 0.941 ns at ss_100C_1v60 (``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_weight_ola/reorder_w_en$_DFF_PN0_/CLK``)
- clk_half insertion delay 4.762 ns at ss_100C_1v60, limit 4.0 ns
- clk_half skew 0.706 ns at ss_100C_1v60 (``u_dfe/scaled_im[15]$_DFF_P_/CLK`` to ``u_dfe/g_tap[2].u_tap/weight_im[0]$_DFF_P_/CLK``)
- clk_qtr insertion delay 4.552 ns at ss_100C_1v60, limit 4.0 ns
- clk_core to clk_half skew 0.956 ns at ss_100C_1v60 (``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_reg_port/avg_rd_addr[4]$_DFFE_PP_/CLK``)
- utilization 49.0%, target 46.0%
