# Late leaves of the ungated tree, fed again from the root tree (tree stage, clock_balance.tcl)
#
# The builder's tree of the ungated registers (net clk_regs) sits behind the delay that the
# branch balance puts at its root, since most of its leaves stand in the north-west corner
# and come early. Its leaves at the far ends of the strips then come late. In top run 37,
# routed and extracted at SS, the scan entry registers (port registers, beside the scan ports
# at x = 160 um in the south strip) came at 582.7 ps against a mean of 444.3 ps, through
# 170 um of tree wire from the west strip (port skew 138.5 ps against 46.85 ps), the other
# ungated leaves of the south strip at 509 to 545 ps and those of the north strip's east half
# at 479 to 512 ps. The tree stage's own estimate gave the same picture on run 37's tree
# (582, 524 to 553 and 460 to 492 ps against a mean of 439.3 ps), so the fix is made here.
#
# Each ungated leaf buffer whose registers' mean arrival lies more than LIMIT ps after the mean
# of all the top's register clock pins of clk is fed instead from a net of the root tree within
# MAX_UM um: the buffers between clk and the clock gates, from which the SRAMs are fed too.
# The candidates are ranked by the arrival they should give (the tap's arrival, the leaf's own
# delay and about half a ps per um of new wire, corrected by the mean error of the tries so
# far) and tried in that order, up to TRIES of them; each try is measured on placement
# parasitics. An early tap counts by what the delay cells (about 22 ps each) would leave of its
# lead, and the best one gets them, one at a time, until it is within half the limit; the leaf
# keeps it only if that brings it at least half the limit nearer the mean. A net
# that a register hangs on is no tap, so that leaves do not hang behind one another. Buffers that are
# left without a load are removed.

proc ::clock_retap_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc ::clock_retap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# 1 when the buffer's input comes from clk through buffers only
proc ::clock_retap_ungated {inst root_net} {
  for {set level 0} {$level < 60} {incr level} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {$net eq $root_net} {
      return 1
    }
    set inst [::clock_retap_driver $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# {leaf buffer name {mean arrival, register count}} and the mean over every register clock pin
# of clk, as sign-off's port skew counts it (macros aside)
proc ::clock_retap_measure {root_net} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  set leaves {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    set sum [expr {$sum + $arrival}]
    incr count
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set leaf [::clock_retap_driver [$clock_pin getNet]]
    if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
      dict lappend leaves [$leaf getName] $arrival
    }
  }
  if {!$count} {
    utl::error FLW 965 "clock retap: no register clock pin has an arrival"
  }
  set means {}
  dict for {name arrivals} $leaves {
    dict set means $name [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  }
  return [list [expr {$sum / $count}] $means]
}

# 1 when a register (not a buffer or clock gate) hangs on the net: such a net is a leaf's own
proc ::clock_retap_drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]]
        && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Mean arrival of a leaf buffer's registers
