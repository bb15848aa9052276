# Clock fixes of the timing ECO (flow/top/eco.tcl), on extracted parasitics

# Register clock pins, macros aside
proc ::eco_register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc ::eco_pin_xy {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Register clock pins at the end of long tree wires
# The routed tree of run 20 had 110 register clock pins over the 60 ps clock slew limit at TT,
# up to 290 ps, at the ends of tree wires of one to two hundred um (the wire's resistance,
# not the driver, sets the slew: clkbuf_3_4_0_ring_clk gave 39 ps at its output and 290 ps
# at u_ring_endpoint.access_wdata[3]). The registers past the limit on such a net take a new
# buffer among them, one for each group within RADIUS um, which moves the long wire ahead of
# a buffer input, where the limit does not apply. The tree stage (flow/top/clock_balance.tcl)
# calls it too, with its own PREFIX for the names.
proc ::eco_clock_sink_slew {limit_ps radius_um cell {prefix eco_clkslew}} {
  set radius [expr {int($radius_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set bad {}
  foreach pin [::eco_register_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend bad $net $pin
    }
  }
  set inserted 0
  set moved 0
  set index 0
  dict for {net pins} $bad {
    set pool {}
    foreach pin $pins {
      lappend pool [list $pin {*}[::eco_pin_xy $pin] [get_property $pin slew_max]]
    }
    # Worst first: each group forms round the worst pin left.
    set pool [lsort -real -decreasing -index 3 $pool]
    while {[llength $pool]} {
      lassign [lindex $pool 0] seed sx sy
      set group {}
      set rest {}
      foreach entry $pool {
        lassign $entry pin x y
        if {abs($x - $sx) + abs($y - $sy) <= $radius} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set pool $rest
      set cx 0
      set cy 0
      set loads {}
      foreach entry $group {
        lassign $entry pin x y
        incr cx $x
        incr cy $y
        lappend loads [get_full_name $pin]
      }
      set n [llength $group]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {double($cx) / $n / $dbu}] [expr {double($cy) / $n / $dbu}]]
      insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr index
      incr inserted
      incr moved $n
    }
  }
  utl::info FLW 981 "$inserted clock buffers put among $moved register clock pins over $limit_ps ps on [dict size $bad] tree nets"
  return $inserted
}

# Port registers clocked early
# At every corner the registers on port paths stand within 5% of the period of their mean
# clock arrival. Run 20 had two over at SS, the worst control_rst_n, 97 ps ahead of the mean.
# A register more than LIMIT ps ahead gets buffers on its own clock pin, one at a time, until
# it is within LIMIT. A late register is left: nothing takes delay out of a tree here. The
# tree stage (flow/top/clock_balance.tcl) calls it too, with its own PREFIX for the names.
proc ::eco_port_register_skew {clock limit_ps cell max_buffers {prefix eco_portskew}} {
  # Registers that a port reaches through logic, or that reach a port
  set registers {}
  foreach pin [::eco_register_clock_pins] {
    dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
  set regs {}
  foreach direction {INPUT OUTPUT} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      # Scan ports are held or unused in the functional mode.
      if {[$bterm getIoType] eq $direction && [$bterm getSigType] eq "SIGNAL"
          && ![string match scan_* [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
    set seen {}
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set toward [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          # Clock gates end the walk: past them lie clock nets, not port paths.
          if {!$toward || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
          }
          if {[dict exists $registers [$inst getName]]} {
            # reached at its data input (or its output, walking back from an output port)
            if {$direction eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D"} {
              dict set regs [$inst getName] 1
            }
            continue
          }
          foreach other [$inst getITerms] {
            set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$onward && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  set clock_pins {}
  foreach pin [::eco_register_clock_pins] {
    set cell_name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {[dict exists $regs $cell_name]} {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 1 && [get_full_name $clocks] eq $clock} {
        lappend clock_pins $pin
      }
    }
  }
  if {![llength $clock_pins]} {
    utl::error FLW 982 "ECO: no port registers found on $clock"
  }
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $clock_pins]}]
  set added 0
  set fixed 0
  set index 0
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$mean - $arrival <= $limit_ps} {
      continue
    }
    set start $arrival
    set count 0
    while {$mean - $arrival > $limit_ps && $count < $max_buffers} {
      set net [get_full_name [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell $cell -net $net -load_pins [list [get_full_name $pin]] \
        -location [lmap v [::eco_pin_xy $pin] {expr {double($v) / [[ord::get_db_block] getDbUnitsPerMicron]}}] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr index
      incr count
      incr added
      set arrival [get_property $pin arrival_max_rise]
    }
    incr fixed
    utl::info FLW 983 [format "ECO: %s clock %.1f -> %.1f ps against a mean of %.1f ps (%d buffers)" \
      [get_full_name $pin] $start $arrival $mean $count]
  }
  utl::info FLW 984 [format "ECO: %d port registers of %s, mean arrival %.1f ps; %d moved by %d buffers" \
    [llength $clock_pins] $clock $mean $fixed $added]
}

# Clock gates whose enable misses setup
# An enable that comes from an input port has the port's budget from the registers' mean
# clock arrival, while its gate is clocked about 400 ps ahead of that mean. Run 20 had
# u_issue_gate at -35 ps and u_result_gate at -42 ps at SS. The branch balance put chains of
# delay buffers right after some gates' outputs; the first K of such a chain move ahead of the
# gate's clock pin, which clocks the gate K buffers later and leaves its registers where they
# were. K is the fewest that give the margin, at about 24 ps a buffer.
proc ::eco_gate_enable_setup {margin_ps} {
  set moved 0
  set gates 0
  foreach enable [get_pins -hierarchical */ENA] {
    set inst [[sta::sta_to_db_pin $enable] getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set slack [get_property $enable slack_max]
    if {$slack eq "" || $slack >= $margin_ps} {
      continue
    }
    # the chain of delay buffers at the gate's output
    set chain {}
    set net [[$inst findITerm GCLK] getNet]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![string match clkdelay_* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      set buffer [[lindex $loads 0] getInst]
      lappend chain $buffer
      set net [[$buffer findITerm Y] getNet]
    }
    set count [expr {min([llength $chain], int(ceil(($margin_ps - $slack) / 24.0)))}]
    if {$count == 0} {
      utl::warn FLW 985 [format "ECO: %s enable at %.1f ps has no delay buffers to move" [$inst getName] $slack]
      continue
    }
    set first [lindex $chain 0]
    set last [lindex $chain [expr {$count - 1}]]
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    set last_net [[$last findITerm Y] getNet]
    [$first findITerm A] disconnect
    foreach iterm [$last_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $gated_net
      }
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $last_net
    [$first findITerm A] connect $clock_net
    set after [get_property $enable slack_max]
    utl::info FLW 986 [format "ECO: %s enable %.1f -> %.1f ps with %d of %d delay buffers ahead of its clock" \
      [$inst getName] $slack $after $count [llength $chain]]
    incr gates
    incr moved $count
  }
  utl::info FLW 987 "ECO: $moved delay buffers moved ahead of $gates clock gates"
}

proc ::eco_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    utl::error FLW 988 "ECO: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc ::eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Tile clock pins
# The tiles are balanced on global route's parasitics; read on the extracted wires, run 20's
# tile registers spread from 654 to 733 ps (u_tile_r1_c1 earliest). Each tile whose pin is
# more than TOLERANCE ps ahead of the latest gets BUFx2 cells at the head of its delay chain,
# at its driver, one at a time (10 to 25 ps each), eight at most. On run 20's extracted wires
# this took the pins from 416.8-492.3 ps to 480.2-496.7 ps with 19 cells, as estimated.
# Known miss (top run 26): each added cell is measured on nets that have no parasitics yet,
# at 10 to 15 ps, while routed it gives about 25 ps; the tiles that took six and seven cells
# came out 90 and 148 ps later than their neighbours.
proc ::eco_tile_rebalance {tolerance_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_tile_r\d+_c\d+$} [$inst getName]]} {
      dict set arrivals $inst [::eco_arrival [get_pins [$inst getName]/clk]]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set added 0
  dict for {tile arrival} $arrivals {
    if {$latest - $arrival <= $tolerance_ps} {
      continue
    }
    set driver [::eco_driver [[$tile findITerm clk] getNet]]
    # head of the chain ahead of the driver
    set head $driver
    while {1} {
      set source [::eco_driver [[$head findITerm A] getNet]]
      if {$source eq "" || ![string match clktiledelay_* [$source getName]]} {
        break
      }
      set head $source
    }
    lassign [$driver getLocation] x y
    set count 0
    while {$latest - $arrival > $tolerance_ps && $count < 8} {
      set input [$head findITerm A]
      set name clktiledelay_eco[incr ::eco_tile_cells]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm Y] connect $net
      $input disconnect
      $input connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set head $buffer
      incr count
      set arrival [::eco_arrival [get_pins [$tile getName]/clk]]
    }
    incr added $count
    utl::info FLW 989 [format "ECO: %s clock pin %.1f ps after %d delay cells, the latest %.1f ps" \
      [$tile getName] $arrival $count $latest]
  }
  utl::info FLW 990 [format "ECO: tile clock pins from %.1f to %.1f ps before, %d delay cells added" \
    $earliest $latest $added]
}
set ::eco_tile_cells 0

# Gated branches on extracted wires
# The tree stage balances the gated branches on estimated wire, and routing moves them apart
# again: in top run 28 the copies of u_op_queue's buffer gate reached their registers at 600
# to 620 ps while most of the top's registers stood at 460 to 500 ps, and some of those late
# branches carried delay buffers from that balance. Each branch whose registers' mean lies
# more than TOLERANCE ps from the tiles' register mean (pin arrival plus the longest path of
# the tile's tree in its slow view) loses delay buffers from the head of its chain when late,
# or gains cells there when early, at about STEP ps a cell and at most six.
proc ::eco_tile_tree_ps {} {
  set text [read [open $::env(TILE_SLOW_LIB)]]
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 956 "ECO: no max_clock_tree_path in $::env(TILE_SLOW_LIB)"
  }
  return $value
}

# The tiles' register mean: each tile's clock pin arrival plus the longest path of the
# tile's tree in its slow view (ps)
proc ::eco_tile_register_mean {} {
  set tile_tree [::eco_tile_tree_ps]
  set tile_sum 0.0
  set tiles 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_tile_r\d+_c\d+$} [$inst getName]]} {
      set tile_sum [expr {$tile_sum + [::eco_arrival [get_pins [$inst getName]/clk]] + $tile_tree}]
      incr tiles
    }
  }
  if {!$tiles} {
    utl::error FLW 957 "ECO: no tile clock pins"
  }
  return [expr {$tile_sum / $tiles}]
}

