# Skew and insertion delay of clk at SS over every register of the tiles and the top, from flat timing
# Usage: TOP_NETLIST=6_final.v TOP_SPEF=6_final.spef TILE_NETLIST=tile.v TILE_SPEF=tile.spef \
#   sta -no_splash -exit -threads 4 scripts/check_clock_tree.tcl

set flat_name "CLOCK TREE"
set flat_clocks propagated
set skew_limit 100.0
set insertion_limit 595.0
set tile_skew_goal 20.0
set sram_early_plan 40.0

proc ps {value} {
  format %.1f $value
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]
}

if {[catch {
  if {![info exists ::env(CHECK_CORNER)]} {
    set ::env(CHECK_CORNER) slow
  } elseif {$::env(CHECK_CORNER) ne "slow"} {
    puts "CLOCK TREE ERROR: the clock tree limits hold at SS, so CHECK_CORNER must be slow"
    exit 2
  }
  source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
  worst_slack -max
  worst_slack -min

  # Clock arrivals
  # Late arrival of the rising edge of clk at each sink, with the constraints' derates. Clock
  # gates are no sinks, and registers on ring_clk only are counted apart.
  set arrivals [dict create]
  set srams {}
  set ring 0
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      continue
    }
    set name [get_full_name $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      lappend unclocked $name
      continue
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock edge mode]} {
      flat_error "cannot read the clock of the arrival at $name: [$path tag]"
    }
    if {$clock ne "clk"} {
      incr ring
      continue
    }
    if {$mode ne "prop" || $edge ne "^"} {
      flat_error "clk reaches $name [expr {$mode ne "prop" ? "as an ideal clock" : "inverted"}]"
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {[string match fakeram* $ref]} {
      lappend srams [list [get_full_name $cell] $arrival]
    } elseif {[regexp {^(u_tile_r\d+_c\d+)/} $name -> tile]} {
      dict lappend arrivals $tile $arrival
    } else {
      dict lappend arrivals top $arrival
    }
  }
  foreach group [concat $flat_tiles top] {
    if {![dict exists $arrivals $group]} {
      flat_error "no register of $group is clocked by clk"
    }
  }
  if {![llength $srams]} {
    flat_error "no SRAM clock pin is reached by clk"
  }

  # Figures
  set all {}
  puts [format "\n%-14s %9s %9s %9s %9s %9s" group registers min max mean spread]
  foreach group [concat $flat_tiles top] {
    set values [dict get $arrivals $group]
    lassign [stats $values] low high mean spread
    dict set means $group $mean
    set all [concat $all $values]
    puts [format "%-14s %9d %9s %9s %9s %9s" $group [llength $values] [ps $low] [ps $high] [ps $mean] [ps $spread]]
  }
  lassign [stats $all] low high mean skew
  puts [format "%-14s %9d %9s %9s %9s %9s" all [llength $all] [ps $low] [ps $high] [ps $mean] [ps $skew]]
  puts "registers on ring_clk only: $ring, registers reached by no clock: [llength $unclocked]"

  puts "\nSRAM clock pins (planned about [ps $sram_early_plan] ps ahead of the registers' mean)"
  set sram_times {}
  foreach sram $srams {
    lassign $sram name arrival
    lappend sram_times $arrival
    puts [format "  %-60s %8s ps, %6s ps ahead" $name [ps $arrival] [ps [expr {$mean - $arrival}]]]
  }
  set window [expr {max($high, [tcl::mathfunc::max {*}$sram_times]) - min($low, [tcl::mathfunc::min {*}$sram_times])}]
  set insertion [expr {max($high, [tcl::mathfunc::max {*}$sram_times])}]
  puts "window with the SRAMs: [ps $window] ps"

  # Neighbouring tiles
  # Every tile has the same tree inside, so two neighbours differ by the offset of their means.
  puts "\nneighbouring tiles (difference of mean arrival)"
  set tile_skew 0.0
  set tile_pair ""
  foreach tile $flat_tiles {
    regexp {r(\d+)_c(\d+)} $tile -> row col
    foreach other [list u_tile_r${row}_c[expr {$col + 1}] u_tile_r[expr {$row + 1}]_c$col] {
      if {$other ni $flat_tiles} {
        continue
      }
      set offset [expr {abs([dict get $means $tile] - [dict get $means $other])}]
      puts [format "  %-14s %-14s %6s ps" $tile $other [ps $offset]]
      if {$offset >= $tile_skew} {
        set tile_skew $offset
        set tile_pair "$tile and $other"
      }
    }
  }

  # Verdict
  set figures [format "skew %s ps (limit %.0f), insertion %s ps (limit %.0f), neighbouring tiles %s ps (goal %.0f)" \
    [ps $skew] $skew_limit [ps $insertion] $insertion_limit [ps $tile_skew] $tile_skew_goal]
  if {$tile_skew > $tile_skew_goal} {
    set figures "$figures, over the goal between $tile_pair"
  }
  set failures {}
  if {!$flat_has_tree} {
    lappend failures [format "no clock tree at the top (no buffer on clk, %s drives %d loads)" \
      [dict get $flat_clock_tree widest_net] [dict get $flat_clock_tree widest]]
  }
  if {[llength $unclocked]} {
    puts "reached by no clock: [join [lrange $unclocked 0 9] {, }]"
    lappend failures "[llength $unclocked] register clock pins get no clock"
  }
  if {$skew > $skew_limit} {
    lappend failures "skew over its limit"
  }
  if {$insertion > $insertion_limit} {
    lappend failures "insertion delay over its limit"
  }
  if {[llength $failures]} {
    puts "CLOCK TREE FAIL: [join $failures {, }]; $figures ($flat_source)"
    exit 1
  }
  puts "CLOCK TREE PASS: $figures ($flat_source)"
} message]} {
  puts $::errorInfo
  puts "CLOCK TREE ERROR: $message"
  exit 2
}
exit 0
