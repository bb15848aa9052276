# Clock insertion delay seen from each clock port of mta_top, over the whole array
# Usage: TOP_NETLIST=6_final.v TOP_SPEF=6_final.spef TILE_NETLIST=tile.v TILE_SPEF=tile.spef \
#   CHECK_CORNER=slow|fast sta -no_splash -exit -threads 4 scripts/handoff/clock_insertion.tcl
# Builds the flat array as the flat checks do (scripts/flat_design.tcl: both levels' netlists
# and SPEF, func constraints, propagated clocks) and prints, for clk and ring_clk, the late and
# early arrival of the clock's active edge at every register clock pin, in groups: the tiles'
# registers, the top's registers, the SRAM clock pins. Arrivals count from the clock port with
# no source latency and carry the constraints' 5% derates (10% on the SRAMs). It also prints the
# arrival at the register that the handed-off SDC names as its -reference_pin, from which the
# port budgets count.

set flat_name "CLOCK INSERTION"
set flat_clocks propagated
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts flat_design.tcl]

proc ps {value} { format %.1f $value }

# Arrivals exist once the timer has run, late and early.
worst_slack -max
worst_slack -min

# "clock,group,side" -> arrivals in ps
set found [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match ICG* $ref]} continue
  set name [get_full_name $pin]
  if {[string match fakeram* $ref]} {
    set group sram
  } elseif {[regexp {^u_tile_r\d+_c\d+/} $name]} {
    set group tiles
  } else {
    set group top
  }
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} continue
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock edge mode]} continue
    dict lappend found $clock,$group,$side [sta::time_sta_ui [$path arrival]]
  }
}

proc stats {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

puts [format "\n%-9s %-6s %6s   %9s %9s %9s   %9s %9s %9s" clock group pins \
  "late min" "mean" "max" "early min" "mean" "max"]
foreach clock {clk ring_clk} {
  foreach group {tiles top sram all} {
    set late {}
    set early {}
    foreach g [expr {$group eq "all" ? {tiles top sram} : [list $group]}] {
      if {[dict exists $found $clock,$g,max]} { lappend late {*}[dict get $found $clock,$g,max] }
      if {[dict exists $found $clock,$g,min]} { lappend early {*}[dict get $found $clock,$g,min] }
    }
    if {![llength $late]} continue
    lassign [stats $late] lmin lmean lmax
    lassign [stats $early] emin emean emax
    puts [format "%-9s %-6s %6d   %9s %9s %9s   %9s %9s %9s" $clock $group [llength $late] \
      [ps $lmin] [ps $lmean] [ps $lmax] [ps $emin] [ps $emean] [ps $emax]]
  }
}

# The registers that the port budgets count from: the -reference_pin of each clock's port
# delays in the handed-off func SDC (HANDOFF_SDC), which the top's own session chose with the
# tiles and SRAMs left out as macros.
if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} {
  set text [read [open $::env(HANDOFF_SDC)]]
  foreach clock {clk ring_clk} {
    if {![regexp "set_input_delay \\S+ -clock \\\[get_clocks \\{$clock\\}\\\] \\S+ -add_delay -reference_pin \\\[get_pins \\{(\\S+)\\}\\\]" \
        $text -> name]} {
      puts "no -reference_pin for $clock in $::env(HANDOFF_SDC)"
      continue
    }
    set pin [lindex [get_pins $name] 0]
    set late [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set early [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
    puts [format "reference of the %s port budgets: %s, late %s ps, early %s ps" $clock $name \
      [ps [sta::time_sta_ui [$late arrival]]] [ps [sta::time_sta_ui [$early arrival]]]]
  }
}
puts "CLOCK INSERTION DONE: $flat_source"
