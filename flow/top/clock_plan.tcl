# Clock entry and array clock gate

# clk enters on the west edge at the array's mid-height, between the west strip's SRAM pairs.
# The array's clock gate is fixed there, at the array's west edge, because the gated clock
# leaves it both ways: north to the strip that drives tile rows 0 and 1, south to the strip
# that drives rows 2 and 3, each down its tile column over M7.
set block [ord::get_db_block]
set gate [$block findInst u_array_clock_gate.u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 927 "clock plan: no array clock gate u_array_clock_gate.u_icg"
}

set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set entry_y [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]
set array_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_r\d+_c\d+$} [$inst getName]]} {
    set array_west [expr {min($array_west, [[$inst getBBox] xMin])}]
  }
}
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]

# Row and site at the entry, just outside the array's halo and clear of the row's end cap and taps
set gate_w [[$gate getMaster] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $entry_y || $entry_y >= [$box yMax] || [$box xMax] > $array_west || [$box xMax] < $array_west - 2 * $halo} {
    continue
  }
  set taken {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$inst isPlaced] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax] && [$other xMax] > [$box xMax] - 20 * $gate_w} {
      lappend taken [list [$other xMin] [$other xMax]]
    }
  }
  set site_w [[$row getSite] getWidth]
  for {set x [expr {[$box xMax] - $gate_w}]} {$x >= [$box xMin]} {incr x -$site_w} {
    set free 1
    foreach span $taken {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $gate_w} {
        set free 0
      }
    }
    if {$free} {
      $gate setOrient [$row getOrient]
      $gate setLocation $x [$box yMin]
      $gate setPlacementStatus FIRM
      break
    }
  }
  break
}
if {[$gate getPlacementStatus] ne "FIRM"} {
  utl::error FLW 928 "clock plan: no free site beside the array at the clock entry"
}
