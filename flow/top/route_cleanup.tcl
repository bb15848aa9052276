# Last detailed-route violations routed again (POST_DETAIL_ROUTE_TCL, and the ECO's rounds)
#
# The detailed router can end its passes with a few violations left: top run 40 kept one M6
# short between scan_chain[16] and tile u_tile_r1_c1's edge at the channel, and ECO trial 4
# on run 37 one M6 spacing marker at a tile's edge, both found again by sign-off's routing
# check. Each round here reads the router's report, takes the wires off every net that a
# violation names, and runs the detailed router again on the same guides, so that those nets
# are laid anew with every other wire kept, as the stock stage does after antenna repair.
# The rounds stop when the report is clean or after the given count; what is left is warned
# of, and sign-off's routing check judges the result. Off by default (ROUTE_CLEANUP_ROUNDS
# 0): in top run 41 one round took 2,051 s and turned 3 M6 shorts at the channel into 6 on
# the same nets.

# Nets named by the violations of a detailed-route report (the router's -output_drc)
proc ::route_violation_nets {report} {
  set nets {}
  set markers 0
  if {![file exists $report]} {
    utl::error FLW 960 "Route cleanup: no report $report"
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[string match "net:*" $source]} {
          dict set nets [string range $source 4 end] 1
        }
      }
    }
  }
  close $file
  return [list $markers [dict keys $nets]]
}

proc ::route_cleanup {report route_args rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [::route_violation_nets $report] markers names
    if {$markers == 0} {
      utl::info FLW 961 "Route cleanup: $report holds no violation"
      return 0
    }
    set cleared 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::warn FLW 962 "Route cleanup: net $name of the report is not in the design"
        continue
      }
      if {[$net isSpecial]} {
        continue
      }
      if {![llength [$net getGuides]]} {
        utl::warn FLW 963 "Route cleanup: $name has no route guides and keeps its wires"
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::info FLW 964 "Route cleanup round $round: $markers violations name [llength $names] nets; $cleared lose their wires"
    if {$cleared == 0} {
      utl::warn FLW 965 "Route cleanup: no net of the $markers violations could be routed again"
      return $markers
    }
    set start [clock seconds]
    detailed_route -output_drc $report {*}$route_args
    lassign [::route_violation_nets $report] markers names
    utl::info FLW 966 "Route cleanup round $round: detailed route took [expr {[clock seconds] - $start}] s, $markers violations left"
    if {$markers == 0} {
      return 0
    }
  }
  utl::warn FLW 967 "Route cleanup: $markers violations remain after $rounds rounds, see $report"
  return $markers
}

# As the route stage's hook: the stage's own arguments, less its report and maze file
if {[info exists ::all_args] && $::env(ROUTE_CLEANUP_ROUNDS) > 0} {
  set cleanup_args {}
  set skip 0
  foreach argument $::all_args {
    if {$skip} {
      set skip 0
    } elseif {$argument in {-output_drc -output_maze}} {
      set skip 1
    } else {
      lappend cleanup_args $argument
    }
  }
  ::route_cleanup $::env(REPORTS_DIR)/5_route_drc.rpt $cleanup_args $::env(ROUTE_CLEANUP_ROUNDS)
}
