Top runs 45 and 46: the clock tree's nets held to M5-M7 at global route, and delay cells for hold repair
======================================================================================================

- Top run 45: the top of ``make signoff`` on main's build folder at commit 7a66e35 (its
  record is ``make signoff`` number 5), 8 threads. Its tree stage came out bit for bit the
  same as run 41's (``4_cts.odb`` and ``4_cts.sdc`` compared with ``cmp``), so runs 43,
  45 and 46 differ only from global route on.
- Top run 46: run 45's route stage with delay cells for hold repair (commit d907087, on a
  branch of its own), started from run 41's tree stage in a worktree, 8 threads.

Why: the clock detours of runs 41 and 43
----------------------------------------

Run 43's three worst sign-off classes all sat behind two nets of the top's tree that the
global router took round the south-west SRAMs (read on run 43's routed DEF, routed wire
against the half perimeter of the pins):

=============================== ======== ========== ==================================================
Net                             Span     Routed     What it clocks
=============================== ======== ========== ==================================================
``clknet_2_1_0_clk``            91.4 um  271.3 um   ``clkbuf_leaf_30_clk``: the result gate (result
                                                    port registers) and the collector's west gate
``clknet_leaf_0_clk``           90.6 um  181.1 um   ``clkretap_5``: the result queue's write pointers;
                                                    the op queue's head gate, three feeder gates
=============================== ======== ========== ==================================================

No other clock net had more than 55 um over its span. On run 43's FF hold path the stage into and
through ``clkbuf_leaf_30_clk`` takes 160.4 ps, so the collector's west registers are
clocked at 399.0 ps against 104.1 ps at the tile pin, and the tile's ``rd_out[7]`` (274.9 ps,
357.1 ps after seven hold buffers) misses hold by 55.5 ps. The same hop makes the result port registers late
(port skew 129.7 ps). On the SS setup path into a result SRAM's ``wd_in[20]``, the stage
into and through ``clkretap_5`` takes 104.4 ps, and the write pointer launches 193 ps after the SRAM's
clock.

The route guide of ``clknet_2_1_0_clk`` runs north to y 102.6 um, west to the die's edge,
down past both result SRAMs and east along the die's south edge. Trials of the stage's
first ``global_route`` alone on run 41's ``4_cts.odb`` (the flow's ``run`` target, four
threads, analysis only; lengths are the longer sides of the guide boxes on routing layers,
summed, which overstate a route a little):

=============================== ============ ============ ============ ============
Clock nets' layers              Stock (M4+)  M4-M7        M5-M7        M6-M7
=============================== ============ ============ ============ ============
``clknet_2_1_0_clk``            299 um       299 um       152 um       300 um
``clknet_leaf_0_clk``           202 um       202 um       107 um       203 um
Overflow after the first route  65           65           138 (M6 76)  184 (M7 91)
=============================== ============ ============ ============ ============

M4-M7 routes exactly as the stock setting. M5-M7 takes both nets straight; two op-queue
branch nets in the north strip grow by 31 and 87 um instead. The usage of each layer moves
by under 1.5%, so the leaf nets into the registers are not held there (a further trial that
marked the leaf nets as signal nets for the route gave the same figures to the unit: the
global router counts 1,346 clock nets either way). The tree was built for M5's wire
(``TOP_CLOCK_WIRE_RC``). An earlier reading in run 43's record, that the detour came from
the stage's incremental rounds, was wrong and is corrected there.

Fix (commit 7a66e35): ``set_routing_layers -clock M5-M7`` ahead of the stage's first
route (``TOP_CLOCK_TRUNK_LAYERS``, default M5-M7, ``flow/top/global_route_pre.tcl``).

Why: the hold buffers
---------------------

Run 43 ended with 5,484 hold buffers, all BUFx2, 9.30% of the top's cell area against a
limit under 8%. The platform's list of cells not to use bars every cell named ``*xp*``, and
with it the kit's delay cells ``HB1xp67`` to ``HB4xp67``. In the fast RVT library's first
table entry, ``HB4xp67`` gives 35.2 ps for 0.102 um2 and ``BUFx2`` 14.4 ps for 0.073 um2.
Two trials of hold repair alone on the M5-M7 first route of run 41's tree (the flow's
``run`` target, ``-max_iterations 40``, analysis only; parasitics from the saved first route, and how the estimate treats the new
nets was not read) gave:

============================== ========================= =========================
Trial                          Stock buffers             HB cells released
============================== ========================= =========================
Endpoints found                2,732, -71.4 ps           2,732, -71.4 ps
Cells inserted                 4,138 BUFx2, 301.7 um2    2,550 HB4xp67 and 199 BUFx2,
                                                         274.8 um2
Left                           -32.2 ps, TNS -3,420 ps   -3.1 ps, TNS -4.6 ps
============================== ========================= =========================

Fix (commit d907087, merged off by default after run 46): the route stage's wrapper of
``repair_timing_helper`` runs setup repair, releases ``HB*xp67_ASAP7_75t_R``
(``TOP_HOLD_DELAY_CELLS``), runs hold repair and bars them again.

Global route
------------

Figures from each route stage's log. Setup and hold are the repair tables' closing lines
on global route's parasitics, with the flow's constraints and margins; hold cells are
counted on each ``5_1_grt.odb`` (instances named ``hold`` and a number).

============================================== ==================== ==================== ====================
Figure                                         Top run 43           Top run 45           Top run 46
============================================== ==================== ==================== ====================
Clock nets' layers; hold repair cells          stock; BUFx2         M5-M7; BUFx2         M5-M7; HB and BUFx2
Overflow after the first route                 65                   138 (M6 76, M7 36)   138
Slew misses found by repair, buffers           106, 173             112, 180             112, 180
Setup endpoints found; after repair            265; -5.6 ps         301; -2.5 ps (issue  same as run 45
                                                                    gate enable)
