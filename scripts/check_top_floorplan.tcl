# Top floorplan and scan targets on a placed database
# Usage: CHECK_DESIGN=file.odb openroad -exit scripts/check_top_floorplan.tcl

set root [file dirname [file dirname [file normalize [info script]]]]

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

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set checked 0

proc fail {message} {
  global failures
  lappend failures $message
}

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

# Wire segments of a routed net, as {layer xMin yMin xMax yMax}
proc wire_segments {wire} {
  set segments {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc on_track {layer coordinate vertical} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  expr {[lsearch -exact -integer -sorted $tracks $coordinate] >= 0}
}

# Macros by kind
set tiles [dict create]
set srams {}
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_r(\d+)_c(\d+)$} [$inst getName] -> row col]} {
    dict set tiles $row $col $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  } else {
    lappend cells $inst
  }
}
set tile_rows [dict size $tiles]
set tile_cols [dict size [dict get $tiles 0]]
set array_llx [[[dict get $tiles 0 0] getBBox] xMin]
set array_lly [[[dict get $tiles [expr {$tile_rows - 1}] 0] getBBox] yMin]
set array_urx [[[dict get $tiles 0 [expr {$tile_cols - 1}]] getBBox] xMax]
set array_ury [[[dict get $tiles 0 0] getBBox] yMax]

# Outline
# About 1.2 times as tall as wide.
set aspect [expr {double([$die dy]) / [$die dx]}]
if {$aspect < 1.1 || $aspect > 1.3} {
  fail "die aspect [format %.3f $aspect], not about 1.2"
}
incr checked

# Tile array
# All R0, two columns of four in the south-east, every channel plain and at most 10 um wide.
if {$tile_rows != 4 || $tile_cols != 2} {
  fail "tile array is $tile_rows x $tile_cols, not 4 x 2"
}
dict for {row columns} $tiles {
  dict for {col inst} $columns {
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is [$inst getOrient], not R0"
    }
    set box [$inst getBBox]
    if {$col > 0} {
      set west [[dict get $tiles $row [expr {$col - 1}]] getBBox]
      if {[$box yMin] != [$west yMin] || [$box xMin] - [$west xMax] > 10 * $dbu || [$box xMin] <= [$west xMax]} {
        fail "[$inst getName] is not beside its west neighbour within 10 um"
      }
    }
    if {$row > 0} {
      set north [[dict get $tiles [expr {$row - 1}] $col] getBBox]
      if {[$box xMin] != [$north xMin] || [$north yMin] - [$box yMax] > 10 * $dbu || [$north yMin] <= [$box yMax]} {
        fail "[$inst getName] is not below its north neighbour within 10 um"
      }
    }
    incr checked
  }
}
if {[$core xMax] - $array_urx > 2 * $dbu} {
  fail "array's east edge [um $array_urx] is not at the core's east edge"
}
if {$array_lly - [$core yMin] > 40 * $dbu} {
  fail "array's south edge [um $array_lly] leaves more than the south strip below it"
}
set tile_boxes {}
dict for {row columns} $tiles {
  dict for {col inst} $columns {
    lappend tile_boxes [$inst getBBox]
  }
}
foreach inst $cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= $array_llx || $x >= $array_urx || $y <= $array_lly || $y >= $array_ury} {
    continue
  }
  set in_tile 0
  foreach tile_box $tile_boxes {
    if {[$tile_box xMin] <= $x && $x <= [$tile_box xMax] && [$tile_box yMin] <= $y && $y <= [$tile_box yMax]} {
      set in_tile 1
    }
  }
  fail "cell [$inst getName] sits [expr {$in_tile ? {on a tile} : {in a tile channel}}]"
}
incr checked

