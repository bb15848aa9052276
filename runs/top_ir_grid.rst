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

VSS at the south-west result SRAM (run 29)
==========================================

Run 29's recorded sign-off gave VDD 2.25% and VSS 2.86%, the VSS drop being 20.0 mV at
``u_result_queue.g_bank[0].g_sram[0]`` (19.705, 26.16) against the top's 2.75%. We copied run
29's ``6_final.odb`` to ``build/ir_dev3``, rebuilt its grid as before and judged every grid with
sign-off's ir group. The run 29 grid, rebuilt from the committed ``pdn.tcl``, reads exactly as
recorded (2.2477% and 2.8564%, ``ir_dev3/signoff_base``). Every drop below counts the eight
SRAMs at 6 mW each from their typical-only view, so all of them are estimates.

Cause
-----

The west strip has no VSS feed of its own. The first column of VSS bumps stands at x = 50 um
and lands on the M9 straps at x 47.94 and 54.42 um, whereas the VDD bumps sit over the strip
(x 18.78 to 31.74 um). The ground current of the strip's south end, the result SRAM being its
largest load, therefore runs east on M8 and north on M9 to the two feeds at y = 50 um. The M9
over that SRAM sat at 12.9 to 18.2 mV, and only 1.8 mV more lay between M9 and the SRAM's pins.

Around those feeds the mesh was thin. The M8 strap nearest the feed row (y 50.79 to 52.79 um)
was VDD, and the nearest VSS strap lay 2.6 um below the feed points, so the current reached
each feed along its M9 strap only. The feed at x 47.94 um took all of its 4.5 mA from the north,
and the one at x 54.42 um took 1.0 mA from the south and 3.9 mA from the north. VSS also had
little M8 in the strip, because the bands alternate and VDD, which is fed from overhead there,
held half of them.

Change
------

``flow/top/pdn.tcl`` now assigns the M8 bands differently in two ways. No band gets a second
strap, and no width, cut pitch, landing or via array is used that the grid did not have.

- The nets still take turns band by band, but the strap nearest each row of bumps carries
  that row's net. On run 29 this moves four straps. The ones at y 23.79 and 224.89 um become
  VDD, and those at y 50.79 and 150.65 um become VSS. Every feed now has an M8 strap of its
  own net passing within 2 um.
- West of the first VSS bump column, all M8 is VSS. Every VDD strap (28 on run 29) is cut back
  to x 56.66 um, the first VDD M9 strap past the column's 16 um pad, and a third pdngen grid
  lays a VSS strap in each of their bands from x 1.58 to 55.42 um. VDD keeps its M9 straps and
  its feeds over the strip.

The VSS straps end 1.24 um short of the VDD ones, more than the 1 um that the kit asks between
wide M8 edges. The VDD straps now start on an M8-to-M9 via array, as every strap already did at
the die's west edge. The third grid has no VDD shape, so the floorplan step's pdngen warns
that it created no VDD shapes (PDN-0213). Variant a is the first change alone, b the second
alone, and the committed grid has both.

Drop by segment
---------------

We used the same method as for run 20 and followed the largest current from the worst node
down to a feed point. The resistor network came from ``write_pg_spice`` on the database that
sign-off exported, with the layer resistances of sign-off's ir scripts, and it matches the
solver's voltages within 0.002 mV on a sample of about a hundred pins. The split follows one
path, so the M8 and M9 shares move whenever the path does. In the committed grid, for example,
the SRAM's largest current follows the VSS strap at y 2.19 um east to the feeds at x 151.6 um.

VSS at the worst node of the south-west SRAM:

=============== =========== =============== ================= ============
Segment         Run 29 grid Bump-row M8 (a) West strip M8 (b) As committed
=============== =========== =============== ================= ============
M9              9.7 mV      4.0 mV          7.9 mV            1.3 mV
M8              1.5 mV      2.1 mV          0.3 mV            6.0 mV
M6 to M9 stacks 0.4 mV      0.5 mV          0.2 mV            0.3 mV
M6, V5, M5      4.1 mV      4.2 mV          1.5 mV            1.7 mV
Pins and below  4.3 mV      4.7 mV          3.1 mV            3.2 mV
Total           20.0 mV     15.5 mV         13.0 mV           12.4 mV
=============== =========== =============== ================= ============

In the committed grid that node lies at (19.705, 3.120), against (19.705, 9.264) before, and
the M9 above the SRAM sits at 6.1 to 10.4 mV.

VSS at the worst node of each grid:

=============== ============== =============== ================= ============
Segment         Run 29 grid    Bump-row M8 (a) West strip M8 (b) As committed
=============== ============== =============== ================= ============
Worst VSS node  SW result SRAM NW op SRAM      ``wire7109``      ``wire7109``
M9              9.7 mV         3.4 mV          2.2 mV            2.3 mV
M8              1.5 mV         3.6 mV          1.9 mV            1.8 mV
M6 to M9 stacks 0.4 mV         0.9 mV          1.1 mV            0.7 mV
M6, V5, M5      4.1 mV         2.4 mV          1.5 mV            1.5 mV
Pins and below  4.3 mV         5.8 mV          6.9 mV            6.9 mV
Total           20.0 mV        16.0 mV         13.5 mV           13.1 mV
=============== ============== =============== ================= ============

``wire7109`` (43.146, 56.16) is a BUFx24 at the strip's east edge, which dropped 19.3 mV
before. Over half of its drop now lies below M5, on its rails and the lower vias.

VDD at its worst node, ``u_op_queue.g_bank[1].g_sram[1]`` beside the keep-out, which is the
same in every grid:

=============== =========== ============
Segment         Run 29 grid As committed
=============== =========== ============
M9              9.2 mV      6.9 mV
M8              0.4 mV      1.5 mV
M6 to M9 stacks 0.2 mV      0.7 mV
M6, V5, M5      2.5 mV      2.0 mV
Pins and below  3.5 mV      4.0 mV
Total           15.7 mV     15.1 mV
=============== =========== ============

Results
-------

=========================== ========================= ======= ======= ======================================================
Grid                        Sign-off run              VDD     VSS     Worst VSS node
=========================== ========================= ======= ======= ======================================================
Run 29 (sign-off of record)                           2.25%   2.86%   ``u_result_queue.g_bank[0].g_sram[0]`` (19.705, 26.16)
Run 29, rebuilt             ``ir_dev3/signoff_base``  2.2477% 2.8564% ``u_result_queue.g_bank[0].g_sram[0]`` (19.705, 26.16)
Bump-row M8 (a)             ``ir_dev3/signoff_a``     2.1493% 2.2906% ``u_op_queue.g_bank[1].g_sram[0]`` (19.705, 235.488)
West strip M8 (b)           ``ir_dev3/signoff_b``     2.2531% 1.9274% ``wire7109`` (43.146, 56.16)
Both, as committed          ``ir_dev3/signoff_final`` 2.1541% 1.8773% ``wire7109`` (43.146, 56.16)
=========================== ========================= ======= ======= ======================================================

The worst VDD node is ``u_op_queue.g_bank[1].g_sram[1]`` (208.703, 293.904) in every run.
Run ``ir_dev3/signoff_c`` judged the same grid built from a working copy of the script, with
the same result, and its shapes match ``signoff_final`` one for one.

Worst drop at each SRAM and tile, from ``signoff_base`` (before) and ``signoff_final`` (after):