# TARGET, when given, replaces the tiles' register mean on the present parasitics (ps).
proc ::eco_branch_rebalance {tolerance_ps step_ps cell {target ""}} {
  set block [ord::get_db_block]
  if {$target eq ""} {
    set target [::eco_tile_register_mean]
  }

  set master [[ord::get_db] findMaster $cell]
  set removed 0
  set added 0
  set late 0
  set early 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] eq "u_array_clock_gate.u_icg"} {
      continue
    }
    set head [[$gate findITerm GCLK] getNet]
    if {$head eq "NULL"} {
      continue
    }

    # Delay chain at the gate's output: single-load nets into clkdelay buffers
    set chain {}
    set net $head
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![string match clkdelay* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      set buffer [[lindex $loads 0] getInst]
      lappend chain $buffer
      set net [[$buffer findITerm Y] getNet]
    }

    # Registers below the gate
    set sum 0.0
    set count 0
    set front [list $head]
    while {[llength $front]} {
      set front [lassign $front net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match BUF* $name] || [string match INV* $name]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend front $output
          }
        } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
          set sum [expr {$sum + [::eco_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]}]
          incr count
        }
      }
    }
    if {!$count} {
      continue
    }
    set offset [expr {$sum / $count - $target}]
    if {abs($offset) <= $tolerance_ps} {
      continue
    }

    if {$offset > 0} {
      incr late
      set cut [expr {min([llength $chain], int(round($offset / $step_ps)))}]
      foreach buffer [lrange $chain 0 [expr {$cut - 1}]] {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        foreach iterm [$output getITerms] {
          $iterm disconnect
          $iterm connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
      }
    } else {
      incr early
      lassign [$gate getLocation] x y
      for {set k 0} {$k < min(6, int(round(-$offset / $step_ps)))} {incr k} {
        set name clkdelay_eco[incr ::eco_branch_cells]
        # names stay unique when global route's rebalance has used some already
        while {[$block findInst $name] ne "NULL"} {
          set name clkdelay_eco[incr ::eco_branch_cells]
        }
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        foreach iterm [$head getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        [$buffer findITerm A] connect $head
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
      }
    }
  }
  utl::info FLW 958 [format "ECO: gated branches against the tiles' %.1f ps: %d late lose %d delay cells, %d early gain %d" \
    $target $late $removed $early $added]
}
set ::eco_branch_cells 0

