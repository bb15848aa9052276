# Array and SRAM clocks hung on the built tree, then timing repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -resistance [lindex $::env(TOP_CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(TOP_CLOCK_WIRE_RC) 1]

set root_net [[$block findBTerm clk] getNet]
set gate [$block findInst u_array_clock_gate.u_icg]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register clock pins at the end of long leaf wires
# Sign-off's clock slew limit is 60 ps at TT. Top run 37 had 28 register clock pins over it,
# up to 146.7 ps at u_op_queue.next_data[9], all on leaf nets of the op queue's gate copies
# (and one feeder register on a trunk net of the ungated tree) whose wires reach tens of um
# to a few far registers. The tree stage's estimate at SS put every one of those nets over
# 50 ps and no other, so the far registers get a buffer among them here, before the branches
# are balanced, as the ECO does on extracted wires (eco_clock.tcl). At 50 ps (top run 40: 11
# buffers for 45 pins) sign-off still found 10 pins over 60 ps at TT, up to 86.8 ps at
# u_op_queue.buffer_data[449], so the estimate's bar is 40 ps.
source $::env(PROJECT_ROOT)/flow/top/eco_clock.tcl
estimate_parasitics -placement
::eco_clock_sink_slew 40 20 BUFx8_ASAP7_75t_L clkslew

