# ECO ON THE ROUTED DATABASE
# Run with: openroad -exit flow/eco.tcl, with STEP (balance, shift or func), ODB_IN, ODB_OUT,
# SPEF_SLOW, SPEF_TYP, SPEF_FAST, SLOW_LIBS, TYP_LIBS, FAST_LIBS, SDC_SHIFT, THREADS,
# ROUTE_ITERATIONS and ANTENNA_ROUNDS set, and for the shift step CORNER (slow, typ or fast).
#
# The balance step, first, takes delay stages off the top branches of the clock trees that
# arrive late on the extracted parasitics at ss (see TOP BRANCH BALANCE below), so that the
# hold repair of the later steps sees the clocks as they will be.
# The shift step repairs hold in shift mode, one corner to a session as sign-off times it: in
# shift the divided trees lose the divider's delay, and the input ports are timed against
# scan_clk, so that the routed layout of variant p missed shift hold at all three corners
# (-0.156, -0.171 and -0.145 ns, run signoff_p_pre). With the three corners in one session and
# the constraints read before the parasitics, the repair saw -0.08 ns and left the misses (first
# ECO of variant p): the port budgets count from the mean clock arrival (at_mean_arrival), which
# the constraints take from the timing as it stands when they are read. The parasitics are
# therefore read first. The func step then repairs slew, setup and hold with the flow's
# constraints at ss and ff, buffers the scan_clk port, and routes what all steps changed. Only
# new, resized and moved cells lose their wires.
set_thread_count $::env(THREADS)
set step $::env(STEP)
source [file join [file dirname [info script]] antennas.tcl]
if {$step eq "shift"} {
  set corners [list $::env(CORNER)]
} elseif {$step eq "balance"} {
  set corners {slow}
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_IN)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
if {$step eq "shift"} {
  read_sdc $::env(SDC_SHIFT)
} else {
  read_sdc $::env(GRACKLE_SDC)
}
# The constraints set port loads after the parasitics were read, and a load set after them is
# timed wrongly until they are read again.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# METAL FILL
# The routed database carries the finish stage's metal fill, which the ECO's wires would cross:
# sign-off found 177 shorts between fill and rerouted nets, and LVS 4 shorts through fill, in
# the first ECO whose route kept the tree whole (run signoff_p_eco5). The fill is removed here
# and drawn again after the route.
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
utl::info FLW 993 "ECO $step: [llength $fills] metal fill shapes removed"

# NETS OVER THE SLEW OR CAPACITANCE LIMIT
# Reads the violators of the timing as it stands, on the extracted parasitics, and mends each
# net that holds one:
# - a driver below size 4 is sized up in its family (an a2111oi_0 gave 1.32 ns at ss into one
#   buffer beside it, and a small repair buffer drove 136 fF to an SRAM's chip select, run
#   eco_r4);
# - where all loads lie within eco_near_um of the driver and it has no larger size, a buf_8
#   beside it drives them;
# - otherwise the loads are grouped by squares of eco_group_um; where there are several
#   groups, each one away from the driver gets a buf_4 at its centre; and the way from the
#   driver to each group away from it gets buf_8 repeaters, one every eco_repeat_um and at
#   least one. A wire's delay grows with the square of its length: the worst misses of run
#   eco_r4 were single wires of 1.7 mm, on met1, from an output buffer to its port (pt_out,
#   2.08 ns at ss), and 18 clock-gate enables spread over 1 mm on one net (1.42 ns). A buffer
#   beside the driver, which the first version of this stage put on every such net, leaves
#   the wire as it is.
# Clock nets and tree nets are left alone. Returns the number of nets mended; an unparsed
# report line or a violator that names no pin or port stops it.
# Nets within eco_slew_margin of the slew limit are mended too: the route of a round moves
# wires that it does not mend, and the port pt_out[116], untouched by the third round (run
# eco_r8), went from 0.997 ns to 1.033 ns at ss, over the 1 ns limit (run signoff_r_eco3_rec);
# every other pin then over 0.9 ns moved by 0.01 ns at most. The report is read against the
# lower limit, which is then set back to the constraints' value (constraints/electrical.sdc).
set ::eco_slew_limit 1.00
set ::eco_slew_margin 0.05
set ::eco_near_um 200.0
set ::eco_group_um 300.0
set ::eco_repeat_um 600.0

