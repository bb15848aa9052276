# Scan chains of the top stitched again by clock-tree leaf

namespace eval scan_order {
  # Hops within one leaf came out at about +17 ps of hold at FF on run 20's tree, so a hop
  # between leaves keeps the flow's 10 ps margin while its hold skew (below) stays under
  # about 5 ps. Each ps beyond that counts as 2 um of wire. At 5 um the chains had 15 fewer
  # hops under 0 ps, and 1.5 mm more wire.
  variable allowance 5.0
  variable um_per_ps 2.0
  variable scene fast

  # A chain may end this many flops away from its stitched length, so that a leaf stays whole.
  variable length_tolerance 4

  # First stage of each two-flop synchronizer
  variable first_stage {*_sync.stage*}
}

proc scan_order::location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order::port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order::is_buffer {inst} {
  return [regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]
}

# Next scan input, or the chain's output port, from a net through buffers. Returns the flop
# (or the port) and the buffers passed on the way.
proc scan_order::next_stage {net out_port} {
  set front [list [list $net {}]]
  set seen [dict create $net 1]
  set found {}
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net buffers
    if {[lsearch -exact [$net getBTerms] $out_port] >= 0} {
      lappend found [list $out_port $buffers]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list $inst $buffers]
      } elseif {$pin eq "A" && [is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $seen $output]} {
          dict set seen $output 1
          lappend front [list $output [concat $buffers [list $inst]]]
        }
      }
    }
  }
  return $found
}

# Flops of a chain in order, and every buffer between them
proc scan_order::trace {in_port out_port} {
  set net [$in_port getNet]
  set flops {}
  set buffers {}
  while {1} {
    set found [next_stage $net $out_port]
    if {[llength $found] != 1} {
      utl::error FLW 904 "Chain [$in_port getName] has [llength $found] next stages after [llength $flops] flops."
    }
    lassign [lindex $found 0] stage passed
    lappend buffers {*}$passed
    if {$stage eq $out_port} {
      return [list $flops $buffers]
    }
    if {[lsearch -exact $flops $stage] >= 0} {
      utl::error FLW 905 "Chain [$in_port getName] loops back to [$stage getName]."
    }
    lappend flops $stage
    set net [[$stage findITerm QN] getNet]
  }
}

proc scan_order::distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Hold skew of a hop from a flop on one leaf to a flop on another: the capture's late arrival
# less the launch's early one, less the pessimism that the two clock paths share. Leaves on
# far branches of the tree share little of it. Even two leaves of one buffer differ by about
# 20 ps, most of it the derates on the leaf buffer and its wire.
proc scan_order::leaf_skew {launch capture} {
  variable leaf_skews
  variable tree_paths
  set key "$launch $capture"
  if {[info exists leaf_skews($key)]} {
    return $leaf_skews($key)
  }
  set common_early 0.0
  set common_late 0.0
  foreach a [dict get $tree_paths [lindex $launch 0]] b [dict get $tree_paths [lindex $capture 0]] {
    if {[lindex $a 0] ne [lindex $b 0]} {
      break
    }
    lassign $a net common_early common_late
  }
  set skew [expr {[lindex $capture 2] - [lindex $launch 1] - ($common_late - $common_early)}]
  set leaf_skews($key) $skew
  return $skew
}

# Cost of a step between two nodes, in dbu: the distance, and the hold skew beyond the
# allowance. A leaf is {x y {net early late}}, a flop or a port {x y}.
proc scan_order::step_cost {from to} {
  variable allowance
  variable um_per_ps
  variable dbu
  set cost [distance $from $to]
  if {[llength $from] > 2 && [llength $to] > 2} {
    set late [expr {[leaf_skew [lindex $from 2] [lindex $to 2]] - $allowance}]
    if {$late > 0} {
      set cost [expr {$cost + $late * $um_per_ps * $dbu}]
    }
  }
  return $cost
}

# Running cost of a path's steps, forwards and backwards
proc scan_order::path_sums {points} {
  set forward {0}
  set backward {0}
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lappend forward [expr {[lindex $forward end] + [step_cost $a $b]}]
    lappend backward [expr {[lindex $backward end] + [step_cost $b $a]}]
  }
  return [list $forward $backward]
}

