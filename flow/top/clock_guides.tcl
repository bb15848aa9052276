# Array clock branch held on M6 and M7

# The global router sends long clock nets along M2 to M4 through the channels (run 20's row 0
# net ran 150 um of its 168 on M2), and the detailed router follows its guides, so the tile
# clock pins moved by tens of ps between the two. The branch's guides are therefore drawn
# here in place of the global router's: a vertical M7 run up the west strip for the H, a
# horizontal M6 run along the channel for each row, and a stack at every pin. On M6 and M7 the
# nets get the kit's next legal width (0.16 um, five times the default, with its 0.072 um
# spacing), which the detailed router honours and the global router never sees. Below M6 they
# keep the default rule, since the width tables there allow only the default and much wider
# wires, and the pins want the default.
# The flow sources this inside a procedure, so what the procedures share is global.
set block [ord::get_db_block]
set ::guide_tech [ord::get_db_tech]
set tech $::guide_tech
set grid [$block getGCellGrid]
set ::guide_grid_x [$grid getGridX]
set ::guide_grid_y [$grid getGridY]
set ::guide_die [$block getDieArea]

proc gcell_floor {grid value} {
  set low [lindex $grid 0]
  foreach edge $grid {
    if {$edge > $value} {
      break
    }
    set low $edge
  }
  return $low
}

proc gcell_ceil {grid value limit} {
  foreach edge $grid {
    if {$edge >= $value} {
      return $edge
    }
  }
  return $limit
}

# Box snapped out to whole GCells, grown by a margin of GCells on every side
proc gcell_box {x0 y0 x1 y1 margin} {
  set grid_x $::guide_grid_x
  set grid_y $::guide_grid_y
  set die $::guide_die
  set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set x0 [gcell_floor $grid_x [expr {max([$die xMin], $x0 - $margin * $step)}]]
  set y0 [gcell_floor $grid_y [expr {max([$die yMin], $y0 - $margin * $step)}]]
  set x1 [gcell_ceil $grid_x [expr {min([$die xMax], $x1 + $margin * $step) + 1}] [$die xMax]]
  set y1 [gcell_ceil $grid_y [expr {min([$die yMax], $y1 + $margin * $step) + 1}] [$die yMax]]
  return [odb::new_Rect $x0 $y0 $x1 $y1]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# Stack from a pin's layer up to the trunk layer, then the trunk itself
proc add_stack {net box bottom top} {
  set tech $::guide_tech
  for {set level [layer_number $bottom]} {$level < [layer_number $top]} {incr level} {
    set guide [odb::dbGuide_create $net [$tech findLayer M$level] [$tech findLayer M[expr {$level + 1}]] $box 0]
    if {"M$level" eq $bottom} {
      $guide setIsConnectedToTerm 1
    }
  }
}

proc pin_layer {iterm} {
  set lowest ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && ($lowest eq "" || [$layer getRoutingLevel] < [$lowest getRoutingLevel])} {
        set lowest $layer
      }
    }
  }
  return [$lowest getName]
}

# Branch nets: the gate's output, the H, the rows, each with its number of pins
set gate [$block findInst u_array_clock_gate.u_icg]
set branch [list [list [[$gate findITerm GCLK] getNet] M7 2]]
foreach name {clkarray_root clkarray_north clkarray_south clkarray_r0 clkarray_r1 clkarray_r2 clkarray_r3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "clock guides: no array buffer $name"
  }
  set trunk [expr {[string match clkarray_r* $name] ? "M6" : "M7"}]
  lappend branch [list [[$inst findITerm Y] getNet] $trunk 3]
}

if {[$block findNonDefaultRule clock_array] eq "NULL"} {
  create_ndr -name clock_array -width {M6:M7 0.16} -spacing {M6:M7 0.072}
}

set guides 0
foreach entry $branch {
  lassign $entry net trunk pin_count
  if {[llength [$net getITerms]] != $pin_count} {
    utl::error FLW 982 "clock guides: [$net getName] has [llength [$net getITerms]] pins, not $pin_count"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list $iterm [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set xs [concat [lmap pin $pins {lindex $pin 1}] [lmap pin $pins {lindex $pin 3}]]
  set ys [concat [lmap pin $pins {lindex $pin 2}] [lmap pin $pins {lindex $pin 4}]]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]

  # Rows run east along their channel on M6; the gate's net and the H run up the strip on M7
  if {$trunk eq "M6"} {
    set trunk_box [gcell_box $x0 $y0 $x1 [expr {$y1 + round(2.0 * [$block getDbUnitsPerMicron])}] 0]
  } else {
    set trunk_box [gcell_box $x0 $y0 $x1 $y1 1]
  }
  odb::dbGuide_create $net [$tech findLayer $trunk] [$tech findLayer $trunk] $trunk_box 0
  foreach pin $pins {
    lassign $pin iterm px0 py0 px1 py1
    set bottom [pin_layer $iterm]
    if {$bottom eq $trunk} {
      continue
    }
    set pin_box [gcell_box $px0 $py0 $px1 $py1 1]
    if {$trunk eq "M6" && $bottom eq "M5"} {
      # tile pin: the M5 stub climbs from the tile's edge into the channel
      set pin_box [odb::new_Rect [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$trunk_box yMax]]
    }
    add_stack $net $pin_box $bottom $trunk
  }
  assign_ndr -ndr clock_array -net [$net getName]
  incr guides [llength [$net getGuides]]
}
utl::info FLW 981 "Clock guides: [llength $branch] array branch nets held on M6 and M7 with $guides guides."
