# Array clock branch, before the tree builder

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock wires as routed runs extract them (TOP_CLOCK_WIRE_RC), not the platform's 51 ohm/um
set_wire_rc -clock -resistance [lindex $::env(TOP_CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(TOP_CLOCK_WIRE_RC) 1]

# The tree builder gets the top's registers and clock gates only. The array's clock gate and
# the SRAMs are taken off the root now and hung on the built tree by clock_balance.tcl, the
# gate ahead of the registers by the tiles' own insertion delay, the SRAMs about 40 ps ahead.
set gate [$block findInst u_array_clock_gate.u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 940 "clock tree: no array clock gate u_array_clock_gate.u_icg"
}
[$gate findITerm CLK] disconnect

set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    [$inst findITerm clk] disconnect
    incr srams
  }
}
utl::info FLW 941 "Took the array clock gate and $srams SRAMs off the clock root."

# Clock gate copies
# The op queue's three gates and the issue gate each clock about 540 registers spread over the
# west and north strips (180 x 200 um), and the tree below such a gate spread its registers over
# about 130 ps (run 20 after the tree). Each gate whose registers span more than
# TOP_GATE_SPAN um (half perimeter) is copied, one copy for each group of its registers, split
# in halves across the longer side until every group fits. Copies share the gate's enable and
# test enable, so the gated clocks are the same function.
proc register_groups {sinks span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 16} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [register_groups [lrange $sorted $half end] $span]]
}

set gate_span [expr {$::env(TOP_GATE_SPAN) * $dbu}]
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "u_array_clock_gate.u_icg"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [register_groups $sinks $gate_span]
  set index 0
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_[incr index]"]
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_[incr index 0]"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  if {[llength $groups] > 1} {
    set x 0
    set y 0
    foreach sink [lindex $groups 0] {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    $inst setLocation [expr {$x / [llength [lindex $groups 0]]}] [expr {$y / [llength [lindex $groups 0]]}]
    utl::info FLW 938 "[$inst getName]: [llength $sinks] registers in [llength $groups] groups"
  }
}
utl::info FLW 939 "Added $copies clock gate copies."

