# SHIFT-MODE PORT HOLD
# Sourced by flow/route_setup.tcl around the hold repair. The flow times one constraint set,
# the functional one with scan_en free. Sign-off times shift mode on its own constraints
# (constraints/shift.sdc): scan_clk enters every tree at its multiplexer, so that the divided
# trees lose their dividers' delay, and every port is timed from the mean scan_clk arrival
# over all registers. That mean lies earlier than the functional clk_core mean, so that the
# sample inputs, whose port budgets count from the clk_core mean, met hold in func and missed
# it in shift at all three corners (smp0_data[13]: +0.265, +0.062, +0.043 ns in func and
# -0.154, -0.171, -0.110 ns in shift at ss, tt and ff, run signoff_p_route).
#
# Switching this session to the shift constraints is not possible: OpenSTA crashes once an
# input delay with a reference pin is deleted (the guard in the sign-off SDC library refuses
# it). The shift requirement is therefore carried into the functional constraints: each
# domain's input ports get their minimum input delay lowered, for the hold repair only, by
# how much earlier the shift-mode mean lies than the domain's own mean, measured here on the
# tree as built. In shift, register i's clock arrives at a_i - m_d + s, where a_i is its
# functional arrival, m_d the functional arrival at its domain's multiplexer output and s the
# scan_clk arrival there. A domain's port registers are then late against the shift-mode
# mean by mean over the domain of (a - m_d) less the mean over all registers of (a - m),
# at each corner; the larger corner's figure is used.

# The constraints written between stages do not carry the sign-off SDC library, whose
# clock arrival procedures this uses.
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc grackle_mux_arrivals {} {
  # Arrivals are read from the timing graph, which is brought up to date first.
  sta::worst_slack_cmd max
  set found {}
  foreach domain {core half qtr} {
    set pins [get_pins -hierarchical -filter "lib_pin_name == X" *u_${domain}_mux*]
    if {[llength $pins] != 1} {
      utl::error FLW 983 "found [llength $pins] output pins of the $domain clock multiplexer"
    }
    set vertex [lindex [[lindex $pins 0] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times clk_$domain]} {
      utl::error FLW 984 "no clk_$domain arrival at the $domain clock multiplexer's output"
    }
    dict set found clk_$domain [dict get $times clk_$domain]
  }
  return $found
}

# Returns {clock offset}: how late, in the session's time unit, each domain's registers are
# on average against the shift-mode mean, at the worse corner.
proc grackle_shift_offsets {} {
  set muxes [grackle_mux_arrivals]
  set sums {}
  set counts {}
  set all_sum {}
  set all_count 0
  foreach clock {clk_core clk_half clk_qtr} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
      utl::error FLW 985 "no register arrival of $clock"
    }
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        set tree [expr {$time - [dict get $muxes $clock $corner]}]
        dict incr counts "$clock $corner"
        dict set sums "$clock $corner" [expr {[dict exists $sums "$clock $corner"] ? [dict get $sums "$clock $corner"] + $tree : $tree}]
        dict set all_sum $corner [expr {[dict exists $all_sum $corner] ? [dict get $all_sum $corner] + $tree : $tree}]
      }
      incr all_count
    }
  }
  set offsets {}
  foreach clock {clk_core clk_half clk_qtr} {
    set worst -1e9
    set text {}
    dict for {corner total} $all_sum {
      set own [expr {[dict get $sums "$clock $corner"] / [dict get $counts "$clock $corner"]}]
      set offset [expr {$own - $total / $all_count}]
      append text [format " %s %.3f ns" $corner [expr {$offset * 1e9}]]
      set worst [expr {max($worst, $offset)}]
    }
    utl::info FLW 986 "shift-mode mean against $clock's own mean:$text"
    dict set offsets $clock [sta::time_sta_ui $worst]
  }
  return $offsets
}

# The minimum input delays in force, as {port {clock reference value}}, read from the
# constraints as written.
proc grackle_min_input_delays {} {
  set path [file join $::env(RESULTS_DIR) shift_hold_constraints.sdc]
  write_sdc -no_timestamp $path
  set stream [open $path]
  set found {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -min -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
           $line -> value clock reference port]} {
      dict set found $port [list $clock $reference $value]
    } elseif {[string match "set_input_delay*-min*" $line]} {
      close $stream
      utl::error FLW 987 "unparsed minimum input delay: $line"
    }
  }
  close $stream
  return $found
}

# Lowers (sign -1) or restores (sign +1) the minimum input delay of every data input whose
# domain's registers lie late against the shift-mode mean. scan_en and scan_mode are held
# constant in every sign-off mode and are left alone. Without -add_delay the value replaces
# the one in force; with it, OpenSTA keeps the smaller of the two minimum delays.
proc grackle_shift_port_hold {offsets delays sign} {
  set changed 0
  dict for {port entry} $delays {
    lassign $entry clock reference value
    if {$port in {scan_en scan_mode}} {
      continue
    }
    set offset [dict get $offsets $clock]
    if {$offset <= 0.0} {
      continue
    }
    set shifted [expr {$sign < 0 ? $value - $offset : $value}]
    set_input_delay $shifted -clock [get_clocks $clock] -min \
      -reference_pin [get_pins $reference] [get_ports $port]
    incr changed
  }
  return $changed
}
