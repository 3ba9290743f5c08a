# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree is built, so that the port delays count from the
# mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(GRACKLE_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT AND DIVIDERS
# The tree builder balances the divider flops with every other core sink, which would start
# the divided trees a whole core insertion late. They are moved onto the root net, ahead of
# the root buffer, where the plan puts them.
set muxes {}
foreach inst [$block getInsts] {
  if {[regexp {(core|half|qtr)_mux} [$inst getName] -> domain]
      && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__mux2_4"} {
    dict set muxes $domain $inst
  }
}
set root_net [[[dict get $muxes core] findITerm X] getNet]

proc divider_of {mux} {
  set net [[$mux findITerm A0] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  utl::error FLW 960 "no divider flop found for [$mux getName]"
}

foreach domain {half qtr} {
  set divider [divider_of [dict get $muxes $domain]]
  set clock_pin [$divider findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $root_net
  utl::info FLW 961 "[$divider getName] clocked from the root net [$root_net getName]"
}

# ROOT DRIVER
# The core multiplexer is a logic cell. With the dividers, the root buffers and their first
# delay stages on its output, about 50 fF with the wire, its edge reached the dividers' clock
# pins at 160 ps at tt, over the 150 ps limit. A clock buffer beside it drives the root net
# instead, so the three clocks still start behind the same stages.
set core_mux [dict get $muxes core]
set root_driver [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] \
  clock_root_core_driver]
$root_driver setLocation [[$core_mux getBBox] xMin] [expr {[[$core_mux getBBox] yMin] - round(2.72 * $dbu)}]
$root_driver setPlacementStatus PLACED
set mux_net [odb::dbNet_create $block clock_root_core_mux]
$mux_net setSigType CLOCK
[$core_mux findITerm X] disconnect
[$core_mux findITerm X] connect $mux_net
[$root_driver findITerm A] connect $mux_net
[$root_driver findITerm X] connect $root_net
utl::info FLW 959 "[$root_driver getName] drives the root net [$root_net getName]"
estimate_parasitics -placement

# BALANCE OF THE THREE TREES
# The three trees reach their registers through the same number of levels, but the divided
# clocks start behind the divider flops and their multiplexers, and the core tree's root
# buffers hang on the core multiplexer directly. Delay buffers after the multiplexer bring
# the earlier clocks' mean insertion delay to the latest one's, so that the crossings between
# them see no skew by design. In the core tree they go between the multiplexer and the root
# buffers, and the divider flops stay on the multiplexer's output.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    lappend pins $pin
  }
  return $pins
}

proc mean_arrivals {pins} {
  # mean late arrival of the rising clock edge at each clock's registers, in ns
  report_worst_slack -max
  set sums {}
  set counts {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      continue
    }
    if {![regexp {(\S+) [v^] \(clock} [$path tag] -> clock]} {
      continue
    }
    dict incr counts $clock
    set arrival [sta::time_sta_ui [$path arrival]]
    if {[dict exists $sums $clock]} {
      dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
    } else {
      dict set sums $clock $arrival
    }
  }
  set means {}
  dict for {clock count} $counts {
    dict set means $clock [expr {[dict get $sums $clock] / $count}]
  }
  return $means
}

set register_pins [register_clock_pins]
set ::delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set ::block $block
set ::dbu $dbu
set ::muxes $muxes
set ::core_feed_net $root_net
set means [mean_arrivals $register_pins]
utl::info FLW 962 "mean clock arrival before balancing: $means"
proc add_delay_buffer {mux name} {
  # one more buffer between the multiplexer and the tree's root buffer
  global block dbu delay_master
  set mux_x [[$mux getBBox] xMin]
  set mux_y [[$mux getBBox] yMin]
  set out_net [[$mux findITerm X] getNet]
  set buffer [odb::dbInst_create $block $delay_master $name]
  $buffer setLocation $mux_x [expr {$mux_y + round(5.44 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "${name}_in"]
  $new_net setSigType CLOCK
  [$mux findITerm X] disconnect
  [$mux findITerm X] connect $new_net
  [$buffer findITerm A] connect $new_net
  [$buffer findITerm X] connect $out_net
}

proc add_core_delay_buffer {name} {
  # one more buffer between the core multiplexer and the core tree's root buffers
  global block dbu delay_master
  set first_root [$block findInst clock_root_core]
  set feed_net $::core_feed_net
  set buffer [odb::dbInst_create $block $delay_master $name]
  set box [$first_root getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] + round(2.72 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "${name}_out"]
  $new_net setSigType CLOCK
  set roots {}
  foreach iterm [$feed_net getITerms] {
    if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend roots $iterm
    }
  }
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm X] connect $new_net
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $new_net
  }
  set ::core_feed_net $new_net
}

proc add_clock_delay {domain name} {
  global muxes
  if {$domain eq "core"} {
    add_core_delay_buffer $name
  } else {
    add_delay_buffer [dict get $muxes $domain] $name
  }
}

