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

# Clock tree trunk on M5 to M7
# The global router took clock nets round obstacles: in top runs 41 and 43, clknet_2_1_0_clk
# (the branch to the result registers and the collector's west gate) was routed 271 um for a
# 91 um span, north and then down the die's west edge round the south-west SRAMs, since the
# west strip beside them is crowded on M2 to M4; clknet_leaf_0_clk (to the write pointers'
# branch) was routed 181 um for 91. The first global route of run 41's tree stage already
# takes both (route guides of 299 and 202 um). Those two hops made the collector's clock
# 130 ps late at FF (hold -55.5 ps there), the result ports' registers late (port skew
# 129.7 ps) and the write pointers late (setup -22.9 ps into a result SRAM). With the
# clock nets held to M5-M7, which the tree was built for (TOP_CLOCK_WIRE_RC is M5's), the
# same first route took them straight (guides of 152 and 107 um); the overflow rose from 65
# to 138, 71 of them on M6, and two op-queue branch nets in the north strip grew by 31 and
# 87 um. The usage of each layer moved by under 1.5%, so the leaf nets into the registers
# kept their layers. M6-M7 kept both detours (overflow 184).
# Empty leaves the clock nets on the stock layers.
if {[info exists ::env(TOP_CLOCK_TRUNK_LAYERS)] && $::env(TOP_CLOCK_TRUNK_LAYERS) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(TOP_CLOCK_TRUNK_LAYERS)
  utl::info FLW 956 "Global route: clock nets held to $::env(TOP_CLOCK_TRUNK_LAYERS)."
}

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

# Antenna repair left out without a diode cell
# The kit has no CORE ANTENNACELL master, so repair_antennas returns at GRT-0246 with nothing
# inserted, but it leaves the global router without routes, and estimate_parasitics
# -global_routing then stops with EST-0005. The call is therefore skipped while the libraries
# hold no such master. check_antennas still runs on the global routes.
if {[info commands stock_repair_antennas] eq ""} {
  rename repair_antennas stock_repair_antennas
  proc repair_antennas {args} {
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL"} {
          return [stock_repair_antennas {*}$args]
        }
      }
    }
    utl::info FLW 954 "No antenna diode cell in the libraries, antenna repair skipped."
    return 0
  }
}

# Legalizing after repair at global route
# Repair buffers long nets where they run, and a buffer dropped over a tile stands more than
# the legalizer's default reach (500 sites, 100 rows) from any row (run 30: wire10065,
# DPL-0036). A failed pass is run again with the reach of the whole array.
if {[info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    if {![catch {stock_detailed_placement {*}$args} message]} {
      return
    }
    if {"-max_displacement" in $args} {
      error $message
    }
    utl::warn FLW 955 "Legalizing failed ($message); again with a reach of 250 um."
    stock_detailed_placement -max_displacement 250 {*}$args
  }
}

# M6 kept for the array clock rows
# Each row net of the array branch runs on M6 along the 2 um beside its tiles' north edges
# (clock_guides.tcl). Above tile row 0 that band also carries the column feeder's wires down
# to the tiles' north pins, and in run 28 their M6 jogs broke row 0's net every 8 um, so that
# it hopped onto M4 for 90 um and its tiles came 30 to 47 ps later than row 1's. The global
# router therefore gets almost no M6 in those bands.
if {$::env(TOP_ARRAY_DRIVERS) eq "rows"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_tile_r\d+_c\d+$} [$inst getName]]} {
      lappend tiles [$inst getBBox]
    }
  }
  set west [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]
  foreach north [lsort -integer -unique [lmap box $tiles {$box yMax}]] {
    set_global_routing_region_adjustment \
      [list [expr {($west - 3 * $dbu) / double($dbu)}] [expr {$north / double($dbu)}] \
        [expr {$east / double($dbu)}] [expr {($north + 2 * $dbu) / double($dbu)}]] \
      -layer M6 -adjustment 0.9
  }
}

