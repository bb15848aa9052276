Top scan chains ordered by clock-tree leaf
==========================================

The top stitches its own chains 8 and 9 (``clk``) and 10 (``ring_clk``) after global
placement, before any clock tree exists. Once the tree is built, two neighbouring flops of
a chain often hang on different leaf nets, and their shift hop then needs hold buffers.
``flow/top/scan_reorder.tcl`` stitches the three chains again after the tree is built, so
that each chain takes the flops of one leaf net together and steps between leaves where the
clock allows it. The tree stage runs it before timing repair from top run 29 on. Everything below was run on a copy of top
run 20's ``4_cts.odb`` in ``build/scan_dev``, except where a table names ``6_final.odb``.

Hold buffers on the shift hops of run 20
----------------------------------------

A buffer counts as shift only when every load that it reaches through other buffers is an
SI pin. Run 20 repaired hold only in the tree stage, so ``4_cts.odb`` and ``6_final.odb``
give the same counts. Areas are shares of the top's 4,331.8 um2 of standard cells:

======================================== ======== ============== =========
Hold buffers (``hold*``), by what they    Cells    Area (um2)     Share
reach
======================================== ======== ============== =========
SI pins only                             515      37.5           0.87%
SI pins and other pins                   366      26.7           0.62%
Other pins only                          6,043    440.5          10.17%
All                                      6,924    504.7          11.65%
======================================== ======== ============== =========

Another 40 buffers from placement repair (39 ``wire*``, one ``load_slew*``) reach only SI
pins. The shift hops therefore hold about an eighth of the hold buffer area. Even with none
left, run 20 would stand between 10.2% and 10.8% against the limit under 8%.

Every hold buffer on the chains lies on a hop between two leaves or on a port hop. Clock
arrivals below are the early ones at FF on placement parasitics of ``4_cts.odb``:

=========================================== ====== ====================== ============
Hops of chains 8 to 10                      Hops   Hops with hold buffers Hold buffers
=========================================== ====== ====================== ============
Both flops on one leaf                      3,284  0                      0
Capture clock later than launch clock       992    417                    644
Capture clock not later                     1,023  194                    224
Port hops                                   6      not counted            13
=========================================== ====== ====================== ============

Arrival alone does not explain the buffers on the third row. Hold on a hop between two
leaves also carries the derates on the clock paths that the two flops do not share, and
reconvergence pessimism removal gives back only the shared part. We call the capture's late
arrival less the launch's early arrival, less the shared pessimism, the hop's hold skew.
837 hops have more than 8 ps of it, and they carry 811 of the 868 hold buffers between flops.
Even two leaves of one buffer differ by about 20 ps, most of it the derates on the leaf
buffer and its wire, while no hop within a leaf came out under +9 ps of hold.

The new order
-------------

