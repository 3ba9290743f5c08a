.. Written by scripts/clock_report.tcl (make clocks) on variant m, routed database 6_final.odb before the ECO stage, with the parasitics of sign-off run signoff_m_route (SPEF at ss and ff).

Clock tree and outline
======================

Design ``/work/main/build/flow/results/sky130hd/grackle_ier/m/6_final.odb``, constraints ``constraints/func.sdc``, clocks propagated, each corner in its own session.
- ss_100C_1v60: ``sky130_fd_sc_hd__ss_100C_1v60.lib``, parasitics extracted (build/signoff_m_route/parasitics/ss_100C_1v60.spef)
- ff_n40C_1v95: ``sky130_fd_sc_hd__ff_n40C_1v95.lib``, parasitics extracted (build/signoff_m_route/parasitics/ff_n40C_1v95.spef)

Insertion delay is the arrival of each register's active clock edge, measured from the clk_core port and taken midway between its early and late arrival (the SDC's derates put them 5% either side), so a divided clock's includes its divider and multiplexer. Skew is the launch register's insertion delay less the capture register's, over every register pair that a timed path joins. Times are in ns.

Insertion delay
---------------

========  ============  =========  =====  =====  =====  =====  ======
Domain    Corner        Registers  Min    Mean   Max    Limit  Result
========  ============  =========  =====  =====  =====  =====  ======
clk_core  ss_100C_1v60  8240       3.834  4.435  5.697  3.5    MISSED
clk_half  ss_100C_1v60  4417       3.960  4.181  4.406  4.0    MISSED
clk_qtr   ss_100C_1v60  220        4.198  4.230  4.293  4.0    MISSED
clk_core  ff_n40C_1v95  8240       1.340  1.556  2.001  3.5    met
clk_half  ff_n40C_1v95  4417       1.400  1.465  1.543  4.0    met
clk_qtr   ff_n40C_1v95  220        1.465  1.478  1.503  4.0    met
========  ============  =========  =====  =====  =====  =====  ======

Skew within each domain
-----------------------

========  ============  ======  ======  ======  ====================================================================================================  =====  ======
Domain    Corner        Spread  Pairs   Worst   Pair                                                                                                  Limit  Result
========  ============  ======  ======  ======  ====================================================================================================  =====  ======
clk_core  ss_100C_1v60  1.863   182803  -2.154  ``u_fft_engine/spec_rd_k[4]$_DFFE_PN0P_/CLK`` to ``u_sample_framer/mem_in0/u_macro/clk1``             0.6    MISSED
clk_half  ss_100C_1v60  0.446   393796  -0.405  ``u_dfe/mu_fb[4]$_DFFE_PP_/CLK`` to ``u_dfe/u_feedback/value_re[37]$_DFF_P_/CLK``                     0.6    met
clk_qtr   ss_100C_1v60  0.095   1064    0.092   ``u_dfe/u_sym_port.spare_data[4]$_DFFE_PP_/CLK`` to ``u_dfe/u_sym_port.sym_data[4]$_DFFE_PP_/CLK``    0.6    met
clk_core  ff_n40C_1v95  0.661   182803  -0.794  ``u_fft_engine/spec_rd_k[4]$_DFFE_PN0P_/CLK`` to ``u_sample_framer/mem_in0/u_macro/clk1``             0.6    MISSED
clk_half  ff_n40C_1v95  0.144   393796  -0.142  ``u_dfe/u_feedback/multiple_im[44]$_DFF_P_/CLK`` to ``u_dfe/u_feedback/value_re[37]$_DFF_P_/CLK``     0.6    met
clk_qtr   ff_n40C_1v95  0.039   1064    -0.038  ``u_dfe/u_sym_port.spare_data[35]$_DFFE_PP_/CLK`` to ``u_dfe/u_sym_port.sym_data[35]$_DFFE_PP_/CLK``  0.6    met
========  ============  ======  ======  ======  ====================================================================================================  =====  ======

Spread is the latest register less the earliest, for reference.

Skew between domains
--------------------