# Vertical layers closed in the channel between the tile columns
# The channel between the two tile columns is 4.1 um wide and holds no cells. The global
# router took the ring crossing's held fields (ring endpoint in the south strip, core
# registers in the north strip) up it on M3, 230 um with no room for a repeater: in top run
# 37 the repeaters stood at both ends of the channel, and sign-off found 0.88 to 0.92 ns of
# slew at SS at the far ones (limit 320 ps; M3 has about three times M7's resistance per um).
# The tiles block M1 to M6, so over a tile row the channel's vertical layers named in
# TOP_CHANNEL_CLOSED_LAYERS get no capacity, and vertical wires there take the others, or the
# west strip, where repair can buffer them. The tiles' pins in the channel are on M4 and
# cross it horizontally.
# Top runs 40 and 41 closed both M3 and M5. Every net with a pin in the channel then climbed
# from M4 to M7 through an M6 landing inside the 4 um channel, and detailed route left four
# such landings 0.09 um into a column-1 tile's M6 obstruction (runs 40 and 41, shorts at
# x 158.352 um on scan_chain[8], scan_chain[16] and g_tile_reset[1].copy_q); runs up to 37,
# with the channel open, routed clean. M5 is therefore open again and M3 alone is closed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_r(\d+)_c(\d+)$} [$inst getName]]} {
    lappend tiles [$inst getBBox]
  }
}
set channels 0
foreach west $tiles {
  foreach east $tiles {
    set gap [expr {[$east xMin] - [$west xMax]}]
    if {$gap > 0 && $gap < 10 * $dbu && [$east yMin] == [$west yMin]} {
      foreach layer $::env(TOP_CHANNEL_CLOSED_LAYERS) {
        set_global_routing_region_adjustment \
          [list [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
            [expr {[$east xMin] / double($dbu)}] [expr {[$west yMax] / double($dbu)}]] \
          -layer $layer -adjustment 1.0
      }
      incr channels
    }
  }
}
utl::info FLW 932 "Vertical channel: [join $::env(TOP_CHANNEL_CLOSED_LAYERS) { and }] closed beside $channels tile pairs."

# Delay cells for hold repair (TOP_HOLD_DELAY_CELLS)
# The platform bars every cell named *xp*, and with it the kit's delay cells HB1xp67 to
# HB4xp67, so hold repair strings BUFx2 cells: top run 43 ended with 5,484 of them, 9.30% of
# the top's cell area against a limit under 8%. HB4xp67 (RVT) gives 35.2 ps at FF for
# 0.102 um2 where BUFx2 gives 14.4 ps for 0.073 um2 (the fast library's first table entry),
# 1.75 times the delay for the area. The cells named are released for the hold pass alone
# and barred again after it, so that setup repair and the later stages keep the stock list.
# Empty keeps hold repair on the stock buffers. The wrapper of repair_timing_helper below
# does both.

# Port budgets counted again on global route's parasitics
# The ports' budgets count from the register clock pin nearest the mean clock arrival
# (at_mean_arrival in the project constraints). The tree stage picks that pin on placement
# parasitics, and every later stage kept it in the constraints it writes: in top run 37 the
# flow counted from result_data[192]'s clock pin, while sign-off, on the routed wires, picked
# u_op_queue.next_data[319]'s, and found hold at the issue ports -24.3 ps at SS that the flow
# had repaired to +10 ps. The constraints are therefore read again just ahead of timing
# repair, once the global routes are estimated, so that repair works to the pin and mean that
# these parasitics give. Reading them again replaces each port's delay and its reference pin
# (one input delay per port and edge stays, as a trial on run 37's tree stage showed).
if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    set ::clock_tree_built 1
    array unset ::clock_arrival::chosen
    read_sdc $::env(PROJECT_SDC_FILE)
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock pin
      utl::info FLW 953 "Port budgets of $clock counted from $pin on global route's parasitics."
    }
    if {[info exists ::env(TOP_HOLD_DELAY_CELLS)] && $::env(TOP_HOLD_DELAY_CELLS) ne ""
        && "-setup" ni $args && "-hold" ni $args} {
      # setup first, then hold, as one call without either flag runs them
      stock_repair_timing_helper -setup {*}$args
      set cells [get_lib_cells $::env(TOP_HOLD_DELAY_CELLS)]
      unset_dont_use $cells
      utl::info FLW 957 "Hold repair may use the delay cells $::env(TOP_HOLD_DELAY_CELLS) ([llength $cells] library cells)."
      stock_repair_timing_helper -hold {*}$args
      set_dont_use $cells
      return
    }
    stock_repair_timing_helper {*}$args
  }
}

# Slew margin of global route's repair (percent of the limit), for this stage alone
# Off by default (0). The routed wires of long nets come out slower than global route's
# estimate: after this stage's repair, top run 40's sign-off found 96 pins over the slew
# limit on the routed wires.
if {[info exists ::env(TOP_GRT_SLEW_MARGIN)] && $::env(TOP_GRT_SLEW_MARGIN) > 0} {
  set ::env(SLEW_MARGIN) $::env(TOP_GRT_SLEW_MARGIN)
  utl::info FLW 951 "Global route's repair keeps $::env(SLEW_MARGIN)% of the slew limit in hand."
}
