`make signoff` from a clean checkout, commit e7fca3e (release 1.0 build)
========================================================================

``make signoff NUM_CORES=8`` on a fresh clone of commit e7fca3e, beside the locked limits, with
``build`` a link to an empty folder under ``/var/cache``, started 2026-12-21 17:54 UTC. It is
the build of release 1.0. We call its results tile run 6 and top run 34 in
``runs/runs.csv``. Beside it ran, at most, one other detailed route (an ECO trial on run 33,
six threads) and global-route trials; the route peaked at 19.4 GB and nothing was killed.

=================== ====== ======= ===================================================================
Step                Result Seconds Verdict line
=================== ====== ======= ===================================================================
tile_build          passed 4,035
tile_signoff        passed 679     SIGNOFF PASS mta_tile: 28 passed
tile_scan           passed 86      SCAN PASS: 4 chains of mta_tile, 1806 of 1806 scan flops
tile_scan_in_reach  passed 2       SCAN IN REACH PASS: each of 4 scan_in ports of mta_tile reaches
                                   only scan flops' SI pins whose SE follows scan_en
tile_cell_mix       passed 2       CELL MIX PASS: hold buffers 4.15%, SLVT 0.43%
tile_floorplan      passed 5
top_build           passed 10,894
top_signoff         FAILED 2,994   SIGNOFF FAIL mta_top: 26 passed; failed: record; open: slack,
                                   clocks, electrical
top_scan            passed 532     SCAN PASS: 11 chains of mta_top shift 256 bits, 19750 of 19750
                                   scan flops and 8 entry registers
top_scan_in_reach   passed 3       SCAN IN REACH PASS: each of 8 tiles' scan_en pins follows scan_en
top_cell_mix        passed 3       CELL MIX PASS: hold buffers 5.98%, SLVT 0.05%
top_floorplan       passed 10
top_channels        passed 5       CHANNELS PASS: channels 4.032 um, 0 instances in channels,
                                   utilization 52.6%
top_array_branch    FAILED 2       ARRAY BRANCH FAIL: 5 problems in 8 nets
flat_timing_slow    FAILED 402     setup -21.4 ps, hold -8.4 ps; tile to tile +435.1 / +155.7 ps
flat_timing_fast    FAILED 476     setup +107.7 ps, hold -15.8 ps; tile to tile +662.4 / +66.3 ps
clock_tree          FAILED 494     skew 214.4 ps (limit 100), insertion 640.0 ps (limit 595),
                                   neighbouring tiles 24.1 ps (goal 20)
reset_xsim          passed 182     RESET XSIM PASS: no control output unknown after reset
=================== ====== ======= ===================================================================

``make signoff`` ended at 22:53 UTC, 4 h 59 min after it began, with ``signoff: 13 passed,
5 failed`` (top_signoff, top_array_branch, flat_timing_slow, flat_timing_fast, clock_tree)
and an error, as it must while any check fails.

Tile (tile run 6)
-----------------

The tile rebuilt to tile run 4's figures, the third time from a clean checkout: setup
+16.8 ps at SS, hold +0.7 ps at FF, power 11.36 mW, hold buffers 4.15%. ``signoff run
--record`` wrote the same 14 figures to ``runs/signoff.csv`` (the file did not change), and
``signoff run --release`` gives SIGNOFF PASS (28 passed), with the lock compared.

Top (top run 34)
----------------

Stage times at 8 threads: synthesis 47 s, floorplan with the grid 4 min, placement 12 min,
tree 10 min 27 s, global route with repair 44 min, detailed route 1 h 43 min (11 passes,
12,324 violations after the first, 0 after the last; peak 19.4 GB), final report and GDS
4 min. Global route left 612 overflow, as on run 33's tree. Its repair stopped at setup
-82.8 ps (``scan_out[0]``) and put in 170 hold buffers; run 33, the same tree at six threads,
stopped at -97.5 ps with 885. The tree stage's hold pass gave up and rolled back to one
buffer, as on run 32.

``signoff run`` (in ``make signoff``) gives SIGNOFF FAIL: 26 groups pass, among them lock,
DRC (173 of 864 windows), LVS, routing, IR drop, power, equivalence, the gate simulation,
crossings, exceptions and levels; ``record`` fails only because the record still held top
run 29; slack, clocks and electrical are open on their pending rows:

======================= ==================================================================
Figure                  Top run 34 (run 33, same tree at six threads, for comparison)
======================= ==================================================================
Setup at SS             -21.4 ps on 29 endpoints, ``u_result_queue.write_pointer[0]`` into
                        a result SRAM's ``wd_in`` (-12.9 ps on 22 with the func false path
                        applied to run 33)
Hold at FF              -12.7 ps on 101 endpoints, ``u_op_queue.buffer_data[230]`` into an
                        SRAM's ``wd_in`` (-11.6 ps on 98); +11.9 ps at SS
Slew at SS              232 pins over 320 ps, worst 0.88 ns at ``wire7025/A`` (143, 0.87 ns):
                        86 long-wire buffer inputs on ring nets across the array, most of
                        the rest the ring endpoint's register clock pins
Port skew, clock slew   79.4 ps at SS (80.1 ps); 346 ps at TT, 121 pins (365 ps, 121)
IR drop                 2.15%, 15.1 mV (2.15%)
Power                   181.8 mW on the workload, 162.8 mW of it on tiles and SRAMs
                        (181.8 mW)
Cell area               4,194.6 um2 (4,191.4 um2)
======================= ==================================================================

``make record`` then wrote these figures to ``runs/signoff.csv`` in a run of its own
(SIGNOFF OPEN: 26 passed; open: slack, clocks, electrical), and ``signoff run --release``
ran on the same results, with the record committed beside it: ``SIGNOFF FAIL mta_top (not
signed off): 27 passed; failed: slack, clocks, electrical``. The release bars allow no open
item, so the pending rows count as failures there; ``record`` now passes. The tile's release
bars pass (SIGNOFF PASS, 28 passed).

Hand-off
--------

``make handoff`` in the same checkout built all 24 views and read them back in 11 min 23 s:
``HANDOFF PASS: 24 views of mta_top and mta_tile``, with ``PIN ORDER PASS: 959 top pins and
334 tile twin pairs as in the tables``. ``make handoff-clocks`` measured the insertion
delays in the integration notes.

Noticed
-------

- The check scripts that time the array flat (tiles as netlists) read the func constraints,
  where each tile's ``scan_in`` is a hierarchical pin: OpenSTA warns (``Warning 1551``, 32
  times) that the new false path names no endpoint there, and drops it. The flat view
  still cuts the same paths at the tiles' SI pins by the SI rule above it, so the figures
  are not changed, but the warnings land in the hand-off's ``clocks/insertion_*.txt``.