# A repeater's place on the straight way from the driver can lie over a macro: in the first
# round on variant s the legalization moved such repeaters up to 360 um, off their way. The
# place moves along the way instead, to the nearest point on a row outside every macro's halo
# (MACRO_PLACE_HALO in flow/config.mk).
set ::eco_macro_halo_um 40.0

# Cells among NAMES that overlap another standard cell in their row. Rows hold single-height
# cells only; macros lie outside the rows and are skipped.
proc grackle_overlapping {names} {
  set block [ord::get_db_block]
  set index {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend index [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    foreach entry [dict get $index [$box yMin]] {
      lassign $entry x0 x1 other
      if {$other ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc grackle_xy {pin} {
  lassign [sta::pin_location $pin] x y
  return [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
}

proc grackle_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ROW AREA FOR REPEATERS
# Row pieces by their bottom edge, in database units, and the macros' boxes grown by the halo,
# in microns.
proc grackle_row_area {} {
  set block [ord::get_db_block]
  set ::eco_dbu [expr {double([$block getDbUnitsPerMicron])}]
  set ::eco_row_pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::eco_row_pieces [$box yMin] [list [expr {[$box xMin] / $::eco_dbu}] \
      [expr {[$box xMax] / $::eco_dbu}]]
  }
  set ::eco_row_base [[$block getCoreArea] yMin]
  set ::eco_row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo $::eco_macro_halo_um
  set ::eco_halo_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::eco_halo_boxes [list [expr {[$box xMin] / $::eco_dbu - $halo}] \
        [expr {[$box yMin] / $::eco_dbu - $halo}] [expr {[$box xMax] / $::eco_dbu + $halo}] \
        [expr {[$box yMax] / $::eco_dbu + $halo}]]
    }
  }
}

# True where a buffer placed at XY lies on a row and outside every macro's halo. A margin of
# 10 um is kept from a row piece's right end for the buffer's width.
proc grackle_on_rows {xy} {
  lassign $xy x y
  foreach box $::eco_halo_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  set offset [expr {round($y * $::eco_dbu) - $::eco_row_base}]
  set key [expr {$::eco_row_base + ($offset / $::eco_row_pitch) * $::eco_row_pitch}]
  if {$offset < 0 || ![dict exists $::eco_row_pieces $key]} {
    return 0
  }
  foreach piece [dict get $::eco_row_pieces $key] {
    lassign $piece x1 x2
    if {$x >= $x1 && $x <= $x2 - 10.0} {
      return 1
    }
  }
  return 0
}

# The point at fraction F of the way from A to B, or else the nearest one along the way that
# lies on a row outside every macro's halo, in steps of 0.5% of the way. Where no point of the
# way does, the point at F.
proc grackle_along {a b f} {
  lassign $a ax ay
  lassign $b bx by
  for {set step 0} {$step <= 200} {incr step} {
    foreach g [list [expr {$f - 0.005 * $step}] [expr {$f + 0.005 * $step}]] {
      if {$g < 0.0 || $g > 1.0} {
        continue
      }
      set xy [list [expr {$ax + $g * ($bx - $ax)}] [expr {$ay + $g * ($by - $ay)}]]
      if {[grackle_on_rows $xy]} {
        return $xy
      }
    }
  }
  return [list [expr {$ax + $f * ($bx - $ax)}] [expr {$ay + $f * ($by - $ay)}]]
}

proc grackle_centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# The next larger size of a cell in its family that the flow may use, or "" where there is none.
proc grackle_larger_cell {cell_name} {
  if {![regexp {^(.*)_([0-9]+)$} $cell_name -> family size]} {
    return ""
  }
  set best ""
  set best_size 1000
  foreach lib_cell [get_lib_cells -quiet ${family}_*] {
    set name [get_name $lib_cell]
    if {![regexp {_([0-9]+)$} $name -> other] || $other <= $size || $other >= $best_size} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

# Inserts a buffer of CELL at XY on the net of DRIVER, before LOADS (all loads when the list
# is empty), and returns the new buffer's input pin, which stays on the driver's net.
proc grackle_insert {driver cell xy name loads} {
  set net [get_full_name [get_nets -of_objects $driver]]
  if {[llength $loads] == 0} {
    set inst [insert_buffer -buffer_cell $cell -net $net -location $xy -buffer_name $name]
  } else {
    set inst [insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $xy \
      -buffer_name $name]
  }
  incr ::eco_buffers
  return [get_pins -of_objects $inst -filter "direction == input"]
}

proc grackle_repair_slow_nets {report} {
  set_max_transition [expr {$::eco_slew_limit * (1.0 - $::eco_slew_margin)}] [current_design]
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
  set_max_transition $::eco_slew_limit [current_design]
  set stream [open $report]
  set nets {}
  while {[gets $stream line] >= 0} {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      close $stream
      utl::error FLW 991 "unparsed violator line: $line"
    }
    # Brackets in a hierarchical name are literal, so they are escaped for the pattern; in a
    # macro's bus pin or a port they index the bus.
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] == 0} {
      set pin [get_pins -quiet $name]
    }
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [set port [get_ports -quiet $name]]] == 1} {
      set db_net [[sta::sta_to_db_port $port] getNet]
      set net [expr {$db_net eq "NULL" ? "" : [get_nets -quiet [$db_net getName]]}]
    } else {
      utl::error FLW 989 "no pin or port for violator $name"
    }
    if {[llength $net] == 0} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      continue
    }
    dict set nets [get_full_name $net] [lindex $drivers 0]
  }
  close $stream
  grackle_row_area
  set ::eco_buffers 0
  set sized 0
  set count 0
  dict for {net_name driver} $nets {
    set net [get_nets -of_objects $driver]
    set origin [grackle_xy $driver]
    set groups {}
    set far 0.0
    foreach load [sta::net_load_pins $net] {
      set xy [grackle_xy $load]
      set key [expr {int([lindex $xy 0] / $::eco_group_um)}],[expr {int([lindex $xy 1] / $::eco_group_um)}]
      dict lappend groups $key [list $load $xy]
      set far [expr {max($far, [grackle_distance $origin $xy])}]
    }
    if {[dict size $groups] == 0} {
      continue
    }
    incr count
    # A driver below size 4 is sized up in its family: a small repair buffer drove 136 fF of
    # wire to an SRAM's chip select against its 81 fF limit (wire19129, run eco_r4).
    set inst ""
    set cell ""
    if {![get_property $driver is_port]} {
      set inst [get_cells -of_objects $driver]
      set ref [get_property $inst ref_name]
      if {[regexp {_([0-9]+)$} $ref -> size] && $size < 4} {
        set cell [grackle_larger_cell $ref]
      }
    }
    if {$cell ne ""} {
      puts "ECO slew: $net_name: [get_full_name $inst] sized up from $ref to $cell"
      replace_cell $inst $cell
      incr sized
    }
    if {$far < $::eco_near_um} {
      if {$cell eq ""} {
        puts "ECO slew: $net_name: loads within [format %.0f $far] um; buf_8 beside the driver"
        grackle_insert $driver sky130_fd_sc_hd__buf_8 $origin eco_slew_$count {}
      }
      continue
    }
    set single [expr {[dict size $groups] == 1}]
    set before $::eco_buffers
    dict for {key members} $groups {
      set points {}
      set loads {}
      foreach member $members {
        lassign $member load xy
        lappend points $xy
        if {![get_property $load is_port]} {
          lappend loads $load
        }
      }
      set centre [grackle_centre $points]
      set distance [grackle_distance $origin $centre]
      if {$single} {
        # One group: the wire to it is what is slow, so it gets repeaters only, before all loads.
        set target {}
      } elseif {$distance < $::eco_near_um || [llength $loads] == 0} {
        continue
      } else {
        set target [grackle_insert $driver sky130_fd_sc_hd__buf_4 $centre eco_group_${count}_ $loads]
      }
      if {$distance > $::eco_near_um} {
        set repeaters [expr {max(1, int($distance / $::eco_repeat_um))}]
        for {set i $repeaters} {$i >= 1} {incr i -1} {
          set xy [grackle_along $origin $centre [expr {double($i) / ($repeaters + 1)}]]
          set target [grackle_insert $driver sky130_fd_sc_hd__buf_8 $xy eco_repeat_${count}_ $target]
        }
      }
    }
    puts "ECO slew: $net_name: [dict size $groups] groups up to [format %.0f $far] um from the driver; [expr {$::eco_buffers - $before}] buffers"
  }
  utl::info FLW 990 "ECO func: $count nets over a slew or capacitance limit; $sized drivers sized up, $::eco_buffers buffers inserted"
  return $count
}

