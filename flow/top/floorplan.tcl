# Top floorplan: tile array, SRAM strips, keep-out and pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Track phase of the first pin on each of the master's signal layers across the axis:
# {layer {offset step}}, offset from the master's origin to the top's track origin.
proc track_phases {master axis} {
  set block [ord::get_db_block]
  set phases {}
  set across [expr {$axis eq "x" ? "VERTICAL" : "HORIZONTAL"}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne $across || [dict exists $phases [$layer getName]]} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        if {$axis eq "x"} {
          lassign [$grid getGridPatternX 0] origin count step
          set center [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
          lassign [$grid getGridPatternY 0] origin count step
          set center [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict set phases [$layer getName] [list [expr {$center - $origin}] $step]
      }
    }
  }
  return $phases
}

# Nearest origin from start (dbu), stepping up or down, that puts those pins on tracks
proc on_track {phases start {direction 1}} {
  for {set position $start} {1} {incr position $direction} {
    set fits 1
    dict for {layer phase} $phases {
      lassign $phase offset step
      if {($position + $offset) % $step != 0} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return $position
    }
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set halo [dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set channel [dbu $::env(TOP_CHANNEL)]
set south [dbu $::env(TOP_SOUTH_STRIP)]

# Tile array
# Tiles fill the south-east corner, all R0, with row r = 0 in the north. Every origin sits on
# the track grid of the tile's pin layers, so each twin pin pair shares a track across its channel.
set tiles {}
set tile_rows 0
set tile_cols 0
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_r(\d+)_c(\d+)$} [$inst getName] -> row col]} {
    dict set tiles $row $col $inst
    set tile_master [$inst getMaster]
    set tile_rows [expr {max($tile_rows, $row + 1)}]
    set tile_cols [expr {max($tile_cols, $col + 1)}]
  }
}
set tile_w [$tile_master getWidth]
set tile_h [$tile_master getHeight]

set x_phases [track_phases $tile_master x]
set y_phases [track_phases $tile_master y]
set east_x [on_track $x_phases [expr {[$core xMax] - $tile_w}] -1]
set column_x {}
for {set col [expr {$tile_cols - 1}]} {$col >= 0} {incr col -1} {
  set x [expr {$east_x - ($tile_cols - 1 - $col) * ($tile_w + $channel)}]
  dict set column_x $col [on_track $x_phases $x -1]
}

# Tile rows repeat at a multiple of the tiles' M6 supply pitch where that costs little channel,
# so every row's supply bars fall in one phase and the mesh's M8 straps run between them across
# the whole die. Otherwise the rows keep the nominal channel and M8 yields to the bars in the
# rows that are out of phase.
source $::env(PROJECT_ROOT)/flow/top/supply.tcl
set bars [supply_bars $tile_master VSS M6]
set supply_pitch [expr {[lindex $bars 1 0] - [lindex $bars 0 0]}]
set south_y [on_track $y_phases [expr {[$core yMin] + $south}]]
set row_pitch [expr {[on_track $y_phases [expr {$south_y + $tile_h + $channel}]] - $south_y}]
set in_phase $row_pitch
while {$in_phase % $supply_pitch != 0
       || [on_track $y_phases [expr {$south_y + $in_phase}]] != $south_y + $in_phase} {
  incr in_phase
}
if {$in_phase - $row_pitch <= [dbu 1.5]} {
  set row_pitch $in_phase
}
puts "floorplan: tile row pitch [um $row_pitch], channel [um [expr {$row_pitch - $tile_h}]]"
set row_y {}
for {set row [expr {$tile_rows - 1}]} {$row >= 0} {incr row -1} {
  dict set row_y $row [expr {$south_y + ($tile_rows - 1 - $row) * $row_pitch}]
}
dict for {row columns} $tiles {
  dict for {col inst} $columns {
    $inst setOrient R0
    $inst setLocation [dict get $column_x $col] [dict get $row_y $row]
    $inst setPlacementStatus FIRM
  }
}
set array_llx [dict get $column_x 0]
set array_lly [dict get $row_y [expr {$tile_rows - 1}]]
set array_urx [expr {[dict get $column_x [expr {$tile_cols - 1}]] + $tile_w}]
set array_ury [expr {[dict get $row_y 0] + $tile_h}]
puts "floorplan: array [um $array_llx] [um $array_lly] [um $array_urx] [um $array_ury]"

# Plain channels
# Rows survive in the channels between the macro halos, so we block them outright.
for {set col 0} {$col < $tile_cols - 1} {incr col} {
  set x0 [expr {[dict get $column_x $col] + $tile_w}]
  set x1 [dict get $column_x [expr {$col + 1}]]
  odb::dbBlockage_create $block $x0 $array_lly $x1 $array_ury
}
for {set row 0} {$row < $tile_rows - 1} {incr row} {
  set y0 [expr {[dict get $row_y [expr {$row + 1}]] + $tile_h}]
  set y1 [dict get $row_y $row]
  odb::dbBlockage_create $block $array_llx $y0 $array_urx $y1
}

