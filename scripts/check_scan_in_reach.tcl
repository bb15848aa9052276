# Proof behind the top's functional-mode false path to the tiles' scan_in pins
# (sdc/mta_top_func.sdc, "Tile scan inputs").
#
# The tile's timing view has setup and hold arcs at every scan_in pin whatever scan_en is,
# so the top's functional mode would time the scan entry registers into the tiles. That path
# is false in the functional mode when, inside the tile:
#   1. each scan_in port reaches, through buffers and inverters only, SI pins of scan flops
#      and nothing else (no D, no clock, no enable, no output port), and at least one;
#   2. the SE pin of each of those flops is driven, through buffers and inverters only, by the
#      port scan_en with an even number of inversions, so that scan_en held low (the
#      functional mode's case analysis) selects D.
#   3. at the top, each tile's scan_en pin is driven the same way by the top's port scan_en,
#      which the functional mode holds low.
# Given the tile's database, this script fails unless 1 and 2 hold for every scan_in port; given
# the top's, unless 3 holds for every mta_tile instance (and there is at least one).
#
# Usage: CHECK_DESIGN=mta_tile.odb openroad -exit -no_splash scripts/check_scan_in_reach.tcl
#        CHECK_DESIGN=mta_top.odb  openroad -exit -no_splash scripts/check_scan_in_reach.tcl

set scan_flop {^SDF[HL]x}
set passing {^(BUF|HB|CKBUF)}
set inverting {^(INV|CKINV)}

if {![info exists ::env(CHECK_DESIGN)] || ![file exists $::env(CHECK_DESIGN)]} {
  puts "SCAN IN REACH ERROR: no database (CHECK_DESIGN)"
  exit 2
}
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

# Loads of a net, through buffers and inverters: {pin_name master inversions} per load
proc loads_of {net inversions} {
  global passing inverting
  set out {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set master [[$inst getMaster] getName]
    set through 0
    if {[regexp $passing $master]} { set through 1; set step 0 }
    if {[regexp $inverting $master]} { set through 1; set step 1 }
    if {$through} {
      foreach o [$inst getITerms] {
        if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
          lappend out {*}[loads_of [$o getNet] [expr {$inversions + $step}]]
        }
      }
    } else {
      lappend out [list "[$inst getName]/[[$it getMTerm] getName]" $master $inversions]
    }
  }
  foreach bt [$net getBTerms] {
    if {[$bt getIoType] eq "OUTPUT"} { lappend out [list "port [$bt getName]" port $inversions] }
  }
  return $out
}

# Driver of a net, back through buffers and inverters: {source inversions}
proc source_of {net inversions} {
  global passing inverting
  foreach bt [$net getBTerms] {
    if {[$bt getIoType] eq "INPUT"} { return [list "port [$bt getName]" $inversions] }
  }
  foreach it [$net getITerms] {
    if {![$it isOutputSignal]} continue
    set inst [$it getInst]
    set master [[$inst getMaster] getName]
    set step -1
    if {[regexp $passing $master]} { set step 0 }
    if {[regexp $inverting $master]} { set step 1 }
    if {$step < 0} { return [list "[$inst getName]/[[$it getMTerm] getName]" $inversions] }
    foreach i [$inst getITerms] {
      if {[$i isInputSignal] && [$i getNet] ne "NULL"} {
        return [source_of [$i getNet] [expr {$inversions + $step}]]
      }
    }
  }
  return [list "nothing" $inversions]
}

set failures {}
set ports 0
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mta_tile"} continue
  incr tiles
  set enable [$inst findITerm scan_en]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    lappend failures "[$inst getName]/scan_en is unconnected"
    continue
  }
  lassign [source_of [$enable getNet] 0] source se_inversions
  if {$source ne "port scan_en" || $se_inversions % 2} {
    lappend failures "[$inst getName]/scan_en comes from $source with $se_inversions inversions"
    continue
  }
  puts "[$inst getName]/scan_en from scan_en, $se_inversions inversions"
}
if {$tiles} {
  if {[llength $failures]} {
    foreach f $failures { puts "  $f" }
    puts "SCAN IN REACH FAIL: [llength $failures] problems in [$block getName]"
    exit 1
  }
  puts "SCAN IN REACH PASS: each of $tiles tiles' scan_en pins in [$block getName] follows scan_en"
  exit 0
}

foreach bt [$block getBTerms] {
  if {![string match {scan_in*} [$bt getName]]} continue
  incr ports
  set port [$bt getName]
  set net [$bt getNet]
  if {$net eq "NULL"} {
    lappend failures "$port is unconnected"
    continue
  }
  set loads [loads_of $net 0]
  if {![llength $loads]} { lappend failures "$port has no load" }
  foreach load $loads {
    lassign $load pin master inversions
    if {![regexp $scan_flop $master] || ![string match */SI $pin]} {
      lappend failures "$port reaches $pin ($master), not a scan flop's SI"
      continue
    }
    set inst [$block findInst [string range $pin 0 end-3]]
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
      lappend failures "$port: $pin's flop has no SE net"
      continue
    }
    lassign [source_of [$enable getNet] 0] source se_inversions
    if {$source ne "port scan_en" || $se_inversions % 2} {
      lappend failures "$port: [$inst getName]/SE comes from $source with $se_inversions inversions"
      continue
    }
    puts "$port -> $pin ($master), SE from scan_en, $se_inversions inversions"
  }
}

if {!$ports} { lappend failures "no scan_in port" }
if {[llength $failures]} {
  foreach f $failures { puts "  $f" }
  puts "SCAN IN REACH FAIL: [llength $failures] problems in [$block getName]"
  exit 1
}
puts "SCAN IN REACH PASS: each of $ports scan_in ports of [$block getName] reaches only scan flops' SI pins whose SE follows scan_en"
