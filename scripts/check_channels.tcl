# Channel widths and cells in the channels of the tile array, with the top's outline and utilization
# Usage: CHECK_DESIGN=file.odb openroad -exit -no_splash scripts/check_channels.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set channel_max 10.0

proc give_up {message} {
  puts "CHANNELS ERROR: $message"
  exit 2
}

# Design
if {![info exists ::env(CHECK_DESIGN)]} {
  give_up "CHECK_DESIGN is not set"
}
set design $::env(CHECK_DESIGN)
if {![file readable $design]} {
  give_up "cannot read $design"
}
if {[file extension $design] ne ".odb"} {
  give_up "$design is no .odb database"
}

# A Tcl error anywhere below is an ERROR, never a silent pass.
if {[catch {
  # Flow settings
  set settings [dict create]
  foreach file {flow/common/asap7.mk flow/top/config.mk} {
    set config [open $root/$file]
    set text [regsub -all {\\\n} [read $config] " "]
    close $config
    foreach line [split $text "\n"] {
      if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
      }
    }
  }
  foreach name {TOP_CHANNEL TOP_KEEPOUT TOP_UTILIZATION} {
    if {![dict exists $settings $name] || ![string is double -strict [dict get $settings $name]]} {
      give_up "flow/top/config.mk sets no number for $name"
    }
  }
  set channel_min [dict get $settings TOP_CHANNEL]

  if {[catch {read_db $design} message]} {
    give_up "reading $design: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    give_up "$design holds no design"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
  }

  proc box_um {box} {
    format "(%s, %s) to (%s, %s), %s x %s um" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
      [um [$box yMax]] [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]]
  }

  # Tiles
  set tiles [dict create]
  set others {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_tile_r(\d+)_c(\d+)$} [$inst getName] -> row col]} {
      dict set tiles $row $col $inst
    } else {
      lappend others $inst
    }
  }
  if {![dict size $tiles]} {
    give_up "no tile instances u_tile_rR_cC in [$block getName]"
  }
  set rows [dict size $tiles]
  set cols [dict size [dict get $tiles 0]]
  for {set row 0} {$row < $rows} {incr row} {
    for {set col 0} {$col < $cols} {incr col} {
      if {![dict exists $tiles $row $col]} {
        give_up "tile array is not a full $rows x $cols grid, u_tile_r${row}_c${col} is missing"
      }
      set inst [dict get $tiles $row $col]
      if {![$inst isPlaced]} {
        give_up "[$inst getName] is not placed"
      }
    }
  }
  if {$rows < 2 || $cols < 2} {
    give_up "a $rows x $cols tile array has no channel in both directions"
  }

  set xs {}
  set ys {}
  set tile_boxes {}
  dict for {row columns} $tiles {
    dict for {col inst} $columns {
      set box [$inst getBBox]
      lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set array [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
  lassign $array array_llx array_lly array_urx array_ury

  puts "design: [$block getName] ($design)"
  puts "die: [box_um $die]"
  puts "core: [box_um $core]"
  puts [format "array: (%s, %s) to (%s, %s), %s x %s um" [um $array_llx] [um $array_lly] [um $array_urx] \
    [um $array_ury] [um [expr {$array_urx - $array_llx}]] [um [expr {$array_ury - $array_lly}]]]
  dict for {row columns} $tiles {
    dict for {col inst} $columns {
      puts "tile [$inst getName]: [box_um [$inst getBBox]] [$inst getOrient]"
    }
  }

  # Channel widths
  set failures {}
  set widths {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set col 0} {$col + 1 < $cols} {incr col} {
      set west [[dict get $tiles $row $col] getBBox]
      set east [[dict get $tiles $row [expr {$col + 1}]] getBBox]
      set width [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
      lappend widths $width
      puts [format "channel r%d c%d|c%d: %.3f um" $row $col [expr {$col + 1}] $width]
      if {$width < $channel_min || $width > $channel_max} {
        lappend failures [format "channel r%d c%d|c%d is %.3f um" $row $col [expr {$col + 1}] $width]
      }
    }
  }
  for {set col 0} {$col < $cols} {incr col} {
    for {set row 0} {$row + 1 < $rows} {incr row} {
      set north [[dict get $tiles $row $col] getBBox]
      set south [[dict get $tiles [expr {$row + 1}] $col] getBBox]
      set width [expr {([$north yMin] - [$south yMax]) / double($dbu)}]
      lappend widths $width
      puts [format "channel c%d r%d|r%d: %.3f um" $col $row [expr {$row + 1}] $width]
      if {$width < $channel_min || $width > $channel_max} {
        lappend failures [format "channel c%d r%d|r%d is %.3f um" $col $row [expr {$row + 1}] $width]
      }
    }
  }

  # Channel area
  # The tile edges cut the array's box into a grid; every grid rectangle that no tile covers is
  # channel, including the crossings between four tiles.
  set channels {}
  for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
    for {set j 0} {$j + 1 < [llength $ys]} {incr j} {
      set x0 [lindex $xs $i]
      set x1 [lindex $xs [expr {$i + 1}]]
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      set covered 0
      foreach tile $tile_boxes {
        lassign $tile tx0 ty0 tx1 ty1
        if {$tx0 <= $x0 && $x1 <= $tx1 && $ty0 <= $y0 && $y1 <= $ty1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend channels [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set channel_area 0.0
  foreach rect $channels {
    lassign $rect x0 y0 x1 y1
    set channel_area [expr {$channel_area + double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
  }
  puts [format "channel area: %.1f um2 in %d rectangles" $channel_area [llength $channels]]

  # Cells in the channels
  # Any overlap counts, fill and tap cells too: check_top_floorplan.tcl looks at cell centres only.
  set intruders {}
  set kinds [dict create logic 0 tap 0 fill 0 macro 0]
  foreach inst $others {
    set box [$inst getBBox]
    if {[$box xMax] <= $array_llx || [$box xMin] >= $array_urx || [$box yMax] <= $array_lly || [$box yMin] >= $array_ury} {
      continue
    }
    foreach rect $channels {
      lassign $rect x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock]} {
          set kind macro
        } elseif {$type eq "CORE_WELLTAP"} {
          set kind tap
        } elseif {$type eq "CORE_SPACER"} {
          set kind fill
        } else {
          set kind logic
        }
        dict incr kinds $kind
        lappend intruders "[$inst getName] ([$master getName]) at [um [$box xMin]] [um [$box yMin]]"
        break
      }
    }
  }
  foreach entry [lrange $intruders 0 19] {
    puts "in a channel: $entry"
  }
  set kind_text [join [lmap kind {logic tap fill macro} {format "%d %s" [dict get $kinds $kind] $kind}] ", "]
  puts "instances in channels: [llength $intruders] ($kind_text)"
  if {[llength $intruders]} {
    lappend failures "[llength $intruders] instances in channels ($kind_text)"
  }

  # Utilization
  # Reported for the record; its limit is checked by check_top_floorplan.tcl. Fill and decap
  # cells are spacers and stay out, so a routed database gives the same figure as a placed one.
  set keepout [dict get $settings TOP_KEEPOUT]
  set keepout_x [expr {[$die xMax] - round($keepout * [$die dx])}]
  set keepout_y [expr {[$die yMax] - round($keepout * [$die dy])}]
  set keepout_area [expr {double([$die xMax] - $keepout_x) * ([$die yMax] - $keepout_y) / ($dbu * $dbu)}]
  puts [format "keep-out: (%s, %s) to (%s, %s), %.1f um2" [um $keepout_x] [um $keepout_y] [um [$die xMax]] \
    [um [$die yMax]] $keepout_area]
  set cell_area 0.0
  set sram_area 0.0
  foreach inst $others {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] in {CORE CORE_WELLTAP}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set array_area [expr {double($array_urx - $array_llx) * ($array_ury - $array_lly) / ($dbu * $dbu)}]
  set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
  set free [expr {$core_area - $array_area - $keepout_area}]
  if {$free <= 0} {
    give_up [format "core %.1f um2 leaves no area beside the array and the keep-out" $core_area]
  }
  set utilization [expr {100.0 * ($cell_area + $sram_area) / $free}]
  puts [format "utilization: (%.1f um2 cells + %.1f um2 SRAMs) / (%.1f core - %.1f array - %.1f keep-out) = %.1f%% (target %s%%)" \
    $cell_area $sram_area $core_area $array_area $keepout_area $utilization [dict get $settings TOP_UTILIZATION]]

  set summary [format "channels %.3f to %.3f um (limits %s to %.0f um), %d instances in channels, utilization %.1f%%" \
    [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $channel_min $channel_max [llength $intruders] \
    $utilization]
  if {[llength $failures]} {
    foreach failure $failures {
      puts "FAIL $failure"
    }
    puts "CHANNELS FAIL: [join $failures {, }] in [$block getName]"
    exit 1
  }
  puts "CHANNELS PASS: $summary in [$block getName]"
} message]} {
  puts $::errorInfo
  give_up $message
}
