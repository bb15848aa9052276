Timing ECO on top run 33's route
================================

``flow/top/eco.tcl`` (``TOP_ECO=1``) run as the fill stage's hook on top run 33's routed
database (``5_2_route.odb``), then fill, final report, GDS, ``signoff run`` with ``--out``
(not recorded) and the own checks on the result. Six threads. Two trials; neither is on
by default.

Trial 1: the committed defaults (commit e7fca3e)
------------------------------------------------

Two rounds with every clock step on. The hook reads the flow's SDC, which still timed the
tiles' ``scan_in`` pins at the core period, so its ``before`` read setup -158.8 ps at SS (the
scan entry paths that sign-off's func mode no longer times). Round 1's clock steps took 87
delay cells off 109 gated branches and moved 3 port registers, and the round added 1,845
cells, moved 1,418 and took the wires off 3,754 nets. The detailed router stood at 4,980
violations at 60% of its first pass after 22 minutes, at 17.4 GB. It was stopped there, to
keep the machine's memory for the release build's route.

Trial 2: one round, clock steps off (commit b8b5975)
----------------------------------------------------

``ECO_ROUNDS=1``, ``ECO_PORT_SKEW_PS``, ``ECO_CLOCK_SLEW_PS``, ``ECO_EARLY_PS`` and
``ECO_BRANCH_TOLERANCE_PS`` at 1000 (so that no clock step acts), and the route stage's SDC
with the tiles' ``scan_in`` pins at the shift period for setup, as ``sdc/mta_top.sdc`` now
gives the flow. Its first attempt stopped in legalizing (``DPL-0036`` on ``wire10904``, a
repair buffer over a tile); ``eco.tcl`` now legalizes once more with the array's reach when
that happens (commit b8b5975), and the second attempt ran through:

=========================================== =================== ===================
Figure (flow's estimate on extracted wires)  Before the ECO      After its route
=========================================== =================== ===================
Setup at SS, worst                          -12.9 ps (22 ends)  +1.0 ps
Hold at FF, worst                           -11.6 ps (98 ends)  +6.5 ps
Slew / capacitance misses                   143 / 0             158 / 7
Cells added, moved by legalizing            (none)              660 (570 hold
                                                                buffers), 410
Nets rerouted                               (none)              1,188
Detailed route                              (none)              91 min, 0 violations
=========================================== =================== ===================

Sign-off on the result (``--out``, not recorded) gives SIGNOFF FAIL (24 passed; failed:
routing, slack, record; open: clocks, electrical):

============== ================================================================================
Group          Result
============== ================================================================================
slack          every setup and hold item passes in both modes at SS, TT and FF (setup
               +1.0 ps, hold +6.5 ps at their worst); the group
               fails only because the pending row ``mta_top:slack`` no longer covers a miss
clocks         port skew 79.7 ps at SS (``control_rst_n``, no clock step acted), clock slew
               380 ps at TT at ``u_ring_endpoint.ring_out[12]``, 121 pins over
electrical     158 pins over the slew limit at SS, worst 2.30 ns at ``wire7167/A`` (run 33: 143,
               0.87 ns); 7 over capacitance, worst 101.3 fF at ``wire10888/Y`` against 92.16 fF
routing        5 M6 spacing markers between the array clock row net ``clkarray_r0_out`` and
               nets that the ECO rerouted (``net10882``, ``net10939``, ``net10951``, ...) at x
               155.6 to 156.8 um, y 259.2 to 259.9 um, although the ECO's router reported 0
ir, lvs,       pass: IR drop 2.15% (run 33: 2.15%), power 181.9 mW (181.8 mW), DRC on
power, drc     173 of the die's 864 windows; cell area 4,240.2 um2 (4,191.4 um2)
============== ================================================================================

Own checks: hold buffers 6.82% of cell area (pass; run 33: 5.91%); flat timing at SS setup
+1.0 ps, hold -2.1 ps; at FF hold -2.8 ps (run 33: -11.6 ps); clock skew 211.7 ps, insertion
637.4 ps, neighbouring tiles 52.6 ps (the ECO does not touch the tree with its clock steps
off).

What it shows
-------------

- On a repaired route the ECO clears sign-off's setup and hold, where run 24 (on an
  unrepaired route) made them worse. The one-round form with the flow's scan constraint is
  the one to keep.
- It worsens the slew misses: the worst nets are the ring nets that cross the array
  (``runs/top_ring_crossing.rst``), which the ECO cannot buffer either, and it adds 7 long
  new nets over the capacitance limit.
- Its rerouted nets come too close to the array clock row's wires on M6, which carry a
  non-default rule that the ECO's detailed route does not see as the route stage did.

It therefore stays off by default (``TOP_ECO = 0``) until the routing markers and the new
capacitance misses are fixed at their cause. Not looked into: why the router reported no
violation where sign-off finds five.

Trial 3: the array branch's wires routed again (commit 8a39272)
---------------------------------------------------------------

Why the router reported nothing, as far as was read (the router's code was not traced): it
counts the array branch's routed wires, read back from the database, at default width. The GDS of trial 2 has ``clkarray_r0_out`` on M6 as a 0.160 um wire
from x = 155.068 to 156.860 um at y = 259.200 to 259.360 um, and ``net10882``'s new M6 wire
at y = 259.136 to 259.168 um beside it, 0.032 um away. The layer's spacing table asks 0.072
um beside any wire wider than 0.032 um, and the rule ``clock_array`` asks the same. The
detailed router's own ``check_drc`` over that window of trial 2's result lists no spacing
marker there, which fits a wide wire seen as a default one. In the route stage it drew those
wires itself and kept others away.

``eco.tcl`` now takes the wires off every net with a non-default rule (the eight array branch
nets) after the incremental global route, so that the detailed router routes them again from
their guides (the route stage's, held on M6 and M7) with the rule's width known. Same run as
trial 2 otherwise (one round, clock steps off, six threads, from run 33's ``5_2_route.odb``);
sign-off ran with ``--only routing,slack,electrical``:

=========================================== =================== ===================
Figure                                      Trial 2             Trial 3
=========================================== =================== ===================
Nets given new wires                        1,188               1,188 and the 8
                                                                branch nets
Detailed route                              91 min, 0           65 min, 0
                                            violations          violations
Sign-off routing                            fail, 5 M6 spacing  pass
                                            markers
Setup / hold at their worst (sign-off)      +1.0 / +6.5 ps      +1.3 / +6.8 ps
Slew / capacitance pins at SS               158 / 7             158 / 7
=========================================== =================== ===================

The slack group fails only on its stale pending row (nothing fails under it). The routing
markers are gone; the slew and capacitance misses stay, as in trial 2: the ring nets that
cross the array on run 33 and seven long new nets that the ECO's repair made. So the ECO
stays off by default until the capacitance misses are fixed; its use on top run 37's route is
recorded in runs/top_r37.rst.
