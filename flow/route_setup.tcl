source [file join [file dirname [info script]] setup.tcl]

# REPAIR AFTER THE TREE
# Setup is repaired again with the tree's skew, then hold over every failing endpoint with
# 0.15 ns of margin, at the slow and the fast corner. The setup repair runs with scan_en held
# low as in functional mode. With it free, the repair sped up the scan enable tree for the
# clk_core period, which no mode asks for, and the hold misses at the scan enable pins rose
# from 2,699 to 6,986 endpoints (run grt_j1).
# The flow applies its list of cells not to use only after this hook, so it is applied here.
set_dont_use $::env(DONT_USE_CELLS)

# A repair run without that list can leave probe cells as buffers, whose output pin lies on
# met5; each becomes a buffer of the same drive.
set buffer_8 [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sky130_fd_sc_hd__probe*_p_8 [[$inst getMaster] getName]]} {
    $inst swapMaster $buffer_8
    utl::info FLW 970 "[$inst getName] becomes sky130_fd_sc_hd__buf_8"
  }
}
estimate_parasitics -placement

# SLEW AND CAPACITANCE AFTER THE TREE
# Each clock gate copy hangs on its original's enable and test enable nets, which the flow
# buffered before the copies existed: in run signoff_k_route those nets drove up to 1.8 pF,
# with 26 ns at the copies' GATE and 16 ns at their SCE pins at ss, and the slow enable cost
# 2 ns of clock gating setup. The design is repaired again here, with a margin of a fifth on
# slew and capacitance for the routed wires, which read slower than the placement estimate
# (most of the other 12,000 slew misses of that run lay between 1.0 and 1.2 ns).
repair_design -slew_margin 20 -cap_margin 20

# Setup is repaired with a margin of 0.25 ns: the routed layout of run signoff_m_route read
# 0.40 ns worse at ss than this repair's placement estimate on the spectral estimator's
# squaring stage (+0.009 ns here in run grt_m, -0.400 ns at sign-off).
set setup_margin 0.25
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]

# Hold is repaired with scan_en free, so that the scan data paths of shift mode are repaired
# too. A hold check at a scan flop's or clock gate's test enable (SCE) has no counterpart in
# sign-off, since scan_en and scan_mode are held by case analysis in both modes (func.sdc,
# shift.sdc). With the scan enable tree buffered by the repair above, those pins became the
# worst hold endpoints, stayed unmended and took up the repair's iterations: 7,333
# endpoints and 62 hold buffers (run grt_ma2), against 3,359 and 1,910 with the tree
# unbuffered (run grt_k). They are left out of this repair only.
#
# The input ports' hold budgets are lowered for this repair by how far the shift-mode mean
# clock arrival lies before their domain's own mean (flow/shift_hold.tcl), so that the
# repair covers shift mode too, and are restored after it.
source [file join [file dirname [info script]] shift_hold.tcl]
set shift_offsets [grackle_shift_offsets]
set port_delays [grackle_min_input_delays]
utl::info FLW 988 "input ports with budgets lowered for the hold repair: [grackle_shift_port_hold $shift_offsets $port_delays -1]"
set test_enables [get_pins -hierarchical -filter "direction == input" */SCE]
set_false_path -hold -to $test_enables
repair_timing -hold -hold_margin 0.15 -verbose
unset_path_exceptions -hold -to $test_enables
grackle_shift_port_hold $shift_offsets $port_delays 1
if {[grackle_min_input_delays] ne $port_delays} {
  utl::error FLW 989 "input port budgets differ after their restoration"
}

# With both corners loaded, a divided clock takes the slow corner's latency up to its
# divider at the fast corner too, so hold repair pads crossings from clk_core into the
# divided clocks more than they need. The setup pass after it takes back the delay cells that
# a setup path cannot afford (run grt_j: seven on the path into irq, -1.42 ns at ss).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect

source [file join [file dirname [info script]] density.tcl]

# The repaired database is kept, so that the routing below can be run again from it.
write_db $::env(RESULTS_DIR)/5_0_repaired.odb

