.. Written by scripts/clock_report.tcl (make clocks, run by make timing-reports, run timing_r_eco4) on variant r_eco_eco_eco_eco, routed database 6_final.odb, with the parasitics of signoff_r_eco4_par (signoff run --only parasitics, SPEF at ss and ff), an extraction of the same database as the recorded run signoff_r_eco4_rec

Clock tree and outline
======================

Design ``/work/main/build/flow/results/sky130hd/grackle_ier/r_eco_eco_eco_eco/6_final.odb``, constraints ``constraints/func.sdc``, clocks propagated, each corner in its own session.
- ss_100C_1v60: ``sky130_fd_sc_hd__ss_100C_1v60.lib``, parasitics extracted (build/signoff_r_eco4_par/parasitics/ss_100C_1v60.spef)
- ff_n40C_1v95: ``sky130_fd_sc_hd__ff_n40C_1v95.lib``, parasitics extracted (build/signoff_r_eco4_par/parasitics/ff_n40C_1v95.spef)

Insertion delay is the arrival of each register's active clock edge, measured from the clk_core port and taken midway between its early and late arrival (the SDC's derates put them 5% either side), so a divided clock's includes its divider and multiplexer. Skew is the launch register's insertion delay less the capture register's, over every register pair that a timed path joins. Times are in ns.

Insertion delay
---------------

========  ============  =========  =====  =====  =====  =====  ======
Domain    Corner        Registers  Min    Mean   Max    Limit  Result
========  ============  =========  =====  =====  =====  =====  ======
clk_core  ss_100C_1v60  8240       3.874  4.346  4.603  3.5    MISSED
clk_half  ss_100C_1v60  4417       3.970  4.200  4.464  4.0    MISSED
clk_qtr   ss_100C_1v60  220        4.450  4.530  4.561  4.0    MISSED
clk_core  ff_n40C_1v95  8240       1.401  1.580  1.681  3.5    met
clk_half  ff_n40C_1v95  4417       1.364  1.460  1.557  4.0    met
clk_qtr   ff_n40C_1v95  220        1.540  1.573  1.586  4.0    met
========  ============  =========  =====  =====  =====  =====  ======

Skew within each domain
-----------------------

========  ============  ======  ======  =====  ===============================================================================================================  =====  ======
Domain    Corner        Spread  Pairs   Worst  Pair                                                                                                             Limit  Result
========  ============  ======  ======  =====  ===============================================================================================================  =====  ======
clk_core  ss_100C_1v60  0.729   182803  0.609  ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_weight_ola/reorder_w_en$_DFF_PN0_/CLK``                0.6    MISSED
clk_half  ss_100C_1v60  0.494   393796  0.494  ``u_dfe/u_feedback/multiple_re[137]$_DFF_P_/CLK`` to ``u_dfe/g_tap[4].u_tap/weight_re[0]$_DFF_P_/CLK``           0.6    met
clk_qtr   ss_100C_1v60  0.111   1064    0.111  ``u_sample_framer/u_map_port.out_valid$_DFF_PN0_/CLK`` to ``u_sample_framer/u_map_fifo/store[3]$_DFFE_PP_/CLK``  0.6    met
clk_core  ff_n40C_1v95  0.280   182803  0.228  ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_weight_ola/reorder_w_en$_DFF_PN0_/CLK``                0.6    met
clk_half  ff_n40C_1v95  0.193   393796  0.193  ``u_dfe/u_feedback/multiple_re[137]$_DFF_P_/CLK`` to ``u_dfe/g_tap[4].u_tap/weight_re[0]$_DFF_P_/CLK``           0.6    met
clk_qtr   ff_n40C_1v95  0.046   1064    0.046  ``u_sample_framer/u_map_port.out_valid$_DFF_PN0_/CLK`` to ``u_sample_framer/u_map_fifo/store[3]$_DFFE_PP_/CLK``  0.6    met
========  ============  ======  ======  =====  ===============================================================================================================  =====  ======

Spread is the latest register less the earliest, for reference.

Skew between domains
--------------------

