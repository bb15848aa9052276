Top run 37: ring endpoint in the south strip, held-field bound of the crossings
=================================================================================

Commit 74baff2's flow (``make top-grt`` then the route and finish stages, 8 threads, in a
worktree with its own build folder and tile run 6's views), from synthesis. What it changes
against the release build (top run 34, commit e7fca3e), each for a cause read in an earlier
record:

- The ring endpoint's 103 registers are pre-placed in the south strip from the array's west
  edge (``TOP_RING_REGISTERS = west``, ``flow/top/ring_registers.tcl``), where the
  specification's floorplan puts the endpoint. Left free, 95 of them sat in the north strip
  and every ring net crossed the tile array unbuffered (runs/top_ring_crossing.rst).
- The crossing's held fields have 1.5 core periods (``sdc/mta_top_held.sdc``), whose premises
  ``make check-crossing-held`` asserts in every bench test. With one period, trial 3 of
  runs/top_ring_crossing.rst missed by 314.8 ps at global route on these paths. The flow
  reads the bound again after its scan swap (``flow/top/floorplan_post.tcl``), since the
  swap replaces the registers it names and the next stage could not read the SDC otherwise.
- The tree stage's repair is limited to setup; hold is left to global route, as runs 32 to 34
  had it in effect once that pass rolled back.