The script traces each chain from its ports through any buffers, so the chains keep their
flops, ports and clock. The flops of one clock are grouped by leaf net, and the leaves are
split into bands along the ports' edge as the stitch did, each band as long as its chain.
A leaf is cut only where two bands meet (one leaf of ``clk`` here). The chain starts at
the flop nearest its input port and ends at the flop nearest its output port, which is never
a synchronizer's first stage (``*_sync.stage*``). Between the two end leaves, the leaves are
ordered by nearest neighbour, segment reversals and single moves. The cost of a step is its
distance plus 2 um for every ps of hold skew over 5 ps. The flops of each leaf run from the
last flop towards the next leaf. SI pins are then wired again, and the buffers that repair
had put on the old hops go once they drive nothing (552 in run 20's ``4_cts.odb``). Chains
have no lockup latches, since each keeps one clock.

The script took 93 to 102 s in a two-thread session. On run 20's ``4_cts.odb`` it gave the
same figures whether the hop buffers were left in place or taken out first::

   [INFO FLW-0907] Chain scan_in[8] to scan_out[8]: 2599 flops on 357 leaves of clk (stitched with 2599).
   [INFO FLW-0907] Chain scan_in[9] to scan_out[9]: 2599 flops on 307 leaves of clk (stitched with 2599).
   [INFO FLW-0907] Chain scan_in[10] to scan_out[10]: 104 flops on 8 leaves of ring_clk (stitched with 104).
   [INFO FLW-0908] Removed 552 buffers from the old scan hops.

Before and after
----------------

Hold of every hop between flops of chains 8 to 10 at FF, on placement parasitics, with
``sdc/mta_top_shift.sdc``. That SDC holds ``scan_en`` at 1, and OpenSTA then passes no
clock edge through the clock gates, whose SE it drives, so 4,850 of the chains' flops had
no clock. We lifted that case analysis after reading the SDC. SI pins are reached only by
the shift hops either way. The middle column is run 20's order with its hop buffers
taken out, which is what the script sees in the flow, since it is to run ahead of timing
repair.

============================== ================ ================ ============
Chains 8 to 10                 Run 20 as built  Run 20 order,    New order
                                                no hop buffers
============================== ================ ================ ============
Hops between leaves            2,015            2,015            669
Worst hop hold                 -99.6 ps         -190.7 ps        -238.5 ps
Hops under 0 ps                91               351              102
Hops under +10 ps              452              814              277
Hold TNS of the hops           -2,172.3 ps      -6,457.7 ps      -1,270.2 ps
Chain wire (port to port)      15.72 mm         15.72 mm         14.88 mm
Longest hop                    432 um           432 um           483 um
============================== ================ ================ ============

By chain, run 20's order against the new one (hops under 0 ps, worst hop, wire):

======= ========================== ==========================
Chain   Run 20 order, no buffers   New order
======= ========================== ==========================
8       168, -190.7 ps, 7.79 mm    42, -238.5 ps, 7.14 mm
9       165, -131.6 ps, 6.41 mm    59, -92.0 ps, 6.37 mm
10      18, -122.8 ps, 1.53 mm     1, -16.2 ps, 1.37 mm
======= ========================== ==========================

Of the 102 hops left under 0 ps, 91 lie between -20 and 0 ps. The worst, in chain 8,
leaves a group of leaves (``u_feeder`` enable registers, ``g_tile_reset`` copies and
``control_rst_n``) whose clock arrives about 200 ps ahead of that of ``u_op_queue``. The
chain must leave that group once, and its end leaf lies elsewhere. The longest hop is in
chain 10, whose 104 flops lie on 8 leaves spread over the die. At 5 um a ps the chains had
87 hops under 0 ps, -928.3 ps of TNS and 16.36 mm of wire, so we kept 2 um.

Shift check
-----------

``scripts/check_scan.py --level top --netlist`` on the reordered ``4_cts`` netlist, with
the tiles from their ``6_final.odb``, simulated every chain::

   chain 8: simulated, 2599 cycles, pattern comes out inverted
   chain 9: simulated, 2599 cycles, pattern comes out inverted
   chain 10: simulated, 104 cycles, pattern comes out true
   SCAN PASS: 11 chains of mta_top shift 256 bits, 19750 of 19750 scan flops and 8 entry registers (1809, 1809, 1809, 1801, 1809, 1809, 1809, 1801, 2599, 2599, 104) (build/scan_dev/reordered.v)

The check works on netlists, so no routed stage was needed.

The scan flop count
-------------------

On run 20 the check printed "19758 of 19750 scan flops". Chains 0 to 7 each pass a plain
entry register in the top (``scan_entry_q``, ``DFFHQNx1`` and ``DFFHQNx2``) ahead of the
tiles, as the specification describes under DFT. The check traced them into each chain's
length, which is right, but it counted only SDFH and SDFL cells as scan flops, so the
eight entry registers appeared as extra scan flops. The chains were correct.

The check now counts the two kinds apart. It fails when the number of plain registers on
the chains differs from the level's entry registers (8 at the top, none in the tile), or
when a flop lies on more than one chain. ``--work`` puts its files elsewhere than
``build/checks``.

================================================ ======= ===================================================
Input                                            Result  Line
================================================ ======= ===================================================
Run 20, ``6_final.odb``                          pass    19750 of 19750 scan flops and 8 entry registers
Run 20 with ``scan_entry_q[0]`` bypassed         fail    7 plain registers on the chains, where the level
(``tests/cases/scan_entry_bypass.tcl``)                  has 8 entry registers
Tile, ``6_final.odb``                            pass    1806 of 1806 scan flops and 0 entry registers
================================================ ======= ===================================================

In the bypassed netlist chain 0 still shifts, one flop shorter. The check as it was has no
rule that this breaks, so it would have passed (read from its code, not run).

Not run
-------

The script has not run inside the flow, so the number of hold buffers after repair on the
new order is not known. The figures above are hop hold on placement parasitics at FF, with
no routed timing and no sign-off. The setup of the new hops in func mode at SS, and the
crossings check of the chain ends, were not run. The end rule was applied by register
name only.
