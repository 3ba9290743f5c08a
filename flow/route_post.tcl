# ANTENNAS AFTER THE DETAILED ROUTE
# The flow's own rounds after the detailed route stop on a diode with no site near its pin
# (flow/antennas.tcl), so they are switched off (SKIP_ANTENNA_REPAIR_POST_DRT) and run here
# with the guarded repair: repair and route again while the check finds violations, at most
# three rounds.
source [file join [file dirname [info script]] antennas.tcl]
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  utl::info FLW 979 "antenna round $round after the detailed route: $violations nets break a rule"
  if {$violations == 0} {
    break
  }
  grackle_repair_antennas 3
  detailed_route {*}$::all_args
}
