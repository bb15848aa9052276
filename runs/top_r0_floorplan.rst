Top run 0: power grid of the first floorplan trials
====================================================

Before the top's RTL existed we ran the floorplan scripts on a stand-in netlist of the top's
ports, its eight SRAMs and eight tiles, with an abstract of the tile's ports and M6 supply
bars. Command: ``make top-floorplan`` with ``TILE_LEF`` and ``TILE_*_LIB`` pointing at the
stand-in views. The outline, tile array, SRAM strips, keep-out and pins came out as planned;
the grid did not.

What failed
-----------

pdngen stopped in the first trial::

   [WARNING PDN-0178] Remaining channel (1.0800, 1.4490) - (250.3980, 23.7210) on M6 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (1.0800, 255.9210) - (213.6840, 298.0890) on M6 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (146.4800, 28.4490) - (150.2800, 244.4490) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Eight such channels covered every strip and the channel between the tile columns.

Cause
-----

Taking layers out of the grid one at a time showed two causes:

* With M8 in the same grid as the M6-to-M9 connection, every strip became a channel; without
  M8 only the tile channel remained. pdngen ignores a connection that skips a layer of its own
  grid, so the strips' M6 straps had no way up. M6 and M8 both run east-west and never cross,
  so they cannot be connected directly.
* The strips' M5/M6 straps ran on through the 4 um channels between tiles, where they met
  neither a rail nor an M9 strap of their own net.

A second pass that added M8 over the finished grid placed it, but only 9 of about 23 VDD
straps survived in full: wherever an M8 strap crossed an M6 bar, the M6-to-M9 via stacks
needed that spot on M8.

Fix
---

* ``flow/top/pdn.tcl`` builds the grid in two passes: rails, M5/M6 straps, M9 and the SRAM
  and tile connections first, then M8 with its M8-to-M9 vias over the finished grid.
* The strips' M6 straps copy the tiles' M6 bars in width, pitch and phase, read from the tile
  abstract, and M8 runs in the clear band between bars. ``flow/top/floorplan.tcl`` sets the
  tile row pitch to a multiple of the 5.4 um bar pitch where that costs at most 1.5 um of
  channel, so every row keeps that phase.
* The tile grid's halo spans half the widest channel, so no strip strap enters a channel.

========================== =========================== =============================
                           first trial                 after the fix
========================== =========================== =============================
pdngen                     PDN-0179, 8 channels        clean
M8 VDD straps              none (9 of 23 in pass 2)    each across the die, or up to
                                                       the keep-out
check_power_grid           not reached                 VDD and VSS connected
keep-out shapes            none                        none
========================== =========================== =============================

With the tile's real height (54 um in run 7) the rows keep the 4 um channel and fall out of
phase, as the floorplan script allows: then 14 of the 29 M8 straps of each net run more than
200 um, and the others stop at the bars of out-of-phase rows.

Not checked here: DRC of the via stacks (the cut pitches follow the kit's notes, 0.114 um for
stacks through V8), and static IR drop, which needs the tile's power and a routed top.
