set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set centre_x [expr {$core_width / 2.0}]

proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# FIND MACROS
# Each macro is known by the memory role that its wrapper instance carries.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {(?:^|[./])(mem_[a-z]+[0-9]?)(?:[./]|$)} [$inst getName] -> role]} {
    utl::error FLW 901 "macro [$inst getName] has no memory role in its name"
  }
  if {[dict exists $macros $role]} {
    utl::error FLW 902 "two macros take the role $role"
  }
  dict set macros $role $inst
}

# ROWS
# The macros form three rows that follow the data flow from north to south. The rows are
# stacked from the south band upwards with 60 um channels between them, because every row
# has read-data pins on an edge that faces a channel. Each row's top edge is moved up onto
# 0.8 um above a 6.9 um grid line of the die, where the SRAMs' top pins route without
# overflow. The south band is 500 um, not the plan's 300 um: the equalizer alone is
# 0.54 mm2 of cells, and with a 300 um band its nets spread through the macro rows (runs
# grt_c and grt_d).
set tall 416.54                 ;# the 512-word macro, the taller one
set south_band 500.0
set channel 60.0

proc snap_top {core_top} {
  global core_y
  set die_top [expr {$core_y + $core_top}]
  set die_top [expr {ceil(($die_top - 0.8) / 6.9) * 6.9 + 0.8}]
  return [expr {$die_top - $core_y}]
}

set row_bottom(estimate) [expr {$south_band + $channel}]
set row_top(estimate) [snap_top [expr {$row_bottom(estimate) + $tall}]]
set row_bottom(fft) [expr {$row_top(estimate) + $channel}]
set row_top(fft) [snap_top [expr {$row_bottom(fft) + $tall}]]
set row_bottom(input) [expr {$row_top(fft) + $channel}]
set row_top(input) [snap_top [expr {$row_bottom(input) + $tall}]]
set framer_top [expr {$core_height - 162.72}]   ;# bottom of the pass-through channel

# MACRO TABLE
# role, row, anchor (west edge, centre line or east edge of the core), offset of the left
# edge from the anchor in um (snapped to the 0.46 um site), orientation. Input buffers are
# mirrored so that their write port faces the framer and their read port the FFT engine.
# The delay lines flank the engine with their port-0 edge towards it. Macros at the core's
# sides stand 60 um in, so that the channel beside them takes a row of capture flops.
# The estimate and engine rows leave one corridor about 1,000 um wide from x = 750 to 1,750
# um, and the input row a 200 um gap on the centre line, so that the nets between the south
# band and the framer cross the rows there. With the memories spread evenly along each row
# (the first layout), 267 such nets were routed over the central macros (run grt_d).
set placement {
  mem_in0     input    centre  -783.10 MX
  mem_in1     input    centre   100.00 MX
  mem_dly0    fft      centre -1267.30 MY
  mem_dly1    fft      east   -1322.84 R0
  mem_reorder fft      east    -743.06 R0
  mem_resp    estimate west      60.26 R0
  mem_tail    estimate east   -1282.84 R0
  mem_avg     estimate east    -743.06 R0
}
set anchor_x(west) 0.0
set anchor_x(centre) $centre_x
set anchor_x(east) $core_width

