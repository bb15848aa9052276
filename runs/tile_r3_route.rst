Tile run 3: new cell RTL, one list of barred cells, routed
==========================================================

The RTL of ``mta_cell`` changed after run 2, and ``make tile-grt`` rebuilt the tile from
synthesis. That rebuild went through the ORFS floorplan target, which passed the later
stages' ``DONT_USE_CELLS`` to Yosys, and the netlist came out with 46.6% SLVT cells::

   cells 21528 flops 1806 LVT 3098 RVT 8399 SLVT 10031 (46.6%)

Cause and fix
-------------

Run 1 barred SLVT and scan flops only on the ``tile-synth`` command line, so any rebuild
that make started from a later target used the wider list. Now ``DONT_USE_CELLS`` bars
``SDFH*``, ``SDFL*`` and ``*_ASAP7_75t_SL`` in every stage, and
``flow/common/repair_cells.tcl`` releases ``REPAIR_CELLS`` (``SDFH*`` and SLVT) just before
the setup repair after placement and the repair after the tree. We stopped that run and
rebuilt from a clean synthesis with ``make tile-cts``, in 13.5 minutes.

Synthesis and floorplan
-----------------------

::

   Chip area for top module '\mta_tile': 2778.714720
     of which used for sequential elements: 526.629600 (18.95%)
   Tile: 2779 um2 of cells, 1806 flops, 132 um2 for scan, outline 108.000 x 56.160 um

21,542 cells (20,438 without buffers and ties), 11,139 LVT and 10,403 RVT, 1,806 flops and
38 clock gates. The four chains hold 452, 452, 452 and 450 flops.

Placement and clock tree
------------------------

``make tile-timing STAGE=3_place`` and ``STAGE=4_cts``, SS for setup and FF for hold::

   3_place   tns max -3.1   wns max -1.4   worst slack min -26.4 (ideal clocks, unrepaired)
   4_cts     tns max -1.1   wns max -0.6   worst slack min 4.8

After placement the worst path is still the dot-product stage, from row_data_q[4] through
the row bit's buffer tree (a BUFx2 with 16 loads takes 118 ps) to cell (0,3)'s sum_q[8].
After the tree it is the accumulate loop of cell (1,3): accumulate_q[2] drives 15.6 fF from
an SDFHx1 (145 ps), and the path ends at acc_q[26], whose gated clock arrives 36 ps before
the ungated launch clock (187 against 223 ps at SS).

The hold repair after the tree found 834 endpoints, the worst -55.8 ps on a scan input,
and inserted 1,747 BUFx2 (127 um2, 4.1% of the cell area without taps).

============== ======== ======== ========= ========== ======== ========
stage          WNS ps   TNS ps   hold ps   area um2   util     SLVT
============== ======== ======== ========= ========== ======== ========
placed         -1.4     -3.1     -26.4     2,966      51.9%    16
tree           -0.6     -1.1     4.8       3,164      55.4%    77
global route   0.0      0.0      10.0      3,167      55.4%    107
============== ======== ======== ========= ========== ======== ========

Areas and utilization include the 804 taps.

Checks
------

``make tile-check-floorplan`` passed all four groups on ``3_3_place_gp.odb`` (utilization
51.9% against 58% +1/-7, 334 twin pairs, layers, chains). ``signoff run
signoff/mta_tile.toml --early`` on the same database gave SIGNOFF PARTIAL in 60 s.

Global route
------------

``make tile-grt`` (6.3 minutes) routed with no overflow and little use of the upper layers::

   M2              153417         67020           43.68%             0 /  0 /  0
   M3              207344         76963           37.12%             0 /  0 /  0
   M4              160120         26619           16.62%             0 /  0 /  0
   M5              153023          4237            2.77%             0 /  0 /  0
   M6               99578           789            0.79%             0 /  0 /  0
   Total           773482        175628           22.71%             0 /  0 /  0

With global-route parasitics the setup slack first read -49.4 ps on 160 endpoints, since
the wires now have their layers' resistance rather than the placement estimate's average.
The stock repair resized 153 cells (143 of them by Vt) and added 30 buffers and 19 hold
buffers::

   final | 11 | 153 | 30 | 0 | 0 | +0.1% | 0.038 | 0.0 | 0.0 | 0 | g_row[0].g_col[2].u_cell/sum_q[14]
   [INFO RSZ-0032] Inserted 19 hold buffers.

In a fresh session on ``5_1_grt.odb``, SS for setup and FF for hold, with global-route
parasitics: WNS 0.0 ps, TNS 0.0 ps, worst hold slack 10.0 ps, and no slew, capacitance or
fanout violation. 107 cells (0.4%) are SLVT and 1,766 BUFx2 hold buffers take 129 um2 (4.1%).

Detailed route, extraction and abstract
---------------------------------------

``make tile-abstract`` then routed, filled, extracted and wrote the views in 47.5 minutes,
43 of them in detailed routing, which converged from 5,934 markers to none::

   [INFO DRT-0199]   Number of violations = 5934.
   [INFO DRT-0199]   Number of violations = 752.
   [INFO DRT-0199]   Number of violations = 409.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

``make tile-timing STAGE=6_final`` reads ``6_final.spef`` once for each corner: setup
slack +8.4 ps at SS (TNS 0) and hold slack +7.7 ps at FF. The worst setup path is now a
column bus register to its output pin. The cells fill 55.4% of the core, taps included,
short of the 58% target: the die height had been rounded up from 54.4 to 56.16 um.

The stock final report's static IR analysis, fed over the M6 straps, read::

   Total power      : 3.84e-02 W
   Worstcase IR drop: 1.50e-02 V
   Percentage drop  : 2.38 %

This is at SS (0.63 V) with the report's default activity, not sign-off's typical corner and
workload, but it is five times the tile's 0.5% share. The rails are 18 nm M1 and M2, fed
only where an M5 strap pair crosses them every 5.4 um, while signals use 3% of M5.

Sign-off checks
---------------

``signoff run signoff/mta_tile.toml --only size,structure,slack,clocks,electrical,grid``
on this layout (4 minutes)::

   PASS  size         2 of 2 items passed, 33 s
           note: the design has 20438 of the 50000 cells planned
   PASS  grid         7 of 7 items passed, 34 s
   PASS  structure    6 of 6 items passed, 34 s
   FAIL  electrical   12 of 13 items passed, 81 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  slack        30 of 30 items passed, 81 s
   PASS  clocks       10 of 10 items passed, 236 s
   figures: synth_cells=21542 period_ns=0.937 setup_slack_ns=0.009317 hold_slack_ns=0.007712

The RTL ties ``scan_out`` low, so ``buffer_ports`` gave those four outputs no buffer, and the
stitch drove each port straight from the chain's last QN net. The stitch now adds a port
buffer beside the pin where none exists.

Fix for run 4: that port buffer, M5 straps every 2.7 um, the die height rounded to the
nearest 2.16 um step with the width taking up the rest, and the growth allowance set to
the measured 1.09.

Not checked
-----------

The other sign-off checks were not run on this layout. The skew between the clock gates'
tree and the register tree (36 ps at SS on the worst path after the tree) was left as it
is, since sign-off's clocks check passed. SLVT and scan flop sizing are not released for
the repair inside the stock global route step.

Pictures: ``tile_r3_cts.png`` after the tree, ``tile_r3_final.png`` routed.