# Tiles and their clock pins
set array_net [[$gate findITerm GCLK] getNet]
set west [[$block getDieArea] xMax]
set south [[$block getDieArea] yMax]
set north 0
set tile_pins {}
foreach iterm [$array_net getITerms] {
  set inst [$iterm getInst]
  if {![regexp {^u_tile_r(\d+)_c(\d+)$} [$inst getName] -> row column]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {min($west, [$box xMin])}]
  set south [expr {min($south, [$box yMin])}]
  set north [expr {max($north, [$box yMax])}]
  set pin_box [$iterm getBBox]
  set side [expr {$row < 2 ? "north" : "south"}]
  dict lappend tile_pins "$side $column" [list $iterm [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
}
if {[dict size $tile_pins] != 4} {
  utl::error FLW 942 "clock tree: the array clock reaches no tile clock pins"
}

set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set width [$buffer_master getWidth]
set height [$buffer_master getHeight]
set halo [expr {round(2 * $dbu)}]

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

# Branch: gate, root buffer beside it, one trunk to each strip, one driver per tile column
# in each strip. Each driver feeds two tiles down its column over M7: the north strip rows 0
# and 1, the south strip rows 2 and 3.
set gate_location [$gate getLocation]
foreach iterm [$array_net getITerms] {
  if {[[$iterm getInst] getName] ne [$gate getName]} {
    $iterm disconnect
  }
}
$array_net setSigType CLOCK
set root_net [clock_buffer clkarray_root $buffer_master \
  [expr {[lindex $gate_location 0] - $width}] [lindex $gate_location 1] $array_net]

set branch_nets [list $array_net $root_net]

# Row drivers (TOP_ARRAY_DRIVERS = rows)
# One driver per tile row at the west end of the channel that holds the row's clock pins, so
# that every row net has the same shape: a straight run east along its channel past the west
# tile's pin to the east tile's. The four drivers hang on an H of two levels up the west strip
# (the root buffer halfway between the outer rows, one buffer halfway between each pair), so
# that every driver sees the same wire and load. The route step holds these nets on M6 and M7
# with a wide rule (clock_guides.tcl).
if {$::env(TOP_ARRAY_DRIVERS) eq "rows"} {
  set x [expr {$west - $halo - $width}]
  set rows {}
  dict for {key pins} $tile_pins {
    foreach pin $pins {
      set iterm [lindex $pin 0]
      regexp {_r(\d+)_c} [[$iterm getInst] getName] -> row
      dict lappend rows $row $iterm
    }
  }
  set row_y {}
  foreach row [lsort -integer [dict keys $rows]] {
    lappend row_y [[[lindex [dict get $rows $row] 0] getBBox] yMax]
  }
  if {[llength $row_y] != 4} {
    utl::error FLW 937 "clock tree: rows mode wants four tile rows, found [llength $row_y]"
  }
  lassign $row_y y0 y1 y2 y3
  [$block findInst clkarray_root] setLocation [expr {int($x)}] [expr {int(($y0 + $y3) / 2)}]
  set north_net [clock_buffer clkarray_north $buffer_master $x [expr {($y0 + $y1) / 2}] $root_net]
  set south_net [clock_buffer clkarray_south $buffer_master $x [expr {($y2 + $y3) / 2}] $root_net]
  lappend branch_nets $north_net $south_net
  foreach row {0 1 2 3} y $row_y {
    set source [expr {$row < 2 ? $north_net : $south_net}]
    set row_net [clock_buffer clkarray_r${row} $buffer_master $x $y $source]
    foreach iterm [dict get $rows $row] {
      $iterm connect $row_net
    }
    lappend branch_nets $row_net
  }
  utl::info FLW 943 "Array clock branch (row drivers): [llength $branch_nets] nets, 8 tile clock pins."
  return
}

# Channel drivers (TOP_ARRAY_DRIVERS = channel): each tile's clock pin lies on its north edge,
# at the foot of the channel above it (row 0: the band between the array and the north strip's
# first row). Its driver stands at the west end of that channel, on the west strip's rows
# beside the array, fed straight from the root buffer, and its net runs east along the channel,
# which holds no cells. Driven from the strips instead, the nets of rows 1 to 3 crossed a tile
# and the global router took them round through the channels on M2 to M4 (run 15: 215 to 310
# ps of slew at the tile pins), and the north strip's trunk went round the die (about 400 ps).
if {$::env(TOP_ARRAY_DRIVERS) eq "channel"} {
  set x [expr {$west - $halo - $width}]
  foreach side {north south} {
    foreach column {0 1} {
      foreach pin [dict get $tile_pins "$side $column"] {
        set iterm [lindex $pin 0]
        set inst_name [[$iterm getInst] getName]
        regexp {_r(\d+)_c} $inst_name -> row
        set y [expr {[[$iterm getBBox] yMax] + ($column == 0 ? 0 : $height)}]
        set tile_net [clock_buffer clkarray_r${row}_c${column} $buffer_master $x $y $root_net]
        $iterm connect $tile_net
        lappend branch_nets $tile_net
      }
    }
  }
  utl::info FLW 943 "Array clock branch (channel drivers): [llength $branch_nets] nets, 8 tile clock pins."
  return
}

foreach side {north south} {
  if {$side eq "north"} {
    set strip_y [expr {$north + $halo}]
  } else {
    set strip_y [expr {$south - $halo - $height}]
  }
  set trunk_net [clock_buffer clkarray_${side} $buffer_master [expr {$west - $halo - $width}] $strip_y $root_net]
  lappend branch_nets $trunk_net

  foreach column {0 1} {
    set pins [dict get $tile_pins "$side $column"]
    set x [expr {[lindex $pins 0 1] - $width / 2}]
    if {$::env(TOP_ARRAY_DRIVERS) eq "column"} {
      set column_net [clock_buffer clkarray_${side}_c${column} $buffer_master $x $strip_y $trunk_net]
      foreach pin $pins {
        [lindex $pin 0] connect $column_net
      }
      lappend branch_nets $column_net
      continue
    }
    # One driver per tile, side by side at the column's pin, so that clock_balance.tcl can
    # delay each tile on its own: the deeper row of each strip lies a tile height further down
    # its column, and the east column further from the trunk.
    set offset [expr {-$width}]
    foreach pin $pins {
      set inst_name [[[lindex $pin 0] getInst] getName]
      regexp {_r(\d+)_c} $inst_name -> row
      set tile_net [clock_buffer clkarray_${side}_r${row}_c${column} $buffer_master \
        [expr {$x + $offset}] $strip_y $trunk_net]
      [lindex $pin 0] connect $tile_net
      lappend branch_nets $tile_net
      set offset [expr {$offset + $width}]
    }
  }
}

utl::info FLW 943 "Array clock branch ($::env(TOP_ARRAY_DRIVERS) drivers): [llength $branch_nets] nets, 8 tile clock pins."
