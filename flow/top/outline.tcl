# Die outline from the tile abstract, the SRAMs and the synthesized top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# Top cells, SRAMs and tiles
set cell_area 0.0
set flop_count 0
set sram_area 0.0
set tile_rows 0
set tile_cols 0
set tile_master ""
set sram_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^u_tile_r(\d+)_c(\d+)$} [$inst getName] -> row col]} {
    set tile_master $master
    set tile_rows [expr {max($tile_rows, $row + 1)}]
    set tile_cols [expr {max($tile_cols, $col + 1)}]
  } elseif {[$master isBlock]} {
    set sram_master $master
    set sram_area [expr {$sram_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQN* $name]} {
      incr flop_count
    }
  }
}
if {$tile_master eq "" || $sram_master eq ""} {
  utl::error FLW 920 "outline: no tile instances u_tile_rR_cC or no SRAMs in the netlist"
}

# Every plain flop becomes an SDFHx1 after the floorplan, so we size for the scan netlist.
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set plain_flop [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_growth [expr {$flop_count * ([master_area $scan_flop] - [master_area $plain_flop])}]
set cell_area [expr {$cell_area + $scan_growth}]

set tile_w [expr {[$tile_master getWidth] / double($dbu)}]
set tile_h [expr {[$tile_master getHeight] / double($dbu)}]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]

# Array and strips
set channel $::env(TOP_CHANNEL)
set south $::env(TOP_SOUTH_STRIP)
set keepout $::env(TOP_KEEPOUT)
set margin $::env(TOP_CORE_MARGIN)
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set array_w [expr {$tile_cols * $tile_w + ($tile_cols - 1) * $channel}]
set array_h [expr {$tile_rows * $tile_h + ($tile_rows - 1) * $channel}]

# Core from utilization at an aspect of 1.2, less the keep-out
# The 52% holds for the finished top, so the scan netlist is grown by what port buffers,
# placement repair, the clock tree and hold repair add.
set util [expr {$::env(TOP_UTILIZATION) / 100.0}]
set cell_area [expr {$cell_area * $::env(TOP_GROWTH)}]
set needed [expr {($cell_area + $sram_area) / $util + $array_w * $array_h}]
set core_w [expr {sqrt($needed / (1.2 * (1.0 - $keepout * $keepout)))}]
set core_h [expr {1.2 * $core_w}]

# Strips must still hold their SRAMs: a column beside the array, and a row of four above it
# below the keep-out, each with its halos and a few rows of logic.
set logic_rows 8.0
set north_srams 4
set west_min [expr {$array_w + $sram_w + 2 * $halo + $logic_rows}]
set north_min [expr {$south + $array_h + $sram_h + $halo + $logic_rows}]
set core_w [expr {max($core_w, $west_min)}]
set core_h [expr {max($core_h, $north_min)}]
set north_span [expr {(1.0 - $keepout) * ($core_w + 2 * $margin) - $margin - ($core_w - $array_w)}]
set north_needed [expr {$north_srams * ($sram_w + 2 * $halo) + 2 * $logic_rows}]
if {$north_span < $north_needed} {
  set core_w [expr {$core_w + ($north_needed - $north_span) / (1.0 - $keepout)}]
}

# Rows and sites
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h [expr {[$site getHeight] / double($dbu)}]
set core_w [expr {ceil($core_w / $site_w) * $site_w}]
set core_h [expr {ceil($core_h / $row_h) * $row_h}]
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]

set free [expr {$core_w * $core_h - $array_w * $array_h - $keepout * $keepout * $die_w * $die_h}]
puts "outline: top cells [format %.0f $cell_area] um2 after growth ($flop_count flops, scan adds [format %.0f $scan_growth]),\
  SRAMs [format %.0f $sram_area] um2"
puts "outline: tile [format %.3f $tile_w] x [format %.3f $tile_h], array [format %.1f $array_w] x [format %.1f $array_h]"
puts "outline: die [format %.3f $die_w] x [format %.3f $die_h], aspect [format %.3f [expr {$die_h / $die_w}]],\
  utilization [format %.1f [expr {100.0 * ($cell_area + $sram_area) / $free}]]%"
