Top run 8: placement on the registered dispatch (stopped)
=========================================================

The first placement of the RTL with dispatch taken from registers (commit 0bfa413), in a
folder of its own: ``make top-timing TOP_WORK=build/top_lead NUM_CORES=6``. It was stopped in
the repair before legalization, to land the session's work, so it gives no placed figure.

What the repair showed before it was stopped::

   final |  0 | 0 | 0 | 0 | 0 | +0.0% |  -55.566 | -19431.6 | -444.5 | 8 | u_tile_r0_c0/scan_en
   330*  |  6 | 119 | 16 | 6 | 0 | +0.0% | -234.128 | -13876.1 | -530619.2 | 4651 | g_tile_reset\[6\].copy_q$_DFF_P_/SE
   334*  |  5 |  86 |  3 | 2 | 0 | +0.0% | -232.815 | -13874.8 | -493580.1 | 4651 | u_tile_r0_c0/scan_en

The dispatch paths of runs 2 to 7 are no longer among the worst. The worst endpoints are now
``scan_en`` at the tile pins and the scan enables of the tile reset copies, so the top's
``scan_en`` net, which reaches every tile and every flop of the top, is timed as a functional
input in the flow's SDC (it is left free there so shift paths get hold repair) and spans the
die. That is the next cause to read: a pipelined or separately buffered ``scan_en`` tree, or a
budget for it in ``func`` that matches its use.

Not run: legalization, placed timing, the floorplan check and early sign-off on this RTL.
