# SCAN FLOPS
# Every flop becomes its scan twin before the grid and placement, so that placement and
# timing repair see the final cells. The chains are stitched by location after placement.
scan_replace

# Until the chains are stitched, each scan enable is joined to scan_en and each scan input
# to the flop's own output, so that no pin floats and every endpoint stays timed.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set joined 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL" || [$enable getNet] ne "NULL"} {
    continue
  }
  $enable connect $scan_enable
  set output [$inst findITerm Q]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q_N]
  }
  $data connect [$output getNet]
  incr joined
}
utl::info FLW 930 "$joined scan flops joined to scan_en until the chains are stitched"
