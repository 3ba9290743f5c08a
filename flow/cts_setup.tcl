source [file join [file dirname [info script]] setup.tcl]

# CLOCK ROOT
# The tree builder moves a clock's driving cell to the centre of its sinks, so the three
# multiplexers and the divider flops are fixed where they were placed beside the clk_core
# pin. Each multiplexer gets a strong root buffer beside it, which drives the trunk to the
# tree; the multiplexer alone took 1 ns into the trunk's 0.23 pF at the slow corner. The
# root buffers were left free at first, and the builder moved them away too (0.92 ns in the
# core multiplexer in run cts_jk).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(core|half|qtr)_mux} $name -> domain]
      || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__mux2_4"} {
    continue
  }
  $inst setPlacementStatus FIRM

  set out [$inst findITerm X]
  set tree_net [$out getNet]
  if {[$block findInst "clock_root_$domain"] ne "NULL"} {
    continue
  }
  set buffer [odb::dbInst_create $block $root_master "clock_root_$domain"]
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] + round(2.72 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block "clock_root_${domain}_in"]
  $root_net setSigType CLOCK
  $out disconnect
  $out connect $root_net
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $tree_net
  utl::info FLW 955 "root buffer for the $domain clock beside [$inst getName]"
}

# SCAN CLOCK PORT
# scan_clk met the three multiplexers' scan inputs with no buffer between, which sign-off's
# electrical check refuses (port_buffers, run signoff_p_route). One buffer beside the port,
# legalized below and fixed, drives all three, so every tree in shift mode gets the same
# added delay. The ECO stage had added it on the routed database instead.
set scan_port [$block findBTerm scan_clk]
if {[$block findInst scan_clk_port_buf] eq "NULL"} {
  set port_net [$scan_port getNet]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] scan_clk_port_buf]
  set scan_net [odb::dbNet_create $block scan_clk_port_buf_out]
  $scan_net setSigType CLOCK
  set moved {}
  foreach iterm [$port_net getITerms] {
    lappend moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    $iterm disconnect
    $iterm connect $scan_net
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm X] connect $scan_net
  set port_box [[lindex [$scan_port getBPins] 0] getBBox]
  $port_buffer setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMin] + round(2.72 * $dbu)}]
  $port_buffer setPlacementStatus PLACED
  utl::info FLW 957 "scan_clk port buffer before [llength $moved] loads: $moved"
}

# DIVIDER FLOPS
# The divider flops stay at the root. Each drives its clock's multiplexer and its own toggle
# logic, and every divided register pays its clock-to-output: at the smallest size it took
# 0.80 ns at ss, with a 0.32 ns slew into the multiplexer (run signoff_m_route). They get the
# strongest size of their cell, are legalized with the root buffers below, and are fixed then.
set dividers {}
foreach inst [$block getInsts] {
  if {[regexp {u_clock_reset\.(half|qtr)_q} [$inst getName]]} {
    set master_name [[$inst getMaster] getName]
    regsub {_[0-9]+$} $master_name _4 strong_name
    set strong [[ord::get_db] findMaster $strong_name]
    if {$strong_name ne $master_name && $strong ne "NULL"} {
      $inst swapMaster $strong
      utl::info FLW 956 "[$inst getName]: $master_name resized to $strong_name"
    }
    lappend dividers $inst
  }
}

source [file join [file dirname [info script]] clock_gates.tcl]

global_connect
detailed_placement

# The root buffers are fixed once legal.
foreach domain {core half qtr} {
  [$block findInst clock_root_$domain] setPlacementStatus FIRM
}
[$block findInst scan_clk_port_buf] setPlacementStatus FIRM
foreach inst $dividers {
  $inst setPlacementStatus FIRM
}

source [file join [file dirname [info script]] clock_tree.tcl]
