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
