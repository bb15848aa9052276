Top run 2: first placement of the top
=====================================

The top's RTL as of 23:11, with the tile as an abstract of the tile flow's floorplan database
(111.456 x 56.160 um, its real pins and M6 supply bars) and a Liberty with the tile's ports
and nominal arcs, until the tile's own views exist. Commands: ``make top-place`` and
``make top-timing``, with ``TILE_LEF`` and ``TILE_*_LIB`` pointing at those stand-ins.

Outline
-------

::

   outline: top cells 3541 um2 after growth (4796 flops, scan adds 350), SRAMs 12449 um2
   outline: tile 111.456 x 56.160, array 226.9 x 236.6
   outline: die 274.374 x 325.620, aspect 1.187, utilization 49.4%
   floorplan: tile row pitch 60.192, channel 4.032

The strips' minimum widths set the outline here, not the 52%: the west strip must hold an
SRAM and a few rows of logic beside the 226.9 um array, and the north strip an SRAM row
between the array and the die's top edge. The tile grew from the plan's 100 x 49.5 um, so
the die grew from 248 x 297 to 274 x 326 um. The 56.16 um tile would need an 8.64 um channel
to keep its M6 bars in phase from row to row, so the rows keep the 4 um channel instead.

Failures on the way
-------------------

The design checks after global placement stopped on the supply::

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_1020_5_4294/VDD at location (258.228um, 276.750um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The row just under the keep-out had its top rail on the keep-out's edge, where the keep-out
cuts the M5 straps and the rail's vias. Rows now stop four rows short of the keep-out.

Timing repair then started from a slack of -4,483 ps on 6,466 endpoints. The worst path began
at ``scan_en`` as an input of ``ring_clk``: scan_en carried input delays on both clocks, and
its ring-relative 5 ns, arriving at clk registers, fell under the one-period bound that
``sdc/mta_top.sdc`` puts on ring-to-core crossings. scan_en is now timed against clk alone.

Placed timing
-------------

At SS, ideal clocks, 5% derates, 28 ps setup uncertainty, placement parasitics::

   tns max -857079.9
   wns max -944.8
   worst slack min -0.7

Timing repair before legalization reached -531.7 ps and stopped (RSZ-0062); legalization
moved cells up to 115 um off the tiles. All 41 groups of failing paths start at
``u_decode.throttle_wait``, the first register of the dispatch decision, and end across the
whole top: op count, result count, event counters, the operand queue's pointers, SRAM
controls and 1,074 prefetch registers, both feeders and the collector.

Cause
-----

The worst path's cells sit in turn in the south and north strips::

   u_decode.throttle_wait[2]   SDFHx4      188.4   21.9
   _16319_                     AND3x1      189.1   21.6     59.8
   wire7017                    BUFx16f      43.0  160.9    345.4
   _16320_                     OR4x1        93.8  275.1    587.5
   wire7009                    BUFx16f      43.0  153.9    748.8
   _16323_                     AND2x4      158.8   18.6    969.6
   _16478_                     OAI21x1     136.6  273.2   1216.5
   wire6998                    BUFx16f     161.6   28.6   1485.6
   op_level adder              HA, FA      183-188  15-17  1560-1822

The logic is about 350 ps; the four crossings of the die add about 1.2 ns of wire. The
decode registers went to the south strip, next to the core registers and the ring endpoint
that count its events, while the operand queue and feeders that it steers are in the north
and west strips.

Fix
---

``flow/top/decode_region.tcl`` holds decode, the core registers and the op count in the
north-west corner, as planned. A first attempt set the region in the floorplan script, but
the scan swap recreates every flop, which left the region empty and the placement unchanged
to the picosecond; the region is now filled after the swap. Run 3 has the result.

=================================== ============
                                    run 2
=================================== ============
top cells after placement repair    23,457 placed, 7,706 fixed
utilization (plan's definition)     49.0%
WNS / TNS at SS                     -944.8 ps / -857.1 ns
hold, ideal clocks, SS              -0.7 ps
global placement overflow estimate  44.8% of tiles (RUDY)
=================================== ============

The RUDY estimate counts the tiles, where only M7 is free, against every net whose box spans
them; global routing has not been run on this placement.
