Top run 3: placement with the tile's own views
==============================================

The tile flow's abstract and Liberty (``build/tile/.../mta_tile.lef``, ``mta_tile_slow.lib``,
``mta_tile_fast.lib``, written at 00:21) replace the stand-ins of run 2; the RTL is the same
snapshot. Commands: ``make top-timing`` (synthesis through detailed placement, then
``flow/top/placed_timing.tcl`` on ``3_place.odb``).

Outline
-------

::

   outline: tile 108.000 x 56.160, array 220.0 x 236.6
   outline: die 267.894 x 325.620, aspect 1.215, utilization 50.1%
   floorplan: tile row pitch 60.192, channel 4.032
   floorplan: array 46.752 31.104 266.784 267.84

The tile came back 3.5 um narrower than its floorplan-stage outline, and the die followed
from the tile's LEF with no change to any script.

Placed timing
-------------

At SS, ideal clocks, 5% derates, placement parasitics::

   tns max -506519.5
   wns max -731.7
   worst slack min -3.3

Repair before legalization reached -650.3 ps (RSZ-0062), and legalization moved cells up to
113 um. Of 1,528 failing endpoints, the worst per endpoint starts at ``u_decode.throttle_wait``
for all but a few:

========= ===== ================================================================
slack, ps paths start and end
========= ===== ================================================================
-731.7       88 u_decode.throttle_wait -> u_core_regs.counter
-673.9        8 u_decode.throttle_wait -> u_decode.result_level
-662.8        8 u_decode.throttle_wait -> op_level
-636.3        1 u_decode.throttle_wait -> u_op_queue.u_head_gate.u_icg
-466.9        6 u_decode.throttle_wait -> op queue SRAM ce_in
-442.2      537 u_decode.throttle_wait -> u_op_queue.out_data
-417.0        1 u_decode.throttle_wait -> u_collector.marker
-291.5        1 g_tile_reset.copy_q -> u_tile_r1_c1/sync_rst_n
-166.9      121 result_ready -> u_result_queue.out_data
-132.7        4 scan_in -> u_tile_r0_c0/scan_in
========= ===== ================================================================

The worst path's cells alternate between the strips, as in run 2::

   _16319_     AND3x1     181.7   15.4     59.1
   wire6991    BUFx16f     43.4  159.3    267.7
   _16320_     OR4x1       84.7  272.7    402.4
   place5807   BUFx12f     59.2    9.7    651.1
   _16525_     INVx3      101.1  275.4    988.9
   place4946   BUFx12f    142.0    8.4   1496.3
   _31026_     AO32x1     197.2   15.7   1616.5

The picture shows the north-west corner, planned for decode, almost empty, and decode, the
core registers and the ring endpoint in one cluster at x 170 to 210 in the south strip.

Cause
-----

The RTL decides dispatch and acts on it in the same cycle across the whole top:
``dispatch`` in ``mta_decode`` (throttle, hazard and credit) drives ``head_take`` into the
operand queue (pointers, the six SRAMs' controls, 1,088 prefetch registers), the row and column
feeders' stage enables, ``op_level`` in ``mta_top``, ``result_level``, the event counters in
``mta_core_regs`` and the collector's read marker. The queue and feeders sit in the north and
west strips; the counters, collector and result port in the south. The logic alone is about
350 ps at SS; each crossing of the die costs about 250 ps of buffered wire, and the placer, with
decode's loads pulling both ways, puts decode's gates on both sides.

What the RTL could change (to its owner): count the events, update ``op_level`` and
``result_level`` and mark the collector from registered copies of ``dispatch``, ``head_take``,
``read_dispatch`` and ``result_take``. Each count then runs one cycle late, which only makes
``issue_ready`` and the read credit more cautious for one cycle, and the dispatch decision
reaches only the queue head and the feeders, which are all in the north-west quadrant.
``result_ready`` to the result queue's head is the second path (375 ps of the cycle taken
outside): a registered skid stage at the result port would end it at the port.

The other groups are port paths of the scan chains in the functional mode and the tiles'
reset registers, which follow from the same placement and are small against these.
