# Top power grid

source $::env(PROJECT_ROOT)/flow/top/supply.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tile supply bars
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile_lefts {}
set tile_bottoms {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_r\d+_c\d+$} [$inst getName]]} {
    set tile $inst
    lappend tile_lefts [lindex [$inst getLocation] 0]
    lappend tile_bottoms [lindex [$inst getLocation] 1]
  }
}
set tile_lefts [lsort -integer -unique $tile_lefts]
set tile_bottoms [lsort -integer -unique $tile_bottoms]
set tile_width [[$tile getMaster] getWidth]
set tile_height [[$tile getMaster] getHeight]
set vdd_bar [lindex [supply_bars [$tile getMaster] VDD M6] 0]
set vss_bar [lindex [supply_bars [$tile getMaster] VSS M6] 0]
set supply_pitch [expr {[lindex [supply_bars [$tile getMaster] VSS M6] 1 0] - [lindex $vss_bar 0]}]
if {[lindex $vss_bar 0] < [lindex $vdd_bar 0]} {
  set first GROUND
  lassign [list $vss_bar $vdd_bar] low high
} else {
  set first POWER
  lassign [list $vdd_bar $vss_bar] low high
}
set m6_width [expr {[lindex $low 1] - [lindex $low 0]}]
set m6_spacing [expr {[lindex $high 0] - [lindex $low 1]}]
set pitch_um [expr {$supply_pitch / double($dbu)}]

# Strap phase by tile row
# The tile rows stand 58.032 um apart, not a whole number of supply pitches, so each row's bars
# have their own phase. Each row owns the band of the die out to the channel midpoints (the
# outer rows out to the core edge), and the strips' M6 straps and the M8 straps in that band
# take its phase. With one phase for the whole die, M8 clashed with the stacks of three rows
# and pdngen left it out over those rows and the west strip beside them (run 20).
set bands {}
foreach bottom $tile_bottoms index [lsearch -all $tile_bottoms *] {
  if {$index == 0} {
    set band_low [$core yMin]
  } else {
    set band_low [expr {($bottom + [lindex $tile_bottoms [expr {$index - 1}]] + $tile_height) / 2}]
  }
  if {$index == [llength $tile_bottoms] - 1} {
    set band_high [$core yMax]
  } else {
    set band_high [expr {([lindex $tile_bottoms [expr {$index + 1}]] + $bottom + $tile_height) / 2}]
  }
  set first_pair [expr {-(($bottom + [lindex $low 0] - $band_low) / $supply_pitch)}]
  set last_pair [expr {($band_high - $bottom - [lindex $low 0]) / $supply_pitch}]
  lappend bands [list $bottom $first_pair $last_pair $band_low $band_high]
}

set m8_width 2.0
set m9_width 2.0
set m9_pitch 6.48

# Strips and mesh
# Rails and M5/M6 straps serve the strips; the tiles' own M5/M6 blocks them over the array.
# The M8/M9 mesh covers the die but for the keep-out, and the cluster feeds it on M9. The M9
# straps keep their centres under the feed points whatever their width.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with $first
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch_um -offset 0.3
foreach band $bands {
  lassign $band bottom first_pair last_pair
  set center [expr {$bottom + ([lindex $low 0] + [lindex $low 1]) / 2 + $first_pair * $supply_pitch}]
  add_pdn_stripe -grid top -layer M6 -width [expr {$m6_width / double($dbu)}] \
    -spacing [expr {$m6_spacing / double($dbu)}] -pitch $pitch_um \
    -offset [expr {($center - [$core yMin]) / double($dbu)}] \
    -number_of_straps [expr {$last_pair - $first_pair + 1}]
}
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M7 holds only the via landings between M6 and M9. The kit's deck wants more room between
# V6, V7 and V8 cuts than the LEF's rules give pdngen, hence the cut pitch. Its M7 is at most
# 640 nm wide across (M7.W.2), and a landing as wide as the 1.6 um M9 strap above it broke
# that at every crossing (run 15: 920 markers). Four cut columns make a landing 630 nm wide.
set landing_columns 4
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns $landing_columns

# SRAMs
# Their supply pins are thin M4 bars across the whole macro. M5 straps at two and a half times
# the strip's density land on them, since the bars took over a quarter of the worst SRAM's drop.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$pitch_um / 2.5}] -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Tiles
# Each tile's M6 supply bars take the mesh's M9 straps straight down. The halo spans half of
# the widest channel, since channels hold no cells and so need no strip straps.
set channel 0
foreach positions [list $tile_lefts $tile_bottoms] size [list $tile_width $tile_height] {
  foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
    set channel [expr {max($channel, $b - $a - $size)}]
  }
}
set tile_halo [expr {ceil($channel / 2.0 / $dbu * 10) / 10}]
define_pdn_grid -name tile -macro -cells mta_tile -voltage_domains CORE \
  -halo [lrepeat 4 $tile_halo] -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns $landing_columns

