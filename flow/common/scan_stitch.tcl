# Scan chain stitch by location

global scan_block
set scan_block [ord::get_db_block]
set block $scan_block
set dbu [$block getDbUnitsPerMicron]

# Clock port that reaches a flop, through clock gates, buffers and inverters
proc clock_root {iterm} {
  global scan_block
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set next [$inst findITerm CLK]
      if {$next eq "NULL"} {
        set next [$inst findITerm A]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Net that the logic behind a port sees, past a port buffer if there is one
proc port_net {bterm} {
  global scan_block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block [$bterm getName]]
    $bterm connect $net
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc output_net {iterm} {
  global scan_block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Drives an output port from a net through a port buffer. The RTL ties scan outputs low, so
# the port buffer, if buffer_ports gave one, gets the new net on its input and the tie goes
# once it drives nothing. Otherwise we add the buffer next to the port.
proc drive_port {bterm net} {
  global scan_block
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach driver [$old getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
        remove_floating $tie_net
        return
      }
    }
    $bterm disconnect
    remove_floating $old
  }

  lassign $::env(SCAN_PORT_BUFFER) cell input output
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $scan_block [[ord::get_db] findMaster $cell] ${name}_buffer]
  [$buffer findITerm $input] connect $net
  set port_net [odb::dbNet_create $scan_block ${name}_port]
  [$buffer findITerm $output] connect $port_net
  $bterm connect $port_net

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$scan_block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc remove_floating {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Serpentine in an even number of strips about 2 um wide, so the chain starts and ends at
# the port edge
proc serpentine {band across along start_low} {
  global scan_block
  set dbu [$scan_block getDbUnitsPerMicron]
  set first [lindex $band 0 [expr {$across + 1}]]
  set last [lindex $band end [expr {$across + 1}]]
  set strips [expr {max(2, 2 * round(abs($last - $first) / (4.32 * $dbu)))}]
  set strip_width [expr {max(1.0, double(abs($last - $first)) / $strips)}]
  set ordered {}
  for {set s 0} {$s < $strips} {incr s} {
    set strip {}
    foreach entry $band {
      set offset [expr {abs([lindex $entry [expr {$across + 1}]] - $first)}]
      if {min(int($offset / $strip_width), $strips - 1) == $s} {
        lappend strip $entry
      }
    }
    set forward [expr {($s % 2 == 0) == $start_low}]
    set strip [lsort -integer [expr {$forward ? "-increasing" : "-decreasing"}] \
      -index [expr {$along + 1}] $strip]
    lappend ordered {*}$strip
  }
  return $ordered
}

# Clock gate that drives a flop's clock pin, or the clock port
proc clock_gate {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [[$driver getInst] getName]
    }
  }
  return root
}

proc move_nearest {ordered bterm position} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 0
  set best -1
  set index 0
  foreach entry $ordered {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set entry [lindex $ordered $nearest]
  set ordered [lreplace $ordered $nearest $nearest]
  return [linsert $ordered $position $entry]
}

# Scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend flops [clock_root [$inst findITerm CLK]] $inst
}

# Chains by clock, with their port locations
set chains [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock in_name out_name
  set in_port [$block findBTerm $in_name]
  set box [[lindex [$in_port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend chains $clock [list $in_port [$block findBTerm $out_name] $x $y]
}

set die [$block getDieArea]
dict for {clock ports} $chains {
  if {![dict exists $flops $clock]} {
    utl::error FLW 902 "No scan flops are clocked by $clock."
  }
  set members [dict get $flops $clock]
  set count [llength $ports]

  # Ports on the west or east edge split the flops into bands by height, else by width.
  lassign [lindex $ports 0] in_port out_port x y
  set sideways [expr {$x <= [$die xMin] + 2 * $dbu || $x >= [$die xMax] - 2 * $dbu}]
  if {$sideways} {
    set across 1
    set along 0
    set ports [lsort -integer -decreasing -index 3 $ports]
    set start_low [expr {$x < ([$die xMin] + [$die xMax]) / 2}]
    set band_order -decreasing
  } else {
    set across 0
    set along 1
    set ports [lsort -integer -increasing -index 2 $ports]
    set start_low [expr {$y < ([$die yMin] + [$die yMax]) / 2}]
    set band_order -increasing
  }

  set placed {}
  foreach inst $members {
    lappend placed [list $inst {*}[$inst getLocation]]
  }
  set placed [lsort -integer $band_order -index [expr {$across + 1}] $placed]
  set per_chain [expr {int(ceil(double([llength $placed]) / $count))}]

  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $ports $k] in_port out_port
    set band [lrange $placed [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]

    # Flops behind one clock gate share a branch of the tree, so at the top a chain takes them
    # together: a hop between two branches can need a few hundred ps of hold repair. A gate's
    # flops can lie in both strips, so a group is a gate's flops within one slice of the band
    # SCAN_GROUP_SPAN um deep (across), and the chain takes the slices in order and the groups
    # of a slice in a serpentine along it. Grouped by gate alone, the chain hopped from the
    # south strip to the north one (run 15: the worst setup path at SS, -301 ps).
    if {[info exists ::env(SCAN_GROUP_BY_GATE)] && $::env(SCAN_GROUP_BY_GATE)} {
      set span [expr {[info exists ::env(SCAN_GROUP_SPAN)] ? $::env(SCAN_GROUP_SPAN) : 1e6}]
      set span [expr {$span * $dbu}]
      # Slices run across the band (along the ports' edge), or in y (SCAN_GROUP_AXIS = y).
      set slice_index [expr {$across + 1}]
      if {[info exists ::env(SCAN_GROUP_AXIS)] && $::env(SCAN_GROUP_AXIS) eq "y"} {
        set slice_index 2
      }
      set groups [dict create]
      foreach entry $band {
        set slice [expr {int(floor([lindex $entry $slice_index] / $span))}]
        dict lappend groups [list [clock_gate [[lindex $entry 0] findITerm CLK]] $slice] $entry
      }
      set centres {}
      dict for {key entries} $groups {
        set sum_along 0
        foreach entry $entries {
          set sum_along [expr {$sum_along + [lindex $entry [expr {3 - $slice_index}]]}]
        }
        lappend centres [list $key [lindex $key 1] [expr {double($sum_along) / [llength $entries]}]]
      }
      set slices [lsort -integer -unique $band_order \
        [lmap centre $centres {lindex $centre 1}]]
      set ordered {}
      set forward $start_low
      foreach slice $slices {
        set in_slice [lsearch -all -inline -integer -index 1 $centres $slice]
        set in_slice [lsort -real [expr {$forward ? "-increasing" : "-decreasing"}] -index 2 $in_slice]
        foreach centre $in_slice {
          lappend ordered {*}[serpentine [dict get $groups [lindex $centre 0]] $across $along $start_low]
        }
        set forward [expr {!$forward}]
      }
    } else {
      set ordered [serpentine $band $across $along $start_low]
    }

    # At the top a band can end in the north strip, across the die from its port. The flop
    # nearest each port then moves to that end of the chain, so the long wire lies between
    # two flops and has a whole cycle, not a port budget.
    if {[info exists ::env(SCAN_ENDS_AT_PORTS)] && $::env(SCAN_ENDS_AT_PORTS)} {
      set ordered [move_nearest $ordered $in_port 0]
      set ordered [move_nearest $ordered $out_port end]
    }

    set previous [port_net $in_port]
    foreach entry $ordered {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN]]
    }
    drive_port $out_port $previous
    utl::info FLW 903 "Chain [$in_port getName] to [$out_port getName]: [llength $ordered] flops on $clock."
  }
}
