Top static IR drop and the M8 phase
===================================

Top run 20 failed sign-off's ir check. The VDD drop was 4.06% (28.4 mV at ``u_tile_r2_c0``)
and the VSS drop was 8.59% (60.1 mV at ``clkbuf_2_3_0_clk_regs``, 43.74, 200.88). Sign-off's
bar for the top is 2.75%. We rebuilt the grid on a copy of run 20's routed database with
the feed points unchanged, and judged it with sign-off's ir group.

Cause
-----

The tile rows stand 58.032 um apart, which is not a whole number of 5.4 um supply pitches.
The M8 straps took the phase of one tile, so they fell in the clear band between M6 bars
only over row 3. Over rows 0 to 2 they met the other net's M6-to-M9 stacks, and pdngen left
them out from x 42.3 um eastward. Between y 88 and 260 um the west strip therefore had M8
only up to the last strip M9 strap. It never reached the VSS feeds at x 47.9 and 54.4 um.
The strip's VSS current instead ran north along an unfed M9 strap to the full-width M8 row at
y 261.6 um. The tiles of rows 0 to 2 had no M8 either, so the unfed M9 straps over them drew
their current through the tiles' own 288 nm M6 bars.

Fix
---

``flow/top/pdn.tcl`` now gives each tile row its own band of the die, out to the channel
midpoints. The strips' M6 straps and the M8 straps in that band take the row's phase, so
the M8 runs the full width of the die in every row, with one strap in each clear band.
The other changes are:

- M8 and M9 straps are 2.0 um wide instead of 1.6 um. The M9 centres stay under the feed
  points.
- Over the SRAMs, a macro grid of M5 pairs at 2.16 um lands on the M4 supply bars and
  connects up to the strip's M6.
- The stacks keep four cut columns (630 nm M7 landings) and the cut pitches that the
  grid already used.

Nothing is placed in the keep-out, and no new layer, cut pitch or landing size is used.

Drop by segment
---------------

Node voltages were rebuilt from the solver's branch currents (``NET.current.csv``) and the
resistor network that ``write_pg_spice`` writes for the same database. The result matches the
solver's pin voltages within 0.01 mV. We then followed the largest current from the worst
node down to a feed point. "Pins and below" means M1 to M4 with V1 to V4, which holds the
SRAMs' M4 pins. For a tile it means its M6 pin bars.

Run 20, from sign-off's currents replayed on run 20's database with the same sources and
power (the replay gave 4.06% and 8.59%, as sign-off did):

================== ================================ ==========================
Segment            VSS, ``clkbuf_2_3_0_clk_regs``   VDD, ``u_tile_r2_c0``
================== ================================ ==========================
M9                 37.3 mV                          4.6 mV
M8                 15.1 mV                          0.0 mV
M6 to M9 stacks    1.6 mV                           0.7 mV
M6, V5, M5         0.9 mV                           23.2 mV (tile M6 pins)
Pins and below     5.2 mV                           (inside the tile)
Total              60.1 mV                          28.4 mV
================== ================================ ==========================

The new grid, from the currents of sign-off run ``signoff_3``:

================== ================================ ====================================
Segment            VSS, ``clkarray_r3_c1``          VDD, ``g_bank[1].g_sram[1]`` SRAM
================== ================================ ====================================
M9                 3.6 mV                           3.2 mV
M8                 5.8 mV                           3.6 mV
M6 to M9 stacks    1.4 mV                           0.7 mV
M6, V5, M5         2.3 mV                           2.1 mV
Pins and below     9.0 mV                           5.5 mV
Total              22.2 mV                          15.0 mV
================== ================================ ====================================

In the same run, ``u_tile_r2_c0`` drops 0.5 mV on VSS. On VDD every tile is within 2.3 mV.

Results
-------

============================ ============ ============ =========================================
Database                     VDD          VSS          Worst VSS location
============================ ============ ============ =========================================
Run 20 (sign-off of record)  4.06%        8.59%        ``clkbuf_2_3_0_clk_regs`` (43.74, 200.88)
Row phase, M8/M9 2.0 um      2.48%        3.50%        ``clkarray_r3_c1`` (43.74, 85.32)
As committed                 2.14%        3.17%        ``clkarray_r3_c1`` (43.74, 85.32)
============================ ============ ============ =========================================

The middle row is sign-off run ``signoff_2``, taken before the SRAM straps and before the
M6 and M8 bands were filled out to each row's edges. The last row is ``signoff_3``. Its VDD
passes, and its VSS still fails at 22.2 mV against 19.25 mV. On the same database, the
replays read 0.07 to 0.36 points above sign-off.

The VSS worst is now a local hot spot. Two array clock drivers (``clkarray_r3_c0`` and
``_c1``) sit at x 43.74 um on the row at y 85.32 um, 4.5 um east of the last strip M5 strap.
The regular M5 straps stop there at the tile column's halo. Of the 22.2 mV, 9 mV lies on the
18 nm M1/M2 rails between the drivers and that strap. A further M5 pair along the halo edge
was tried: a single pair 0.4 um west of the halo, at x 43.82 um. In replay only, it took
the drivers below the SRAM ``u_result_queue.g_bank[0].g_sram[0]`` in the south-west corner.
That SRAM then became the worst point at 22.3 mV, for 3.19% against 3.26% in the same
replay. The gain is too small to adopt without a sign-off run, so the pair is not in
``pdn.tcl``. That SRAM lies 30 to 45 um of M8 away from the nearest VSS feeds at x 47.9 and
54.4 um, and the grid has no more room for M8 there.

Routing resources
-----------------

============================ =============== ===============
Supply shapes, both nets     Run 20          New grid
============================ =============== ===============
M7 landings (V6/V7 stacks)   4,355           4,369
M7 straps                    0               0
M6 strip straps              116             118
M5 straps                    184             454
M4-to-M5 vias                16,413          26,173
============================ =============== ===============

M7 gains 14 landings of the existing 630 nm size and no straps. The M6 straps keep their
width and pitch and only move to each row's phase. The extra M5 lies entirely over the eight
SRAMs, where the supply M5 now covers about 11% of the width, up from about 4%. The signal demand on M5
over the SRAMs was not measured. The grid was rebuilt under run 20's signal wiring, so the
moved M6 straps overlap some of its M6 routes in this copy. A full run routes around them.

What was not checked
--------------------

No DRC was run on the new grid, since sign-off's deck runs only on a full GDS. Every new
shape uses a width, cut pitch, landing size or via already present in run 20's grid. The
2.0 um M8 and M9 straps are within the kit's maximum width. That is an argument, not a
check. The full top run must show that routing and DRC stay clean with the denser M5 over
the SRAMs.

Commands
--------

The grid was rebuilt on a copy of run 20's ``6_final.odb``. A script read the database,
destroyed every special wire of VDD and VSS, sourced ``flow/top/pdn.tcl``, called ``pdngen``
as the flow does, and wrote a new database. Sign-off then judged it from a temporary copy of
``signoff/mta_top.toml`` whose ``[files] odb`` points at that database::

    signoff run /tmp/ir_final.toml --only ir --out build/ir_dev/signoff_3
    signoff run /tmp/ir_v2.toml --only ir --out build/ir_dev/signoff_2

The replays ran sign-off's own ``ir/NET.tcl`` scripts under ``openroad`` against each
rebuilt database, adding ``write_pg_spice`` after ``analyze_power_grid``.