========  ========  ============  =====  ======  ==============================================================================================================================  =====  ======
Launch    Capture   Corner        Pairs  Worst   Pair                                                                                                                            Limit  Result
========  ========  ============  =====  ======  ==============================================================================================================================  =====  ======
clk_core  clk_half  ss_100C_1v60  4039   0.522   ``u_spectral_estimator/u_notch_designer/notched[15]$_DFFE_PN0P_/CLK`` to ``u_reg_port/u_axi/u_r_stage.slot1[6]$_DFFE_PP_/CLK``  0.6    met
clk_core  clk_qtr   ss_100C_1v60  425    -0.213  ``u_sample_framer/u_map_fifo/rptr[0]$_DFFE_PN0P_/CLK`` to ``u_sample_framer/u_map_fifo/store[33]$_DFFE_PP_/CLK``                0.6    met
clk_half  clk_core  ss_100C_1v60  718    -0.479  ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/CLK`` to ``u_sample_fifo/store[20]$_DFFE_PP_/CLK``                                 0.6    met
clk_half  clk_qtr   ss_100C_1v60  452    -0.311  ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/CLK`` to ``u_dfe/u_sym_port.spare_data[31]$_DFFE_PP_/CLK``                         0.6    met
clk_qtr   clk_core  ss_100C_1v60  3914   0.249   ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/CLK`` to ``u_sample_framer/u_map_fifo/rptr[0]$_DFFE_PN0P_/CLK``                     0.6    met
clk_qtr   clk_half  ss_100C_1v60  1036   0.299   ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/CLK`` to ``u_symbol_fifo/store[18]$_DFFE_PP_/CLK``                                          0.6    met
clk_core  clk_half  ff_n40C_1v95  4039   0.167   ``u_spectral_estimator/u_notch_designer/notched[15]$_DFFE_PN0P_/CLK`` to ``u_reg_port/u_axi/u_r_stage.slot1[6]$_DFFE_PP_/CLK``  0.6    met
clk_core  clk_qtr   ff_n40C_1v95  425    -0.064  ``u_sample_framer/u_map_fifo/rptr[0]$_DFFE_PN0P_/CLK`` to ``u_sample_framer/u_map_fifo/store[33]$_DFFE_PP_/CLK``                0.6    met
clk_half  clk_core  ff_n40C_1v95  718    0.160   ``u_sample_fifo/rptr[2]$_DFFE_PN0P_/CLK`` to ``u_sample_fifo/store[25]$_DFFE_PP_/CLK``                                          0.6    met
clk_half  clk_qtr   ff_n40C_1v95  452    -0.095  ``u_clock_reset.u_half_sync.stage2$_DFF_PN0_/CLK`` to ``u_dfe/u_sym_port.spare_data[31]$_DFFE_PP_/CLK``                         0.6    met
clk_qtr   clk_core  ff_n40C_1v95  3914   0.076   ``u_clock_reset.u_qtr_sync.stage2$_DFF_PN0_/CLK`` to ``u_sample_framer/u_map_fifo/rptr[0]$_DFFE_PN0P_/CLK``                     0.6    met
clk_qtr   clk_half  ff_n40C_1v95  1036   0.089   ``u_symbol_fifo/rptr[0]$_DFFE_PN0P_/CLK`` to ``u_symbol_fifo/store[18]$_DFFE_PP_/CLK``                                          0.6    met
========  ========  ============  =====  ======  ==============================================================================================================================  =====  ======

SRAM clock pins, counted as sinks in the pairs above:

========  ============  ====  =====  =====
Domain    Corner        Pins  Min    Max
========  ============  ====  =====  =====
clk_core  ss_100C_1v60  16    4.189  6.111
clk_core  ff_n40C_1v95  16    1.479  2.190
========  ============  ====  =====  =====

Left out as sinks: 2 dividers. Left out of the pairs: 1984 timed endpoints on those cells and 12877 scan inputs (SCD, SCE), which scan_en holds unselected in functional mode.

Outline and layers
------------------

==========================  ==================================================================================  =======================  ======
Figure                      Measured                                                                            Target                   Result
==========================  ==================================================================================  =======================  ======
outline aspect ratio (die)  1.296 (3099.48 x 2390.88 um)                                                        1.3 +/- 1%               met
core aspect ratio           1.300 (3079.24 x 2369.12 um)
utilization                 48.9% (cells 1573771 um2, macros 1994830 um2)                                       46.0% +/- 1.0            MISSED
signal layers               met1 2782947 um, met2 2411767 um, met3 1329942 um, met4 458652 um; 0 nets unrouted  met1, met2, met3, met4   met
supply layers               met1, met4, met5                                                                    met4, met5 (met1 rails)  met
==========================  ==================================================================================  =======================  ======

Utilization counts every standard cell but fillers, and the macros, over the core area.

Result
------

FAIL:

- clk_core insertion delay 5.697 ns at ss_100C_1v60, limit 3.5 ns
- clk_core skew -2.154 ns at ss_100C_1v60 (``u_fft_engine/spec_rd_k[4]$_DFFE_PN0P_/CLK`` to ``u_sample_framer/mem_in0/u_macro/clk1``)
- clk_half insertion delay 4.406 ns at ss_100C_1v60, limit 4.0 ns
- clk_qtr insertion delay 4.293 ns at ss_100C_1v60, limit 4.0 ns
- clk_core skew -0.794 ns at ff_n40C_1v95 (``u_fft_engine/spec_rd_k[4]$_DFFE_PN0P_/CLK`` to ``u_sample_framer/mem_in0/u_macro/clk1``)
- utilization 48.9%, target 46.0%