# TOP BRANCH BALANCE ON EXTRACTED PARASITICS
# The flow balances the top branches of clk_core and clk_half at the tree, on placement
# parasitics, with chains of clkbuf_2 stages in front of the early root buffers (named
# ROOT_delay_N, flow/clock.tcl). On the extracted parasitics of the routed layout the balance
# does not hold: in variant r_eco at ss the branch of clock_root_core arrived 0.5 ns after the
# others (mean 5.12 ns at its leaves, 4.52 to 4.63 ns at the other large branches), and its
# leaf 148 clocks u_core_sync.stage2 and the port register div_sync_q, which sign-off's port
# skew (0.559 ns) and the own skew report (0.94 and 0.96 ns) name. The balance step measures
# each branch's mean arrival at its registers at ss and takes stages off the chains of the
# late branches, nearest the root buffer first, while the branch is later than the domain's
# earliest large branch by at least 0.6 of the stage's delay. A stage is taken off by joining
# its input net to its loads; it adds no cell, so nothing moves.
#
# The walk below is that of subtree_pins in flow/clock.tcl, written again here so that the tree
# stage's script, on which every built layout depends, stays as it is.
proc grackle_subtree_pins {root} {
  set pins {}
  set nets [list [[$root findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *clkbuf_* $master] || [string match *dlclkp_* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $::grackle_clock_pins $name]} {
          lappend pins [dict get $::grackle_clock_pins $name]
        }
      }
    }
  }
  return $pins
}

