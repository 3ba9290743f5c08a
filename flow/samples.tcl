# SAMPLE PIN REGISTERS
# Global placement pulls each sample register towards the write pins on the input buffers'
# top edges. Those registers at the buffers' outer corners lie beyond the clock reach, and
# the legalization pushes them up into the pass-through channel once its blockage is soft.
# They are placed instead in a block above the gap between the two buffers, channel 0 to the
# west, under the sample pins, and the resizer buffers their wires to the write pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(2.72 * $dbu)}]
set pitch [expr {round(23.0 * $dbu)}]
set per_row 5

set buffers {{} {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[string match *mem_in0* [$inst getName]]} { lset buffers 0 $inst }
    if {[string match *mem_in1* [$inst getName]]} { lset buffers 1 $inst }
  }
}
set west [[lindex $buffers 0] getBBox]
set east [[lindex $buffers 1] getBBox]
set gap_centre [expr {([$west xMax] + [$east xMin]) / 2}]
set y0 [expr {max([$west yMax], [$east yMax]) + round(8.0 * $dbu)}]

set moved 0
foreach channel {0 1} {
  set index 0
  set x0 [expr {$channel == 0 ? $gap_centre - $per_row * $pitch : $gap_centre}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {smp_data_q\\?\[(\d+)\\?\]} $name -> bit] || $bit / 32 != $channel} {
      if {!([string match *smp_valid_q* $name] && [regexp {\[(\d+)\\?\]} $name -> bit] && $bit == $channel)} {
        continue
      }
    }
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    $inst setLocation [expr {$x0 + ($index % $per_row) * $pitch}] [expr {$y0 + ($index / $per_row) * $row_height}]
    incr index
    incr moved
  }
}
utl::info FLW 923 "$moved sample registers moved above the gap between the input buffers"
