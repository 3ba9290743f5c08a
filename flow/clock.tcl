# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree is built, so that the port delays count from the
# mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(GRACKLE_SDC)
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
