# Tile outline, rows, tracks and pins

global die_width die_height pin_depth taken m4_pitch m4_offset m5_pitch m5_offset

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flop_count
  }
}

# Scan flops, wider than the plain ones they replace
set plain_flop [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {$flop_count * double([$scan_flop getWidth] - [$plain_flop getWidth]) \
  * [$plain_flop getHeight] / $dbu / $dbu}]

# Outline
# The 58% holds for the finished tile, so we allow for what placement repair, the clock tree,
# taps and hold buffers add to the scan netlist: 8.8% in the first routed run. The tile is
# about twice as wide as it is tall, which gives the array of two columns and four rows its
# near-square shape.
set growth 1.09
set aspect 0.495
set margin 1.08
set core_area [expr {($cell_area + $scan_area) * $growth / ($::env(TILE_UTILIZATION) / 100.0)}]

# Height on a 2.16 um grid (rows and M4 tracks), then the width on a 0.432 um grid (sites,
# M1 and M5 tracks) takes up what the rounding left.
set die_height [expr {round((sqrt($core_area * $aspect) + 2 * $margin) / 2.16) * 2.16}]
set core_height [expr {$die_height - 2 * $margin}]
set die_width [expr {ceil(($core_area / $core_height + 2 * $margin) / 0.432) * 0.432}]
puts "Tile: [format %.0f $cell_area] um2 of cells, $flop_count flops,\
  [format %.0f $scan_area] um2 for scan, outline [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# Pin tracks
# Pins sit on routing tracks, so a twin pair lines up on one track across the channel.
set m4_pitch 0.048
set m4_offset 0.012
set m5_pitch 0.048
set m5_offset 0.012
set pin_depth 0.192
set taken [dict create]

proc place_on_track {name layer edge position} {
  global die_width die_height pin_depth taken m4_pitch m4_offset m5_pitch m5_offset
  if {$layer eq "M4"} {
    set pitch $m4_pitch
    set offset $m4_offset
  } else {
    set pitch $m5_pitch
    set offset $m5_offset
  }
  set track [expr {round(($position - $offset) / $pitch)}]
  while {[dict exists $taken $edge,$track]} {
    incr track
  }
  dict set taken $edge,$track $name
  set coordinate [expr {$offset + $track * $pitch}]
  switch $edge {
    west {
      set location [list [expr {$pin_depth / 2}] $coordinate]
      set size [list $pin_depth 0.024]
    }
    east {
      set location [list [expr {$die_width - $pin_depth / 2}] $coordinate]
      set size [list $pin_depth 0.024]
    }
    north {
      set location [list $coordinate [expr {$die_height - $pin_depth / 2}]]
      set size [list 0.024 $pin_depth]
    }
    south {
      set location [list $coordinate [expr {$pin_depth / 2}]]
      set size [list 0.024 $pin_depth]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  return $coordinate
}

# Spreads pins evenly over a span and gives each east or south twin the same track.
proc place_twins {pairs layer edges low high} {
  set count [llength $pairs]
  set step [expr {($high - $low) / $count}]
  set position [expr {$low + $step / 2}]
  foreach pair $pairs {
    lassign $pair in_pin out_pin
    set coordinate [place_on_track $in_pin $layer [lindex $edges 0] $position]
    if {$out_pin ne ""} {
      place_on_track $out_pin $layer [lindex $edges 1] $coordinate
    }
    set position [expr {$position + $step}]
  }
}

set core_low $margin
set core_top [expr {$die_height - $margin}]
set core_right [expr {$die_width - $margin}]

# Clock in the middle of the north edge
place_on_track clk M5 north [expr {$die_width / 2}]

# Control word beside the clock, since it reaches every cell
set control_pairs {}
for {set b 0} {$b < 8} {incr b} {
  lappend control_pairs [list "col_in_ctrl\[$b\]" "col_out_ctrl\[$b\]"]
}
place_twins $control_pairs M5 {north south} \
  [expr {$die_width / 2 - 2.0}] [expr {$die_width / 2 + 2.0}]

# Column buses and read chain above their column's cells
set column_width [expr {($core_right - $core_low) / 4}]
for {set k 0} {$k < 4} {incr k} {
  set pairs [list [list "col_in_en\[$k\]" "col_out_en\[$k\]"]]
  for {set b [expr {32 * $k}]} {$b < 32 * ($k + 1)} {incr b} {
    lappend pairs [list "col_in_data\[$b\]" "col_out_data\[$b\]"]
    lappend pairs [list "rd_in\[$b\]" "rd_out\[$b\]"]
  }
  set low [expr {$core_low + $k * $column_width}]
  set high [expr {$low + $column_width}]
  # The middle 4 um of the edge belongs to the clock and control word.
  if {$k == 1} {
    set high [expr {$die_width / 2 - 2.0}]
  } elseif {$k == 2} {
    set low [expr {$die_width / 2 + 2.0}]
  }
  place_twins $pairs M5 {north south} $low $high
}

# Row buses beside their element row, row 2r in the north half
set row_height [expr {($core_top - $core_low) / 2}]
for {set i 0} {$i < 2} {incr i} {
  set pairs [list [list "row_in_en\[$i\]" "row_out_en\[$i\]"]]
  for {set b [expr {32 * $i}]} {$b < 32 * ($i + 1)} {incr b} {
    lappend pairs [list "row_in_data\[$b\]" "row_out_data\[$b\]"]
  }
  set high [expr {$core_top - $i * $row_height}]
  place_twins $pairs M4 {west east} [expr {$high - $row_height}] $high
}

# Reset and scan enable at mid-height, each chain's ports at its band
place_on_track sync_rst_n M4 west [expr {$die_height / 2 + 0.5}]
place_on_track scan_en M4 west [expr {$die_height / 2 - 0.5}]
set chains [llength $::env(SCAN_CHAINS)]
set band [expr {($core_top - $core_low) / $chains}]
for {set k 0} {$k < $chains} {incr k} {
  set middle [expr {$core_top - ($k + 0.5) * $band}]
  place_on_track "scan_in\[$k\]" M4 west [expr {$middle + 0.25}]
  place_on_track "scan_out\[$k\]" M4 west [expr {$middle - 0.25}]
}

# Hold every pin where it is
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
