Top runs 41 and 42: capture margins, route cleanup, sink-slew bar, slew margin at global route
=============================================================================================

The build machine had been replaced, so every build folder was gone. The tile was rebuilt
first (tile run 8, ``make tile-abstract`` at 8 threads, 62 min); ``signoff run
signoff/mta_tile.toml`` on it gives SIGNOFF PASS (28 passed) with tile run 7's figures
(setup +16.77 ps, hold +0.66 ps, cell area 3,150.3 um2, 11.356 mW).

Top run 41 is commit a285f69's flow from synthesis, 8 threads, in a worktree of its own with
tile run 8's views. Top run 42 starts from run 41's tree-stage database (``4_cts.odb``) and
differs only at global route, with ``TOP_GRT_SLEW_MARGIN=30``, 6 threads. What a285f69 adds
over top run 40's flow, each for a cause read in run 40's sign-off (runs/make_signoff_4.rst):

- Flow-only capture margins (``sdc/mta_top.sdc``, after the tree): 30 ps more hold on the
  collector registers that take the tiles' ``rd_out`` pins (run 40: -23.0 ps at FF on 134
  endpoints against +10 ps after repair), 15 ps more hold on the issue entry (-7.8 ps at
  SS), 25 ps more setup on the issue clock gate (-15.9 ps at SS on its enable).
- The tree stage's sink-slew bar from 50 to 40 ps at SS (run 40: 10 register clock pins
  still over 60 ps at TT).
- Detailed route's last violations: the nets that they name lose their wires and are
  routed again on their guides, one round (``flow/top/route_cleanup.tcl``, the route
  stage's ``POST_DETAIL_ROUTE_TCL``, and after each ECO route).
- ``TOP_GRT_SLEW_MARGIN``: a slew margin for global route's repair alone, off by default.

A CI dry run of a285f69 on a clean clone passed (11 passed).

Route cleanup tried on a small design
-------------------------------------

Before the top ran, the cleanup was tried on the platform's stock ``gcd`` design (its own
flow run to global route in a scratch folder, not part of the project): a detailed route
stopped after its first pass (``-droute_end_iter 0``) left 63 violations naming 29 nets;
the cleanup took the wires off 28 of them (the 29th is VSS) and routed again with the full
iteration count, which went 133, 73, 68, then 63 violations and stayed there. So the stage
does what it says, but rerouting only the named nets did not clear those violations; a
second detailed route in one session keeps the iteration count of the first unless it is
given again, which the stage does by passing the route stage's own arguments. Whether it
clears a short like run 40's is for the top's route to show.

Tree stage (run 41)
-------------------

- 25 clock buffers among 105 register clock pins over 40 ps on 18 tree nets (run 40: 11
  among 45 on 9 at 50 ps).
- The clock balance's first pass read top registers 438.7 ps, tile registers 433.0 ps and
  SRAMs 388.8 ps; the retap fed the late leaves of the ungated tree as in run 40.

Nets across the tile array, read on run 41's tree-stage database
----------------------------------------------------------------

Run 40's sign-off named 96 slew pins but the nets behind them were not read. On run 41's
``4_cts.odb`` (the same synthesis and placement flow as run 40) 59 signal nets have pins more
than 150 um apart in y:

- 28 nets, each between a ``BUFx16f`` (one ``BUFx12f``) long-wire buffer at one edge of
  the array and a ``BUFx12f`` at the other (y 28 to 262 um), at x 123.7 to 163.0 um, that
  is over tile column 0's east part, the channel (x 154.3 to 158.4 um) and column 1's west
  edge. Traced through their buffers, they join the
  ring endpoint's logic in the south strip (for example ``u_ring_endpoint.access_write``)
  with the core registers' logic in the north strip (x 119 to 139 um, y 307 to 316 um), and
  ``scan_en`` and the scan entry registers with tiles and logic in the north. Placement's
  repair put their buffers at the two ends, since no cell may stand over a tile.
- 31 nets of placement's repair buffers down the west strip (x 12 to 45 um), among them
  the core registers' ``access_rdata`` to the ring endpoint. One chain ends at
  ``_32815_/A2``, an AO32 in the south strip at (126, 1) um, driven by a ``BUFx2`` at
  (39, 64) um, about 150 um away; run 40's worst slew pin has this cell's name (0.76 ns at
  SS), and the synthesis and placement flow is the same.

So the slew misses stand where the ring endpoint in the south strip and the core registers in
the north-west corner talk across the array, as traced for run 33 (runs/top_ring_crossing.rst),
though the ring pins themselves no longer cross.

Global route
------------

============================================== ======================= =======================
Figure                                         Top run 41              Top run 42
============================================== ======================= =======================
Slew misses found by repair (margin)           90 (none)               241 (30%)
Buffers that repair added for them             148 on 90 nets          404 on 230 nets
Setup after repair (flow SDC, with margins)    -1.39 ps at the issue   -1.39 ps at the issue
                                               gate's enable (+23.6    gate's enable
                                               ps without its margin)
Hold endpoints found before repair             2,748                   2,765
Overflow (M5, M7)                              217 (105, 74)           217 (105, 74)
============================================== ======================= =======================

Run 40's global route had overflow 150 (M7 97) and 1,768 hold endpoints.

The hold pass is where the 30 ps collector margin shows. Its worst endpoint was
``u_collector.west_q[7]`` at -101.0 ps (margin included) through the first 2,340 of its
3,620 iterations. Its table's buffer column read 2,280 at iteration 2,340 and 320 at
2,860, and its closing line counts 632; the routed top's cell mix (below) counts 5,740 hold
buffers, so the log's counts are per part and the buffers stayed. The pass then closed the collector's registers
one after another and ended at hold +10.0 ps (run 40: 2,280 buffers on 1,768 endpoints).
It took 8,592 s (run 40: 3,357 s), and the global-route stage 2 h 37 min. On
the tree-stage database with placement parasitics, ``west_q[7]`` read -19.9 ps at FF with
the margin (-0.6 ps at SS), and its setup slack is about 640 ps; so global route's estimate
put this class about 80 ps further from its hold than placement's did, on the same tree.

