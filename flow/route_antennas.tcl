# ANTENNAS
# The repair's incremental route stopped the stage on the overflow that the global route left
# (GRT-0232 in run grt_k), and the repair was then skipped whenever the congestion report
# listed any overflow. In variant r the report listed one gcell at the clock root (16 of 15
# tracks, horizontal) while the route's final report counted none, and the skip left 1,026
# antenna nets and the slew repair below undone. The slew repair now always runs (its
# incremental routes take -allow_congestion, above), and the antenna repair takes
# -allow_congestion when the report lists overflow.
set report [file join $::env(REPORTS_DIR) congestion.rpt]
set overflow 0
if {[file exists $report]} {
  set stream [open $report]
  set overflow [regexp -all {violation type} [read $stream]]
  close $stream
}
set antenna_args {}
if {$overflow > 0} {
  utl::warn FLW 996 "congestion report lists $overflow congested gcells: antenna repair with -allow_congestion"
  set antenna_args -allow_congestion
}

# SLEW AND CAPACITANCE ON THE ROUTED WIRES
# The repair after the tree sees placement's estimate of each wire. Global routing made
# many nets longer than that, and the antenna repair below hangs diodes on the longest, so
# that sign-off found 2,819 pins over the slew limit at ss, 1,738 of them diodes, with a
# median of 1.15 ns against the limit of 1.0 (run signoff_m_route). The design is repaired
# again here with the global route's parasitics and the same margin, before the diodes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file \
  [file join $::env(REPORTS_DIR) congestion_post_repair_design.rpt]
global_connect

source [file join [file dirname [info script]] antennas.tcl]
grackle_repair_antennas 12 -iterations 5 -ratio_margin 30 {*}$antenna_args
check_placement -verbose

# The diodes come without supply connections (33,252 pins on no net in run signoff_place_k).
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
