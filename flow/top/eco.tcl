# Timing ECO on the routed top, sourced ahead of filler placement (PRE_FILLCELL_TCL)
#
# The route stage leaves the misses that placement and global-route parasitics did not show:
# run 20 at SS had setup -137 ps, hold -37 ps and 143 slew misses on the extracted wires.
# This stage extracts the routed wires, fixes the clock tree and repairs on them, legalizes
# only what it added or resized, and routes again only the nets whose pins changed or moved.
# The global router runs in its incremental mode from the guides that the route stage left
# in the database, so that the detailed router keeps every other wire. Two ways failed:
# a full global route ahead of the detailed router (the router laid a second route over the
# kept wires, about 530,000 violations at 20% of its first pass on a copy of run 15), and
# taking every wire off and routing anew (top run 24: the estimate after repair was setup
# +8.1 ps and hold +10 ps, the new route setup -167.6 ps and hold -73.9/-122.0 ps at SS/FF).

# The route stage clears the flow's slack margins from the environment, so config.mk hands
# them over under names of their own.
foreach name {ECO_SETUP_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN ECO_PORT_SKEW_PS ECO_CLOCK_SLEW_PS \
  ECO_ROUNDS ECO_NEIGHBOUR_UM ECO_BRANCH_TOLERANCE_PS ECO_EARLY_PS ROUTE_CLEANUP_ROUNDS TILE_SLOW_LIB RCX_RULES CORNERS FASTROUTE_TCL PROJECT_SDC_FILE} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 970 "ECO: $name is not set"
  }
}

set_propagated_clock [all_clocks]

# Extraction in a session of its own
# extract_parasitics changes the database's wires (it drops the detailed router's patches),
# and the detailed router of this stage then stood at about 500,000 violations at 20% of its
# first pass (top run 25); without it, a trial on run 20 stood at 9. So the database is
# written, another openroad loads it as the flow does and extracts it, and this session
# reads the SPEF, once for each corner (the kit has one set of rules; read once without
# -corner, the fast corner's hold came out a few ps off).
proc ::eco_extract {tag} {
  set db $::env(RESULTS_DIR)/5_3_eco_$tag.odb
  set spef $::env(OBJECTS_DIR)/5_3_eco_$tag.spef
  set script $::env(OBJECTS_DIR)/5_3_eco_extract.tcl
  write_db $db
  set file [open $script w]
  puts $file [list source $::env(SCRIPTS_DIR)/load.tcl]
  puts $file [list load_design [file tail $db] 5_1_grt.sdc]
  puts $file [list define_process_corner -ext_model_index 0 X]
  puts $file [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $file [list write_spef $spef]
  close $file
  file delete -force $spef
  exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) $script \
    > $::env(LOG_DIR)/5_3_eco_extract_$tag.log 2>@1
  if {![file exists $spef]} {
    utl::error FLW 994 "ECO: extraction wrote no $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $db
  # Port budgets counted again on the extracted wires, as at global route
  # (global_route_pre.tcl): the route stage's constraints keep the reference pin that global
  # route picked, and sign-off picks it again on its own extraction.
  set ::clock_tree_built 1
  array unset ::clock_arrival::chosen
  read_sdc $::env(PROJECT_SDC_FILE)
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    utl::info FLW 993 "ECO: port budgets of $clock counted from $pin on the extracted wires."
  }
}

proc ::eco_report {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 971 [format "ECO %s, %s: setup worst %.1f ps, TNS %.1f ps; hold worst %.1f ps, TNS %.1f ps" \
      $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  utl::info FLW 972 [format "ECO %s: %d setup and %d hold endpoints fail, %d slew and %d capacitance violations" \
    $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc ::eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# The pins of each signal net
proc ::eco_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [$iterm getId]
    }
    foreach bterm [$net getBTerms] {
      lappend terms b[$bterm getId]
    }
    dict set nets [$net getName] [lsort $terms]
  }
  return $nets
}

::eco_extract before
::eco_report before

set cells_before [::eco_cells]
set nets_before [::eco_nets]

# The route stage's guides stay in the database; the incremental mode starts from them.
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/common/repair_cells.tcl
source $::env(PROJECT_ROOT)/flow/top/eco_clock.tcl
source $::env(PROJECT_ROOT)/flow/top/route_cleanup.tcl