# Early registers
# After the branches, single registers can still stand well ahead of the tiles (run 28: the
# feeder's enable registers at 387 to 440 ps against tiles at 422 to 529 ps). Each register
# of clk more than LIMIT ps ahead of the tiles' register mean gets buffers on its own clock
# pin, one at a time, until it is within LIMIT or has MAX_BUFFERS.
proc ::eco_early_registers {limit_ps cell max_buffers {prefix eco_early} {target ""}} {
  set block [ord::get_db_block]
  if {$target eq ""} {
    set target [::eco_tile_register_mean]
  }
  set index 0
  set moved 0
  foreach pin [::eco_register_clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$target - $arrival <= $limit_ps} {
      continue
    }
    set count 0
    while {$target - $arrival > $limit_ps && $count < $max_buffers} {
      set net [get_full_name [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell $cell -net $net -load_pins [list [get_full_name $pin]] \
        -location [lmap v [::eco_pin_xy $pin] {expr {double($v) / [$block getDbUnitsPerMicron]}}] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr index
      incr count
      set arrival [get_property $pin arrival_max_rise]
    }
    incr moved
  }
  utl::info FLW 959 [format "ECO: %d registers more than %.0f ps ahead of the tiles' %.1f ps took %d buffers" \
    $moved $limit_ps $target $index]
}
