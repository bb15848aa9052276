# Supply bars of a macro master

# Sorted {low high} spans, across the layer's direction, of the net's pin shapes on the layer.
proc supply_bars {master net layer} {
  set bars {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
          lappend bars [list [$box yMin] [$box yMax]]
        } else {
          lappend bars [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  lsort -integer -index 0 $bars
}