# Order of nodes from a fixed start to a fixed end: nearest neighbour, then segment
# reversals and single moves while any shortens the path. The cost may differ by
# direction, so a reversal is judged with the segment's cost both ways.
proc scan_order::path_order {start nodes end} {
  set count [llength $nodes]
  set free {}
  for {set k 0} {$k < $count} {incr k} {
    lappend free $k
  }
  set order {}
  set here $start
  while {[llength $free]} {
    set best_index 0
    set best_cost {}
    set index 0
    foreach k $free {
      set cost [step_cost $here [lindex $nodes $k]]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best_cost $cost
        set best_index $index
      }
      incr index
    }
    set k [lindex $free $best_index]
    set free [lreplace $free $best_index $best_index]
    lappend order $k
    set here [lindex $nodes $k]
  }
  if {$count < 3} {
    return $order
  }
  for {set round 0} {$round < 10} {incr round} {
    set order [reverse_segments $start $nodes $end $order]
    lassign [move_nodes $start $nodes $end $order] order moved
    if {!$moved} {
      break
    }
  }
  return $order
}

proc scan_order::reverse_segments {start nodes end order} {
  set count [llength $order]
  set improved 1
  for {set pass 0} {$improved && $pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set points [list $start {*}[lmap k $order {lindex $nodes $k}] $end]
      lassign [path_sums $points] forward backward
      set before [lindex $points [expr {$i - 1}]]
      set first [lindex $points $i]
      set entry_old [step_cost $before $first]
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set last [lindex $points $j]
        set after [lindex $points [expr {$j + 1}]]
        set change [expr {[step_cost $before $last] + [step_cost $first $after]
          - $entry_old - [step_cost $last $after]
          + ([lindex $backward $j] - [lindex $backward $i])
          - ([lindex $forward $j] - [lindex $forward $i])}]
        if {$change < -1} {
          set order [concat [lrange $order 0 [expr {$i - 2}]] \
            [lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]] [lrange $order $j end]]
          set points [list $start {*}[lmap k $order {lindex $nodes $k}] $end]
          lassign [path_sums $points] forward backward
          set first [lindex $points $i]
          set entry_old [step_cost $before $first]
          set improved 1
        }
      }
    }
  }
  return $order
}

# Each node taken out and put back where the path gains most
proc scan_order::move_nodes {start nodes end order} {
  set moved 0
  for {set p 0} {$p < [llength $order]} {incr p} {
    set points [list $start {*}[lmap k $order {lindex $nodes $k}] $end]
    set node [lindex $points $p+1]
    set saved [expr {[step_cost [lindex $points $p] $node] + [step_cost $node [lindex $points $p+2]]
      - [step_cost [lindex $points $p] [lindex $points $p+2]]}]
    set rest [lreplace $points $p+1 $p+1]
    set best -1
    set best_place -1
    for {set q 0} {$q < [llength $rest] - 1} {incr q} {
      if {$q == $p} {
        continue
      }
      set a [lindex $rest $q]
      set b [lindex $rest $q+1]
      set change [expr {[step_cost $a $node] + [step_cost $node $b] - [step_cost $a $b] - $saved}]
      if {$change < $best} {
        set best $change
        set best_place $q
      }
    }
    if {$best_place >= 0} {
      set k [lindex $order $p]
      set order [linsert [lreplace $order $p $p] $best_place $k]
      set moved 1
    }
  }
  return [list $order $moved]
}

# Early and late rising clock arrival at a pin, in ps, at the hold corner
proc scan_order::clock_times {name} {
  variable scene
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set times {}
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> path_scene] && $path_scene eq $scene} {
        lappend found [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
    if {![llength $found]} {
      utl::error FLW 906 "No clock arrival at $name in scene $scene."
    }
    lappend times [tcl::mathfunc::$side {*}$found]
  }
  return $times
}

