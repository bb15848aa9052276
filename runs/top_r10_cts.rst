Top run 10: clock tree stage out of hold buffers
================================================

Placement as run 9, with the scan entry registers and their port buffers at their pins and
the flow's bound on ``scan_en``. Commands::

   make NUM_CORES=4 TOP_WORK=build/top_r10 top-cts

The clock tree stage ran the array branch and the SRAM taps, then timing repair::

   clock balance 3: top registers 562.8 ps, tile registers 559.3 ps, SRAMs 507.6 ps
   [INFO RSZ-0046] Found 4180 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6135 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Setup had come to -23.8 ps on one endpoint (``u_array_clock_gate.u_icg/ENA``). Hold failed at
4,180 endpoints, worst -204 ps, nearly all of them scan inputs (``.../SI``).

Cause
-----

A trial of the same tree outside the flow grouped every register by the clock gate above
it. The gates' own clock pins arrived from 214 to 566 ps, and the registers' mean arrival per
branch from 513 ps (``u_op_queue`` gates, 537 to 544 registers each) to 652 ps (feeder rows
4 and 5, 32 registers each), with up to 180 ps inside the largest branches::

   u_op_queue.u_head_gate.u_icg    n= 537 gateclk= 214 min=457 mean=528 max=636
   u_feeder.g_row[4].g_stage[1]    n=  32 gateclk= 565 min=651 mean=652 max=653

Over all registers of ``clk`` at SS that is 404.7 to 666.9 ps, a skew of 262 ps against the
100 ps limit. The chains were stitched by location only, so neighbouring flops on different
branches follow each other, and each such hop needs up to 200 ps of hold delay.
``-balance_levels`` and smaller clustering changed the skew by 20 ps at most (256, 265 and
239 ps).

Fix for the next run
--------------------

- The top's chains take the flops of one clock gate together (``SCAN_GROUP_BY_GATE``), so a
  chain changes branch about 45 times instead of at most neighbouring flops.
- After the tree, each early branch gets delay buffers at its root up to within 15 ps of the
  latest. In the trial the branch means then spread 622 to 652 ps, but the registers still
  spread 489 to 746 ps, since the spread inside the large branches stays: insertion delay and
  skew at the top remain over their limits.