# ROUTING RESOURCES
# Lower metals lose capacity to pin access and the met1 rails, so the global router sees
# less of them than their tracks; the detailed router then converges in fewer passes. met2
# keeps more (0.25), because the overflow left at the macros' pin edges was vertical
# (grt_i). met1 keeps 0.30: at 0.45 the butterfly logic that the placer put into the channel
# between the delay-line memories left 23 tracks of horizontal overflow, one a gcell, and
# the antenna repair's incremental route then stopped the stage (GRT-0232, run grt_k).
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# CLOCK NETS
# Every net of the clock trees is routed at double width and double spacing, which halves
# its resistance and its coupling to neighbours.
if {[[ord::get_db_block] findNonDefaultRule clock_double] eq "NULL"} {
  create_ndr -name clock_double -width *2 -spacing *2
}
assign_ndr -ndr clock_double -all_clocks

# The global router cannot fit a double-width, double-spaced wire into a gcell that a macro
# mostly covers, and counts 200 tracks of overflow for each such gcell, which no iteration
# removes (run grt_i1: 59 to 112 gcells along the macro edges, all on clock nets). Clock nets
# with a pin on a macro, or on a cell within two gcells (14 um) of one, keep the default
# rule; all other clock nets keep the double rule.
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set near [expr {round(14.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set kept 0
set single 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set beside 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    foreach macro $macro_boxes {
      if {[$box xMax] > [$macro xMin] - $near && [$box xMin] < [$macro xMax] + $near &&
          [$box yMax] > [$macro yMin] - $near && [$box yMin] < [$macro yMax] + $near} {
        set beside 1
        break
      }
    }
    if {$beside} {
      break
    }
  }
  if {$beside} {
    $net setNonDefaultRule NULL
    incr single
  } else {
    incr kept
  }
}
utl::info FLW 972 "clock nets at double width and spacing: $kept; beside a macro, default rule: $single"

# The multiplexers, root buffers and top-branch delay buffers stand in a cluster of about
# 80 x 30 um at the clock entry. Double-rule nets with pins in it gave the same 200-track
# overflow per gcell there, in four gcells, and the router then took one 25-iteration round
# per net to drop their rule (run grt_s1, 47 delay buffers). Clock nets with a pin within
# 100 um of the clk_core pin keep the default rule, the root buffers' wires included.
set entry_box [[[ord::get_db_block] findBTerm clk_core] getBBox]
set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2}]
set entry_y [expr {([$entry_box yMin] + [$entry_box yMax]) / 2}]
set reach [expr {round(100.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set at_entry 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {abs([$box xMin] - $entry_x) < $reach && abs([$box yMin] - $entry_y) < $reach} {
      $net setNonDefaultRule NULL
      incr at_entry
      incr kept -1
      break
    }
  }
}
utl::info FLW 974 "clock nets at the clock entry set to the default rule: $at_entry"

# LEAF NETS
# The nets that reach the registers' and macros' clock pins are short (a leaf spans 60 um at
# most), so the double rule buys them little resistance, and it costs pin access: in run
# route_m, 311 of the 452 violations that the detailed route left were on clock nets, 290
# of them on met1 and met2 at the leaf cells' and registers' pins, 89 of those shorts or
# spacing to the supply rails. Only nets that drive clock buffers alone keep the double rule:
# the root, the trunk and the branch levels.
set leaves 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
      $net setNonDefaultRule NULL
      incr leaves
      incr kept -1
      break
    }
  }
}
utl::info FLW 973 "clock nets that reach registers, macros or clock gates set to the default rule: $leaves; double rule kept on $kept"

# The flow ends the global-route stage with incremental routes (after power recovery) that
# do not take GLOBAL_ROUTE_ARGS, and these stop on the overflow that the main route was
# allowed to leave (GRT-0116 at the end of the stage in run grt_i2). Incremental routes
# get -allow_congestion as well.
if {[info commands ::grackle_global_route] eq ""} {
  rename ::global_route ::grackle_global_route
  proc ::global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::grackle_global_route {*}$args]
  }
}