# Keep-out for the thermal sensor and process monitor
set keepout_llx [expr {[$die xMax] - round($::env(TOP_KEEPOUT) * [$die dx])}]
set keepout_lly [expr {[$die yMax] - round($::env(TOP_KEEPOUT) * [$die dy])}]
if {$keepout_lly < $array_ury} {
  utl::error FLW 921 "floorplan: the keep-out reaches down into the tile array"
}
odb::dbBlockage_create $block $keepout_llx $keepout_lly [$die xMax] [$die yMax]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $keepout_llx $keepout_lly [$die xMax] [$die yMax]
  }
}

# Rows in the keep-out go, so no rail, tap or filler lands there either. Rows stop four rows
# short of it, because a rail right at its edge gets no via from the straps that the keep-out cuts.
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set row_margin [expr {4 * $row_h}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_lly - $row_margin || [$box xMax] <= $keepout_llx - $row_margin} {
    continue
  }
  set site [$row getSite]
  set keep [expr {($keepout_llx - $row_margin - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$keep > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $keep [$site getWidth]
  }
}

# SRAMs
# They stand upright with their M4 pins on one edge. In the west strip the pins face east,
# towards the row feeder. West slots run south to north, north slots west to east.
# Each queue entry spreads over the banks' SRAMs as row vector, column vector and op word.
set west_slots {
  {u_result_queue.g_bank\[0\].g_sram\[0\].*}
  {u_result_queue.g_bank\[1\].g_sram\[0\].*}
  {u_op_queue.g_bank\[0\].g_sram\[0\].*}
  {u_op_queue.g_bank\[1\].g_sram\[0\].*}
}
set north_slots {
  {u_op_queue.g_bank\[0\].g_sram\[2\].*}
  {u_op_queue.g_bank\[1\].g_sram\[2\].*}
  {u_op_queue.g_bank\[0\].g_sram\[1\].*}
  {u_op_queue.g_bank\[1\].g_sram\[1\].*}
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getMaster] ne $tile_master} {
    lappend srams $inst
    set sram_master [$inst getMaster]
  }
}
# Instance names keep Verilog's escapes in the database, so we match them without.
proc find_sram {srams pattern} {
  set found {}
  foreach inst $srams {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 922 "floorplan: SRAM pattern $pattern matches [llength $found] instances"
  }
  lindex $found 0
}
set sram_w [$sram_master getWidth]
set sram_h [$sram_master getHeight]

# West strip: result pair from the array's south edge up, row pair down from its north edge,
# and the gap between the pairs at mid-height carries the clock in from the west pin.
# With TOP_RESULT_PAIR = south the result pair starts at the core's south edge instead, so the
# lower SRAM's pin edge lies beside the south strip, whose collector and result register use
# its data. Run 13's global route, with the pair on the array's south edge, crowded the mouth
# of the feeder band at the array's south-west corner with both SRAMs' 1,024 data nets.
set west_x [expr {[$core xMin] + $halo}]
set pair_gap [expr {2 * $halo}]
set result_y [expr {$::env(TOP_RESULT_PAIR) eq "south" ? [$core yMin] + $halo : $array_lly}]
set west_y [list \
  $result_y \
  [expr {$result_y + $sram_h + $pair_gap}] \
  [expr {$array_ury - 2 * $sram_h - $pair_gap}] \
  [expr {$array_ury - $sram_h}]]
foreach pattern $west_slots y $west_y {
  set inst [find_sram $srams $pattern]
  $inst setOrient MY
  $inst setLocation $west_x $y
  $inst setPlacementStatus FIRM
}
if {[lindex $west_y 2] - [lindex $west_y 1] - $sram_h < $pair_gap} {
  utl::error FLW 923 "floorplan: the west strip is too short for four SRAMs"
}

# North strip, west to east: two SRAMs back to back from the array's west edge, the first
# facing the north-west corner and the second facing the third across the wide channel, then
# the third and fourth both facing west, the fourth across a narrower channel of its own.
# Run 11 had the pairs facing each other across 10 um channels, and the detailed router
# found no path to some of their 1,060 pins there (DRT-0255). Tops are flush with the core.
set north_y [expr {[$core yMax] - $sram_h}]
set single_channel [dbu $::env(TOP_SRAM_CHANNEL)]
set north_x [list \
  $array_llx \
  [expr {$array_llx + $sram_w + $pair_gap}] \
  [expr {$keepout_llx - $halo - 2 * $sram_w - $single_channel}] \
  [expr {$keepout_llx - $halo - $sram_w}]]
