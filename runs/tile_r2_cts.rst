Tile run 2: post-placement repair, then the clock tree
======================================================

Run 1's fixes: scan flops may be sized after synthesis, and ``place_repair.tcl`` repairs
setup with placement parasitics before detailed placement. The flow restarted from global
placement; synthesis and the floorplan were run 1's. Commands: ``make tile-cts``, then
``make tile-timing STAGE=3_place`` and ``STAGE=4_cts``.

Placement
---------

Timing-driven global placement could now size the bus registers, and the repair before
detailed placement closed the rest with four resized cells::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -34.930 | -95.2 | -725.3 | 54 | g_row[1].g_col[3].u_cell/sum_q[8]
   9* | 0 | 4 | 0 | 0 | 0 | +0.0% |   0.913 |   0.0 |    0.0 | 54 | g_row[1].g_col[3].u_cell/sum_q[12]

After legalization, at SS with ideal clocks::

   tns max -2.1
   wns max -1.1

The worst path is still row_data_q[3] to cell (1,3)'s sum_q[12], now with 10.8 fF on the
QN net (114 ps) and two BUFx6f in the fan-out tree. The cells fill 52.9% of the core,
taps included, and 2 cells are SLVT.

Clock tree and repair
---------------------

The tree was built with the clock estimated on M5 and BUFx4, x8 and x12, then the SDC
was read again with the tree built, so the port delays count from the registers' mean
arrival, and ``repair_timing`` ran for setup and hold.

::

   [INFO RSZ-0046] Found 683 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -63.126 | -9209.252 | g_col_bus[0].col_data_q[1]$_DFF_P_/SI
       final |       0 |    1646 |            0 |    +3.8% |  10.003 |   0.000 | ...
   [INFO RSZ-0032] Inserted 1646 hold buffers.

In a fresh session on ``4_cts.odb``, propagated clocks, SS for setup and FF for hold::

   tns max -5.4
   wns max -3.2
   worst slack min 5.9

The worst setup path is the same dot-product stage, launched from a row bus register
behind its clock gate (230 ps of latency) and captured by an ungated sum register
(192 ps). The 1,646 hold buffers (BUFx2) are 120 um2, 3.6% of the cell area, under the 8% limit:
each input carries its margin for the -17 ps minimum input delay, and the scan paths
between flops on gated and ungated branches needed up to 63 ps.

============== ======== ======== ========= ========== ========
stage          WNS ps   TNS ps   hold ps   area um2   util
============== ======== ======== ========= ========== ========
run 1 placed   -51.0    -1660.8  -26.4     3,124      52.9%
run 2 placed   -1.1     -2.1     -26.4     3,124      52.9%
run 2 tree     -3.2     -5.4     5.9       3,314      56.2%
============== ======== ======== ========= ========== ========

Hold before the tree is with ideal clocks and unrepaired.

Not checked
-----------

The tree's skew against the specification's clock limits (5% of the period or 30 ps at
port registers) was not judged. The clock gates sit on a tree of their own, 110 ps ahead
of their registers at SS, which costs the gate enables, not the registers. The RTL of
``mta_cell`` changed after this run, so the next run starts again from synthesis.

Picture: ``tile_r2_cts.png``.
