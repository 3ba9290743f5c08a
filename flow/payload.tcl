# PAYLOAD STAGES
# After global placement the two payload stages are moved into the pass-through channel,
# 130 um either side of the core's centre line, bit 0 highest like the pins. The placer
# pulls them to the pins at the core edges otherwise, out of the clock reach. Detailed
# placement legalizes them.

proc bit_of {name} {
  regexp {\[([0-9]+)\]} $name -> bit
  return $bit
}

proc through_buffers {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$direction eq "load" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "driver" && ![$iterm isOutputSignal]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {[string match *buf* [$master getName]]} {
      lappend ::stage_buffers $inst
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL" || $next eq $net} {
          continue
        }
        lappend found {*}[through_buffers $next $direction]
      }
    }
  }
  return $found
}

proc place_stage {port_pattern direction offset_x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set flops {}
  foreach bterm [$block getBTerms] {
    if {[string match $port_pattern [$bterm getName]]} {
      set ::stage_buffers {}
      foreach inst [through_buffers [$bterm getNet] $direction] {
        lappend flops [list [bit_of [$bterm getName]] $inst $::stage_buffers]
      }
    }
  }
  # Flops abut in sixteen rows from the bottom of the channel, which keeps the farthest one
  # inside the clock reach.
  set rows 16
  set per_row [expr {([llength $flops] + $rows - 1) / $rows}]
  set width [[[lindex $flops 0 1] getMaster] getWidth]
  set pitch_x [expr {$width + round(0.46 * $dbu)}]
  set pitch_y [expr {round(2.72 * $dbu)}]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2 + round($offset_x * $dbu)}]
  set x0 [expr {$centre_x - $per_row * $pitch_x / 2}]
  set y0 [expr {[$core yMax] - round(160.0 * $dbu)}]
  # The port buffers go in the same order into the sixteen rows above the flops, one row apart.
  # The placer keeps them out of the blocked band and puts them below the input row, where
  # each bit's wire would cross the row twice.
  set index 0
  set moved 0
  foreach entry [lsort -integer -decreasing -index 0 $flops] {
    lassign $entry bit inst buffers
    set x [expr {$x0 + ($index % $per_row) * $pitch_x}]
    set y [expr {$y0 + ($index / $per_row) * $pitch_y}]
    $inst setLocation $x $y
    foreach buffer $buffers {
      $buffer setLocation $x [expr {$y + ($rows + 1) * $pitch_y}]
      incr moved
    }
    incr index
  }
  utl::info FLW 920 "$port_pattern stage: $index flops and $moved port buffers moved to $offset_x um from the centre line"
}

# The channel's blockage kept logic out during global placement. From here on it is soft, so
# that the stages and their buffers are legalized in it.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    $blockage setSoft
    utl::info FLW 921 "pass-through channel blockage made soft"
  }
}

place_stage {pt_in*} load -130.0
place_stage {pt_out*} driver 130.0

# New buffers from the placer join the supplies.
global_connect