========  ========  ============  =====  ======  =======================================================================================================================================  =====  ======
Launch    Capture   Corner        Pairs  Worst   Pair                                                                                                                                     Limit  Result
========  ========  ============  =====  ======  =======================================================================================================================================  =====  ======
clk_core  clk_half  ss_100C_1v60  4039   0.525   ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_reg_port/avg_rd_addr[1]$_DFFE_PP_/CLK``                                        0.6    met
clk_core  clk_qtr   ss_100C_1v60  425    -0.273  ``u_sample_framer/u_map_fifo/rptr[0]$_DFFE_PN0P_/CLK`` to ``u_sample_framer/u_map_port.out_valid$_DFF_PN0_/CLK``                         0.6    met
clk_half  clk_core  ss_100C_1v60  718    -0.524  ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/CLK`` to ``u_sample_fifo/store[97]$_DFFE_PP_/CLK``                                          0.6    met
clk_half  clk_qtr   ss_100C_1v60  452    -0.484  ``u_symbol_fifo/store[116]$_DFFE_PP_/CLK`` to ``u_dfe/u_sym_port.sym_data[8]$_DFFE_PP_/CLK``                                             0.6    met
clk_qtr   clk_core  ss_100C_1v60  3914   0.269   ``u_sample_framer/u_map_fifo/store[49]$_DFFE_PP_/CLK`` to ``u_sample_framer/g_channel[0].u_channel/u_gap_queue/slot[45]$_DFFE_PP_/CLK``  0.6    met
clk_qtr   clk_half  ss_100C_1v60  1036   0.472   ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/CLK`` to ``u_symbol_fifo/store[12]$_DFFE_PP_/CLK``                                           0.6    met
clk_core  clk_half  ff_n40C_1v95  4039   0.255   ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_reg_port/avg_rd_addr[1]$_DFFE_PP_/CLK``                                        0.6    met
clk_core  clk_qtr   ff_n40C_1v95  425    0.101   ``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_sample_framer/u_map_fifo/store[3]$_DFFE_PP_/CLK``                              0.6    met
clk_half  clk_core  ff_n40C_1v95  718    -0.257  ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/CLK`` to ``u_sample_fifo/store[97]$_DFFE_PP_/CLK``                                          0.6    met
clk_half  clk_qtr   ff_n40C_1v95  452    -0.163  ``u_symbol_fifo/store[116]$_DFFE_PP_/CLK`` to ``u_dfe/u_sym_port.sym_data[8]$_DFFE_PP_/CLK``                                             0.6    met
clk_qtr   clk_core  ff_n40C_1v95  3914   -0.086  ``u_sample_framer/u_map_fifo/store[3]$_DFFE_PP_/CLK`` to ``u_sample_framer/g_channel[0].u_channel/u_win_queue/slot[33]$_DFFE_PP_/CLK``   0.6    met
clk_qtr   clk_half  ff_n40C_1v95  1036   0.157   ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/CLK`` to ``u_symbol_fifo/store[12]$_DFFE_PP_/CLK``                                           0.6    met
========  ========  ============  =====  ======  =======================================================================================================================================  =====  ======

SRAM clock pins, counted as sinks in the pairs above:

========  ============  ====  =====  =====
Domain    Corner        Pins  Min    Max
========  ============  ====  =====  =====
clk_core  ss_100C_1v60  16    3.958  4.456
clk_core  ff_n40C_1v95  16    1.440  1.634
========  ============  ====  =====  =====

Left out as sinks: 2 dividers. Left out of the pairs: 1924 timed endpoints on those cells and 12877 scan inputs (SCD, SCE), which scan_en holds unselected in functional mode.

Outline and layers
------------------

==========================  ==================================================================================  =======================  ======
Figure                      Measured                                                                            Target                   Result
==========================  ==================================================================================  =======================  ======
outline aspect ratio (die)  1.296 (3099.48 x 2390.88 um)                                                        1.3 +/- 1%               met
core aspect ratio           1.300 (3079.24 x 2369.12 um)
utilization                 49.1% (cells 1587514 um2, macros 1994830 um2)                                       46.0% +/- 1.0            MISSED
signal layers               met1 2856080 um, met2 2431661 um, met3 1225425 um, met4 404064 um; 0 nets unrouted  met1, met2, met3, met4   met
supply layers               met1, met4, met5                                                                    met4, met5 (met1 rails)  met
==========================  ==================================================================================  =======================  ======

Utilization counts every standard cell but fillers, and the macros, over the core area.

Result
------

FAIL:

- clk_core insertion delay 4.603 ns at ss_100C_1v60, limit 3.5 ns
- clk_core skew 0.609 ns at ss_100C_1v60 (``u_clock_reset.u_core_sync.stage2$_DFF_PN0_/CLK`` to ``u_weight_ola/reorder_w_en$_DFF_PN0_/CLK``)
- clk_half insertion delay 4.464 ns at ss_100C_1v60, limit 4.0 ns
- clk_qtr insertion delay 4.561 ns at ss_100C_1v60, limit 4.0 ns
- utilization 49.1%, target 46.0%