# Gated branches
# The tree builder balances the branches below the top's 43 clock gates, and its own tree of
# the ungated registers (net clk_regs), only coarsely: their registers' mean arrivals spread
# over about 150 ps at SS. Each branch that is early gets delay buffers at its root until it
# is within 15 ps of the latest.
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [$net getName] eq "clk_regs"} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc branch_means {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set gate [gate_of $clock_pin]
    if {$gate eq "" || [$gate getName] eq "u_array_clock_gate.u_icg"} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    dict lappend sums $gate [expr {[$path arrival] * 1e12}]
  }
  set means {}
  dict for {gate arrivals} $sums {
    dict set means $gate [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

proc delay_branch {gate count master} {
  set block [ord::get_db_block]
  lassign [$gate getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set pin [$gate findITerm GCLK]
    if {$pin eq "NULL"} {
      set pin [$gate findITerm Y]
    }
    set output [$pin getNet]
    set name clkdelay_[incr ::clock_delay_count]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

set ::clock_delay_count 0
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
for {set pass 0} {$pass < 3} {incr pass} {
  set means [branch_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  utl::info FLW 951 [format "branch balance %d: %d gated branches from %.1f to %.1f ps, %d delay buffers" \
    $pass [dict size $means] $earliest $latest $::clock_delay_count]
  set added 0
  dict for {branch mean} $means {
    set count [expr {int(($latest - 15 - $mean) / 22.0)}]
    if {$count > 0} {
      delay_branch $branch [expr {min($count, 12)}] $delay_master
      incr added
    }
  }
  if {!$added} {
    break
  }
}

# SRAMs
# Each gets its own buffer at its clock pin, fed from a nearby net of the root tree (buffers
# only, no clock gate) that arrives about 40 ps ahead of the mean register once the buffer
# and its wire (about 60 ps) are added, since the SRAM inputs need 50 ps of hold at every
# corner. Distance and arrival trade at 1 um for 1 ps.
proc root_tree_buffers {root_net} {
  set found {}
  set front [list $root_net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend found $inst
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc rise_arrival {name} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $name] vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set register_sum 0
set register_count 0
foreach pin [sta::all_registers -clock_pins] {
  set cell [sta::get_name [[$pin instance] cell]]
  if {$cell eq "mta_tile" || $cell eq "fakeram7_64x256"} {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path ne "NULL"} {
    set register_sum [expr {$register_sum + [$path arrival] * 1e12}]
    incr register_count
  }
}
set sram_target [expr {$register_sum / max(1, $register_count) - 40}]

set taps {}
foreach buffer [root_tree_buffers $root_net] {
  set arrival [rise_arrival [$buffer getName]/Y]
  if {$arrival ne ""} {
    lappend taps [list [[$buffer findITerm Y] getNet] $arrival {*}[center [$buffer getBBox]]]
  }
}
if {![llength $taps]} {
  utl::error FLW 944 "clock balance: the root tree has no buffers"
}

set sram_buffer [$db findMaster BUFx8_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lassign [center [$clock_pin getBBox]] x y
  set best {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    set score [expr {max(0, abs($arrival + 60 - $sram_target) - 15) * 2 + $distance * 2}]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $net $arrival $distance]
    }
  }

  # own buffer at the clock pin
  set name clksram_[string map {. _ [ _ ] _ \\ ""} [$inst getName]]
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  [$buffer findITerm A] connect [lindex $best 1]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED

  set tap [lindex $best 1]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrival [rise_arrival [$inst getName]/clk]
  utl::info FLW 950 [format "%s clocked from %s: %.1f ps, target %.1f ps, %.0f um away" \
    [$inst getName] [$tap getName] $arrival $sram_target [lindex $best 3]]
}

# Arrivals at SS
# The tiles' registers sit behind their clock pins by the tile's own tree, which its slow view
# gives as the clock tree path. The view's longest path (216 ps in tile run 4) is nearer the
# routed tile's mean register arrival (223 ps) than the mean of its shortest and longest
# (196 ps), so the top's registers are balanced to that.
proc tile_tree_delay {} {
  set text [read [open $::env(TILE_SLOW_LIB)]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;"
    append pattern {\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 945 "clock balance: no $kind in $::env(TILE_SLOW_LIB)"
    }
    lappend values $value
  }
  return [expr {[lindex $values 1] / 1e12}]
}
set tile_tree [tile_tree_delay]

# The array branch routes on its wide M6 and M7 rule (TOP_ARRAY_DRIVERS = rows), whose wire
# the estimate of the tree's wires overstates, so the tiles are measured in a second estimate
# with the branch's own wire RC (TOP_ARRAY_WIRE_RC, resistance and capacitance per um).
proc mean_arrivals {tile_tree} {
  set sums {top 0 tile 0 sram 0}
  set counts {top 0 tile 0 sram 0}
  set passes {{top sram tile}}
  if {$::env(TOP_ARRAY_DRIVERS) eq "rows"} {
    set passes {{top sram} {tile}}
  }
  foreach kinds $passes {
    if {"top" ni $kinds} {
      set_wire_rc -clock -resistance [lindex $::env(TOP_ARRAY_WIRE_RC) 0] \
        -capacitance [lindex $::env(TOP_ARRAY_WIRE_RC) 1]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach pin [sta::all_registers -clock_pins] {
      set cell [sta::get_name [[$pin instance] cell]]
      if {[string match ICG* $cell]} {
        continue
      }
      if {$cell eq "mta_tile"} {
        set kind tile
      } elseif {$cell eq "fakeram7_64x256"} {
        set kind sram
      } else {
        set kind top
      }
      if {$kind ni $kinds} {
        continue
      }
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path eq "NULL"} {
        continue
      }
      set arrival [$path arrival]
      if {$kind eq "tile"} {
        set arrival [expr {$arrival + $tile_tree}]
      }
      dict incr counts $kind
      dict set sums $kind [expr {[dict get $sums $kind] + $arrival}]
    }
    set_wire_rc -clock -resistance [lindex $::env(TOP_CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(TOP_CLOCK_WIRE_RC) 1]
  }
  set means {}
  dict for {kind count} $counts {
    if {!$count} {
      utl::error FLW 946 "clock balance: no $kind clock pin has an arrival"
    }
    dict set means $kind [expr {[dict get $sums $kind] / $count * 1e12}]
  }
  return $means
}

# Array
# The array's clock gate hangs on the root. Whichever side is early then gets one buffer at a
# time at the clock entry: ahead of the gate, or between the root and the rest of the tree.
[$gate findITerm CLK] connect $root_net

# Tiles
# With one driver per tile (TOP_ARRAY_DRIVERS = tile or channel), each tile that is early gets delay
# buffers ahead of its driver until its clock pin is within 10 ps of the latest tile's.
proc tile_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_tile_r\d+_c\d+$} [$inst getName]]} {
      set arrival [rise_arrival [$inst getName]/clk]
      if {$arrival eq ""} {
        utl::error FLW 948 "clock balance: no clock arrival at [$inst getName]/clk"
      }
      dict set arrivals $inst $arrival
    }
  }
  return $arrivals
}

