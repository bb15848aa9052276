# Flat timing of the whole array at one corner, with the paths between tiles reported apart
# Usage: CHECK_CORNER=slow|fast TOP_NETLIST=6_final.v TOP_SPEF=6_final.spef TILE_NETLIST=tile.v \
#   TILE_SPEF=tile.spef sta -no_splash -exit -threads 4 scripts/check_flat_timing.tcl
# A placed top without SPEF: leave TOP_SPEF empty and set TOP_DB=3_place.odb (and CHECK_WORK).

set flat_name "FLAT TIMING"
set flat_clocks tree

proc ps {value} {
  format %.1f $value
}

# The tile a pin belongs to, or "" for the top
proc tile_of {pin} {
  if {[regexp {^(u_tile_r\d+_c\d+)/} [get_full_name $pin] -> tile]} {
    return $tile
  }
  return ""
}

if {[catch {
  source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

  # All paths
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
    flat_error "no constrained setup or hold path"
  }
  puts "setup: WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps"
  puts "hold: WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"
  report_checks -path_delay max -group_path_count 3 -format full_clock -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock -digits 1

  # Tile inputs driven by another tile
  # Each tile-to-tile hop runs flop to flop through one top net, so the paths between tiles are
  # those through a tile input whose net another tile drives.
  set classes {row_in {row buses} col_in {column buses} rd_in {read chain} scan_in {scan chains} other {other tile inputs}}
  set through [dict create]
  foreach tile $flat_tiles {
    foreach pin [get_pins $tile/* -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} {
        continue
      }
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      set from_tile 0
      foreach driver $drivers {
        set source [tile_of $driver]
        if {$source ne "" && $source ne $tile} {
          set from_tile 1
        }
      }
      if {!$from_tile} {
        continue
      }
      set port [lindex [split [get_full_name $pin] /] end]
      set class other
      foreach prefix {row_in col_in rd_in scan_in} {
        if {[string match $prefix* $port]} {
          set class $prefix
        }
      }
      dict lappend through $class $pin
    }
  }
  if {![dict exists $through row_in] || ![dict exists $through col_in] || ![dict exists $through rd_in]} {
    flat_error "found no tile input driven by a neighbour for one of the row buses, column buses or read chain"
  }

  # Paths between tiles
  set tile_setup 1e30
  set tile_hold 1e30
  set tile_lines {}
  set pair_worst [dict create]
  dict for {class pins} $through {
    foreach {delay kind} {max setup min hold} {
      set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
      set worst 1e30
      set pairs [dict create]
      set count 0
      foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set from [tile_of $start]
        set to [tile_of $finish]
        if {$from eq "" || $to eq "" || $from eq $to} {
          continue
        }
        incr count
        set slack [sta::time_sta_ui [$end slack]]
        set pair "$from -> $to"
        if {![dict exists $pairs $pair] || $slack < [dict get $pairs $pair]} {
          dict set pairs $pair $slack
        }
        if {![dict exists $pair_worst $pair $kind] || $slack < [dict get $pair_worst $pair $kind]} {
          dict set pair_worst $pair $kind $slack
        }
        set worst [expr {min($worst, $slack)}]
      }
      if {$count == 0 && $class in {row_in col_in rd_in}} {
        flat_error "no $kind path between tiles through the [dict get $classes $class]"
      }
      if {$count == 0} {
        lappend tile_lines [format "%-18s %-5s no paths" [dict get $classes $class] $kind]
        continue
      }
      lappend tile_lines [format "%-18s %-5s %5d paths, worst %s ps" [dict get $classes $class] $kind $count [ps $worst]]
      dict for {pair slack} $pairs {
        lappend tile_lines [format "    %-34s %s ps" $pair [ps $slack]]
      }
      if {$kind eq "setup"} {
        set tile_setup [expr {min($tile_setup, $worst)}]
      } else {
        set tile_hold [expr {min($tile_hold, $worst)}]
      }
      puts "\nWorst $kind paths between tiles through the [dict get $classes $class]"
      report_checks -through $pins -path_delay $delay -group_path_count 2 -format full_clock -digits 1
    }
  }
  puts "\nPaths between tiles by input class (worst slack per ordered pair of tiles)"
  foreach line $tile_lines {
    puts $line
  }

  # Neighbours both ways
  puts "\nNeighbouring tiles, both directions"
  puts [format "%-34s %10s %10s" pair setup hold]
  set neighbours {}
  foreach tile $flat_tiles {
    regexp {r(\d+)_c(\d+)} $tile -> row col
    foreach other [list u_tile_r${row}_c[expr {$col + 1}] u_tile_r[expr {$row + 1}]_c$col] {
      if {$other in $flat_tiles} {
        lappend neighbours "$tile -> $other" "$other -> $tile"
      }
    }
  }
  foreach pair [lsort -unique [concat $neighbours [dict keys $pair_worst]]] {
    set figures {}
    foreach kind {setup hold} {
      if {[dict exists $pair_worst $pair $kind]} {
        lappend figures "[ps [dict get $pair_worst $pair $kind]] ps"
      } else {
        lappend figures "no path"
      }
    }
    set note [expr {$pair in $neighbours ? "" : "  (not neighbours)"}]
    puts [format "%-34s %10s %10s%s" $pair {*}$figures $note]
  }

  # Verdict
  set figures [format "setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps, tile to tile setup %s ps hold %s ps" \
    [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] [ps $tile_setup] [ps $tile_hold]]
  if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FLAT TIMING FAIL: $figures ($flat_source)"
    exit 1
  }
  puts "FLAT TIMING PASS: $figures ($flat_source)"
} message]} {
  puts $::errorInfo
  puts "FLAT TIMING ERROR: $message"
  exit 2
}
exit 0
