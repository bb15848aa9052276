Tile run 3: new cell RTL, one list of barred cells for every stage
==================================================================

The RTL of ``mta_cell`` changed after run 2, and ``make tile-grt`` rebuilt the tile from
synthesis. That rebuild went through the ORFS floorplan target, which passed the later
stages' ``DONT_USE_CELLS`` to Yosys, and the netlist came out with 46.6% SLVT cells::

   cells 21528 flops 1806 LVT 3098 RVT 8399 SLVT 10031 (46.6%)

Cause and fix
-------------

Run 1 barred SLVT and scan flops only on the ``tile-synth`` command line, so any rebuild
that make started from a later target used the wider list. Now ``DONT_USE_CELLS`` bars
``SDFH*``, ``SDFL*`` and ``*_ASAP7_75t_SL`` in every stage, and
``flow/common/repair_cells.tcl`` releases ``REPAIR_CELLS`` (``SDFH*`` and SLVT) just before
the setup repair after placement and the repair after the tree. We stopped that run and
rebuilt from a clean synthesis with ``make tile-cts``, in 13.5 minutes.

Synthesis and floorplan
-----------------------

::

   Chip area for top module '\mta_tile': 2778.714720
     of which used for sequential elements: 526.629600 (18.95%)
   Tile: 2779 um2 of cells, 1806 flops, 132 um2 for scan, outline 108.000 x 56.160 um

21,542 cells (20,438 without buffers and ties), 11,139 LVT and 10,403 RVT, 1,806 flops and
38 clock gates. The four chains hold 452, 452, 452 and 450 flops.

Placement and clock tree
------------------------

``make tile-timing STAGE=3_place`` and ``STAGE=4_cts``, SS for setup and FF for hold::

   3_place   tns max -3.1   wns max -1.4   worst slack min -26.4 (ideal clocks, unrepaired)
   4_cts     tns max -1.1   wns max -0.6   worst slack min 4.8

After placement the worst path is still the dot-product stage, from row_data_q[4] through
the row bit's buffer tree (a BUFx2 with 16 loads takes 118 ps) to cell (0,3)'s sum_q[8].
After the tree it is the accumulate loop of cell (1,3): accumulate_q[2] drives 15.6 fF from
an SDFHx1 (145 ps), and the path ends at acc_q[26], whose gated clock arrives 36 ps before
the ungated launch clock (187 against 223 ps at SS).

The hold repair after the tree found 834 endpoints, the worst -55.8 ps on a scan input,
and inserted 1,747 BUFx2 (127 um2, 4.1% of the cell area without taps).

============== ======== ======== ========= ========== ======== ========
stage          WNS ps   TNS ps   hold ps   area um2   util     SLVT
============== ======== ======== ========= ========== ======== ========
placed         -1.4     -3.1     -26.4     2,966      51.9%    16
tree           -0.6     -1.1     4.8       3,164      55.4%    77
============== ======== ======== ========= ========== ======== ========

Areas and utilization include the 804 taps.

Checks
------

``make tile-check-floorplan`` passed all four groups on ``3_3_place_gp.odb`` (utilization
51.9% against 58% +1/-7, 334 twin pairs, layers, chains). ``signoff run
signoff/mta_tile.toml --early`` on the same database gave SIGNOFF PARTIAL in 60 s.

Not checked
-----------

The skew between the clock gates' tree and the register tree was not corrected; the
repair at global route sees it. SLVT and scan flop sizing are not released for the repair
inside the stock global route step.

Picture: ``tile_r3_cts.png``.