proc grackle_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc grackle_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [grackle_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [list [expr {$count > 0 ? $sum / $count : 0.0}] $count]
}

# The delay stages in front of ROOT, from the source to the root buffer.
proc grackle_delay_chain {root} {
  set chain {}
  set inst $root
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp "^[$root getName]_delay_\[0-9\]+\$" [$driver getName]]} {
      return $chain
    }
    set chain [linsert $chain 0 $driver]
    set inst $driver
  }
}

proc grackle_remove_stage {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach net [list $in_net $out_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc grackle_balance_branches {} {
  set block [ord::get_db_block]
  # The arrivals below are read from paths that only a timing update finds.
  report_worst_slack -max
  set ::grackle_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set ::grackle_clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
    }
  }
  set removed 0
  foreach domain {core half} {
    set roots {}
    foreach inst [$block getInsts] {
      if {[regexp "^clock_root_${domain}(_\[0-9\]+)?\$" [$inst getName]]} {
        lappend roots $inst
      }
    }
    set means {}
    set target ""
    foreach root $roots {
      lassign [grackle_mean_arrival [grackle_subtree_pins $root]] mean count
      dict set means [$root getName] [list $mean $count]
      if {$count >= 50 && ($target eq "" || $mean < $target)} {
        set target $mean
      }
    }
    if {$target eq ""} {
      continue
    }
    foreach root $roots {
      lassign [dict get $means [$root getName]] mean count
      set excess [expr {$mean - $target}]
      set taken {}
      set chain [grackle_delay_chain $root]
      foreach stage [lreverse $chain] {
        set delay [expr {[grackle_arrival [sta::find_pin [$stage getName]/X]] \
          - [grackle_arrival [sta::find_pin [$stage getName]/A]]}]
        if {$excess < 0.6 * $delay || [llength [[[$stage findITerm X] getNet] getITerms]] != 2} {
          break
        }
        lappend taken "[$stage getName] ([format %.3f $delay] ns)"
        set excess [expr {$excess - $delay}]
      }
      utl::info FLW 988 "ECO balance: [$root getName], $count registers, mean [format %.3f $mean] ns at ss against [format %.3f $target] ns; [llength $chain] stages, [llength $taken] taken off: $taken"
      foreach entry $taken {
        grackle_remove_stage [$block findInst [lindex $entry 0]]
        incr removed
      }
    }
  }
  return $removed
}