foreach {role row anchor offset orient} $placement {
  set left [expr {$anchor_x($anchor) + $offset}]
  if {![dict exists $macros $role]} {
    utl::error FLW 903 "no macro found for the role $role"
  }
  set inst [dict get $macros $role]
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set width [expr {[$master getWidth] / double($dbu)}]
  set bottom [expr {$row_top($row) - $height}]
  set left [expr {round($left / 0.46) * 0.46}]
  set x [expr {$core_x + $left}]
  set y [expr {$core_y + $bottom}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box($role) [list $left $bottom [expr {$left + $width}] $row_top($row)]
  utl::info FLW 910 [format "%-12s %-4s at (%.2f, %.2f) core" $role $orient $left $bottom]
  dict unset macros $role
}
if {[dict size $macros] > 0} {
  utl::error FLW 904 "macros without a place: [dict keys $macros]"
}

# BLOCKAGES
proc hard_blockage {x1 y1 x2 y2} {
  global block core_x core_y
  odb::dbBlockage_create $block [to_dbu [expr {$core_x + $x1}]] [to_dbu [expr {$core_y + $y1}]] \
    [to_dbu [expr {$core_x + $x2}]] [to_dbu [expr {$core_y + $y2}]]
}

proc soft_blockage {x1 y1 x2 y2} {
  set blockage [hard_blockage $x1 $y1 $x2 $y2]
  $blockage setSoft
  return $blockage
}

# North corners. No register may lie more than 2.5 mm (Manhattan) from the clock entry at
# the south edge centre, so the corners are kept empty in 40 um steps from the height at
# which the core's sides leave that reach, with 30 um kept back for clock pins inside cells.
set reach 2470.0
set corner_bottom [expr {max($south_band, min($row_top(fft), $reach - $centre_x))}]
for {set y $corner_bottom} {$y < $framer_top} {set y [expr {$y + 40.0}]} {
  set y_top [expr {min($y + 40.0, $framer_top)}]
  set half_width [expr {$reach - $y_top}]
  if {$half_width >= $centre_x} {
    continue
  }
  hard_blockage 0 $y [expr {$centre_x - $half_width}] $y_top
  hard_blockage [expr {$centre_x + $half_width}] $y $core_width $y_top
  set span($y) [list [expr {$centre_x - $half_width}] [expr {$centre_x + $half_width}]]
}

# The rows under the corners are cut back as well, because tap cells are placed in every row
# and the detailed placer then finds them outside any usable row. A row that straddles two
# steps keeps the narrower span.
proc shorten_row {row low high} {
  global block core_x dbu
  set box [$row getBBox]
  set pitch [$row getSpacing]
  set first [expr {max(0, int(ceil(([to_dbu [expr {$core_x + $low}]] - [$box xMin]) / double($pitch))))}]
  set last [expr {min([$row getSiteCount], int(floor(([to_dbu [expr {$core_x + $high}]] - [$box xMin]) / double($pitch))))}]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set y0 [$box yMin]
  odb::dbRow_destroy $row
  if {$last > $first} {
    odb::dbRow_create $block $name $site [expr {$x0 + $first * $pitch}] $y0 $orient HORIZONTAL \
      [expr {$last - $first}] $pitch
  }
}

set shortened 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_low [expr {[$row_box yMin] / double($dbu) - $core_y}]
  set row_high [expr {[$row_box yMax] / double($dbu) - $core_y}]
  set low ""
  set high ""
  foreach y [array names span] {
    if {$row_high > $y && $row_low < min($y + 40.0, $framer_top)} {
      lassign $span($y) step_low step_high
      if {$low eq "" || $step_low > $low} {
        set low $step_low
        set high $step_high
      }
    }
  }
  if {$low ne ""} {
    shorten_row $row $low $high
    incr shortened
  }
}
utl::info FLW 911 "$shortened rows cut back under the north corners"

# Pass-through channel. Only the payload stages and their buffers belong here. The global
# placer ignores soft and partial blockages, and the detailed placer treats a partial one as
# full, so the channel is blocked outright for global placement and made soft after it (see
# payload.tcl), when the stages are moved in.
hard_blockage 0 $framer_top $core_width $core_height

# Channels without capture flops: the core edges beside the macro rows, the gap between the
# input buffers, the gap between the delay line and the reorder memory, and the strip under
# the bottom row, whose port-0 edges carry only writes.
lassign $box(mem_dly0) x1 y1 x2 y2
soft_blockage 0 $row_bottom(fft) $x1 $row_top(fft)
lassign $box(mem_resp) x1 y1 x2 y2
soft_blockage 0 $row_bottom(estimate) $x1 $row_top(estimate)
lassign $box(mem_avg) x1 y1 x2 y2
soft_blockage $x2 $row_bottom(estimate) $core_width $row_top(estimate)
soft_blockage [lindex $box(mem_in0) 2] $row_bottom(input) [lindex $box(mem_in1) 0] $row_top(input)
soft_blockage [lindex $box(mem_dly1) 2] $row_bottom(fft) [lindex $box(mem_reorder) 0] $row_top(fft)
foreach role {mem_resp mem_tail mem_avg} {
  lassign $box($role) x1 y1 x2 y2
  soft_blockage $x1 [expr {$y1 - $channel}] $x2 $y1
}