# Twin pins
# Every east or south pin lines up with its neighbour's twin on one track of the same layer.
set twins {row_out_data row_in_data row_out_en row_in_en}
set column_twins {col_out_data col_in_data col_out_en col_in_en col_out_ctrl col_in_ctrl rd_out rd_in}
proc pin_center {inst name} {
  set iterm [$inst findITerm $name]
  set box [$iterm getBBox]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  list [[$shape getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set pairs 0
dict for {row columns} $tiles {
  dict for {col inst} $columns {
    foreach {direction names neighbour} [list east $twins [list $row [expr {$col + 1}]] south $column_twins [list [expr {$row + 1}] $col]] {
      if {![dict exists $tiles {*}$neighbour]} {
        continue
      }
      set other [dict get $tiles {*}$neighbour]
      foreach {out in} $names {
        foreach mterm [[$inst getMaster] getMTerms] {
          set name [$mterm getName]
          if {![regexp "^${out}(\\\[\\d+\\\])?$" $name -> bit]} {
            continue
          }
          lassign [pin_center $inst $name] layer x y
          lassign [pin_center $other $in$bit] twin_layer twin_x twin_y
          set vertical [expr {$direction eq "south"}]
          set along [expr {$vertical ? $x : $y}]
          set twin_along [expr {$vertical ? $twin_x : $twin_y}]
          if {$layer ne $twin_layer || $along != $twin_along || ![on_track $layer $along $vertical]} {
            fail "[$inst getName]/$name and [$other getName]/$in$bit do not share a $layer track"
          }
          incr pairs
        }
      }
    }
  }
}
if {$pairs == 0} {
  fail "no twin pin pairs found"
}
incr checked

# SRAMs
# Upright, inside the core, clear of the array, pins facing their logic.
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "SRAM [$inst getName] is [$inst getOrient], not upright"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "SRAM [$inst getName] leaves the core"
  }
  if {[overlaps $box $array_llx $array_lly $array_urx $array_ury]} {
    fail "SRAM [$inst getName] overlaps the tile array"
  }
  if {[$box xMax] <= $array_llx && [$inst getOrient] ne "MY"} {
    fail "west-strip SRAM [$inst getName] has its pins away from the array"
  }
  incr checked
}

# Keep-out
# Upper-right 15% by 15%: no cell, row, wire or strap, and blocked on every layer.
set keepout [dict get $settings TOP_KEEPOUT]
set x0 [expr {[$die xMax] - round($keepout * [$die dx])}]
set y0 [expr {[$die yMax] - round($keepout * [$die dy])}]
set x1 [$die xMax]
set y1 [$die yMax]
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
    fail "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
    fail "row [$row getName] reaches into the keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire $x0 $y0 $x1 $y1]} {
        fail "[$net getName] has a strap or via in the keep-out"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach segment [wire_segments $wire] {
    lassign $segment layer xmin ymin xmax ymax
    if {$xmin < $x1 && $x0 < $xmax && $ymin < $y1 && $y0 < $ymax} {
      fail "[$net getName] is routed through the keep-out"
      break
    }
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $blocked} {
    fail "keep-out is not blocked on [$layer getName]"
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "keep-out has no placement blockage"
}
incr checked

# Pins
# Issue port, clk and rst_n west; result, ring and scan south; clk at the array's mid-height.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    fail "port $name is not placed"
    continue
  }
  set box [$bpin getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge other
  }
  if {[regexp {^(issue_|clk$|rst_n$)} $name]} {
    set wanted west
  } elseif {[regexp {^(result_|ring_|scan_)} $name]} {
    set wanted south
  } else {
    set wanted any
  }
  if {$wanted ne "any" && $edge ne $wanted} {
    fail "port $name is on the $edge edge, not $wanted"
  }
  if {$name eq "clk"} {
    set mid [expr {($array_lly + $array_ury) / 2}]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $mid) > 5 * $dbu} {
      fail "clk enters at [um [$box yMin]], not at the array's mid-height [um $mid]"
    }
  }
  incr checked
}

# Routing layers
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "signal routing is set to [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER], not M2-M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach segment [wire_segments $wire] {
    set layer [lindex $segment 0]
    if {[$layer getRoutingLevel] > 7} {
      fail "signal net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
incr checked

# Utilization
# Top cells and SRAMs over the core less the array and the keep-out.
set area 0.0
foreach inst [concat $cells $srams] {
  if {[[$inst getMaster] getType] in {CORE CORE_WELLTAP BLOCK} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
}
set free [expr {double([$core dx]) * [$core dy] - double($array_urx - $array_llx) * ($array_ury - $array_lly) \
  - double($x1 - $x0) * ($y1 - $y0)}]
set utilization [expr {100.0 * $area / $free}]
if {$utilization > [dict get $settings TOP_UTILIZATION]} {
  fail "utilization [format %.1f $utilization]% is above [dict get $settings TOP_UTILIZATION]%"
}
puts "utilization [format %.1f $utilization]%"
incr checked

# Scan
# No plain flop is left but the scan entry registers, every scan flop shifts with scan_en, and each chain of the top's own
# ends on a port, never on a synchronizer's first stage.
proc port_behind {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    # Only the entry registers of chains 0 to 7 may stay plain, each fed by its scan input.
    if {![regexp {^scan_in\[[0-7]\]$} [port_behind [[$inst findITerm D] getNet]]]} {
      fail "[$inst getName] is a plain flop"
    }
  }
  if {![string match SDFH* $master]} {
    continue
  }
  incr scan_flops
  if {[port_behind [[$inst findITerm SE] getNet]] ne [dict get $settings SCAN_ENABLE_PORT]} {
    fail "[$inst getName] does not shift with [dict get $settings SCAN_ENABLE_PORT]"
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    fail "[$inst getName] has no scan input"
  }
}
foreach chain [dict get $settings SCAN_CHAINS] {
  lassign [split $chain :] clock in_name out_name
  set net [[$block findBTerm $out_name] getNet]
  set driver ""
  for {set depth 0} {$depth < 20 && $net ne "NULL" && $driver eq ""} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set driver [$inst getName]
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  if {$driver eq ""} {
    fail "$out_name is not driven by a scan chain"
  } elseif {[regexp {sync.*stage} $driver]} {
    fail "$out_name ends on a synchronizer's first stage ($driver)"
  }
}
puts "scan flops $scan_flops"
incr checked

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
puts "check_top_floorplan: $checked checks, [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