Hold endpoints found; after repair             2,523; -6.9 ps       2,245; -0.3 ps       2,245; +4.6 ps
                                                                    (``issue_entry[290]``
                                                                    scan input)
Hold cells at the stage's end                  not counted          4,075 (298.2 um2,    2,307: 2,112 HB4xp67,
                                                                    7.09% of cell area)  195 BUFx2 (229.8 um2,
                                                                                         5.55%)
Timing repair time                             7,545 s (hold)       5,538 s (both)       46 s setup, 2,906 s
                                                                                         hold
Stage time                                     not read             1 h 46 min           1 h 3 min
============================================== ==================== ==================== ====================

In run 46's final route guides, ``clknet_2_1_0_clk`` and ``clknet_leaf_0_clk`` are 152 and
107 um, against 282 and 107 um in run 41's (the leaf net's detour came and went between
runs); ``clknet_1_1__leaf_u_op_queue.next_clk_4`` fell from 292 to 197 um and
``clknet_2_3__leaf_u_op_queue.buffer_clk_15`` rose from 61 to 147 um.

Run 46's log: a copy of run 45 was first started in the same worktree and stopped once
main's tree stage was found identical, but its OpenROAD process outlived the stop by
23 minutes and wrote its lines into the same stage log until it was killed, in its hold
pass; it wrote no database. Run 46's lines up to its hold pass are the same as run 45's.
A hard link made to keep the log's rename working instead stopped the stage's make after
``5_1_grt.odb`` had been written (``mv`` refused to move a file onto itself), and detailed
route was started from there with the do-targets.

Detailed route and sign-off
---------------------------

Detailed route at 8 threads: run 45 49 min 3 s (peak 18.8 GB), run 46 47 min 30 s
(18.4 GB), both to 0 violations, the two side by side. Run 45's figures are ``make
signoff``'s (full sign-off and every own check, record number 5 of ``make signoff``); run
46's are ``signoff run signoff/mta_top.toml --only routing,slack,electrical,clocks`` with
its own ``--out`` (not recorded) and the own checks on its final database.

.. image:: top_r45_final.png

=============================================== ======================= ======================= =======================
Figure                                          Top run 43              Top run 45              Top run 46
=============================================== ======================= ======================= =======================
Routing                                         0 violations            passes                  0 violations
Setup at SS (func)                              -22.9 ps, 33            -14.6 ps, 6 (write      -27.3 ps, 57
                                                                        pointer into a result   (``u_op_queue.
                                                                        SRAM's ``wd_in[44]``)   fetch_bank`` into
                                                                                                ``next_data[454]``)
Hold at SS; TT; FF                              +5.7; -27.0, 30;        -4.9, 2; -10.0, 7;      +1.2; -7.3, 6;
                                                -55.5 ps, 203           -14.3 ps, 108 (issue    -14.4 ps, 55 (tile
                                                (collector)             ports into the issue    ``rd_out`` into the
                                                                        entry)                  collector)
Port skew at SS (clk)                           129.7 ps (fails)        43.9 ps (passes)        45.8 ps (passes)
Clock slew at TT                                71.9 ps, 8 pins         86.0 ps, 8 pins         85.6 ps, 8 pins
Slew pins over 320 ps at SS                     53                      56 (1.18 ns at          60 (1.16 ns at
                                                                        ``wire7523/A``)         ``wire7523/A``)
Hold buffers (check-cell-mix)                   9.30% (fails)           7.09% (passes)          5.55% (passes)
Skew, insertion (check-clock-tree)              211.1, 609.8 ps         122.5, 516.3 ps         123.4, 517.3 ps
Neighbouring tiles                              42.2 ps                 41.4 ps                 39.7 ps
check-array-branch                              4 problems              3 problems              4 problems
Flat timing at SS: setup; hold                  -40.9; -5.0 ps          -14.6; -19.3 ps         -27.3; -1.9 ps
Flat timing at FF: hold                         -52.3 ps                -21.4 ps                -11.0 ps
=============================================== ======================= ======================= =======================

What the two runs show:

- Holding the tree's nets to M5-M7 removed the two detours and with them run 43's three
  worst classes: port skew passes (43.9 ps against 46.85 ps), the collector's FF hold
  class falls from -55.5 ps on 203 endpoints to nothing in run 45, insertion delay comes
  inside its 595 ps limit (516.3 ps) and skew falls from 211.1 to 122.5 ps. The hold
  buffers fall to 7.09%, under the 8% limit, and global route's timing repair takes
  5,538 s instead of about 7,600 s. This is main's default from commit 7a66e35 on.
- What is left in run 45: 6 setup endpoints at a result SRAM's write data (-14.6 ps, the
  SRAM's typical-only view), hold at the issue ports at FF (-14.3 ps on 108 endpoints,
  the issue entry's class), 56 slew pins (the array-crossing and south-west nets as
  before), clock slew at 8 op-queue register pins (86.0 ps at TT), skew 122.5 ps, and
  the neighbouring tiles at 41.4 ps.
- The delay cells (run 46) cut hold cells from 4,075 to 2,307 and hold repair from
  5,538 s to 2,952 s, and hold buffers to 5.55%, but setup at SS lost 12.7 ps and
  widened to 57 endpoints on the op queue's next registers, and the collector's class
  came back at FF (-14.4 ps on 55). Whether the delay cells sit on those setup paths was
  not read. The option stays in the flow, off by default.