# TOP BRANCH BALANCE
# Each top branch has a root buffer of its own, whose wire runs from the entry to the
# branch: the near branches arrive early and the far ones late. With GRACKLE_BRANCH_BALANCE
# set to 1, delay buffers in front of the early root buffers bring each branch's mean
# arrival to the latest branch's of its clock (trial cts_o). Variant n was built without.
if {[info exists ::env(GRACKLE_BRANCH_BALANCE)] && $::env(GRACKLE_BRANCH_BALANCE)} {
  set ::pin_by_name {}
  foreach pin $register_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set ::pin_by_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
    }
  }

  proc subtree_pins {root} {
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
          if {[dict exists $::pin_by_name $name]} {
            lappend pins [dict get $::pin_by_name $name]
          }
        }
      }
    }
    return $pins
  }

  proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path eq "NULL"} {
        continue
      }
      set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
      incr count
    }
    return [expr {$count > 0 ? $sum / $count : 0.0}]
  }

  proc add_branch_delay {root name} {
    global block dbu delay_master
    set in_net [[$root findITerm A] getNet]
    set buffer [odb::dbInst_create $block $delay_master $name]
    set box [$root getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + round(2.72 * $dbu)}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block "${name}_out"]
    $new_net setSigType CLOCK
    [$root findITerm A] disconnect
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $new_net
    [$root findITerm A] connect $new_net
  }

  foreach domain {core half} {
    set roots {}
    foreach inst [$block getInsts] {
      if {[regexp "^clock_root_${domain}(_\[0-9\]+)?\$" [$inst getName]]} {
        lappend roots $inst
      }
    }
    set members {}
    foreach root $roots {
      dict set members [$root getName] [subtree_pins $root]
    }
    set branch_steps {}
    set branch_counts {}
    for {set round 0} {$round < 4} {incr round} {
      report_worst_slack -max
      set arrivals {}
      foreach root $roots {
        dict set arrivals [$root getName] [mean_arrival [dict get $members [$root getName]]]
      }
      if {$round > 0} {
        dict for {name count} $added_now {
          set delta [expr {([dict get $arrivals $name] - [dict get $previous $name]) / $count}]
          if {$delta > 0.05} {
            dict set branch_steps $name $delta
          }
        }
      }
      utl::info FLW 967 "$domain top branches, round $round: [lsort -real [dict values $arrivals]]"
      set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
      set added_now {}
      foreach root $roots {
        set name [$root getName]
        set gap [expr {$latest - [dict get $arrivals $name]}]
        if {$gap < 0.12} {
          continue
        }
        set step 0.25
        if {[dict exists $branch_steps $name]} {
          set step [dict get $branch_steps $name]
        }
        set count [expr {max(1, int(floor($gap / $step)))}]
        for {set index 0} {$index < $count} {incr index} {
          set number [expr {[dict exists $branch_counts $name] ? [dict get $branch_counts $name] : 0}]
          add_branch_delay $root "${name}_delay_$number"
          dict incr branch_counts $name
        }
        dict set added_now $name $count
      }
      if {[dict size $added_now] == 0} {
        break
      }
      set previous $arrivals
      estimate_parasitics -placement
    }
    utl::info FLW 968 "$domain top branches: delay buffers $branch_counts"
  }
  set means [mean_arrivals $register_pins]
  utl::info FLW 969 "mean clock arrival after the top branch balance: $means"
}

# Each round measures the mean insertion delay of every tree and adds buffers to each tree
# that arrives more than 0.12 ns before the latest. The first buffer of a tree changes more
# than its own delay: in clk_core it takes the root buffers off the multiplexer that also
# clocks the dividers, which made clk_half 0.40 ns earlier, and in clk_qtr it unloads the
# multiplexer, which made clk_qtr 0.21 ns earlier (run cts_n). A tree's first buffer is
# therefore added alone. Each later buffer adds one clkbuf_2 stage to a chain, about 0.15 ns
# at ss, which each round measures again; a round adds the whole number of stages that fits
# into the gap, at least one, so that the trees approach the latest from below. In run
# cts_n, rounds that took the first buffer's change for the step added 27 buffers to clk_qtr
# and brought every tree to 7.2 ns.
set steps {}
set counts {core 0 half 0 qtr 0}
for {set round 0} {$round < 10} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  if {$latest - [tcl::mathfunc::min {*}[dict values $means]] < 0.12} {
    break
  }
  set added_now {}
  foreach domain {core half qtr} {
    set clock clk_$domain
    set gap [expr {$latest - [dict get $means $clock]}]
    if {$gap < 0.12} {
      continue
    }
    if {[dict get $counts $domain] == 0} {
      set count 1
    } else {
      set step 0.2
      if {[dict exists $steps $domain]} {
        set step [dict get $steps $domain]
      }
      set count [expr {max(1, int(floor($gap / $step)))}]
    }
    set first [expr {[dict get $counts $domain] == 0}]
    for {set index 0} {$index < $count} {incr index} {
      add_clock_delay $domain "clock_delay_${domain}_[dict get $counts $domain]"
      dict incr counts $domain
    }
    if {!$first} {
      dict set added_now $domain $count
    }
  }
  estimate_parasitics -placement
  set measured [mean_arrivals $register_pins]
  dict for {domain count} $added_now {
    set clock clk_$domain
    set delta [expr {([dict get $measured $clock] - [dict get $means $clock]) / $count}]
    if {$delta > 0.05} {
      dict set steps $domain $delta
    }
  }
  set means $measured
  utl::info FLW 966 "balancing round $round: delay buffers $counts, mean clock arrival $means"
}
foreach domain {core half qtr} {
  utl::info FLW 963 "clk_$domain: [dict get $counts $domain] delay buffers after the multiplexer"
}
utl::info FLW 964 "mean clock arrival after balancing: $means"
global_connect

# TEST PORT BUFFERS
# The flow buffers input ports before global placement, but not those under case analysis,
# which scan_en and scan_mode are in functional mode. Each gets a strong buffer beside its
# pin, which then drives the scan enable tree or the clock multiplexers.
set port_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
foreach port {scan_en scan_mode} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads $iterm
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getName] eq "${port}_port_buffer"} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_master "${port}_port_buffer"]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + round(2.72 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${port}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
  utl::info FLW 965 "$port: port buffer for [llength $loads] loads"
}
global_connect
estimate_parasitics -placement

# LEGALIZE
# Timing is repaired in a session of its own before global routing (route_setup.tcl): in
# this one, repair after the edits above stopped with an inconsistent parasitics state.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
