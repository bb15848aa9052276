Top run 20: the committed flow, with the tiles balanced again after global route
===============================================================================

Run 20 is run 17's tree (``top_r17.rst``) taken through the committed global-route stage:
no repair there, and ``flow/top/tile_rebalance.tcl`` after it. Its stages were run without
the flow's date checks, from a copy of run 17's databases up to the tree::

   make -C $FLOW_HOME DESIGN_CONFIG=flow/top/config.mk WORK_HOME=build/top_r20 NUM_CORES=4 \
     DONT_USE_CELLS=... do-5_1_grt
   make -C $FLOW_HOME ... NUM_CORES=8 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
     do-finish do-gds

Global route gave the same 292 overflows and 572,909 um as run 17. The stage's last
incremental round left no global-route parasitics (``EST-0005``), so the design was routed
again in full before the rebalance::

   [INFO FLW-0962] tile rebalance 0: tile clock pins from 396.0 to 516.4 ps, bare from 313.5 to 516.4 ps, 27.2 ps a delay cell
   [INFO FLW-0962] tile rebalance 3: tile clock pins from 506.1 to 522.5 ps, bare from 313.1 to 509.7 ps, 23.8 ps a delay cell

Detailed route, 8 threads, 65 minutes, clean::

   Iteration     0      1    2   3  4  5  6  7  8  9  10  11
   Violations 9,695  1,269  750  23  8  7  5  3  3  1   1   0

.. image:: top_r20_final.png
   :width: 400

Clock tree on the routed SPEF
-----------------------------

``make check-clock-tree``, tile registers' mean arrival at SS:

============ ======= ======= =========================================
Tile         Run 17  Run 20  Note
============ ======= ======= =========================================
r0_c0        697.3   705.2
r0_c1        714.3   702.1
r1_c0        651.6   705.9
r1_c1        623.7   654.1   still early: its channel net routed faster
r2_c0        638.2   704.6
r2_c1        577.9   695.5
r3_c0        637.0   715.9
r3_c1        617.4   733.2
============ ======= ======= =========================================

Six of the eight tiles lie within 14 ps, and the worst neighbours are 51.7 ps apart (run
17: 90.6 ps). The detailed route of ``u_tile_r1_c1``'s channel net came out faster than
its global route, and ``u_tile_r3_c1``'s slower. Skew over all registers stays at 249.2 ps
and insertion at 790.3 ps: both are set by the top's own tree, whose registers spread from
541 to 790 ps once routed.

Sign-off
--------

``signoff run signoff/mta_top.toml --record`` with ``build/top`` pointing at run 20.

Verdict ``SIGNOFF OPEN``: 25 checks pass, DRC among them (clean in every rule judged), and
``slack``, ``clocks``, ``electrical`` and ``ir`` are open, each on its pending row:

=============================== ========================== ==========================
Figure                          Run 17                     Run 20
=============================== ========================== ==========================
Setup at SS                     -133 ps, 406 endpoints     -137 ps, 409 endpoints
Output setup at SS              met                        -13 ps at scan_out[0]
Hold at SS / FF                 -42 / -33 ps               -37 / -35 ps
Slew, pins over 320 ps at SS    143                        143
Port skew at SS                 99 ps, 18 registers over   97 ps, 2 registers over
Clock slew at TT                287 ps                     290 ps
IR drop VDD / VSS               4.06% / 8.55%              4.06% / 8.59%
Neighbouring tiles (own)        90.6 ps                    51.7 ps
Tile-to-tile hold SS / FF (own) +112.7 / +30.8 ps          +100.3 / +23.9 ps
Flat hold SS / FF (own)         -48.3 / -32.9 ps           -30.1 / -44.7 ps
Hold buffer area (own)          11.66%                     11.65%
=============================== ========================== ==========================

The rebalance moved only the tiles, so the top's registers and the paths among them are as
in run 17. The new output miss at ``scan_out[0]`` leaves ``u_tile_r3_c0``, which now
clocks about 80 ps later. Own checks: ``check-scan`` passes (11 chains, 19,758 flops),
``check-channels`` passes, the top floorplan check passes on the placed database (984
checks), and ``check-cell-mix``, ``check-clock-tree`` and both ``check-flat-timing`` runs
fail with the figures above.

What is left is the same in both runs: the top's own tree needs the treatment the tiles got
(its gated branches balanced again on global route's parasitics), the slew misses and the
last setup and hold misses need repair on routed parasitics, and the grid needs more cuts
between M6 and M9 and a stronger path to the strips far from VSS feed points.
