set failures {}
proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# CONSTRAINTS
# Every object query in the committed SDC must find something, so an empty result is made
# an error while it is read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command plain_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [plain_COMMAND {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}
set sdc constraints/$::env(MODE).sdc
puts "reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename plain_$command $command
}

# ENDPOINTS
estimate_parasitics -placement
check_setup -multiple_clock -loops -generated_clocks
sta::redirect_string_begin
check_setup -verbose -no_clock
set clock_report [sta::redirect_string_end]
puts $clock_report
if {[regexp -line {^Warning: There (?:is|are) ([0-9]+) unclocked register} $clock_report -> count]} {
  fail "$count unclocked registers"
}

# An endpoint whose only start is a reset pin is bounded by the SDC's set_max_delay, which
# the timer does not count as a constraint on a pin without an input delay.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
puts $setup_report
set reset_names {rst_core_n rst_half_n rst_qtr_n}
set unconstrained 0
foreach line [split $setup_report "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  set from_resets [expr {[llength $starts] > 0}]
  foreach start $starts {
    if {[get_name $start] ni $reset_names} {
      set from_resets 0
    }
  }
  if {!$from_resets} {
    puts "unconstrained: $name"
    incr unconstrained
  }
}
if {$unconstrained > 0} {
  fail "$unconstrained unconstrained endpoints"
}

# SUPPLIES
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins unconnected"
}
# Before detailed placement the cells are off their rails, so only the grid and the macros
# are held to it.
set grid_args [expr {$::env(LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    fail "power grid of $net: $message"
  }
}

# TIMING
report_worst_slack -max
report_worst_slack -min
report_tns -max

if {[llength $failures] > 0} {
  puts "[llength $failures] check(s) failed"
  exit 1
}
puts "all checks passed"
