Top run 9: scan entry registers, then a first clock tree
=========================================================

This run took the scan entry registers and the chain ends at their ports into the flow,
with the top's first clock tree stage. Commands::

   make NUM_CORES=4 top-cts
   make NUM_CORES=2 top-timing

Placement
---------

Synthesis and floorplan as in run 8 (die 267.462 x 318.330 um, 51.1% planned), 5,302 flops
swapped to scan flops and the eight entry registers left plain. The top's chains came out at
2,599, 2,599 and 104 flops.

At SS, ideal clocks, placement parasitics, func::

   tns max -185.2
   wns max -139.3
   worst slack min 17.8

Only two endpoints failed, both entry registers: ``scan_in[0] -> scan_entry_q[0]`` at
-139.3 ps and ``scan_in[6] -> scan_entry_q[6]`` at -46.0 ps. The placer had put each
register midway between its pin and tile row 0, since both of its nets have two pins, so
half of the 255 um wire was still inside the port budget. The fix places the registers and
their port buffers at their pins after global placement (``flow/top/global_place_post.tcl``).

Clock tree
----------

The tree builder took the 43 clock gates of the top as macro sinks of ``clk`` and built an
H-tree to them, with a separate tree for the 358 registers on the free clock and one below
each gate. The balance step (``flow/top/clock_balance.tcl``) then read, at SS with
placement parasitics::

   clock balance 0: top registers 556.5 ps, tile registers 487.7 ps, SRAMs 548.7 ps
   clock balance 3: top registers 554.0 ps, tile registers 559.4 ps, SRAMs 546.1 ps

Three buffers ahead of the array's clock gate brought the tiles' registers (pin arrival
plus the tile's own 207.8 ps from its slow view) to the top's mean. The SRAMs, then taken
from the input of the nearest leaf buffer, came only 8 ps ahead of the mean instead of the
planned 40. The mean of 556 ps leaves little of the 595 ps insertion limit.

Timing repair after the tree then stalled at -624 ps to -465 ps on the scan enable pins of
``ring_clk`` registers (``u_ring_endpoint.access_wdata[13]/SE``). The flow's own SDC leaves
``scan_en`` free, and the 937 ps bound on core to ring crossings caught it, on a net that
reaches every flop of the die. The run was stopped there. The flow SDC now bounds ``scan_en``
at ten core periods to both clocks, which sign-off never sees since both of its modes hold
``scan_en`` constant, and the SRAMs now take the root-tree net nearest them that arrives
about 40 ps ahead of the mean.

Not checked: skew and insertion over all registers (no flat timing of this run), routing.
