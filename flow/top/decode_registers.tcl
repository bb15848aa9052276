# Decode registers

# Decode, the scoreboard, the core registers and the op count act on every dispatch decision
# in the same cycle, so their registers are pre-placed in the north-west corner, beside the
# operand queue's head and the issue control pins, every other site and every other row so
# that their logic fits between them. Left free, the placer pulled them to the ring endpoint
# in the south strip and split the dispatch logic between the strips. A placement region
# would be the usual tool, but the global placer counted far more fixed area in the corner than
# it holds and diverged.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set array_west [$core xMax]
set array_north [$core yMin]
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_r\d+_c\d+$} [$inst getName]]} {
    set array_west [expr {min($array_west, [[$inst getBBox] xMin])}]
    set array_north [expr {max($array_north, [[$inst getBBox] yMax])}]
  }
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_decode\.|u_core_regs\.|op_level)} [$inst getName]]} {
    lappend registers $inst
  }
}
set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]

# Rows of the corner from the top down, with the spans that taps and end caps hold
set corner_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $array_north + $halo && [$box xMax] <= $array_west && [$box xMin] < $array_west} {
    lappend corner_rows [list [$box yMin] $row]
  }
}
set corner_rows [lsort -integer -decreasing -index 0 $corner_rows]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    if {[$box yMin] >= $array_north && [$box xMin] < $array_west} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

set next 0
foreach {entry skipped} $corner_rows {
  lassign $entry y row
  set box [$row getBBox]
  set site_w [[$row getSite] getWidth]
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set x [$box xMin]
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
  utl::error FLW 929 "decode registers: only $next of [llength $registers] fit in the north-west corner"
}
utl::info FLW 930 "Pre-placed $next decode registers in the north-west corner."
