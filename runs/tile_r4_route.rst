Tile run 4: outline at 58%, denser M5 straps, scan port buffers
===============================================================

Run 3's fixes, from the floorplan on: the die height is rounded to the nearest 2.16 um
step and the width takes up the rest, the growth allowance is the measured 1.09, M5
straps stand every 2.7 um, and the stitch adds a port buffer to each ``scan_out``.
``make tile-abstract`` ran from the floorplan to the views in 54 minutes, after a first
attempt stopped in global placement on a variable that the stage had erased
(``MIN_BUF_CELL_AND_PORTS``); the buffer is now ``SCAN_PORT_BUFFER`` in
``flow/common/asap7.mk``.

::

   Tile: 2779 um2 of cells, 1806 flops, 132 um2 for scan, outline 108.000 x 54.000 um

Stages
------

``make tile-timing STAGE=...``, SS for setup and FF for hold. The placed hold is with ideal
clocks and before repair; the final figures read ``6_final.spef`` once for each corner.

============== ======== ======== ========= ========== ======== ======== ==========
stage          WNS ps   TNS ps   hold ps   area um2   util     SLVT     overflow
============== ======== ======== ========= ========== ======== ======== ==========
placed         -2.1     -2.1     -26.4     2,970      54.1%    17
tree           -5.6     -34.6    5.1
global route   0.0      0.0      10.0      3,173      57.8%    104      0
routed         +16.3    0.0      0.8
============== ======== ======== ========= ========== ======== ======== ==========

Global routing used 7.1% of M5 (3% before), with no overflow. Detailed routing converged
from 6,061 markers to none in five passes. The repairs added 1,795 hold buffers (BUFx2,
131 um2, 4.2% of the cell area without fill and taps).

The stock final report's static IR analysis at SS, with its default activity::

   Total power      : 3.57e-02 W
   Worstcase IR drop: 8.32e-03 V
   Percentage drop  : 1.32 %

against 2.38% in run 3, with the same method. That report assumes SS power at its default
activity; sign-off's own ir check, below, uses the typical corner and the workload.

Sign-off checks
---------------

``signoff run signoff/mta_tile.toml --only size,structure,slack,clocks,electrical,grid``::

   PASS  size         2 of 2 items passed, 37 s
           note: the design has 20438 of the 50000 cells planned
   PASS  structure    6 of 6 items passed, 39 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  slack        30 of 30 items passed, 90 s
   PASS  electrical   13 of 13 items passed, 90 s
   PASS  clocks       10 of 10 items passed, 284 s
   figures: synth_cells=21542 period_ns=0.937 setup_slack_ns=0.01677 hold_slack_ns=0.000664

``signoff run signoff/mta_tile.toml --only power,ir`` (8 minutes), on the top bench's
workload with this tile as ``dut.u_tile_r0_c0``::

   PASS  power        3 of 3 items passed, 417 s
   PASS  ir           2 of 2 items passed, 488 s
           note: static, with ideal supplies: VDD over its 10 pin shapes on M6; VSS over its 10 pin shapes on M6
   figures: power_mw=11.366

The drop is 0.124% (0.87 mV), inside the tile's 0.5% share.

The port buffers cleared run 3's electrical failure. Hold slack is only 0.7 ps: the worst
path runs from ``rd_in[127]`` through a hold buffer and the input buffer into
``rd_out[127]``, whose clock arrives 21 ps after the mean at FF, and the repair's 10 ps
margin at global route shrank to under 1 ps with extracted wires. Flat timing of the array
may read a tile's hold a few ps worse, so this margin needs to grow before sign-off.

``scripts/check_floorplan.tcl`` also passed on ``6_final.odb``: 57.8% utilization, 334 twin
pairs, no pin or wire above M6, and all 1,806 flops on the four chains.

Not checked
-----------

Equivalence, gate simulation, DRC, LVS and the other whole-run checks were not run. The
design checks seen failing are in ``tile_checks.rst``.

Picture: ``tile_r4_cts.png`` after the tree.
