# Hold buffer area and SLVT share of a database or DEF
# Usage: CHECK_DESIGN=file.odb|file.def openroad -exit -no_splash scripts/check_cell_mix.tcl

set hold_limit_pct 8.0
set slvt_limit_pct 25.0

# Design
if {![info exists ::env(CHECK_DESIGN)]} {
  puts "CELL MIX ERROR: CHECK_DESIGN is not set"
  exit 2
}
set design $::env(CHECK_DESIGN)
if {![file readable $design]} {
  puts "CELL MIX ERROR: cannot read $design"
  exit 2
}

set platform /opt/orfs/flow/platforms/asap7
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "CELL MIX ERROR: $design holds no design"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]

# Cell classes
# Standard cells are all core cells except fill, taps and decaps, which carry no logic;
# macros are left out too. A hold buffer is an instance whose leaf name is "hold" and a
# number, which is how repair_timing -hold names every buffer it inserts. Other repair
# buffers (place*, rebuffer*, split*) and the clock tree's delaybuf* do not count.
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
set slvt_area 0.0
set physical_cells 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    incr physical_cells
    continue
  }
  if {![string match CORE* $type]} {
    lappend unknown "[$inst getName] ($master_name, $type)"
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master_name -> vt]} {
    lappend unknown "[$inst getName] ($master_name)"
    continue
  }

  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]

  if {$vt eq "SL"} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $area}]
  }

  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^hold[0-9]+$} $leaf]} {
    if {![regexp {^(BUF|HB|CKBUF|INV)} $master_name]} {
      lappend unknown "[$inst getName] ($master_name) is named as a hold buffer but is no buffer"
      continue
    }
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}

if {[llength $unknown]} {
  foreach entry [lrange $unknown 0 9] {
    puts "unclassified: $entry"
  }
  puts "CELL MIX ERROR: [llength $unknown] instances could not be classified in $design"
  exit 2
}
if {$cells == 0} {
  puts "CELL MIX ERROR: no standard cells in $design"
  exit 2
}

# Figures
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set slvt_area_pct [expr {100.0 * $slvt_area / $cell_area}]
puts [format "design: %s (%s)" [$block getName] $design]
puts [format "standard cells: %d, %.1f um2 (%d fill, tap and decap cells left out)" \
  $cells $cell_area $physical_cells]
puts [format "hold buffers: %d, %.1f um2, %.2f%% of cell area (limit under %.0f%%)" \
  $hold_cells $hold_area $hold_pct $hold_limit_pct]
puts [format "SLVT: %d cells, %.2f%% of cells (limit %.0f%%), %.2f%% of cell area" \
  $slvt_cells $slvt_pct $slvt_limit_pct $slvt_area_pct]

set failures {}
if {$hold_pct >= $hold_limit_pct} {
  lappend failures [format "hold buffers %.2f%% (limit under %.0f%%)" $hold_pct $hold_limit_pct]
}
if {$slvt_pct > $slvt_limit_pct} {
  lappend failures [format "SLVT %.2f%% of cells (limit %.0f%%)" $slvt_pct $slvt_limit_pct]
}

if {[llength $failures]} {
  puts "CELL MIX FAIL: [join $failures {, }] in [$block getName]"
  exit 1
}
puts [format "CELL MIX PASS: hold buffers %.2f%%, SLVT %.2f%% of cells in %s" \
  $hold_pct $slvt_pct [$block getName]]
