`make signoff` on main's build folder, commit 7a66e35 (tile run 8, top run 45)
=============================================================================

``make signoff`` with ``NUM_CORES=8`` on main's checkout at commit 7a66e35, beside the
locked limits, started 2026-12-23 06:59 UTC and ended 10:22 UTC (3 h 23 min) with ``signoff: 14
passed, 5 failed`` (top_signoff, top_array_branch, flat_timing_slow, flat_timing_fast,
clock_tree) and an error, as it must while any check fails. The build folder held tile run
8 from an earlier session, whose inputs had not changed, so the tile step found it current
(20 s); the top was built from synthesis. This is not a clean clone: the checkout was main's
own, with later commits (records and one run-record correction only) made beside it. Beside
it ran top run 46 in a worktree, a CI dry run and short analysis runs
(runs/top_r45_r46.rst).

=================== ====== ======= ===================================================================
Step                Result Seconds Verdict line
=================== ====== ======= ===================================================================
tile_build          passed 20      (tile run 8, current)
tile_signoff        passed 730     SIGNOFF PASS mta_tile: 28 passed
tile_scan           passed 107     SCAN PASS: 4 chains of mta_tile, 1806 of 1806 scan flops
tile_scan_in_reach  passed 1       SCAN IN REACH PASS
tile_cell_mix       passed 1       CELL MIX PASS: hold buffers 4.15%, SLVT 0.43%
tile_floorplan      passed 4
top_build           passed 11,085
top_signoff         FAILED 1,117   SIGNOFF FAIL mta_top: 26 passed; failed: record; open:
                                   slack, clocks, electrical
top_scan            passed 284     SCAN PASS: 11 chains of mta_top shift 256 bits, 19750 of 19750
                                   scan flops and 8 entry registers
top_scan_in_reach   passed 1       SCAN IN REACH PASS
top_cell_mix        passed 3       CELL MIX PASS: hold buffers 7.09%, SLVT 0.04%
top_floorplan       passed 8
top_channels        passed 4       CHANNELS PASS: channels 4.032 um, 0 instances in channels,
                                   utilization 52.7%
top_array_branch    FAILED 1       ARRAY BRANCH FAIL: 3 problems in 8 nets
flat_timing_slow    FAILED 193     setup -14.6 ps, hold -19.3 ps; tile to tile +405.4 / +149.1 ps
flat_timing_fast    FAILED 206     setup +148.2 ps, hold -21.4 ps; tile to tile +636.3 / +61.2 ps
clock_tree          FAILED 185     skew 122.5 ps (limit 100), insertion 516.3 ps (limit 595),
                                   neighbouring tiles 41.4 ps (goal 20)
reset_xsim          passed 78      RESET XSIM PASS
crossing_held       passed 90      CROSSING HELD PASS: 9 tests
=================== ====== ======= ===================================================================

Top run 45: synthesis to the tree stage in 25 min; its ``4_cts.odb`` and ``4_cts.sdc`` are
the same bytes as top run 41's. Global route 1 h 46 min (timing repair 5,538 s), detailed
route 49 min to 0 violations (peak 18.8 GB). Sign-off passes routing, DRC, LVS, IR drop,
power and equivalence; it leaves slack (setup -14.6 ps at SS on 6 endpoints, hold -14.3 ps
at FF on 108 at the issue ports), clocks (clock slew 86.0 ps at TT on 8 pins; port skew
passes at 43.9 ps) and electrical (56 slew pins) open, each under its pending row, and
fails record, as any build that is not recorded does (14 exceptions and 6,756 excepted
endpoints against 12 and 6,294 recorded). The figures against runs 43 and 46 are in
runs/top_r45_r46.rst. ``make record`` and ``make release`` were not run.
