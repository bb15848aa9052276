# Ring endpoint registers

# The specification's floorplan puts the ring endpoint in the south strip with the ring pins.
# Left free, the placer pulled 95 of its 103 registers to the north strip beside the core
# registers, which are pre-placed in the north-west corner (top run 33), so every ring_in and
# ring_out net crossed the array on M3 in the channel between the tile columns, 236 um with
# no repeater (slew up to 0.87 ns at SS), and the ring_clk tree crossed with them (clock slew
# 365 ps at TT). The registers are therefore pre-placed in the south strip, every other site
# and every other row, from the core's south edge up, so that their logic fits between them.
# TOP_RING_REGISTERS = pins puts them under the ring pins: the ring nets are then short, but
# the handshake with the core registers in the north-west corner crossed the array in the
# channel between the tile columns (63 crossing nets at the tree stage, against 89 on run 33).
# TOP_RING_REGISTERS = west puts them from the array's west edge eastward, so that the ring
# nets run west along the south strip and the handshake north along the west strip, both
# where repair can buffer them. A placement region diverges the global placer here as it did
# for the decode registers. TOP_RING_REGISTERS = 0 leaves them free.
if {$::env(TOP_RING_REGISTERS) ni {0 pins west}} {
  utl::error FLW 935 "ring registers: TOP_RING_REGISTERS is 0, pins or west, not $::env(TOP_RING_REGISTERS)"
}
if {$::env(TOP_RING_REGISTERS) ne "0"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ring_x [$core xMax]
  foreach bterm [$block getBTerms] {
    if {[string match ring_* [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        set ring_x [expr {min($ring_x, [[$bpin getBBox] xMin])}]
      }
    }
  }
  set array_south [$core yMax]
  set array_west [$core xMax]
  foreach inst [$block getInsts] {
    if {[regexp {^u_tile_r\d+_c\d+$} [$inst getName]]} {
      set array_south [expr {min($array_south, [[$inst getBBox] yMin])}]
      set array_west [expr {min($array_west, [[$inst getBBox] xMin])}]
    }
  }
  if {$::env(TOP_RING_REGISTERS) eq "west"} {
    set ring_x $array_west
  }

  set registers {}
  foreach inst [$block getInsts] {
    if {[string match u_ring_endpoint.* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]

  # Rows under the ring pins from the core's south edge up, with the spans already taken
  set strip_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $array_south && [$box xMax] > $ring_x} {
      lappend strip_rows [list [$box yMin] $row]
    }
  }
  set strip_rows [lsort -integer -increasing -index 0 $strip_rows]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      if {[$box yMax] <= $array_south && [$box xMax] > $ring_x} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }

  set next 0
  foreach {entry skipped} $strip_rows {
    lassign $entry y row
    set box [$row getBBox]
    set site_w [[$row getSite] getWidth]
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set x [expr {[$box xMin] + (max(0, $ring_x - [$box xMin]) + $site_w - 1) / $site_w * $site_w}]
    while {$next < [llength $registers]} {
      set inst [lindex $registers $next]
      set w [[$inst getMaster] getWidth]
      if {$x + $w > [$box xMax]} {
        break
      }
      set free 1
      foreach span $spans {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $w} {
          set free 0
          set x [expr {[$box xMin] + (([lindex $span 1] - [$box xMin] + $site_w - 1) / $site_w) * $site_w}]
        }
      }
      if {!$free} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr next
      set x [expr {$x + 2 * $w}]
    }
  }
  if {$next < [llength $registers]} {
    utl::error FLW 933 "ring registers: only $next of [llength $registers] fit in the south strip"
  }
  utl::info FLW 934 [format "Pre-placed %d ring endpoint registers in the south strip from x = %.3f um." $next [expr {$ring_x / double([$block getDbUnitsPerMicron])}]]
}
