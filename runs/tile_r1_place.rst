Tile run 1: placed timing with fixed-size scan flops
====================================================

Synthesis with LVT and RVT only, then the floorplan script, the scan swap, global
placement with the stitch and design checks, repair_design and detailed placement.
Commands: ``make tile-detail-place`` and ``make tile-timing STAGE=3_place``.

Synthesis and floorplan
-----------------------

::

   Chip area for top module '\mta_tile': 2963.589120
     of which used for sequential elements: 519.631200 (17.53%)
   Tile: 2964 um2 of cells, 1782 flops, 130 um2 for scan, outline 111.456 x 56.160 um

The netlist has 23,472 cells (22,172 without buffers and ties), 1,782 flops and 38 clock
gates, 12,153 LVT and 11,319 RVT. The plan's first estimate was about 2,800 um2 after
the clock tree, so the outline came out larger than its 100 x 49.5 um: the floorplan
script adds 130 um2 for the scan flops and 10% for repair, the tree, taps and hold
buffers, and sizes the core at 58%.

Placed timing
-------------

At SS with ideal clocks, 5% derates and 28 ps of setup uncertainty::

   tns max -1660.8
   wns max -51.0
   worst slack min -26.4

The worst path is the dot-product stage from a row bus register to a cell's stage-1
sum register::

   2   20.8  266.2  159.7  159.7 ^ g_row_bus[1].row_data_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   2    4.3   58.3   48.3  208.0 v _1429_/Y (INVx4_ASAP7_75t_R)
  37   40.7   50.2   51.9  259.9 v place2098/Y (BUFx10_ASAP7_75t_L)
  19   15.6   74.8  106.1  366.0 v g_row[1].g_col[3].u_cell/place2097/Y (BUFx2_ASAP7_75t_L)
   ...
                             935.9   data arrival time
                             884.9   data required time

Cause
-----

A row bus bit feeds the partial products of all four cells in its element row and the
output buffer at the east pin, so its QN net spans the tile (20.8 fF). The register is
an SDFHx1, and ``SDF*`` was in ``DONT_USE_CELLS`` for every stage, so no repair could size
it: it spends 160 ps driving a 266 ps slew. The stock flow also repairs setup only after
the clock tree, so nothing buffered this net with placement parasitics.

Fix
---

* ``SDF*`` is barred only in synthesis, so that Yosys maps plain flops for the swap.
  Placement and later repair may size the scan flops (SDFHx1 to x4).
* ``flow/tile/place_repair.tcl`` (``POST_RESIZE_TCL``) repairs setup with placement
  parasitics before detailed placement.

The hold slack is with ideal clocks and before any hold repair, which comes after the tree.

Picture: ``tile_r1_place.png``.