# REPAIR
report_worst_slack -max
report_worst_slack -min
remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental
set before [cell_state]
if {$step eq "shift"} {
  repair_timing -hold -hold_margin 0.05
} elseif {$step eq "balance"} {
  utl::info FLW 987 "ECO balance: [grackle_balance_branches] delay stages taken off"
} else {
  # SCAN CLOCK PORT
  # scan_clk meets the three clock multiplexers with no buffer between (sign-off's electrical
  # check, port_buffers). One buffer at the port drives all three, so every tree in shift
  # mode gets the same added delay.
  # The flow places this buffer at the clock root (flow/cts_setup.tcl) since variant r; the
  # ECO adds it only to a layout built before.
  if {[$block findInst scan_clk_port_buf] eq "NULL"} {
    set port_net [[$block findBTerm scan_clk] getNet]
    set port_loads {}
    foreach iterm [$port_net getITerms] {
      lappend port_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [$port_net getName] -buffer_name scan_clk_port_buf \
      -location [list [ord::dbu_to_microns [$port_box xCenter]] [ord::dbu_to_microns [$port_box yCenter]]]
    utl::info FLW 998 "ECO func: scan_clk port buffer before [llength $port_loads] loads: $port_loads"
  }
  # The nets that the extracted parasitics show over a limit are mended first, by where their
  # loads lie (grackle_repair_slow_nets). Mended after repair_design, they were missed where
  # repair_design had already changed the net on its own estimate: in run eco_r6 it changed
  # the test-enable net of 18 clock-gate copies, which then still read 1.32 ns at ss on the
  # extraction of its result.
  grackle_repair_slow_nets $::env(REPORTS_DIR)/eco_slew_violators.rpt
  # repair_design then takes the rest. It reads the wires without their extracted parasitics
  # (EST-0027: it falls back on the wire load model, and found 147 slew violations where
  # sign-off found 1,108 in run signoff_p_route), and it leaves some nets over the limit on
  # any parasitics: on variant p's placement estimate it left 255 of 5,520 pins, among them an
  # xnor2_1 of the equalizer 1.3 mm from its only load (about 240 fF, 8 ns at ss). The margin
  # keeps the repaired pins clear of the 1 ns limit at ss, which sign-off reads on its own
  # extraction.
  repair_design -slew_margin 10 -cap_margin 10
  # No gate cloning: in the first round on variant s the repair cloned 19 gates of u_bf1ii's
  # butterfly, and the legalization, which found no room beside their drivers, put three
  # mux2_2 clones 1,365 to 1,395 um from a pin of their nets (run eco_s1d, read on its
  # result); the setup estimate went from -0.71 ns after the repair to -2.89 ns after the
  # legalization.
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning
  unset_case_analysis [get_ports scan_en]
  # As before global routing (flow/route_setup.tcl), test enable pins, whose hold no
  # sign-off mode checks, are left out of the hold repair.
  set test_enables [get_pins -hierarchical -filter "direction == input" */SCE]
  set_false_path -hold -to $test_enables
  repair_timing -hold -hold_margin 0.05
  unset_path_exceptions -hold -to $test_enables
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_gate_cloning
  unset_case_analysis [get_ports scan_en]
}
# Only new and resized cells are legalized: every other placed cell is locked for the
# detailed placement, so that their wires stay. Unlocked, detailed_placement also moved
# neighbours of the new cells, and the detailed route then worked over the whole block.
# Tie cells (conb_1) stay free, since the flow's routed database can hold some within their
# padding (13 in the database of variant r, which check_placement refused, run eco_r1); the
# legalization moves those, and their nets are routed again like those of any moved cell.
# Cells that the database holds as FIRM are released to PLACED first: the detailed placement
# does not move a FIRM cell, and in the first round on variant s (run eco_s1) resized FIRM
# cells of u_bf1ii's butterfly stayed on their neighbours (DPL-0033).
set intended [cell_state]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 972 "ECO $step: $released FIRM cells released to PLACED"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 994 "ECO $step: [llength $locked] cells locked for the detailed placement"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# With every unchanged cell locked, a new or resized cell that finds no room beside its place
# can be moved far: in the first round on variant s up to 360 um, and the setup estimate went
# from -0.71 ns after the repair to -2.89 ns after the legalization (run eco_s1c). Such a cell,
# and any left on a neighbour, goes back to where the repair put it and is legalized again
# with the cells within a window around it free, the window widening on each try; every
# other cell stays locked, so that only the wires near those cells are routed again. In run
# eco_s1d this did not help: 86, then 59 and 57 cells still moved more than 10 um, with the
# largest move still 360.5 um and the estimate still -2.89 ns. Which cells these are, and
# whether the repair put them on a macro or outside the rows, has not been read; the message
# below names the first 20 for that.
set free_names {}
dict for {name state} [cell_state] {
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    lappend free_names $name
  }
}
set displacement_limit [ord::microns_to_dbu 10]
foreach window_um {10 20 40} {
  set returned {}
  foreach name $free_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $intended $name]} {
      continue
    }
    lassign [dict get $intended $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {abs($now_x - $x) + abs($now_y - $y) > $displacement_limit} {
      $inst setLocation $x $y
      lappend returned $inst
    }
  }
  set overlapping [lsort -unique [concat $returned [grackle_overlapping $free_names]]]
  if {[llength $overlapping] == 0} {
    break
  }
  utl::info FLW 971 "ECO $step: [llength $returned] cells moved more than 10 um and [expr {[llength $overlapping] - [llength $returned]}] others overlapping, legalized again with the cells within $window_um um free; first moved: [lmap inst [lrange $returned 0 19] {list [$inst getName] [dict get $intended [$inst getName]]}]"
  # Windows are looked up by bins of 50 um, each window entered in every bin that it touches.
  set window [ord::microns_to_dbu $window_um]
  set bin [ord::microns_to_dbu 50]
  set bins {}
  foreach inst $overlapping {
    set box [$inst getBBox]
    set w [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
    for {set i [expr {[lindex $w 0] / $bin}]} {$i <= [lindex $w 2] / $bin} {incr i} {
      for {set j [expr {[lindex $w 1] / $bin}]} {$j <= [lindex $w 3] / $bin} {incr j} {
        dict lappend bins "$i,$j" $w
      }
    }
  }
  # A cell's status (PLACED, or FIRM) is set back after.
  set statuses {}
  set freed 0
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM}} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
    set near 0
    if {[dict exists $bins $key]} {
      foreach w [dict get $bins $key] {
        if {[$box xMax] > [lindex $w 0] && [$box xMin] < [lindex $w 2]
            && [$box yMax] > [lindex $w 1] && [$box yMin] < [lindex $w 3]} {
          set near 1
          break
        }
      }
    }
    lappend statuses $inst $status
    $inst setPlacementStatus [expr {$near ? "PLACED" : "LOCKED"}]
    incr freed $near
  }
  utl::info FLW 953 "ECO $step: $freed cells free for the legalization"
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  report_worst_slack -max
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# WIRES OF THE CHANGED CELLS
set after [cell_state]
set nets {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 995 "ECO $step: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
# The ECO's detailed route can stop on a pin that has no access point, on a net whose wire the
# ECO destroyed (DRT-1231 at u_reg_port's RESET_B pins in the ECO of variant r, run eco_r2).
# The pins are then appended to eco_no_access.txt and the step stops; make runs it again, and
# the wires of those pins' nets are destroyed before the route, so that the router draws them
# again with fresh access points. Calling detailed_route again in the same session, after the
# error, left 2,486 violations that twenty passes did not reduce (run eco_r3).
set ::no_access_file $::env(REPORTS_DIR)/eco_no_access.txt
proc grackle_detailed_route {route_args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} err]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {$pins ne ""} {
    set out [open $::no_access_file a]
    foreach {line pin} $pins {
      puts $out $pin
    }
    close $out
    utl::error FLW 978 "ECO detailed route: [expr {[llength $pins] / 2}] pins without access point, appended to $::no_access_file; run the step again"
  }
  utl::error FLW 977 "ECO detailed route failed: $err"
}