# Clock tree above a net, from the root: {net early late} at each driver
proc scan_order::tree_path {net} {
  variable tree_paths
  if {[dict exists $tree_paths $net]} {
    return [dict get $tree_paths $net]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set path [list [list $net 0.0 0.0]]
  } else {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set above {}
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set above [tree_path [$input getNet]]
    }
    set times [clock_times [$inst getName]/[[$driver getMTerm] getName]]
    set path [concat $above [list [list $net {*}$times]]]
  }
  dict set tree_paths $net $path
  return $path
}

# Leaf of a band with the flop nearest a point, other than the skipped leaf unless it is the
# only one, the excluded flop and flops whose names match the pattern
proc scan_order::nearest {band point skip excluded pattern} {
  set best {}
  set index 0
  foreach node $band {
    if {$index != $skip || [llength $band] == 1} {
      foreach flop [lindex $node 3] {
        set inst [lindex $flop 0]
        if {$inst eq $excluded || ($pattern ne "" && [string match $pattern [$inst getName]])} {
          continue
        }
        set distance [distance $point [lrange $flop 1 2]]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $index $inst]
        }
      }
    }
    incr index
  }
  if {![llength $best]} {
    utl::error FLW 909 "No flop can end a scan chain near [join $point {, }]."
  }
  return [lrange $best 1 2]
}