pdngen

# M8 straps
# pdngen drops M6-to-M9 connections that skip a layer of the same grid, so the M8 straps go in
# as a second grid over the finished one, one in every clear band between M6 supply bars. The
# nets take turns band by band, except that the strap nearest each row of bumps carries that
# row's net. A feed then draws current from M8 right beside it, not only along its M9 strap. In
# run 29 the straps nearest the VSS feeds at y = 50 um were VDD, and the SRAM in the south-west
# corner dropped 20 mV on VSS.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE -pins M9 -starts_with $first

# Cluster bumps, 50 um apart on each rail, VSS half a pitch off VDD both ways
set bump_pitch [expr {50 * $dbu}]

set band_offset [expr {([lindex $high 1] + [lindex $low 0] + $supply_pitch) / 2}]
set half_width [expr {round($m8_width * $dbu / 2)}]
foreach band $bands {
  lassign $band bottom first_pair last_pair band_low band_high
  set centers {}
  set nets {}
  for {set k [expr {$first_pair - 1}]} {$k <= $last_pair} {incr k} {
    set center [expr {$bottom + $band_offset + $k * $supply_pitch}]
    if {$center - $half_width >= $band_low && $center + $half_width <= $band_high} {
      lappend nets [lindex {VSS VDD} [expr {[llength $centers] % 2}]]
      lappend centers $center
    }
  }

  # Bump rows, VDD at odd multiples of half the bump pitch and VSS at even ones
  for {set y [expr {$bump_pitch / 2}]} {$y < [$core yMax]} {incr y [expr {$bump_pitch / 2}]} {
    if {$y < $band_low || $y >= $band_high || [llength $centers] == 0} {
      continue
    }
    set nearest 0
    for {set index 1} {$index < [llength $centers]} {incr index} {
      if {abs([lindex $centers $index] - $y) < abs([lindex $centers $nearest] - $y)} {
        set nearest $index
      }
    }
    lset nets $nearest [expr {$y % $bump_pitch ? "VDD" : "VSS"}]
  }

  foreach center $centers net $nets {
    add_pdn_stripe -grid mesh -layer M8 -nets $net -width $m8_width -pitch [expr {2 * $pitch_um}] \
      -offset [expr {($center - [$core yMin]) / double($dbu)}] -number_of_straps 1
  }
}
add_pdn_stripe -grid mesh -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 1.5
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# West strip M8
# The first column of VSS bumps stands at x = 50 um, east of the west strip, while VDD bumps sit
# over the strip itself. So the strip's ground current has to cross to that column on M8, and
# west of it every band's M8 is given to VSS. The VDD straps are cut back to the first VDD M9
# strap past the column's pad, and a third grid lays VSS straps in their bands, which pdngen
# stops a spacing short of the VDD ends. That grid holds no VDD shape, so pdngen warns that it
# created none.
set bump_reach [expr {8 * $dbu}]
set m9_straps {}
foreach net {VDD VSS} {
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend m9_straps [list $net [$box xMin] [$box xMax]]
        }
      }
    }
  }
}
set column_edge 0
foreach strap $m9_straps {
  lassign $strap net left right
  if {$net eq "VSS" && abs(($left + $right) / 2 - $bump_pitch) <= $bump_reach} {
    set column_edge [expr {max($column_edge, $right)}]
  }
}
set west_end [$core xMax]
foreach strap $m9_straps {
  lassign $strap net left right
  if {$net eq "VDD" && $left > $column_edge} {
    set west_end [expr {min($west_end, $left)}]
  }
}

# Cut back VDD
set m8 [[ord::get_db_tech] findLayer M8]
set west_bands {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box xMin] >= $west_end} {
      continue
    }
    lassign [list [$box yMin] [$box yMax] [$box xMax] [$box getWireShapeType]] low high east type
    lappend west_bands [list $low $high]
    odb::dbSBox_destroy $box
    if {$east > $west_end} {
      odb::dbSBox_create $swire $m8 $west_end $low $east $high $type
    }
  }
}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box xMax] <= $west_end
        && [lsearch $west_bands [list [$box yMin] [$box yMax]]] >= 0} {
      odb::dbSBox_destroy $box
    }
  }
}

# VSS in their place
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name west -voltage_domains CORE -pins M9 -starts_with $first
foreach span [lsort -unique $west_bands] {
  lassign $span low high
  add_pdn_stripe -grid west -layer M8 -nets VSS -width $m8_width -pitch [expr {2 * $pitch_um}] \
    -offset [expr {(($low + $high) / 2 - [$core yMin]) / double($dbu)}] -number_of_straps 1
}
add_pdn_stripe -grid west -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 1.5
add_pdn_connect -grid west -layers {M8 M9} -cut_pitch {0.114 0.114}