- Early port registers get delay on their clock pin at the tree stage (none was found: the
  tree stage estimates ``control_rst_n``'s register at 465.4 ps against a mean of 446.2 ps,
  where run 34's routed tree had it 79.4 ps early).
- 25 ps more setup and hold uncertainty on the SRAMs' clock pins in the flow once the tree
  is built, since runs 33 and 34 missed on the SRAMs' write data at sign-off by 12 to 21 ps
  after the flow had repaired them.

Global route
------------

=============================================== ======================= =======================
Figure (global route)                           Top run 34 (release)    Top run 37
=============================================== ======================= =======================
Ring endpoint registers north / south of array  95 / 8                  0 / 103
Nets with pins both south and north of array    89                      28
Overflow (M3, M7)                               612 (390, 13)           72 (10, 31)
Setup before global route's repair              -255.9 ps, 343 ends     -384.5 ps, 540 ends
Setup after it                                  -97.5 ps                -20.7 ps, 6 ends
Hold endpoints found, buffers inserted          867, 170                1,396, 272
Hold after repair                               +10.0 ps                +10.0 ps
Slew misses found by repair                     136                     122
=============================================== ======================= =======================

The 28 nets still across the array are repeater chains of the crossing's held fields
(``u_ring_endpoint.access_wdata``) and of other south-to-north paths that take the channel
between the tile columns rather than the west strip, each with a repeater at both ends. The
hold repair took 2,527 s, since for most of it the scan entry registers stood at -116 ps:
they are clocked at 652 ps on the tree stage's estimate, at the end of a 170 um tree wire
that reaches them alone at the south strip's east end, against 446 ps for the mean, and
their ``scan_in`` inputs have a minimum delay of 0 from that mean. In run 34 the same leaf
read 622 ps at the tree stage and was not among global route's worst.

Detailed route and finish
-------------------------

The detailed route took 58 min (four optimization passes, 0 violations, 18.4 GB peak; run
34: 11 passes), beside an ECO trial's route. Finish and GDS as the flow gives them.

.. image:: top_r37_final.png

Sign-off
--------

``signoff run signoff/mta_top.toml`` on the result, in the worktree at commit 74baff2 (not
recorded, and without the locked limits beside it, so ``lock`` is not applicable): SIGNOFF
FAIL, 25 passed; failed: record (the figures differ from those recorded for run 34); open:
slack, clocks, electrical. DRC, LVS, routing, IR, power, crossings, equivalence, the gate
simulation and mutants pass.

=============================== ================================== ==================================
Sign-off item (SS unless named) Top run 34 (release)               Top run 37
=============================== ================================== ==================================
Setup, func                     -21.4 ps, 29 endpoints (result     -1.1 ps, 2 endpoints (the same
                                queue write pointer into an SRAM)  kind of path)
Hold, func                      +11.9 ps; FF -12.7 ps, 101         -24.3 ps, 87 endpoints; FF -20.9
                                endpoints (op queue into the       ps, 286 endpoints (issue ports
                                SRAMs' write data)                 into the issue register)
Slew pins over 320 ps           232 (TT 144, FF 150), worst        82 (TT 40, FF 52), worst 0.92 ns
                                0.88 ns                            at ``wire7465/A``
Clock slew at TT                346 ps, 121 pins (ring endpoint)   146.7 ps, 28 pins
                                                                   (``u_op_queue.next_data[9]``)
Port skew                       79.4 ps (``control_rst_n``,        138.5 ps (``scan_entry_q[0]``,
                                early)                             late, 12 of 823 over)
Port registers' mean arrival    480.9 ps                           444.3 ps
IR drop                         2.15%                              2.28%
Power (TT, workload)            181.8 mW                           180.5 mW
Cell area                       4,194.6 um2                        4,060.9 um2
Wire length                     511.9 mm                           512.3 mm
=============================== ================================== ==================================

Own checks (``make`` targets on the same results):

=============================== ================================== ==================================
Check                           Top run 34                         Top run 37
=============================== ================================== ==================================
Scan                            pass, 19,750 + 8                   pass, 19,750 + 8
Scan-in reach                   pass                               pass
Hold buffers, SLVT              5.98%, 0.05%                       3.74%, 0.11%
Channels, utilization           pass, 52.6%                        pass, 52.2%
Array branch                    5 problems                         2 problems (``array_clk`` 86% and
                                                                   ``clkarray_north_out`` 88% on M7)
Flat timing SS                  setup -21.4, hold -8.4 ps          setup -1.1, hold -47.2 ps
Flat timing FF                  hold -15.8 ps                      hold -35.5 ps
Clock skew, insertion           214.4 ps, 640.0 ps                 257.0 ps, 619.6 ps
Neighbouring tiles              24.1 ps                            38.6 ps (row 0 against row 1)
=============================== ================================== ==================================

What it shows
-------------

- The ring endpoint in the south strip takes the ring nets off the array: slew misses fall
  from 232 to 82 pins and clock slew from 346 ps (121 pins) to 146.7 ps (28 pins), overflow
  from 612 to 72, and the crossing's held fields meet their 1.5-period bound. Setup is
  within 1.1 ps.
- The 82 slew pins are the inputs of the far repeaters of the 28 chains that still cross
  the array, most of them the held fields (``u_ring_endpoint.access_wdata`` and the rest)
  on their way to the core registers in the north-west corner: global route took them up the
  channel between the tile columns rather than the west strip. Their repeaters stand at the
  two ends because no cell may stand over the tiles.
- Hold at the issue ports and port skew got worse. The mean clock arrival of the port
  registers fell from 480.9 to 444.3 ps while the issue registers stayed near 463 ps, so the
  issue ports' minimum delay of 0 from that mean leaves them 20 to 25 ps short once routed;
  global route's repair had them at +10 ps because it counted from a stale reference pin
  (see the ECO trial below). The scan entry registers sit alone at the south strip's east end, under the scan pins, on a
  leaf fed by a 170 um tree wire, and come 138.5 ps after the mean.
- The top's tree spreads its own registers from 362.7 to 619.6 ps (257.0 ps), with the
  same C-shaped tree over the three strips as before (runs/top_clock_window.rst); the tile
  rows drift too (row 0 23 to 39 ps after row 1). The tree is the next cause to fix for the
  port skew and both own clock checks.

ECO trial 4 on run 37's route
-----------------------------

``flow/top/eco.tcl`` at commit 8a39272 (the array branch routed again) as the fill stage's
hook on this run's ``5_2_route.odb``, one round with the clock steps off, six threads, in a
worktree of its own; then fill, finish, GDS and ``signoff run --only
routing,slack,electrical,clocks`` (not recorded). The ECO added 842 cells, moved 454 by
legalizing, gave new wires to the changed nets and the 8 branch nets, and its detailed route
took 76 min and ended with 1 violation: an M6 spacing marker between ``net10034`` and tile
``u_tile_r3_c0``'s edge at (46.285, 55.696) um, which sign-off's routing check also finds.

=============================== ================================== ==================================
Sign-off item                   Run 37                             Run 37 with the ECO
=============================== ================================== ==================================
Setup (SS)                      -1.1 ps, 2 endpoints               passes
Hold (SS; FF)                   -24.3 ps, 87; -20.9 ps, 286        -21.7 ps, 100; -17.4 ps, 152
                                endpoints                          endpoints (issue ports)
Slew pins (SS)                  82, worst 0.92 ns                  36, worst 0.97 ns
Port skew, clock slew (TT)      138.5 ps; 146.7 ps                 140.2 ps; 140.6 ps
Routing                         pass                               fail, 1 M6 spacing marker at a
                                                                   tile's edge
=============================== ================================== ==================================

The ECO's own estimate after its route read hold +11.2 ps at SS and -2.8 ps at FF, where
sign-off reads -21.7 and -17.4 ps on the issue ports. The cause, read from the constraints
that each stage writes: the ports' budgets count from a reference pin that ``at_mean_arrival``
picks as the register nearest the mean arrival when the constraints are read. The flow reads
them last at the tree stage, on placement parasitics, and every later stage keeps that pin
(``result_data[192]/CLK`` in ``5_1_grt.sdc`` and ``6_final.sdc``), while sign-off, reading
them on the routed parasitics, picks ``u_op_queue.next_data[319]/CLK``. Global route's repair
and the ECO therefore fix the issue ports against a reference that is no longer the mean.
The next step is to read the constraints again at global route, once its parasitics are
estimated and before repair, and in the ECO after its extraction; not made in this run.
