# CHANNELS BETWEEN STACKED MACROS
# The channels inside the memory columns are blocked outright for global placement (see
# flow/floorplan.tcl). From here on they are soft, so that the detailed placer may put the
# antenna repair's diodes and the odd repair buffer beside the macros' pins there. A channel
# is a hard blockage whose bottom edge lies on one macro's top edge, or on the core's bottom
# edge under a column, and whose top edge on another macro's bottom edge, within a micron.
set block [ord::get_db_block]
set near [expr {[$block getDbUnitsPerMicron]}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc channel_edge {box edge macro_boxes near} {
  # true if a macro's opposite edge lies on the given edge of box ("bottom" or "top")
  foreach macro $macro_boxes {
    if {[$macro xMax] <= [$box xMin] || [$macro xMin] >= [$box xMax]} {
      continue
    }
    if {$edge eq "bottom" && abs([$macro yMax] - [$box yMin]) <= $near} {
      return 1
    }
    if {$edge eq "top" && abs([$macro yMin] - [$box yMax]) <= $near} {
      return 1
    }
  }
  return 0
}
set core_bottom [[$block getCoreArea] yMin]
set softened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    continue
  }
  set on_bottom [expr {abs([$box yMin] - $core_bottom) <= $near}]
  if {([channel_edge $box bottom $macro_boxes $near] || $on_bottom) && [channel_edge $box top $macro_boxes $near]} {
    $blockage setSoft
    incr softened
  }
}
utl::info FLW 922 "$softened channel blockages beside the column macros made soft"
