# ANTENNA REPAIR
# The repair legalizes its diodes as it goes, and the detailed placer stops it (DPL-0036) when
# a diode finds no site within its usual reach of the pin: in run grt_s2 three diodes of a net
# into mem_dly1's north edge, beside the blocked north-west corner. The stranded diodes are
# then legalized within 1,000 um, their nets routed again, and the repair is started again,
# at most rounds times; without that route the stranded diodes stayed unconnected and the
# count stood at about 625 nets through nine starts (grt_s4). Each
# start runs until the next stranded diode, so a start takes one or two iterations; what
# is left after the last start goes to the rounds after the detailed route and the ECO.
proc grackle_repair_antennas {rounds args} {
  for {set round 1} {$round <= $rounds} {incr round} {
    if {![catch {repair_antennas {*}$args} message]} {
      return
    }
    utl::warn FLW 975 "antenna repair stopped ($message); diodes legalized within 1,000 um"
    global_route -start_incremental
    detailed_placement -max_displacement {1000 500}
    global_route -end_incremental -allow_congestion
  }
  utl::warn FLW 978 "antenna repair stopped in each of $rounds starts; [check_antennas] nets left"
}
