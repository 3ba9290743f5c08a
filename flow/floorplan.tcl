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

# COLUMNS AND THE INPUT ROW
# Six memories stand in two columns along the west and east edges of the core, three high,
# and the input buffers in one row under the framer. The logic then lies in one region
# between the columns, from the south edge to the input row, and no net between two units
# has to cross a macro. The plan's three full-width rows were tried first: their macros
# formed walls across the core, and global routing sent nets over them and did not converge
# (runs grt_c, grt_d and grt_e, with the south band at 300 and 500 um and a 1,000 um
# corridor through two rows).
#
# Each macro's top edge lies exactly on a line of the global router's 6.9 um grid. The router
# blocks the vertical edges out of every gcell that a macro touches and gives back one track
# per pin, so a top edge inside a gcell cut the pins of the macro below each channel off from
# the channel (126 tracks of overflow with the edges 0.9 to 1.2 um above a line, none with
# them on it; run grtx). Stacked macros stand 60 um apart, because their facing edges carry
# read data, and so does the first macro from the south edge.
set channel 60.0
set south_gap 60.0
set side_gap 60.0

proc snap_top {core_top} {
  global core_y
  set die_top [expr {$core_y + $core_top}]
  set die_top [expr {ceil($die_top / 6.9 - 1e-6) * 6.9}]
  return [expr {$die_top - $core_y}]
}

set framer_top [expr {$core_height - 162.72}]   ;# bottom of the pass-through channel

proc place_role {role left top orient} {
  global macros core_x core_y dbu box
  if {![dict exists $macros $role]} {
    utl::error FLW 903 "no macro found for the role $role"
  }
  set inst [dict get $macros $role]
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set width [expr {[$master getWidth] / double($dbu)}]
  set bottom [expr {$top - $height}]
  set x [expr {$core_x + $left}]
  set y [expr {$core_y + $bottom}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

  # place_macro aligns the pins to the tracks and may move the macro up a little
  set top_dbu [expr {round(($core_y + $top) * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setLocation [[$inst getBBox] xMin] [expr {$top_dbu - [[$inst getBBox] getDY]}]
  $inst setPlacementStatus FIRM
  set box($role) [list $left $bottom [expr {$left + $width}] $top]
  utl::info FLW 910 [format "%-12s %-4s at (%.2f, %.2f) core" $role $orient $left $bottom]
  dict unset macros $role
}

proc macro_size {role} {
  global macros dbu
  set master [[dict get $macros $role] getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Columns, from south to north. Every macro writes through port 0 (the south edge unmirrored)
# and reads through port 1 (the north edge). The bottom macro of each column reads upwards and
# the two above it downwards, so that read data leaves into the two channels inside the
# column and never towards the empty north corners. The west column is mirrored about the y
# axis as well, so that the side with the write port's address, clock and enable pins faces
# the logic; the east column has that side towards the logic unmirrored. The delay lines
# stand together above the response memory, and the averages and the reorder memory above
# the tail memory.
set columns {
  west {mem_resp MY mem_dly0 R180 mem_dly1 R180}
  east {mem_tail R0 mem_avg MX mem_reorder MX}
}
foreach {side stack} $columns {
  set bottom $south_gap
  foreach {role orient} $stack {
    lassign [macro_size $role] width height
    set top [snap_top [expr {$bottom + $height}]]
    if {$side eq "west"} {
      set left [expr {ceil($side_gap / 0.46) * 0.46}]
    } else {
      set left [expr {floor(($core_width - $side_gap - $width) / 0.46) * 0.46}]
    }
    place_role $role $left $top $orient
    set bottom [expr {$top + $channel}]
  }
  set column_top($side) [expr {$bottom - $channel}]
}

# Input row: the two input buffers either side of the centre line, 100 um apart, mirrored so
# that their write port faces the framer and their read port the FFT engine, with about 260 um
# above them that global placement keeps free (see the pass-through channel below).
set input_top [snap_top [expr {$framer_top - 264.0}]]
foreach {role offset} {mem_in0 -733.10 mem_in1 50.00} {
  set left [expr {round(($centre_x + $offset) / 0.46) * 0.46}]
  place_role $role $left $input_top MX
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
set corner_bottom [expr {max(0.0, $reach - $centre_x)}]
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
#
# The blockage reaches down to the input buffers' top edge. The band above them is closed off
# by the input row and the north corners, except for the gap between the two buffers, and
# logic that the placer spreads into it has its nets run around the row: with the band open,
# 277 nets of the FFT butterflies and equalizer taps crossed the row after global placement
# (variant s), and the worst setup path at sign-off crossed it four times.
hard_blockage 0 $input_top $core_width $core_height

# Channels inside the columns. The 60 um between two stacked macros carries both macros' read
# data out to the logic, and the placer filled it with logic: at a target density of 0.44 the
# twiddle and butterfly cells in the channel between mem_resp and mem_dly0 left 45 tracks of
# horizontal overflow, one a gcell, and nowhere else (run grt_k7). The part of each channel
# where the two macros face each other is blocked outright for global placement, and made
# soft after it (flow/channels.tcl). Its rows stay: the antenna repair after global routing
# puts diodes beside the macros' pins on the channel edges, and with the rows cut there it
# found no site within its reach for three of them (DPL-0036, run grt_m1).
foreach {side stack} $columns {
  set roles {}
  foreach {role orient} $stack {
    lappend roles $role
  }
  foreach lower [lrange $roles 0 end-1] upper [lrange $roles 1 end] {
    lassign $box($lower) low_x1 low_y1 low_x2 low_y2
    lassign $box($upper) up_x1 up_y1 up_x2 up_y2
    set x1 [expr {max($low_x1, $up_x1)}]
    set x2 [expr {min($low_x2, $up_x2)}]
    hard_blockage $x1 $low_y2 $x2 $up_y1
    utl::info FLW 912 [format "channel %s-%s blocked: (%.2f, %.2f) to (%.2f, %.2f) core" \
      $lower $upper $x1 $low_y2 $x2 $up_y1]
  }
}

# Channels under the columns. The 60 um between each column's bottom macro and the core's south
# edge carries that macro's write port. Global placement of variant u put about 2,700 cells of
# the weighting logic into the strip under mem_resp, and global routing overflowed in and over
# the macro (1,650 gcells after 20 iterations, run grt_u1). These strips are blocked for global
# placement like the channels inside the columns, and soft after it (flow/channels.tcl).
foreach role {mem_resp mem_tail} {
  lassign $box($role) x1 y1 x2 y2
  hard_blockage $x1 0 $x2 $y1
  utl::info FLW 913 [format "channel under %s blocked: (%.2f, 0) to (%.2f, %.2f) core" $role $x1 $x2 $y1]
}

# Channels without capture flops: the strips between the columns and the core's west and east
# edges, whose macro edges carry only the read port's address and enable, and the gap
# between the input buffers.
lassign $box(mem_resp) x1 y1 x2 y2
soft_blockage 0 $y1 $x1 $column_top(west)
lassign $box(mem_tail) x1 y1 x2 y2
soft_blockage $x2 $y1 $core_width $column_top(east)
soft_blockage [lindex $box(mem_in0) 2] [lindex $box(mem_in0) 1] [lindex $box(mem_in1) 0] $input_top