======================================= ========== ========= ========== =========
Instance                                VDD before VDD after VSS before VSS after
======================================= ========== ========= ========== =========
``u_result_queue.g_bank[0]`` (SW)       5.8 mV     6.1 mV    20.0 mV    12.5 mV
``u_result_queue.g_bank[1]`` (W)        4.5 mV     5.8 mV    18.0 mV    10.8 mV
``u_op_queue.g_bank[0].g_sram[0]`` (W)  5.2 mV     6.0 mV    15.2 mV    10.5 mV
``u_op_queue.g_bank[1].g_sram[0]`` (NW) 5.9 mV     6.3 mV    15.3 mV    11.3 mV
``u_op_queue.g_bank[0].g_sram[2]`` (N)  9.7 mV     10.8 mV   7.4 mV     7.1 mV
``u_op_queue.g_bank[1].g_sram[2]`` (N)  11.7 mV    11.7 mV   5.6 mV     5.6 mV
``u_op_queue.g_bank[0].g_sram[1]`` (N)  10.4 mV    10.2 mV   7.0 mV     7.0 mV
``u_op_queue.g_bank[1].g_sram[1]`` (NE) 15.7 mV    15.1 mV   7.1 mV     7.2 mV
Tiles, worst                            11.8 mV    10.9 mV   10.5 mV    11.2 mV
Other cells, worst                      14.2 mV    13.8 mV   19.3 mV    13.1 mV
======================================= ========== ========= ========== =========

VDD rises over most of the west strip, by up to 2.4 mV at a pin, because its M8 there is now
VSS. The strip's worst VDD goes from 11.7 to 12.3 mV, still 2.8 mV below the VDD worst. Pins
of the north strip west of x 56.66 um rise by up to 1.5 mV, and no tile's worst VDD rises by
more than 0.4 mV. On VSS, ``u_tile_r0_c1`` and ``u_tile_r0_c0`` rise by 0.7 and 0.3 mV, since
the strap at y 224.89 um became VDD, and no other VSS pin rises by more than 0.5 mV.

Routing resources
-----------------

========================== =========== ============
Supply shapes, both nets   Run 29 grid As committed
========================== =========== ============
M8 straps                  59          87
M8 area                    29,798 um2  29,910 um2
M8-to-M9 vias              6,709       6,737
M7 landings (V6/V7 stacks) 4,369       4,369
M6 strip straps            118         118
M5 straps                  454         454
M4-to-M5 vias              26,173      26,173
========================== =========== ============

The 28 extra M8 shapes are the VSS straps that took over the west ends of the VDD straps. Each
band still holds one strap, and M8 grows by 112 um2 only because the VSS straps start at the
first VSS M9 strap (x 1.58 um) rather than the first VDD one (x 4.82 um). The top routes signals
on M2 to M7 only, and run 29's routing has no wire on M8, so the change takes no signal track.
Nothing changes on M7 and below.

What was not checked
--------------------

No DRC was run on the new grid, since sign-off's deck needs a full GDS from a full run. The
new shapes are 2.0 um M8 straps and the grid's own M8-to-M9 via arrays, and the 1.24 um gap
between VSS and VDD straps is above the kit's spacing for wide M8. That is an argument, not a
check. The grid was rebuilt under run 29's signal wiring and placement, so a full run will move
the figures somewhat. The floorplan step's script was run alone on run 29's
``2_3_floorplan_tapcell.odb`` with the new ``pdn.tcl``. It gave the same M8 and M8-to-M9 via
counts as the rebuilt grid, and the same seven PDN-0110 warnings (M5 to M6 at y 261.27 um) as
run 29's log plus the expected PDN-0213. No full top run, LVS or timing was run with the new
grid, and only the ir group of sign-off was run.

Commands
--------

The grid was rebuilt on a copy of run 29's ``6_final.odb`` by the same script as for run 20,
and each variant was judged from a temporary copy of ``signoff/mta_top.toml`` whose
``[files] odb`` points at the rebuilt database, for example::

    signoff run build/ir_dev3/ir_final.toml --only ir --out build/ir_dev3/signoff_final

The resistor networks were written by a small ``openroad`` script that reads sign-off's exported
``layout/final.odb``, sets the layer resistances and feed points of sign-off's ir scripts, and
calls ``write_pg_spice``. Sign-off's own scripts were neither changed nor rerun.