set double_channel [expr {[lindex $north_x 2] - [lindex $north_x 1] - $sram_w}]
if {$double_channel < 2 * $single_channel - $pair_gap} {
  utl::error FLW 924 "floorplan: the north strip is too narrow for four SRAMs"
}
utl::info FLW 931 "floorplan: north SRAM channels [expr {$double_channel / double([$block getDbUnitsPerMicron])}] and $::env(TOP_SRAM_CHANNEL) um"
foreach pattern $north_slots x $north_x orient {R0 MY R0 R0} {
  set inst [find_sram $srams $pattern]
  $inst setOrient $orient
  $inst setLocation $x $north_y
  $inst setPlacementStatus FIRM
}
if {$north_y < $array_ury + $halo} {
  utl::error FLW 925 "floorplan: the north SRAMs overlap the tile array"
}

# SRAM pins on the routing grid
# The SRAMs' M4 pins are 36 nm stubs at the pin edge, one on every M4 pitch. Each SRAM moves
# down by less than one M4 pitch until its pins lie on M4 tracks, and sideways by less than
# half an M5 pitch until the first M5 track outside its pin edge lies 18 nm from it. In
# runs 11 and 13 the detailed router found no path at pin edges whose first outer M5 track
# lay 24, 33 and 38 nm out (DRT-0255); moved to 21 nm, one of them routed.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set sram_y_phases [track_phases $sram_master y]
foreach inst $srams {
  lassign [$inst getLocation] x y
  set y [on_track $sram_y_phases $y -1]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set best ""
  for {set dx [expr {-$m5_step / 2}]} {$dx < $m5_step / 2} {incr dx} {
    set track [expr {$mirrored ? $x + $dx + $sram_w + 18 : $x + $dx - 18}]
    if {($track - $m5_origin) % $m5_step == 0 && ($best eq "" || abs($dx) < abs($best))} {
      set best $dx
    }
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $best}] $y
  $inst setPlacementStatus FIRM
}

# Pins
# West edge, south to north: row data beside the row SRAMs (group 0 northmost, like tile row 0),
# clk and rst_n at the array's mid-height, then column data towards the north strip, and op and
# handshake at the top beside decode. South edge, west to east: result port, scan, then the ring.
proc place_pins_along {names edge layer from to} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set depth [expr {4 * $width}]
  foreach name $names {
    set position [expr {round($from + $step / 2)}]
    set from [expr {$from + $step}]
    if {$edge eq "west"} {
      lassign [$grid getGridPatternY 0] origin lines pitch
      set position [expr {$origin + round(($position - $origin) / double($pitch)) * $pitch}]
      place_pin -pin_name $name -layer $layer -location [list 0 [um $position]] \
        -pin_size [list [um $depth] [um $width]] -force_to_die_boundary
    } else {
      lassign [$grid getGridPatternX 0] origin lines pitch
      set position [expr {$origin + round(($position - $origin) / double($pitch)) * $pitch}]
      place_pin -pin_name $name -layer $layer -location [list [um $position] 0] \
        -pin_size [list [um $width] [um $depth]] -force_to_die_boundary
    }
  }
}

proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  lsort -dictionary $bits
}

set row_data_lo [lindex $west_y 2]
set row_data_hi $array_ury
place_pins_along [lreverse [port_bits issue_row_data*]] west M4 $row_data_lo $row_data_hi
set mid [expr {($array_lly + $array_ury) / 2}]
place_pins_along {rst_n clk} west M4 [expr {$mid - 200}] [expr {$mid + 200}]
set column_data [port_bits issue_col_data*]
set issue_control [concat [port_bits issue_op*] issue_valid issue_ready]
set top_count [expr {[llength $issue_control] + [llength $column_data]}]
set split [expr {$array_ury + ([$core yMax] - $array_ury) * [llength $column_data] / $top_count}]
place_pins_along $column_data west M4 $array_ury $split
place_pins_along $issue_control west M4 $split [$core yMax]

set result_pins [concat result_valid result_ready [port_bits result_data*]]
set scan_pins [concat scan_en [port_bits scan_in*] [port_bits scan_out*]]
set ring_pins [concat ring_clk ring_rst_n [port_bits ring_in*] [port_bits ring_out*]]
set result_end [dict get $column_x [expr {$tile_cols - 1}]]
# Result pins start east of a result SRAM that stands on the south edge.
set result_start [expr {$::env(TOP_RESULT_PAIR) eq "south" ? $west_x + $sram_w + $halo : [$core xMin]}]
place_pins_along $result_pins south M5 $result_start $result_end
set scan_end [expr {$result_end + ($keepout_llx - $result_end) * [llength $scan_pins] / ([llength $scan_pins] + [llength $ring_pins])}]
place_pins_along $scan_pins south M5 $result_end $scan_end
place_pins_along $ring_pins south M5 $scan_end [$core xMax]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 926 "floorplan: ports without a place: $unplaced"
}

