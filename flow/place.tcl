# SETUP REPAIR AT BOTH CORNERS
# Every violating endpoint is repaired. Bounded to the worst tenth and five passes, the
# repair left clk_core at -5.2 ns, and the same database repaired in full came to -0.58 ns
# in 270 s (equalizer left out, runs cts_i and repair_cts_i).
# The detailed placement step does not apply the flow's list of cells not to use.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100

# LEGALIZE AGAIN
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