# Rounds of repair and route
# Repair sees extracted wires only on the nets that existed when the round began, and counts
# the nets it makes with no wire at all, which left run 26 at setup -445 ps after an estimate
# of +8 ps. Each round therefore repairs, legalizes and routes what changed, and the next one
# repairs again on the newly extracted wires.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set round_cells [::eco_cells]
  set round_nets [::eco_nets]
  set repair_start [clock seconds]
  global_route -start_incremental -allow_congestion

  # Clock fixes ahead of repair, so that repair sees the new clock arrivals
  if {$round == 1} {
    ::eco_gate_enable_setup $::env(ECO_SETUP_SLACK_MARGIN)
    if {$::env(TOP_ARRAY_DRIVERS) ne "rows"} {
      ::eco_tile_rebalance 10
    }
    if {$::env(TOP_ARRAY_DRIVERS) eq "rows"} {
      ::eco_branch_rebalance $::env(ECO_BRANCH_TOLERANCE_PS) 25 BUFx4_ASAP7_75t_L
      ::eco_early_registers $::env(ECO_EARLY_PS) BUFx2_ASAP7_75t_L 3
    }
    ::eco_port_register_skew clk $::env(ECO_PORT_SKEW_PS) BUFx2_ASAP7_75t_L 4
    ::eco_clock_sink_slew $::env(ECO_CLOCK_SLEW_PS) 20 BUFx8_ASAP7_75t_L
    ::eco_report "round 1 after the clock fixes, new nets without wire"
  }

  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) \
    -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) -verbose
  # Slew and capacitance once more, on the nets that hold repair made or lengthened
  repair_design -verbose
  utl::info FLW 974 "ECO round $round: repair took [expr {[clock seconds] - $repair_start}] s"
  ::eco_report "round $round after repair, new nets without wire"

  # Legalize what repair added or resized. Cells more than ECO_NEIGHBOUR_UM from every such
  # cell stay locked where they were routed; nearer ones may move by up to that much, so that
  # a new buffer lands beside its nets instead of at the nearest free site beyond a locked row.
  set cells_repaired [::eco_cells]
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $round_cells $name] || [lindex [dict get $round_cells $name] 0] ne [lindex [dict get $cells_repaired $name] 0]} {
      lappend placed [$inst getLocation]
    }
  }
  set reach [expr {$::env(ECO_NEIGHBOUR_UM) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set grid {}
  foreach point $placed {
    dict lappend grid [expr {[lindex $point 0] / $reach}],[expr {[lindex $point 1] / $reach}] $point
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $round_cells $name] || [dict get $round_cells $name] ne [dict get $cells_repaired $name]
        || [$inst getPlacementStatus] ne "PLACED" || [$inst isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$x / $reach + $dx}],[expr {$y / $reach + $dy}]
        if {[dict exists $grid $key]} {
          foreach point [dict get $grid $key] {
            if {abs([lindex $point 0] - $x) <= $reach && abs([lindex $point 1] - $y) <= $reach} {
              set near 1
              break
            }
          }
        }
        if {$near} {
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {!$near} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Repair can drop a buffer over a tile, beyond any row within that reach (ECO trial on top
  # run 33: wire10904, DPL-0036). Legalizing is then run again with the reach of the whole
  # array; the locked cells still stay where they were routed.
  if {[catch {detailed_placement -max_displacement $::env(ECO_NEIGHBOUR_UM)} message]} {
    utl::warn FLW 995 "ECO round $round: legalizing failed ($message); again with a reach of 250 um"
    detailed_placement -max_displacement 250
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set cells_after [::eco_cells]
  set nets_after [::eco_nets]
  set added 0
  set resized 0
  set moved 0
  set changed {}
  dict for {name cell} $cells_after {
    if {![dict exists $round_cells $name]} {
      incr added
    } elseif {[lindex [dict get $round_cells $name] 0] ne [lindex $cell 0]} {
      incr resized
    } elseif {[dict get $round_cells $name] ne $cell} {
      incr moved
    } else {
      continue
    }
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  set removed 0
  dict for {name cell} $round_cells {
    if {![dict exists $cells_after $name]} {
      incr removed
    }
  }
  dict for {name terms} $nets_after {
    if {![dict exists $round_nets $name] || [dict get $round_nets $name] ne $terms} {
      dict set changed $name 1
    }
  }
  utl::info FLW 975 "ECO round $round: $added cells added, $removed removed, $resized resized, $moved moved by legalizing"

  # Route again only what changed
  set cleared 0
  foreach name [dict keys $changed] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 976 "ECO round $round: [dict size $changed] nets changed, $cleared of them lose their wires"
  global_route -end_incremental -allow_congestion
  set unguided 0
  foreach name [dict keys $changed] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && ![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$unguided} {
    utl::error FLW 980 "ECO: $unguided changed nets have no route guides"
  }

  # Nets with a non-default rule (the array clock branch) are routed again from their guides.
  # The detailed router reads their routed wires back at default width, so it kept only the
  # default spacing from them: on run 33's ECO, five new M6 wires stood 0.032 um from
  # clkarray_r0_out's 0.16 um wire, against the 0.072 um that the layer's spacing table and
  # the rule give it (sign-off's routing check; the router's own check_drc on the result saw
  # none). Routed by the router itself, as in the route stage, their width is known again.
  set ndr_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      if {![llength [$net getGuides]]} {
        utl::error FLW 991 "ECO: [$net getName] has a non-default rule and no route guides"
      }
      odb::dbWire_destroy [$net getWire]
      incr ndr_nets
    }
  }
  utl::info FLW 992 "ECO round $round: $ndr_nets nets with a non-default rule lose their wires"

  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append route_args " -verbose 1 -drc_report_iter_step 5"
  set drc_report $::env(REPORTS_DIR)/5_3_eco_drc_$round.rpt
  set route_start [clock seconds]
  detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco_maze.log {*}$route_args
  if {![design_is_routed]} {
    utl::error FLW 977 "ECO: the design has unrouted nets after detailed route"
  }
  set markers 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $report
  }
  utl::info FLW 978 "ECO round $round: detailed route took [expr {[clock seconds] - $route_start}] s, $markers violations left"
  if {$markers} {
    utl::warn FLW 979 "ECO round $round: $markers detailed-route violations remain, see $drc_report"
    # The nets that they name are routed again (flow/top/route_cleanup.tcl); ECO trial 4 on
    # run 37 ended its route with one M6 spacing marker at a tile's edge.
    if {$::env(ROUTE_CLEANUP_ROUNDS) > 0} {
      ::route_cleanup $drc_report $route_args $::env(ROUTE_CLEANUP_ROUNDS)
    }
  }

  ::eco_extract round$round
  ::eco_report "round $round after route"
}


