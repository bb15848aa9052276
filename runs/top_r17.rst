Top run 17: tile clocks driven along the channels, supply grid and scan fixes
=========================================================================

Run 17 takes run 16's synthesis through the floorplan, placement, tree and global route
with four changes, each from a miss of run 15's sign-off:

* Tile clock drivers at the west end of each tile's channel (``TOP_ARRAY_DRIVERS=channel``).
  Run 15's routed nets showed why its tiles were clocked apart. The north strip's trunk
  went west to the die edge, down the channel between tile rows 0 and 1, east to the die
  edge and back (global route's guide already took that way), and the nets from the strip
  drivers to rows 1 to 3 never crossed a tile on M7: they went along the strip on M2 to the
  channel between the tile columns, down it on M3 and back along a row channel on M4. Each
  tile's clock pin lies at the foot of the channel above it, so its driver now stands on the
  west strip at that channel's end and its net runs along the channel, which has no cells.
* Stacks between M6 and M9 with four cut columns, so their M7 landings are 630 nm wide
  (``M7.W.2``, at most 640 nm; run 15: 1.54 um, 920 markers).
* Rows 2.4 um from a macro in y (was 2 um). The grid keeps 2.1 um clear around each tile,
  and the first row above the array had kept a VSS rail at y = 261.36 um that no M5 strap
  reached over 227 um (run 15: up to 808 mV). A one-off probe of the rails' via gaps
  (not kept as a project check) found no rail on the new grid with a gap over 30 um, where
  the old grid had that one.
* Scan chains in slices 30 um deep in y, a gate's flops together within a slice
  (``SCAN_GROUP_SPAN``, ``SCAN_GROUP_AXIS``). Restitched on run 16's placement, the hops over
  100 um went from 48 to 7 and the chains' wire from 20.5 to 15.2 mm.

An experiment on run 16's tree with the clock nets held to M6 and M7 (``set_routing_layers
-clock M6-M7``) raised the overflow from 120 to 636 and left the trunk's detour in place, and
it does not reach the nets into the tiles, which the router counts as leaf nets. It was
not kept.

Tree and repair (SS, placement parasitics)::

   [INFO FLW-0952] tile balance 0: tile clock pins from 149.8 to 251.3 ps, 0 delay buffers
   [INFO FLW-0952] tile balance 2: tile clock pins from 236.2 to 259.9 ps, 21 delay buffers
   [INFO FLW-0947] clock balance 7: top registers 630.1 ps, tile registers 620.9 ps, SRAMs 592.6 ps
   [INFO RSZ-0032] Inserted 4611 hold buffers.
   tns max 0.00   wns max 0.00   worst slack min 7.72

Global route, 12 rounds: 292 overflows (run 16: 120), 572,909 um of wire (run 16:
583,978 um). The overflow gathers at the north strip's mouth into the channel between the
tile columns and over the west edge of the op SRAM ``g_bank[0].g_sram[1]`` beside it.

.. image:: top_r17_grt.png
   :width: 400

Timing on global route's parasitics
-----------------------------------

The flow had repaired on placement parasitics only (run 16's global-route stage fell back to
them after ``EST-0005``). Read on global route's parasitics after the stage, in a separate
session that routed run 17's database again::

   u_tile_r0_c1 clk arrival 516.4      u_tile_r2_c1 clk arrival 396.0
   worst slack max -206.04             worst slack min -79.58
   tns max -29567.90                   141 slew violations (worst 958.5 ps at wire7052/A)

The worst setup paths end at the result SRAMs' write data and on a scan hop into the south
strip; the worst hold at a column feed of ``u_tile_r0_c1`` and at the ring endpoint. The
flow now repairs again on global route's parasitics (``SKIP_INCREMENTAL_REPAIR=0``; after
an incremental round ends with overflow, ``estimate_parasitics -global_routing`` stops with
``EST-0005`` as if nothing were routed, so the stage routes again in full) and balances the
tiles' clock pins again on those parasitics (``flow/top/tile_rebalance.tcl``). On run 17's
global route the rebalance, tried in a separate session, took the pins from 396.0 to
516.4 ps to 505.3 to 522.6 ps in three passes: without delay cells the east column's
channel nets arrive up to 200 ps after the west column's, and a BUFx2 there gives 24 to 27
ps.

