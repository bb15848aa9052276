# Clock nets at default width

# With overflow left at the SRAM pin edges, the global router drops the non-default rule of
# one net in a congested region and starts its rounds again, once for each such net (run 11
# lost the rule on four tile column nets that way before it was stopped). The clock nets,
# the tree builder's and the array branch, therefore route at default width.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 952 "Cleared the non-default rule of $cleared nets."

# Overflow allowed in the incremental rounds too
# The stock stage passes its arguments only to the first global_route; the incremental calls
# after repair would stop on the same overflow (GRT-0116).
if {[info commands stock_global_route] eq ""} {
  rename global_route stock_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    stock_global_route {*}$args
  }
}

# Global-route parasitics after an incremental round
# Once an incremental round ends with overflow, estimate_parasitics -global_routing stops with
# EST-0005 as if nothing were routed. The design is then routed again in full, so that repair
# and the stage's report see global-route parasitics, not placement ones.
if {[info commands stock_estimate_parasitics] eq ""} {
  rename estimate_parasitics stock_estimate_parasitics
  proc estimate_parasitics {args} {
    if {![catch {stock_estimate_parasitics {*}$args} message]} {
      return
    }
    if {"-global_routing" ni $args} {
      error $message
    }
    utl::warn FLW 953 "Global-route parasitics unavailable ($message); routing again in full."
    stock_global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    stock_estimate_parasitics {*}$args
  }
}