proc tile_driver {tile} {
  set net [[$tile findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 949 "clock balance: no driver of [$tile getName]/clk"
}

if {$::env(TOP_ARRAY_DRIVERS) in {tile channel}} {
  set tile_delay_master [$db findMaster BUFx2_ASAP7_75t_L]
  set ::tile_delay_count 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set arrivals [tile_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    utl::info FLW 952 [format "tile balance %d: tile clock pins from %.1f to %.1f ps, %d delay buffers" \
      $pass $earliest $latest $::tile_delay_count]
    set added 0
    dict for {tile arrival} $arrivals {
      set count [expr {int(($latest - 10 - $arrival) / 15.0)}]
      if {$count <= 0} {
        continue
      }
      set driver [tile_driver $tile]
      lassign [$driver getLocation] x y
      for {set k 0} {$k < min($count, 8)} {incr k} {
        set input [[$driver findITerm A] getNet]
        set name clktiledelay_[incr ::tile_delay_count]
        set buffer [odb::dbInst_create $block $tile_delay_master $name]
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      incr added
    }
    if {!$added} {
      break
    }
  }
}
set gate_net $root_net
set tree_net $root_net
lassign [$gate getLocation] entry_x entry_y
set step 0
while {1} {
  set means [mean_arrivals $tile_tree]
  set offset [expr {[dict get $means tile] - [dict get $means top]}]
  utl::info FLW 947 [format "clock balance %d: top registers %.1f ps, tile registers %.1f ps, SRAMs %.1f ps" \
    $step [dict get $means top] [dict get $means tile] [dict get $means sram]]
  if {abs($offset) < 12 || $step >= 8} {
    break
  }
  incr step
  set name clkbalance_$step
  set inst [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$entry_x - $step * [$buffer_master getWidth]}] $entry_y
  $inst setPlacementStatus PLACED
  if {$offset < 0} {
    [$inst findITerm A] connect $gate_net
    [$gate findITerm CLK] connect $net
    set gate_net $net
  } else {
    foreach load [$tree_net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $gate && [[$load getInst] getName] ne "clkbalance_[expr {$step - 1}]"} {
        $load disconnect
        $load connect $net
      }
    }
    [$inst findITerm A] connect $tree_net
    set tree_net $net
  }
}

# Array branch held in place
# Its buffers stand where the H and the rows want them, and repair must not buffer its nets.
if {$::env(TOP_ARRAY_DRIVERS) eq "rows"} {
  foreach name {clkarray_root clkarray_north clkarray_south clkarray_r0 clkarray_r1 clkarray_r2 clkarray_r3} {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
  set_dont_touch [get_nets [[[$gate findITerm GCLK] getNet] getName]]
}

# Late leaves of the ungated tree fed from the root tree (clock_retap.tcl): within 80 um,
# those more than 30 ps after the registers' mean, with up to three delay buffers each.
source $::env(PROJECT_ROOT)/flow/top/clock_retap.tcl
::clock_retap_late_leaves 30 80 BUFx4_ASAP7_75t_L 3

# Scan chains by clock-tree leaf
source $::env(PROJECT_ROOT)/flow/top/scan_reorder.tcl

# Timing repair against the built tree
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
estimate_parasitics -placement

# Port registers clocked early
# Sign-off holds every register on a port path within 5% of the period (46.85 ps) of their
# mean clock arrival. The release build (top run 34) had control_rst_n's register, which
# gates the ports during a core reset, at 401.6 ps against a mean of 480.9 ps at SS, routed:
# it stands beside the reset synchronizer near the tree's root. Such a register gets delay
# buffers on its own clock pin here, while the tree is still on placement parasitics, to
# within 30 ps of the mean, so that routing has room left.
::eco_port_register_skew clk 30 BUFx2_ASAP7_75t_L 4 clkportskew

# The skew left inside the large branches costs several thousand hold buffers, over the
# resizer's default cap of 20% of the instances.
source $::env(PROJECT_ROOT)/flow/common/repair_cells.tcl

# The gate copies share their gate's enable and test enable, so those nets now reach across
# the strips (run 29: 1.4 ns of slew at u_op_queue.u_buffer_gate.u_icg_20/SE), and the new
# scan order lengthens some shift nets. Placement's repair ran before both.
repair_design -verbose
# Setup only: hold is repaired at global route, on its parasitics. Here the hold pass either
# gave up and rolled back (run 32's tree: 1 buffer kept, setup -0.8 ps after it) or went
# through on placement parasitics (ring trial: 1,959 hold buffers, setup -197 ps after it and
# -470 ps at global route), depending on one endpoint.
repair_timing_helper -setup -max_buffer_percent 45

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# Gated branches balanced again on a trial global route (clock_grt_balance.tcl)
if {$::env(TOP_TREE_GRT_BALANCE)} {
  source $::env(PROJECT_ROOT)/flow/top/clock_grt_balance.tcl
}
