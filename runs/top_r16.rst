Top run 16: the committed floorplan, from synthesis through the committed flow alone
===================================================================================

Run 16 is the committed flow at commit 8eb72c5 (result SRAM pair on the core's south edge,
SRAM pins on the M4 grid and 18 nm from an M5 track, one clock driver per tile), with no
hand step::

   make NUM_CORES=6 TOP_WORK=build/top_r16 top-grt

A comment-only change to ``flow/top/floorplan.tcl`` made while the tree stage ran sent the
global-route target back to the floorplan (the flow's make counts the footprint script as an
input of the floorplan), so the stages up to the tree ran twice; the figures below are from
the second pass.

Placement: repair found no setup violation at SS.

Clock tree (SS, placement parasitics)::

   [INFO FLW-0951] branch balance 0: 44 gated branches from 476.7 to 604.3 ps, 0 delay buffers
   [INFO FLW-0951] branch balance 1: 44 gated branches from 574.9 to 604.4 ps, 67 delay buffers
   [INFO FLW-0952] tile balance 0: tile clock pins from 242.6 to 315.9 ps, 0 delay buffers
   [INFO FLW-0952] tile balance 1: tile clock pins from 298.4 to 313.1 ps, 15 delay buffers
   [INFO FLW-0947] clock balance 3: top registers 590.4 ps, tile registers 585.3 ps, SRAMs 544.2 ps
   [INFO RSZ-0032] Inserted 5236 hold buffers.
   tns max 0.00
   wns max 0.00
   worst slack min 1.09

Every endpoint met setup at SS after the tree, the first top run to do so.

Global route, 12 rounds: 120 overflows (M7 65, M4 19), 583,978 um of wire.

Detailed route (``do-5_2_route`` and the finishing stages, 6 threads, beside run 15's
sign-off): no ``DRT-0255``; 10,090 violations after the first iteration and 1,124 after
the second (run 15: 10,863 and 1,222). The run was stopped in its third iteration, so run 16
has no routed database, GDS or sign-off yet; run 15 stands as the top's routed result.
