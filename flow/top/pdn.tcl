# Top power grid

source $::env(PROJECT_ROOT)/flow/top/supply.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap phase
# The strips' M6 straps copy the tiles' M6 supply bars in width, pitch and phase, which leaves
# one clear band in every pitch across the whole die for the M8 straps. pdngen centres a pair's
# first strap on the offset from the core edge and the second one width plus spacing above.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set tile_lefts {}
set tile_bottoms {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_r\d+_c\d+$} [$inst getName]]} {
    set tile $inst
    lappend tile_lefts [lindex [$inst getLocation] 0]
    lappend tile_bottoms [lindex [$inst getLocation] 1]
  }
}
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
set tile_y [lindex [$tile getLocation] 1]
set m6_width [expr {[lindex $low 1] - [lindex $low 0]}]
set m6_spacing [expr {[lindex $high 0] - [lindex $low 1]}]
set m6_center [expr {$tile_y - $core_y + ([lindex $low 0] + [lindex $low 1]) / 2}]
set m6_offset [expr {($m6_center % $supply_pitch) / double($dbu)}]
set band_center [expr {$tile_y - $core_y + ([lindex $high 1] + [lindex $low 0] + $supply_pitch) / 2}]
set m8_offset [expr {($band_center % $supply_pitch) / double($dbu)}]
set m8_width 1.6
set pitch_um [expr {$supply_pitch / double($dbu)}]

# Strips and mesh
# Rails and M5/M6 straps serve the strips; the tiles' own M5/M6 blocks them over the array.
# The M8/M9 mesh covers the die but for the keep-out, and the cluster feeds it on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with $first
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch_um -offset 0.3
add_pdn_stripe -grid top -layer M6 -width [expr {$m6_width / double($dbu)}] \
  -spacing [expr {$m6_spacing / double($dbu)}] -pitch $pitch_um -offset $m6_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.64 -pitch 6.48 -offset 1.5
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
# Their supply pins are M4 bars across the whole macro, so the strip's M5 straps land on them.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

# Tiles
# Each tile's M6 supply bars take the mesh's M9 straps straight down. The halo spans half of
# the widest channel, since channels hold no cells and so need no strip straps.
set channel 0
foreach positions [list [lsort -integer -unique $tile_lefts] [lsort -integer -unique $tile_bottoms]] \
  size [list [[$tile getMaster] getWidth] [[$tile getMaster] getHeight]] {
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
# as a second grid over the finished one, in the band between M6 supply bars.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE -pins M9 -starts_with $first
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -spacing [expr {$pitch_um - $m8_width}] \
  -pitch [expr {2 * $pitch_um}] -offset $m8_offset
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -spacing 1.64 -pitch 6.48 -offset 1.5
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}