Run 19 took run 17's tree through global route with repair on global route's parasitics
(``SKIP_INCREMENTAL_REPAIR=0``). With the rebalance ahead of repair, the resizer stopped at
once with ``EST-0104`` (inconsistent parasitics state), so the rebalance moved after the
stage. Repair then took setup from -303 to -85 ps (TNS -29.9 to -12.3 ns; a scan hop into
``result_data[230]`` stayed worst), but its hold pass made about 20 repairs a minute on
1,852 endpoints, stuck at -77 ps at the inputs of ``u_tile_r0_c1``, the latest tile, and
was stopped after 20 minutes. The committed flow therefore skips repair at global route and
keeps the rebalance after it; run 20 is that flow on run 17's tree.

Detailed route
--------------

``do-5_2_route`` on 6 threads, beside other jobs, 100 minutes, no ``DRT-0255``::

   Iteration          0      1      2     3    4    5    6    7    8
   Violations     9,802  1,121    793    22   20   20    3    3    0 The flow then
wrote the filled database, its SPEF and the GDS.

.. image:: top_r17_final.png
   :width: 400

Sign-off
--------

``signoff run signoff/mta_top.toml --record`` with ``build/top`` pointing at run 17, and
the func mode's cut of the top's ``SI`` paths in place (the flow reads ``sdc/mta_top.sdc``,
which that cut does not touch): 24 passed, open ``slack``, ``clocks``, ``electrical`` and
``ir``, failed ``drc`` only because its pending row found nothing to cover (the row is
gone). Against run 15:

=============================== ========================== ==========================
Figure                          Run 15                     Run 17
=============================== ========================== ==========================
Setup at SS                     -301 ps, 420 endpoints     -133 ps, 406 endpoints
Hold at SS / FF                 -271 / -307 ps             -42 / -33 ps
Slew, pins over 320 ps at SS    344                        143
Port skew at SS                 142 ps                     99 ps
Clock slew at TT                350 ps                     287 ps
DRC markers judged              920 (M7.W.2)               0
IR drop VDD / VSS               3.24% / 808 mV             4.06% / 8.55% (59.8 mV)
Skew, all registers (own)       642.2 ps                   249.4 ps
Insertion delay (own)           1102.2 ps                  789.8 ps
Neighbouring tiles (own)        366.8 ps                   90.6 ps
Tile-to-tile hold SS / FF (own) -133.4 / -218.0 ps         +112.7 / +30.8 ps
Hold buffer area (own)          8.29%                      11.66%
=============================== ========================== ==========================

The worst setup path now runs from the result queue's write pointer into a result SRAM's
write data, and the worst hold from ``issue_col_data[234]`` into the issue register. With
the routed SPEF the tiles' registers sit between 578 and 714 ps (means), and the top's own
between 540 and 790 ps, where the tree stage had balanced the top's gated branches to
within 15 ps on placement parasitics: the top's tree has the same estimate gap that the
tiles had. The SRAM clock pins lie between 53 ps behind and 95 ps ahead of the registers'
mean.

VDD's drop rose because each stack from M6 to M9 now has 8 cuts a layer where it had 26
(``M7.W.2``); the next grid should keep the landings narrow with more, narrower M9 straps.
On VSS, 54,010 of 98,935 pins are past 17.5 mV, across the west, south and north-west
strips. Those strips lie 20 to 50 um from the nearest VSS feed point, since the VSS points
sit half a pitch off VDD's in both directions, so their current runs sideways through the
M8/M9 mesh; VDD has feed points over the west strip and only 13 pins past 17.5 mV.

Own checks on run 17: ``check-scan`` passes (11 chains, 19,758 flops), ``check-channels``
passes (4.032 um, empty), the top floorplan check passes on the placed database (984
checks); ``check-cell-mix``, ``check-clock-tree`` and both ``check-flat-timing`` runs fail
with the figures above.

An ECO on the routed database was tried on a copy of run 15 and is not in the flow: after
repair (setup -301 to -13 ps, hold at SS -271 to -138 ps, slew misses 344 to 86, all
estimated) and a global route of the 8,788 changed nets, the detailed router in a new
session rerouted the whole design over the old wires (530,000 violations at a fifth of its
first pass) and was stopped.
