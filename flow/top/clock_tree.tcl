# Array clock branch, before the tree builder

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um; the tree runs on M4 to M7.
set_wire_rc -clock -layer M5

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