# ROUTE
# The router's search passes are bounded, because it would otherwise go on through every
# violation that the bounded first route left.
if {$step eq "func"} {
  # The tree's nets keep their double-width rule, and their wires are destroyed, so that the
  # detailed route draws them again from their guides, as the flow's route did. Kept, their
  # wires came back in pieces: with the rule on, the route left 213 tree nets open (runs
  # eco_p0 and signoff_p_eco); with the rule taken off before the route, 34 (trial eco_p4, by
  # scripts/spef_opens.py on the flow's extraction). In the flow's own route stage, which
  # draws every net from its guide, no tree net was open (run signoff_p_route).
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr ndr_nets
    }
  }
  utl::info FLW 999 "ECO func: wires of $ndr_nets double-width tree nets destroyed before the detailed route"
  if {[file exists $::no_access_file]} {
    set in [open $::no_access_file]
    foreach pin [split [string trim [read $in]] \n] {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 976 "ECO func: no instance for pin $pin of $::no_access_file"
      }
      set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::info FLW 979 "ECO func: $pin had no access point in an earlier try; wire of [$net getName] destroyed"
    }
    close $in
  }
  set_routing_layers -signal met1-met4
  set route_args [list -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)]
  grackle_detailed_route [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt {*}$route_args]
  # Rerouted long nets can break the antenna rules again, so the repair and its route are
  # repeated while the check finds violations, up to ANTENNA_ROUNDS rounds.
  for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas]
    utl::info FLW 997 "ECO antenna round $round: $violations nets break a rule"
    if {$violations == 0} {
      break
    }
    # From detailed routing the repair takes one iteration; more call the incremental global
    # route, which stopped on congestion (GRT-0232, first ECO of variant p). The repair's own
    # incremental route sees the overflow that the ECO's global route allowed above, and
    # without -allow_congestion it marks the guides congested, which the detailed router then
    # refuses (DRT-0352 in the first antenna round of run eco6).
    grackle_repair_antennas 3 -ratio_margin 30 -allow_congestion
    global_connect
    grackle_detailed_route [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt {*}$route_args]
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  density_fill -rules $::env(FILL_CONFIG)
  write_sdc $::env(SDC_OUT)
}
write_db $::env(ODB_OUT)
