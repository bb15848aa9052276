Top runs 43 and 44: the channel's M5 open again, and the gated branches balanced on a trial global route
========================================================================================================

Both runs start from top run 41's tree-stage database (``4_cts.odb``, commit a285f69's
flow, with tile run 8's views), in worktrees of their own. Up to the tree stage, main's flow
at commit ccf14bf differs from a285f69 only in constraints that the tree stage does not use
(its timing repair is setup only, and the removed collector margin is a hold margin), so
run 41's tree stands for main's. One thing had to be undone by hand: the tree stage writes
the constraints in force at its end into ``4_cts.sdc``, which the route stage loads, and
run 41's copy carried 384 ``set_clock_uncertainty -hold 38`` lines for the collector's
``slice_data`` and ``west_q`` registers (8 ps plus the 30 ps margin). Reading the project
constraints again ahead of repair does not remove per-pin uncertainty, so both runs use a
copy of that file without those 384 lines, which is what main's tree stage would write. The
first start of both runs, 20 minutes in, was stopped when this was found.

- Top run 43: the route stage of commit ccf14bf, where global route closes only M3, not M3
  and M5, in the channel between the tile columns (``TOP_CHANNEL_CLOSED_LAYERS``), 8
  threads. This is main's flow with its defaults.
- Top run 44: run 43's route stage after the tree's gated branches were balanced again on a
  trial global route (``flow/top/clock_grt_balance.tcl``, run on run 41's tree as the tree
  stage's end would run it with ``TOP_TREE_GRT_BALANCE=1``), 6 threads.

Why: run 41's sign-off traced
-----------------------------

Port skew (102.1 ps, 128 of 823 port registers over, ``result_data[20]`` at 545.4 ps
against a mean of 443.4 ps at SS). Read on run 41's routed database and SPEF with the
flow's own scripts (``report_checks -format full_clock_expanded`` at SS), the result
registers' clock runs ``clkbuf_2_1_0_clk`` (43.3, 76.4 um) -> ``clkbuf_leaf_30_clk`` (67.8,
9.5 um) -> ``u_result_gate.u_icg`` -> three ``clkdelay`` buffers -> the result clock tree,
580.6 ps at the register. The hop into ``clkbuf_leaf_30_clk`` alone takes 178.5 ps: its
net, ``clknet_2_1_0_clk``, has 92 um between its pins but 261 um of wire (M4 109, M5 150,
48.2 fF). The routed DEF shows it going north to y 102.6 um, west to the die's edge at
x 1.7 um, down past the south-west SRAMs and east along the die's south edge. Its global
route guide already takes that way, so the detour is global route's, and the tree stage's
branch balance, on placement parasitics, could not see it. The issue gate's branch came
out the same way 45 ps late (``issue_entry[258]`` at 488.7 ps), which is where the issue
ports' hold (-18.3 ps at SS, -49.2 ps on that register with the flow's margins) comes from.
Over all of run 41's routed registers of ``clk``, the tiles' registers (pin arrival plus
the tile tree's 215.8 ps) average 420.0 ps and the top's 5,208 registers 472.9 ps.

Slew pins (50 at SS). Of the 50 pins, 16 are the far ends of the ring crossing's long-wire
nets over the array (``BUFx12f``/``BUFx16f`` or ``BUFx24`` pairs at x 125 to 158 um, y 28 to
263 um, about 200 to 233 um of M7 each, 0.33 to 0.59 ns). Most of the rest are two-pin nets in the
south-west corner, between the south-west SRAMs, the array and the south strip, routed two
to four times their pin span: ``net7201`` 253 um for a 108 um span, ``net7489`` (into
``place6666``) 344 um for 140 um, ``net6062`` (into ``wire7762``) 256 um for 67 um. Global
route's congestion picture of run 41 shows the column between the west SRAMs and the array
and the west half of the south strip congested, and the east half of the south strip
nearly empty. These were read, not changed, in runs 43 and 44.

Shorts. Runs 40 and 41 ended detailed route with M6 shorts at a column-1 tile's west edge
on nets with pins in the channel; with M3 and M5 closed there, every such net climbs from
its M4 pin to M7 through an M6 landing in the 4 um channel (runs/top_r41_r42.rst).

Balancing the gated branches on global route's parasitics: three places tried
-----------------------------------------------------------------------------

The routed-database ECO's clock fixes (``flow/top/eco_clock.tcl``: delay buffers moved ahead
of clock gates whose enable misses setup, late gated branches losing delay buffers against
the tiles' register mean, early ones gaining them) were run on global route's parasitics:

1. Inside the route stage, ahead of its timing repair, with the database edited directly:
   the stage's ``repair_timing`` then stopped at once with ``EST-0104 inconsistent
   parasitics state`` (and earlier, with the ECO's buffer insertion for early registers
   after the edits, the same error inside ``insert_buffer``). Two of run 44's starts
   ended so, 14 and 16 min in.
2. Inside the route stage through the resizer (``remove_buffers`` and ``insert_buffer``), in a
   trial on run 41's tree: the gate-enable step went through, and the branch step's
   ``remove_buffers`` crashed the global router (signal 11 in
   ``grt::GlobalRouter::removeNet``).
3. At the tree stage's end (commit e221127): global route runs once with the route stage's
   layer adjustments, the fixes edit the database on its parasitics, and the route is
   dropped; the route stage routes the changed tree anew and its timing repair sees a
   consistent database. This is what run 44 runs.

The target is the tiles' register mean as the tree stage's balance estimates it (placement
parasitics with the array branch's own wire RC), because global route takes the array
branch at default width: on run 41's tree that estimate gives 433.0 ps, the trial global
route 491.7 ps, and run 41's routed tiles 420.0 ps. On run 41's tree, step 3 moved 12 delay
buffers ahead of 8 clock gates (the issue gate's copies from -31.1 to -14.3 ps of enable
slack up to +6.5 to +30.3 ps, with the flow's 25 ps margin counted) and took 140 delay
buffers out of 126 late branches; no branch was early.

Global route
------------

Figures from the route stage's log (run 41's from its record, runs/top_r41_r42.rst). Setup
and hold are the repair tables' closing lines on global route's parasitics, with the flow's
constraints and margins.

============================================== ==================== ==================== ====================
Figure                                         Top run 41           Top run 43           Top run 44
============================================== ==================== ==================== ====================
Channel layers closed                          M3, M5               M3                   M3
Overflow after the first route (M5, M7)        217 (105, 74)        65 (7, 32)           67 (9, 38)        
Slew misses found by repair, buffers           90, 148              106, 173             95, 156
Setup endpoints found; after repair            488; -1.4 ps         265; -5.6 ps         469; +0.8 ps
                                               (issue gate enable)  (a result SRAM's
                                                                    ``wd_in[144]``)
Hold endpoints found; after repair             2,748; +10.0 ps      2,523; -6.9 ps       2,785; -84.0 ps
                                               (30 ps collector     (collector
                                               margin)              ``west_q[8]``,       (``u_op_queue.
                                                                    RSZ-0064)            next_data[105]``'s
                                                                                         scan input,
                                                                                         RSZ-0064)
Hold repair time                               8,592 s              7,545 s              8,187 s
============================================== ==================== ==================== ====================

Reopening M5 in the channel took the first route's overflow from 217 to 65. The hold pass
took 7,545 s even without the collector margin and ended short of its 10 ps margin on the
collector's registers, the class that run 40's sign-off found at -23.0 ps at FF.

A fresh global route of run 43's ``5_1_grt.odb`` (the route stage's layer adjustments, one
thread, analysis only) put ``result_data[20]``'s clock at 486.0 ps against a port register
mean of 474.0 ps (no port register over 46.85 ps), and the same on run 41's put it at
496.8 ps; yet the stage's own route guide of run 43 takes ``clknet_2_1_0_clk`` round the
south-west SRAMs again (guide box x 0.6 to 67.8 um, y 1.7 to 103.2 um), and its routed net
is 271 um long. The conclusion first drawn here, that the detour comes from the stage's
incremental rounds and not from a first route, was wrong: a later trial (the stage's first
``global_route`` alone on run 41's ``4_cts.odb``, main's layer adjustments, four threads,
analysis only) gave ``clknet_2_1_0_clk`` route guides of 299 um and ``clknet_leaf_0_clk``
of 202 um (the longer sides of the guide boxes on routing layers, summed), so the first route takes both detours, and a fresh route of the repaired
database did not. With the clock nets held to M5-M7 the same first route gave 152 and
107 um. Top run 45 is the route stage with that setting, recorded on its own.

Detailed route and sign-off of run 43
-------------------------------------

The detailed route (8 threads) took 54 min 25 s, peak 19.1 GB: 11,860 violations after its
first pass, 1,407, 814, 27, then 1 for several passes, and 0 at its end. The short class of
runs 40 and 41 is gone with M5 open in the channel. (The run's ``make finish`` target then
began to rebuild every stage, because the worktree's sources were newer than the copied
tree-stage files; it was stopped at its route stage, with run 43's ``5_1_grt.odb`` to
``5_route.odb`` untouched, and the final stage was run on its own with ``do-finish``. Only
the route stage's log file was overwritten; its figures above come from the run's full
console log.)

``signoff run signoff/mta_top.toml --only routing,slack,electrical,clocks`` with ``--out``
(not recorded) and the own checks on run 43's final database:

.. image:: top_r43_final.png

=============================================== ======================= =======================
Figure                                          Top run 41              Top run 43
=============================================== ======================= =======================
Routing                                         3 M6 shorts             0 violations; sign-off
                                                                        asks that the pending
                                                                        routing row be removed
Setup at SS (func)                              -21.5 ps, 5 endpoints   -22.9 ps, 33 endpoints
                                                                        (``u_result_queue.
                                                                        write_pointer[0]`` into a
                                                                        result SRAM's
                                                                        ``wd_in[20]``)
Hold at SS; TT; FF                              -18.3 ps, 2; -21.6 ps,  +5.7 ps; -27.0 ps, 30;
                                                2; -23.1 ps, 125        -55.5 ps, 203 (tile
                                                                        ``u_tile_r3_c0/rd_out[7]``
                                                                        into ``u_collector.
                                                                        west_q[7]``)
Port skew at SS (clk)                           102.1 ps, 128 of 823    129.7 ps, 128 of 823
                                                                        (``result_data[129]`` at
                                                                        570.8 ps, mean 441.1 ps)
Clock slew at TT                                62.1 ps, 7 pins         71.9 ps, 8 pins
                                                                        (``u_op_queue.
                                                                        buffer_data[450]``)
Slew pins over 320 ps at SS                     50 (0.74 ns)            53 (0.86 ns at
                                                                        ``wire7526/A``)
Hold buffers (check-cell-mix)                   9.72%, 5,740            9.30%, 5,484 (fails)
Skew, insertion (check-clock-tree)              187.7, 584.6 ps         211.1, 609.8 ps (both
                                                                        fail)
Neighbouring tiles                              41.6 ps                 42.2 ps
check-array-branch                              5 problems              4 problems
Flat timing at FF (check-flat-timing)           hold -37.8 ps           setup +165.3 ps, hold
                                                                        -52.3 ps (TNS -3,284.8 ps)
=============================================== ======================= =======================

What run 43 shows:

- Opening M5 in the channel again cleared the M6 shorts and took the first route's
  overflow from 217 to 65. This is main's default from commit ccf14bf on.
- Without the 30 ps flow margin the collector's hold class is back, worse than in run 40
  (-55.5 ps at FF on 203 endpoints, against -23.0 ps on 134), and hold buffers still
  stand at 9.30%: the margin was not what took them over 8%. Counted on run 43's
  ``6_final.odb`` by the cell that drives each chain of hold buffers (a script of its own
  in the flow's ``run`` target, not committed), of the 5,484: 921 start at the issue ports
  (``issue_row_data`` 562, ``issue_col_data`` 287, ``issue_op`` 72) and 429 more at their
  input buffers, 477 at the issue entry's own registers (its scan hops: 474 end at an
  ``issue_entry`` scan input), 473 at ``u_op_queue.buffer_data``, 457 at tile
  ``u_tile_r3_c0`` (into the collector's ``west_q``), 398 at ``u_result_queue.next_data``,
  262 at ``u_result_queue.buffer_data``, and 1,490 at other logic cells. The issue entry's
  15 ps flow margin and its scan order are thus the largest single share.
- Of the 53 slew pins, 23 are at the far ends of nets that cross the tile array from the
  south strip to the north strip (read from run 43's routed DEF); most of the rest are long
  or detoured nets in the west strip and the south-west corner, as in run 41.
- Port skew and the tree's skew and insertion got worse; the result branch's detour is
  the same as run 41's. The top's registers come out later than the tiles' (run 41,
  routed: 472.9 against 420.0 ps), which is what run 44's rebalance is for.

Run 44 at global route
----------------------

Run 44's trial-route balance (above) raised the issue gate copies' enable slack and took
140 delay buffers out of the late gated branches. At the route stage's first estimate it
then found 469 setup endpoints (run 43: 265) and 2,785 hold endpoints (2,523). Its setup
pass ended at +0.8 ps with every endpoint met (run 43: -5.6 ps). Its hold pass took 8,187 s
and stopped short (RSZ-0064) at -84.0 ps, TNS -0.86 ns, on ``u_op_queue.next_data[105]``'s
scan input, a shift hop that stood at -118.9 ps for most of the pass; run 43 ended at
-6.9 ps. The route stage took 2 h 32 min. Its detailed route was stopped as it began,
since it could not end within this session, so run 44 is judged at global route only and
its clock arrivals on routed wires are not known. Against run 43 it trades a met setup for
a hold miss that repair cannot fix, so it is not adopted and the balance stays off by
default. Why the earlier branches leave that scan hop unrepairable was not read.
