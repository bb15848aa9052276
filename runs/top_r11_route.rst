Top run 11: clock tree and global route
=======================================

Run 11's placement (``top_r11_place.rst``) went on through the tree, global route and
detailed route. Commands::

   make NUM_CORES=4 TOP_WORK=build/top_r11 top-cts
   make -C $FLOW_HOME DESIGN_CONFIG=flow/top/config.mk WORK_HOME=build/top_r11 NUM_CORES=8 \
     DONT_USE_CELLS=... do-route do-finish do-gds

The second command calls the flow's stage targets directly. The tile's views had been
written again (by a rebuild of the tile that gave the same netlist, layout and figures), and
their new dates would otherwise have sent the top back to floorplanning.

Clock tree
----------

From ``4_1_cts.log``, at SS with placement parasitics::

   branch balance 0: 44 gated branches from 473.9 to 625.7 ps, 0 delay buffers
   branch balance 1: 44 gated branches from 592.1 to 627.1 ps, 62 delay buffers
   clock balance 5: top registers 610.1 ps, tile registers 607.0 ps, SRAMs 568.7 ps
   [INFO RSZ-0046] Found 2578 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6544 hold buffers.
   tns max -56.57
   wns max -26.73
   worst slack min 7.33

Grouping the chains by clock gate took the hold misses from 4,180 (run 10) to 2,578
endpoints; most of those left are functional paths between registers of one large branch
(feeder data, issue register, queue data), whose registers spread by up to 180 ps. The
SRAMs came 42 ps ahead of the mean of the top's registers. ``make check-cell-mix`` on
``4_cts.odb``::

   hold buffers: 6544, 477.1 um2, 11.03% of cell area (limit under 8%)
   SLVT: 32 cells, 0.10% of cells (limit 25%), 0.12% of cell area
   CELL MIX FAIL: hold buffers 11.03% (limit under 8%) in mta_top

Global route
------------

The first attempt kept the tree's non-default rules. With overflow left after its rounds,
the router dropped the rule of one clock net at a time and started its rounds again
(``GRT-0273 Disabled NDR (to reduce congestion) for net: clkarray_south_c0_out``), four times
before it was stopped. The flow now clears the rules before global routing. The second
attempt ended its 12 rounds and then stopped in the stage's incremental round
(``GRT-0116``), which the stock script calls without ``-allow_congestion``; the third
stopped on ``EST-0005`` in the parasitics for the stage's report. Both are worked round in
``flow/top/global_route_pre.tcl``. The route then ended with::

   Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
   M3        839135  241783  28.81%     0 / 3 / 111
   M7        640386   70233  10.97%     0 / 5 / 387
   Total    4134838  993296  24.02%     5 / 11 / 656

414 congested boxes, 253 of them in the south-west corner (x 0 to 60 um, y 20 to 60 um)
beside the result SRAMs, 55 at the row SRAMs in the west strip and 35 at the op SRAMs in
the north strip. The nets named there are the SRAMs' data: result queue read data in
1,789 entries, result queue write data in 564, op queue read data in 312. The result
queue's two SRAMs bring 1,024 data pins to one corner, together with the 256 result pins on
the south edge. A next floorplan should give the result SRAMs' pin edges more room or move
the result register and skid nearer them.

Detailed route
--------------

Detailed routing stopped in its first iteration, after 7 min 48 s on 8 threads::

   [ERROR DRT-0255] Maze Route cannot find path of net u_op_queue.g_bank\[1\].g_sram\[2\].u_sram.wd_in\[14\]
     in worker of routeBox ( 87780 287280 ) ( 91770 291270 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_op_queue.g_bank\[1\].g_sram\[1\].u_sram.rd_out\[18\]
     in worker of routeBox ( 191520 271320 ) ( 195510 275310 ).

Every failing net is a pin of an op SRAM in the north strip. There the four op SRAMs stand
in two pairs, ``g_bank[0].g_sram[2]`` (MY, 46.32 to 79.57 um) beside ``g_bank[1].g_sram[2]``
(R0, 89.57 to 122.82 um), and ``g_bank[0].g_sram[1]`` (MY, 148.843 to 182.093 um) beside
``g_bank[1].g_sram[1]`` (R0, 192.093 to 225.343 um). Each pair turns its pin edges towards
each other across a 10 um channel, so about 1,060 M4 pins share one channel with the logic
that serves them. The next floorplan must give each SRAM's pin edge its own side, or widen
those channels. The run stops here: the top has no routed database, GDS or full sign-off
in this run.

Flat clock tree
---------------

``make check-clock-tree`` on ``4_cts.odb`` (top parasitics from placement, the tile's
netlist with its SPEF, SS)::

   u_tile_r0_c0   1806   629.9   662.3   646.5   32.3
   u_tile_r2_c1   1806   766.4   798.9   783.0   32.5
   top            5208   528.4   925.0   665.6  396.6
   CLOCK TREE FAIL: skew over its limit, insertion delay over its limit; skew 396.6 ps
   (limit 100), insertion 925.0 ps (limit 595), neighbouring tiles 56.3 ps (goal 20)

The hand-built array branch is not balanced: the tiles of column 1 arrive about 50 ps after
those of column 0, and rows 2 and 3 (south trunk) about 60 ps after rows 0 and 1. The top's
registers spread over 397 ps. The SRAMs came 57 to 156 ps ahead of the registers' mean.
This first run of the check on a tree also showed a fault in it: it stopped on the tree's
open dummy-load outputs (NULL nets), now skipped.
