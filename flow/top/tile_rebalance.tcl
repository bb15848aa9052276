# Tile clock pins balanced again on global-route parasitics

# The tree stage balances the tiles on placement parasitics, and the channel nets then route
# with other RC (run 17: pins within 24 ps on placement parasitics, 396 to 516 ps on global
# route's). Each tile's arrival without its delay cells is measured on global route's
# parasitics, and each tile's chain ahead of its driver is built again to the latest one.
set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set ::tile_delay_cells 0

proc rise_arrival {name} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $name] vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 960 "tile rebalance: no clock arrival at $name"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc tile_driver {tile} {
  foreach iterm [[[$tile findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 961 "tile rebalance: no driver of [$tile getName]/clk"
}

# Delay cells ahead of a tile's driver, nearest the driver first
proc delay_chain {driver} {
  set chain {}
  set input [$driver findITerm A]
  while {1} {
    set source ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![string match clktiledelay_* [$source getName]]} {
      return $chain
    }
    lappend chain $source
    set input [$source findITerm A]
  }
}

# Arrivals without the delay cells
# The cells stand at the driver, so taking them out changes nothing but their own delay.
proc bare_arrivals {} {
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  set arrivals {}
  set cell_delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_tile_r\d+_c\d+$} [$inst getName]]} {
      continue
    }
    set arrival [rise_arrival [$inst getName]/clk]
    set driver [tile_driver $inst]
    set chain [delay_chain $driver]
    if {[llength $chain]} {
      set chain_delay [expr {[rise_arrival [$driver getName]/A] - [rise_arrival [[lindex $chain end] getName]/A]}]
      set arrival [expr {$arrival - $chain_delay}]
      lappend cell_delays [expr {$chain_delay / [llength $chain]}]
    }
    dict set arrivals $inst [list $arrival [llength $chain]]
  }
  set cell_delay 18.0
  if {[llength $cell_delays]} {
    set cell_delay [expr {[tcl::mathop::+ {*}$cell_delays] / [llength $cell_delays]}]
  }
  return [list $arrivals $cell_delay]
}

# New delay chains
# The first cell of a chain sees the driver's input slew, so the chains are set again from
# what they give until the pins are within 20 ps, four passes at most.
for {set pass 0} {$pass < 4} {incr pass} {
  lassign [bare_arrivals] arrivals cell_delay
  set pins {}
  dict for {tile value} $arrivals {
    lappend pins [rise_arrival [$tile getName]/clk]
  }
  set bare [lmap value [dict values $arrivals] {lindex $value 0}]
  utl::info FLW 962 [format "tile rebalance %d: tile clock pins from %.1f to %.1f ps, bare from %.1f to %.1f ps, %.1f ps a delay cell" \
    $pass [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
    [tcl::mathfunc::min {*}$bare] [tcl::mathfunc::max {*}$bare] $cell_delay]
  if {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins] <= 20} {
    break
  }
  set latest [tcl::mathfunc::max {*}$bare]

  set changed 0
  global_route -start_incremental
  dict for {tile value} $arrivals {
    lassign $value arrival count
    set pin [rise_arrival [$tile getName]/clk]
    set wanted [expr {max(0, min(16, $count + int(round(($latest - $pin) / $cell_delay))))}]
    if {$wanted == $count} {
      continue
    }
    incr changed
    set driver [tile_driver $tile]
    set input [$driver findITerm A]
    foreach cell [delay_chain $driver] {
      set net [[$cell findITerm Y] getNet]
      set upstream [[$cell findITerm A] getNet]
      $input disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      $input connect $upstream
    }
    lassign [$driver getLocation] x y
    for {set k 0} {$k < $wanted} {incr k} {
      set name clktiledelay_g[incr ::tile_delay_cells]
      set buffer [odb::dbInst_create $block $delay_master $name]
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm Y] connect $net
      $input disconnect
      $input connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  utl::info FLW 963 "tile rebalance $pass: $changed delay chains set again"
}
dict for {tile value} $arrivals {
  utl::info FLW 964 [format "tile rebalance: %s %.1f ps, %d delay cells" [$tile getName] \
    [rise_arrival [$tile getName]/clk] [lindex $value 1]]
}
