Top run 13: run 12's floorplan through the tree and global route, one clock driver per tile
==========================================================================================

The build folder was empty at the start of this run, so the tile was rebuilt from the
committed files first (``make NUM_CORES=8 tile-abstract``, 70 minutes), and
``signoff run signoff/mta_tile.toml`` gave SIGNOFF PASS (27 passed) on it. The top then
went from synthesis through placement with run 12's committed floorplan and settings::

   make NUM_CORES=4 top-synth
   make NUM_CORES=8 top-detail-place

Synthesis gave the same 22,053 cells, and placement repair ended at WNS +22.1 ps at SS
(run 12: +23.5 ps).

Array clock drivers
-------------------

The placed database went through the tree stage twice, side by side, with six threads each:
once as committed (one driver per tile column in each strip, ``TOP_ARRAY_DRIVERS=column``)
and once with one driver per tile and a balancing step (``TOP_ARRAY_DRIVERS=tile``). In the
second, ``flow/top/clock_balance.tcl`` measures each tile clock pin at SS and puts BUFx2
delay cells ahead of the early tiles' drivers until each is within 10 ps of the latest::

   [INFO FLW-0952] tile balance 0: tile clock pins from 241.5 to 314.7 ps, 0 delay buffers
   [INFO FLW-0952] tile balance 1: tile clock pins from 297.2 to 312.1 ps, 15 delay buffers

Before balancing the tile clock pins spread over 73 ps: the deeper row of each strip lies a
tile height further down its column, and rows 2 and 3 are reached from the south strip, whose
first pin is a whole tile height from the strip. ``make check-clock-tree`` on each
``4_cts.odb`` (placement parasitics, SS, estimate):

================================== ============= =============
                                   column        tile
================================== ============= =============
skew over all registers, ps        308.0         308.0
insertion delay, ps                938.3         938.3
worst neighbouring tiles, ps       56.9          43.2
neighbouring pairs within 20 ps    0 of 10       7 of 10
hold buffers inserted              1,176         113
WNS at SS after repair, ps         -20.9         -37.6
worst hold after repair, ps        -47.9         +0.3
================================== ============= =============

Skew and insertion delay are set by the top's own registers (630.2 to 938.3 ps) in both, so
they do not change. The flat check sees the tiles' clock pins later than the flow does (it
estimates the top's clock wires without the flow's M5 setting), and r2_c1 about 40 ps later
than its neighbours, where the flow's own estimate had it balanced; the routed SPEF decides.
The tile drivers went on. Both hold repairs stopped on an out_data register of the op
queue's scan path (RSZ-0064), and the flow's setup misses after the tree are all
clock-gate enables and a few paths that pass hold buffers on a shared net::

   u_array_clock_gate.u_icg/ENA                      -37.6  (gate clocked at 176 ps, enable
                                                             from tile reset copies at 640 ps)
   u_op_queue.u_head_gate.u_icg/ENA                  -23.9
   u_feeder.g_column[5].g_stage[1].u_gate.u_icg/ENA  -13.4
   u_feeder.g_row[7].g_stage[1].u_gate.u_icg/ENA     -12.3
   u_op_queue.u_next_gate.u_icg/ENA                  -10.6
   u_op_queue.g_bank[0].g_sram[1].u_sram.u_ram/addr_in[3]  -10.0
   u_decode.hazard/D                                  -9.6

Global route
------------

``make NUM_CORES=8 top-grt``: 12 rounds in 15 minutes, 803 overflows (run 11: 656)::

   Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
   M3        838639  251640  30.01%     1 / 3 / 110
   M5        754128  205520  27.25%     0 / 2 / 94
   M7        640386   77380  12.08%     0 / 5 / 417
   Total    4134515 1046402  25.31%     7 / 11 / 803

``make top-congestion-picture`` draws the congested boxes in red:

.. image:: top_r13_grt.png
   :width: 400

535 boxes; 319 of them (525 overflows) lie at x 0 to 60 um, y 30 to 60 um, 291 of those
vertical: over the lower half of the lower result SRAM and at the mouth of the feeder band
at the array's south-west corner. The nets there are the result SRAMs' read data (1,647
mentions) and write data (505), row bus data and slice data. Both result SRAMs' data run
down the 12 um band to the south strip through that mouth. The north strip is now clear
apart from a column of boxes at the pin edge of ``g_bank[0].g_sram[1]`` and at the mouth
between the north strip and the channel between tile columns.

The next floorplan (``TOP_RESULT_PAIR=south``) stands the result pair on the core's south
edge, so the lower SRAM's pin edge lies beside the south strip that uses its data, and
moves the result pins east of it.