Run 42 was stopped in its hold pass (1 h 45 min in, TNS -8.9 ns), once it was clear that its
detailed route could not end before this session's results were due; its figures above are
all that it gave.

Detailed route of run 41
------------------------

To end within the session, run 41's flow was stopped as its detailed route began and the
route stage started again on the same ``5_1_grt.odb`` with 14 threads in place of 8 (the
machine was otherwise idle). Detailed routing results depend on the thread count, so this
route is not the one that ``make signoff`` at 8 threads would give.

The route at 14 threads took 24 min for its first pass (11,756 violations) and ended its 64
passes at 3 violations, 50 min after it began, all M6 shorts of 0.09 um against the west
edge (x 158.352 um) of a column-1 tile:

================================ ==================== ====================================
Net                              Tile                 Where (um)
================================ ==================== ====================================
``scan_chain[8]``                ``u_tile_r2_c1``     (158.35-158.44, 125.38)
``scan_chain[16]``               ``u_tile_r1_c1``     (158.35-158.44, 176.06)
``g_tile_reset[1].copy_q``       ``u_tile_r0_c1``     (158.35-158.44, 235.46)
================================ ==================== ====================================

Run 40's one short was the same kind (``scan_chain[16]`` against ``u_tile_r1_c1``). Each of
these nets has a pin on a column-1 tile's west edge, on M4 in the channel between the tile
columns; ``scan_chain[16]`` runs from ``u_tile_r1_c1/scan_out[0]`` at y 193.3 um down the
channel to ``u_tile_r2_c1/scan_in[0]`` at y 135.8 um. Since run 40, global route closes M3
and M5 in that channel over the tile rows, so such a net climbs to M7 to run vertically in a
channel 4.03 um wide, and its M6 pieces there are what touch the tile's M6 blockage. Runs 37
and earlier, without the closure, routed clean. The closure is therefore the likely cause;
it was not yet taken back in a run.

The route cleanup (one round) then took the wires off those 3 nets and ran the detailed
router again: 2,051 s, its first pass at 16 violations, and it ended at 6, two M6 shorts of
the same kind on each of the same three nets (at y 125.38 and 126.46, 176.06 and 176.64,
235.46 and 237.70 um). So routing the named nets again on their own guides does not clear
these shorts; the stage stays in the flow, where it costs about 35 min when violations are
left, and its result here is recorded as a failed fix.

Sign-off and own checks on run 41
---------------------------------

``signoff run signoff/mta_top.toml --only routing,slack,electrical,clocks`` with ``--out``
(not recorded; SIGNOFF PARTIAL, all four groups open against run 40's pending rows), and
the own checks, on run 41's final database:

.. image:: top_r41_final.png

=============================================== ======================= =======================
Figure                                          Top run 40              Top run 41
=============================================== ======================= =======================
Routing                                         1 M6 short              3 M6 shorts (above)
Setup at SS (func)                              -15.9 ps, 6 endpoints   -21.5 ps, 5 endpoints
                                                (``issue_valid`` into   (``u_decode.throttle_open``
                                                the issue gate)         into a feeder row gate's
                                                                        enable)
Hold at SS; at FF                               -7.8 ps, 8; -23.0 ps,   -18.3 ps, 2; -23.1 ps,
                                                134 (collector)         125 (``issue_col_data[2]``
                                                                        into the issue entry worst;
                                                                        the result queue's and ring
                                                                        endpoint's registers; no
                                                                        collector register among
                                                                        the 10 that the report
                                                                        lists)
Port skew at SS (clk)                           39.7 ps, pass           102.1 ps, 128 of 823 over
                                                                        (``result_data[20]``)
Clock slew at TT                                86.8 ps, 10 pins        62.1 ps, 7 pins
Slew pins over 320 ps at SS                     96 (0.76 ns)            50 (0.74 ns at
                                                                        ``place7444/A``)
Hold buffers (check-cell-mix)                   5.11%                   9.72%, 5,740 (fails)
Skew, insertion (check-clock-tree)              143.1, 534.7 ps         187.7, 584.6 ps
Neighbouring tiles                              42.0 ps                 41.6 ps
check-array-branch                              2 problems              5 problems
Flat hold at FF (check-flat-timing)             -26.7 ps                -37.8 ps
=============================================== ======================= =======================

What the run shows:

- The issue gate's setup margin moved that path off the worst list; the worst setup path is
  now another clock gate's enable (a feeder row gate, from decode's throttle).
- No collector register is among the 10 worst FF hold endpoints that sign-off's report
  lists (run 40's worst class); the collector margin took hold buffers over
  the 8% limit and global route's hold repair to 2 h 23 min; it is taken out of the flow
  again (commit after a285f69).
- The issue entry's 15 ps did not clear its hold (-18.3 ps at SS).
- Slew pins fell from 96 to 50 and clock slew pins from 10 to 7, but port skew now fails
  (128 port registers over, led by the result port's registers) and the own clock-tree
  skew rose to 187.7 ps. Which of a285f69's changes moved the port registers (the 25 sink-slew
  buffers of the 40 ps bar, or the hold buffers) was not traced.
- Run 41 is not adopted. The route cleanup stays in the flow switched off
  (``ROUTE_CLEANUP_ROUNDS=0``); the issue entry and issue gate margins and the 40 ps bar
  stay, unrun together without the collector margin. ``flat_timing_slow`` was started after
  these figures were read; its result is not part of this record.