proc ::clock_retap_leaf_mean {leaf} {
  estimate_parasitics -placement
  set arrivals {}
  set driver [sta::find_pin [$leaf getName]/Y]
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
    if {![$pin is_load] || [string match BUF* [sta::get_name [[$pin instance] cell]]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 973 "clock retap: no register of [$leaf getName] has an arrival"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc ::clock_retap_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::clock_retap_late_leaves {limit_ps max_um delay_cell max_delays {tries 3}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root_net [[$block findBTerm clk] getNet]
  lassign [::clock_retap_measure $root_net] mean leaves
  utl::info FLW 966 [format "clock retap: top register mean %.1f ps, %d leaf buffers" $mean [dict size $leaves]]

  # Late ungated leaves, latest first
  set late {}
  dict for {name entry} $leaves {
    lassign $entry leaf_mean count
    set inst [$block findInst $name]
    if {$leaf_mean - $mean > $limit_ps && [::clock_retap_ungated $inst $root_net]} {
      lappend late [list $name $leaf_mean $count]
    }
  }
  set late [lsort -real -decreasing -index 1 $late]

  set moved 0
  set delayed 0
  set dropped {}
  set errors {}
  set delay_master [[ord::get_db] findMaster $delay_cell]
  if {![info exists ::clock_retap_count]} {
    set ::clock_retap_count 0
  }
  foreach entry $late {
    lassign $entry name leaf_mean count
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set old_net [$input getNet]
    set leaf_in [::clock_retap_arrival $name/A]
    if {$leaf_in eq ""} {
      continue
    }
    set own [expr {$leaf_mean - $leaf_in}]
    lassign [::clock_retap_center $leaf] lx ly

    # The root tree's buffers: from clk through buffers only, the SRAMs' own buffers aside
    set candidates {}
    set front [list $root_net]
    set seen {}
    while {[llength $front]} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
            || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          continue
        }
        lappend front $out
        if {$inst eq $leaf || $out eq $old_net || [string match clksram_* [$inst getName]]
            || [::clock_retap_drives_registers $out]} {
          continue
        }
        lassign [::clock_retap_center $inst] tx ty
        set distance [expr {(abs($tx - $lx) + abs($ty - $ly)) / double($dbu)}]
        if {$distance > $max_um} {
          continue
        }
        set tap [::clock_retap_arrival [$inst getName]/Y]
        if {$tap eq ""} {
          continue
        }
        lappend candidates [list [expr {$tap + $own + 0.5 * $distance}] $out $distance [$inst getName]]
      }
    }

    # Each try corrects the prediction by the mean error of the tries so far.
    set was [expr {abs($leaf_mean - $mean)}]
    set best [list $was $old_net $leaf_mean 0 ""]
    for {set try 0} {$try < $tries && [llength $candidates]} {incr try} {
      set bias [expr {[llength $errors] ? [tcl::mathop::+ {*}$errors] / [llength $errors] : 0.0}]
      set candidates [lsort -real -index 0 [lmap candidate $candidates {
        list [expr {abs([lindex $candidate 0] + $bias - $mean)}] {*}$candidate
      }]]
      lassign [lindex $candidates 0] - predicted net distance tap_name
      set candidates [lmap candidate [lrange $candidates 1 end] { lrange $candidate 1 end }]
      $input disconnect
      $input connect $net
      set now [::clock_retap_leaf_mean $leaf]
      lappend errors [expr {$now - $predicted}]
      utl::info FLW 967 [format "clock retap: %s from %s (%.0f um): %.1f ps, predicted %.1f + %.1f, was %.1f, mean %.1f" \
        $name $tap_name $distance $now $predicted $bias $leaf_mean $mean]
      # An early tap counts by what the delay cells leave of its lead.
      set score [expr {$now < $mean ? max(0.0, $mean - $now - $max_delays * 22.0) : $now - $mean}]
      if {$score < [lindex $best 0]} {
        set best [list $score $net $now $distance $tap_name]
      }
      if {$score < $limit_ps / 3.0} {
        break
      }
    }
    $input disconnect
    $input connect [lindex $best 1]
    if {[lindex $best 1] eq $old_net} {
      continue
    }

    # Too early from the best tap: delay buffers at the leaf, one at a time, about 24 ps each
    set now [lindex $best 2]
    set delays {}
    while {$mean - $now > $limit_ps / 2.0 && [llength $delays] < $max_delays} {
      set buffer_name clkretap_[incr ::clock_retap_count]
      set buffer [odb::dbInst_create $block $delay_master $buffer_name]
      set net [odb::dbNet_create $block ${buffer_name}_out]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm Y] connect $net
      $input disconnect
      $input connect $net
      $buffer setLocation {*}[$leaf getLocation]
      $buffer setPlacementStatus PLACED
      lappend delays $buffer_name
      set now [::clock_retap_leaf_mean $leaf]
    }

    # Kept only when it gains at least half the limit
    if {abs($now - $mean) > $was - $limit_ps / 2.0} {
      foreach buffer_name [lreverse $delays] {
        set buffer [$block findInst $buffer_name]
        set upstream [[$buffer findITerm A] getNet]
        set out [[$buffer findITerm Y] getNet]
        $input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        $input connect $upstream
      }
      $input disconnect
      $input connect $old_net
      utl::info FLW 968 [format "clock retap: %s (%d registers) left at %.1f ps: the best found gave %.1f ps" \
        $name $count $leaf_mean $now]
      continue
    }
    incr moved
    incr delayed [llength $delays]
    set driver [::clock_retap_driver $old_net]
    if {$driver ne "" && [$driver getName] ni $dropped} {
      lappend dropped [$driver getName]
    }
    utl::info FLW 968 [format "clock retap: %s (%d registers) fed from %s with %d delay buffers: %.1f -> %.1f ps" \
      $name $count [lindex $best 4] [llength $delays] $leaf_mean $now]
  }

  # Buffers left without a load, up their chain
  set removed 0
  foreach name $dropped {
    set driver [$block findInst $name]
    while {$driver ne "NULL" && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set out [[$driver findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
        break
      }
      set in [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set driver [expr {$in eq "NULL" ? "" : [::clock_retap_driver $in]}]
    }
  }
  lassign [::clock_retap_measure $root_net] mean leaves
  utl::info FLW 969 [format "clock retap: %d of %d late leaves fed from the root tree with %d delay buffers, %d buffers removed; top register mean %.1f ps" \
    $moved [llength $late] $delayed $removed $mean]
}
