# Tile floorplan and scan targets on a placed database or DEF
# Usage: CHECK_DESIGN=file.odb|file.def [CHECK_ONLY="pins layers"] openroad -exit scripts/check_floorplan.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set design $::env(CHECK_DESIGN)
set groups {utilization pins layers scan}
if {[info exists ::env(CHECK_ONLY)]} {
  set groups $::env(CHECK_ONLY)
}

# Flow settings
set settings [dict create]
set config [open $root/flow/tile/config.mk]
set text [regsub -all {\\\n} [read $config] " "]
close $config
foreach line [split $text "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}

# Design
set platform /opt/orfs/flow/platforms/asap7
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}
set checked 0

proc fail {message} {
  global failures
  lappend failures $message
}

proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    fail "pin $name is missing or not placed"
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_edge {box} {
  global die
  lassign $box layer x0 y0 x1 y1
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  if {$y1 == [$die yMax]} { return north }
  if {$y0 == [$die yMin]} { return south }
  return inside
}

proc on_track {layer coordinate vertical} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    return 0
  }
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  return [expr {[lsearch -exact -integer -sorted $tracks $coordinate] >= 0}]
}

# Utilization
# The outline leaves room for the clock tree and hold repair, so before them the tile sits
# up to 7 points below the target, and never above it.
if {"utilization" in $groups} {
  set target [dict get $settings TILE_UTILIZATION]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  puts [format "utilization: %.1f%% (target %s%%)" $utilization $target]
  if {$utilization > $target + 1.0 || $utilization < $target - 7.0} {
    fail [format "utilization %.1f%% is outside %s%% +1/-7 points" $utilization $target]
  }
  incr checked
}

# Pin sides, layers and twins
if {"pins" in $groups} {
  set twins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(row|col)_in_(.*)$} $name -> bus rest]} {
      lappend twins [list $name ${bus}_out_$rest]
    } elseif {[regexp {^rd_in(.*)$} $name -> rest]} {
      lappend twins [list $name rd_out$rest]
    }
  }
  set row_layers {M4 M6}
  foreach pair $twins {
    lassign $pair in_name out_name
    set in_box [pin_box $in_name]
    set out_box [pin_box $out_name]
    if {![llength $in_box] || ![llength $out_box]} {
      continue
    }
    set in_edge [pin_edge $in_box]
    set out_edge [pin_edge $out_box]
    set in_layer [lindex $in_box 0]
    if {[string match row_* $in_name]} {
      set expected {west east}
      if {$in_layer ni $row_layers} {
        fail "$in_name is on $in_layer, not M4 or M6"
      }
      set in_offset [expr {([lindex $in_box 2] + [lindex $in_box 4]) / 2}]
      set out_offset [expr {([lindex $out_box 2] + [lindex $out_box 4]) / 2}]
      set vertical 0
    } else {
      set expected {north south}
      if {$in_layer ne "M5"} {
        fail "$in_name is on $in_layer, not M5"
      }
      set in_offset [expr {([lindex $in_box 1] + [lindex $in_box 3]) / 2}]
      set out_offset [expr {([lindex $out_box 1] + [lindex $out_box 3]) / 2}]
      set vertical 1
    }
    if {[list $in_edge $out_edge] ne $expected} {
      fail "$in_name/$out_name are on $in_edge/$out_edge, not [join $expected /]"
    }
    if {$in_offset != $out_offset || $in_layer ne [lindex $out_box 0]} {
      fail "$out_name is at [expr {double($out_offset) / $dbu}] on [lindex $out_box 0],\
        its twin $in_name at [expr {double($in_offset) / $dbu}] on $in_layer"
    }
    if {![on_track $in_layer $in_offset $vertical]} {
      fail "$in_name is off the $in_layer tracks"
    }
  }

  set clock_box [pin_box clk]
  if {[llength $clock_box]} {
    set middle [expr {([lindex $clock_box 1] + [lindex $clock_box 3]) / 2}]
    if {[pin_edge $clock_box] ne "north" || [lindex $clock_box 0] ne "M5"
        || abs($middle - ([$die xMin] + [$die xMax]) / 2) > $dbu} {
      fail "clk is not in the middle of the north edge on M5"
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(sync_rst_n|scan_en|scan_in|scan_out)} $name]} {
      set box [pin_box $name]
      if {[llength $box] && ([pin_edge $box] ne "west" || [lindex $box 0] ni $row_layers)} {
        fail "$name is not on the west edge on M4 or M6"
      }
    }
  }
  puts "pins: [llength $twins] twin pairs"
  incr checked
}

# Routing layers
if {"layers" in $groups} {
  set top_layer [dict get $settings MAX_ROUTING_LAYER]
  if {$top_layer ne "M6"} {
    fail "MAX_ROUTING_LAYER is $top_layer, not M6"
  }
  set limit [[$tech findLayer M6] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          fail "pin [$bterm getName] is above M6"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          fail "supply net [$net getName] has a wire on [$layer getName]"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          fail "net [$net getName] is routed on [$layer getName]"
          break
        }
      }
    }
  }
  incr checked
}

# Scan chains: every chain from its input to its output, every flop on one chain
# Repair may have buffered a QN net, so each step searches through buffers and inverters for
# the next scan input or the chain's output port.
proc next_on_chain {net out_name} {
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV)} $master] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

if {"scan" in $groups} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
    } elseif {[regexp {^DFF|^SDFL} $master]} {
      fail "[$inst getName] ($master) is not a scan flop"
    }
  }
  set stitched 0
  foreach chain [dict get $settings SCAN_CHAINS] {
    lassign [split $chain :] clock in_name out_name
    set net [[$block findBTerm $in_name] getNet]
    set length 0
    set ends 0
    while {$net ne "NULL" && $length <= $scan_flops} {
      lassign [next_on_chain $net $out_name] kind object
      if {$kind eq "port"} {
        set ends 1
        break
      }
      if {$kind ne "flop"} {
        break
      }
      incr length
      set net [[$object findITerm QN] getNet]
    }
    if {!$ends || $length == 0} {
      fail "chain $in_name does not reach $out_name ($length flops traced)"
    }
    puts "scan: $in_name to $out_name, $length flops on $clock"
    incr stitched $length
  }
  if {$stitched != $scan_flops} {
    fail "$stitched of $scan_flops scan flops are on the chains"
  }
  incr checked
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $design"
  exit 1
}
puts "check_floorplan: $checked groups passed in $design"