# Net behind an input port's buffer, as the stitch left it
proc scan_order::port_net {bterm} {
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

# Leaf node {x y {net early late} flops} from flops {inst x y early late} on one net
proc scan_order::node {net flops} {
  set x 0
  set y 0
  set early 0.0
  set late 0.0
  foreach flop $flops {
    incr x [lindex $flop 1]
    incr y [lindex $flop 2]
    set early [expr {$early + [lindex $flop 3]}]
    set late [expr {$late + [lindex $flop 4]}]
  }
  set size [llength $flops]
  return [list [expr {$x / $size}] [expr {$y / $size}] \
    [list $net [expr {$early / $size}] [expr {$late / $size}]] $flops]
}

proc scan_order::connect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Chains and their flops
set block [ord::get_db_block]
set scan_order::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

estimate_parasitics -placement
sta::worst_slack_cmd max
set scan_order::tree_paths [dict create]
array unset scan_order::leaf_skews

set chains [dict create]
set path_buffers {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock in_name out_name
  set in_port [$block findBTerm $in_name]
  set out_port [$block findBTerm $out_name]
  lassign [scan_order::trace $in_port $out_port] flops buffers
  lappend path_buffers {*}$buffers
  dict lappend chains $clock [list $in_port $out_port [llength $flops] $flops]
}

dict for {clock members} $chains {
  # Leaves of the clock, with their flops, centres and clock arrivals
  set leaves [dict create]
  foreach member $members {
    foreach inst [lindex $member 3] {
      dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst {*}[scan_order::location $inst] \
        {*}[scan_order::clock_times [$inst getName]/CLK]]
    }
  }
  set nodes {}
  dict for {net flops} $leaves {
    scan_order::tree_path $net
    lappend nodes [scan_order::node $net $flops]
  }

  # Bands of leaves
  # Chains of one clock split its leaves into bands along their ports' edge, as the stitch
  # split the flops, and each band keeps its chain's length. A leaf that would leave a band
  # more than the tolerance off its length is split at the band's edge.
  lassign [scan_order::port_location [lindex $members 0 0]] port_x port_y
  if {$port_x <= [$die xMin] + 2 * $scan_order::dbu || $port_x >= [$die xMax] - 2 * $scan_order::dbu} {
    set across 1
    set band_order -decreasing
  } else {
    set across 0
    set band_order -increasing
  }
  set members [lmap member $members {
    list [lindex [scan_order::port_location [lindex $member 0]] $across] {*}$member
  }]
  set members [lmap member [lsort -integer $band_order -index 0 $members] {lrange $member 1 end}]
  set nodes [lsort -integer $band_order -index $across $nodes]
  set tolerance $scan_order::length_tolerance
  set bands {}
  set band {}
  set assigned 0
  set target 0
  foreach member [lrange $members 0 end-1] {
    incr target [lindex $member 2]
    while {[llength $nodes]} {
      set node [lindex $nodes 0]
      set size [llength [lindex $node 3]]
      if {$assigned + $size <= $target + $tolerance} {
        lappend band $node
        incr assigned $size
        set nodes [lrange $nodes 1 end]
        continue
      }
      set room [expr {$target - $assigned}]
      if {$room > $tolerance} {
        set flops [lsort -integer $band_order -index [expr {$across + 1}] [lindex $node 3]]
        set net [lindex $node 2 0]
        lappend band [scan_order::node $net [lrange $flops 0 [expr {$room - 1}]]]
        lset nodes 0 [scan_order::node $net [lrange $flops $room end]]
        incr assigned $room
      }
      break
    }
    lappend bands $band
    set band {}
  }
  lappend bands $nodes

  foreach member $members band $bands {
    lassign $member in_port out_port length
    set start [scan_order::port_location $in_port]
    set end [scan_order::port_location $out_port]

    # End flops
    # A chain starts at the flop nearest its input port and ends at the flop nearest its output
    # port, so that the long wires lie between flops and have a whole cycle. Left free, the
    # order traded a 280 um port wire for a few slow hops. The last flop drives the port, so
    # it is never a synchronizer's first stage.
    lassign [scan_order::nearest $band $start -1 "" ""] first_leaf first_flop
    lassign [scan_order::nearest $band $end $first_leaf $first_flop $scan_order::first_stage] last_leaf last_flop

    # Leaves in order between the end leaves
    set middle {}
    for {set k 0} {$k < [llength $band]} {incr k} {
      if {$k != $first_leaf && $k != $last_leaf} {
        lappend middle $k
      }
    }
    set order [list $first_leaf]
    foreach position [scan_order::path_order [lrange [lindex $band $first_leaf] 0 2] \
        [lmap k $middle {lrange [lindex $band $k] 0 2}] [lrange [lindex $band $last_leaf] 0 2]] {
      lappend order [lindex $middle $position]
    }
    if {$last_leaf != $first_leaf} {
      lappend order $last_leaf
    }

    # Flops of each leaf, from the last flop towards the next leaf
    set ordered {}
    for {set k 0} {$k < [llength $order]} {incr k} {
      set flops [lindex $band [lindex $order $k] 3]
      if {$k + 1 < [llength $order]} {
        set next [lrange [lindex $band [lindex $order [expr {$k + 1}]]] 0 1]
      } else {
        set next [scan_order::location $last_flop]
      }
      if {$k == 0} {
        lappend ordered $first_flop
        set here [scan_order::location $first_flop]
      }
      set flops [lsearch -all -inline -not -index 0 -exact $flops $first_flop]
      set flops [lsearch -all -inline -not -index 0 -exact $flops $last_flop]
      set points [lmap flop $flops {lrange $flop 1 2}]
      foreach position [scan_order::path_order $here $points $next] {
        lappend ordered [lindex $flops $position 0]
      }
      set here [scan_order::location [lindex $ordered end]]
    }
    if {$last_flop ne $first_flop} {
      lappend ordered $last_flop
    }

    # Stitch
    set previous [scan_order::port_net $in_port]
    foreach inst $ordered {
      scan_order::connect [$inst findITerm SI] $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }
    set port_buffer ""
    set old [$out_port getNet]
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [scan_order::is_buffer [$iterm getInst]]} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer ne ""} {
      scan_order::connect [$port_buffer findITerm A] $previous
    } else {
      $out_port disconnect
      $out_port connect $previous
    }

    set leaf_count [llength [lsort -unique [lmap inst $ordered {[$inst findITerm CLK] getNet}]]]
    utl::info FLW 907 [format "Chain %s to %s: %d flops on %d leaves of %s (stitched with %d)." \
      [$in_port getName] [$out_port getName] [llength $ordered] $leaf_count $clock $length]
  }
}

# Buffers left driving nothing
# Buffers that repair put on the old hops and that now drive nothing go, with their output
# nets. A series of them goes over several rounds.
set removed 0
set path_buffers [lsort -unique $path_buffers]
set removing 1
while {$removing} {
  set removing 0
  set kept {}
  foreach inst $path_buffers {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
      incr removed
      set removing 1
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set removing 1
  }
  set path_buffers $kept
}
utl::info FLW 908 "Removed $removed buffers from the old scan hops."
