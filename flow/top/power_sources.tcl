# Feed points of the cluster grid on the top's M9 straps, printed for signoff/mta_top.toml

# We take the cluster's bumps 50 um apart on each rail, VSS offset by half a pitch both ways,
# each a 16 um pad that lands on every M9 strap of its net beneath it. None sits on the keep-out.
read_db $::env(TOP_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - 0.15 * [$die dx]}]
set keepout_y [expr {[$die yMax] - 0.15 * [$die dy]}]
set pitch [expr {50 * $dbu}]
set pad [expr {16 * $dbu}]

foreach net {VDD VSS} offset [list [expr {$pitch / 2}] $pitch] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set points {}
  for {set x $offset} {$x < [$die xMax]} {incr x $pitch} {
    for {set y $offset} {$y < [$die yMax]} {incr y $pitch} {
      if {$x + $pad / 2 > $keepout_x && $y + $pad / 2 > $keepout_y} {
        continue
      }
      foreach strap $straps {
        lassign $strap center low high
        if {abs($center - $x) <= $pad / 2 && $low <= $y && $y <= $high} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$center / double($dbu)}] [expr {$y / double($dbu)}]]
        }
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
