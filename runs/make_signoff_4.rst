`make signoff` from a clean checkout, commit 41f3546 (tile run 7, top run 40)
============================================================================

``make signoff NUM_CORES=8`` on a fresh clone of commit 41f3546, beside the locked limits,
with ``build`` a link to an empty folder under ``/var/cache``, started 2026-12-22 08:21 UTC
and ended 12:58 UTC (4 h 37 min) with ``signoff: 14 passed, 5 failed`` (top_signoff,
top_array_branch, flat_timing_slow, flat_timing_fast, clock_tree) and an error, as it must
while any check fails. Beside it ran only a CI dry run (11 passed) and short reads of its
databases. This is the flow of top run 39 (runs/top_r38_r39.rst) built from synthesis, with
the tile rebuilt as well.

=================== ====== ======= ===================================================================
Step                Result Seconds Verdict line
=================== ====== ======= ===================================================================
tile_build          passed 3,495
tile_signoff        passed 525     SIGNOFF PASS mta_tile: 28 passed
tile_scan           passed 84      SCAN PASS: 4 chains of mta_tile, 1806 of 1806 scan flops
tile_scan_in_reach  passed 2       SCAN IN REACH PASS
tile_cell_mix       passed 1       CELL MIX PASS: hold buffers 4.15%, SLVT 0.43%
tile_floorplan      passed 4
top_build           passed 11,363
top_signoff         FAILED 1,761   SIGNOFF FAIL mta_top: 25 passed; failed: routing, record; open:
                                   slack, clocks, electrical
top_scan            passed 325     SCAN PASS: 11 chains of mta_top shift 256 bits, 19750 of 19750
                                   scan flops and 8 entry registers
top_scan_in_reach   passed 3       SCAN IN REACH PASS
top_cell_mix        passed 3       CELL MIX PASS: hold buffers 5.11%, SLVT 0.04%
top_floorplan       passed 14
top_channels        passed 4       CHANNELS PASS: channels 4.032 um, 0 instances in channels,
                                   utilization 52.4%
top_array_branch    FAILED 3       ARRAY BRANCH FAIL: 2 problems in 8 nets (array_clk and
                                   clkarray_north_out 87% on M7)
flat_timing_slow    FAILED 259     setup -7.4 ps, hold -23.1 ps; tile to tile +404.6 / +157.1 ps
flat_timing_fast    FAILED 256     setup +153.6 ps, hold -26.7 ps; tile to tile +635.6 / +67.3 ps
clock_tree          FAILED 230     skew 143.1 ps (limit 100), insertion 534.7 ps (limit 595),
                                   neighbouring tiles 42.0 ps (goal 20)
reset_xsim          passed 64      RESET XSIM PASS
crossing_held       passed 117     CROSSING HELD PASS: 9 tests
=================== ====== ======= ===================================================================

Tile (tile run 7)
-----------------

The tile rebuilt to tile run 6's figures (SIGNOFF PASS, 28 passed; hold buffers 4.15%,
SLVT 0.43%). Its record and release runs were not repeated.

Top (top run 40)
----------------

Stage times at 8 threads: tree 7 min 43 s; global route with repair 1 h 0 min, of which
hold repair took 3,357 s; detailed route 1 h 33 min (1 violation after the last pass, peak
18.7 GB). The tree stage and global route gave top run 39's lines again: 11 sink-slew
buffers, 10 of 10 late leaves retapped with 7 delay buffers, the port reference picked
again at global route (``u_result_queue.out_data[120]``), setup +0.17 ps and hold +10.0 ps
after repair with 2,280 hold buffers on 1,768 endpoints, overflow 150 (M7 97).

.. image:: top_r40_final.png

=============================================== ======================= =======================
Sign-off figure                                 Top run 37              Top run 40
=============================================== ======================= =======================
Routing                                         clean                   1 M6 short: tile
                                                                        ``u_tile_r1_c1`` and
                                                                        ``scan_chain[16]`` at
                                                                        (158.4, 182.9) um
Setup at SS (func)                              -1.1 ps, 2 endpoints    -15.9 ps, 6 endpoints
                                                                        (``issue_valid`` into
                                                                        the issue clock gate)
Hold at SS                                      -24.3 ps, 87 endpoints  -7.8 ps, 8 endpoints
                                                (issue ports)           (issue ports)
Hold at FF                                      -20.9 ps, 286           -23.0 ps, 134 (tile
                                                                        ``rd_out`` into the
                                                                        collector's west
                                                                        registers)
Port skew at SS (clk)                           138.5 ps, 12 over       39.7 ps, 0 over (pass)
Clock slew at TT                                146.7 ps, 28 pins       86.8 ps, 10 pins
Slew pins over 320 ps at SS                     82                      96 (worst 0.76 ns at
                                                                        ``_32815_/A2``)
Static IR drop                                  2.15%                   2.15%
Power (TT, workload; SRAM part an estimate)     181.8 mW                181.3 mW
Hold buffers (check-cell-mix)                   3.74%                   5.11%
Clock skew, insertion (check-clock-tree)        257.0, 619.6 ps         143.1, 534.7 ps
Neighbouring tiles                              38.6 ps                 42.0 ps
=============================================== ======================= =======================

What the run shows, from the report's lines; none of the misses below was traced further:

- The retap ended the late leaves: the latest register is 534.7 ps (insertion passes) and
  every port register is inside the port-skew bar. The top's registers still span 391.6 to
  534.7 ps, which sets the skew of 143.1 ps.
- Hold at the issue ports fell from -24.3 to -7.8 ps, so the reference pin picked again at
  global route counts; 8 endpoints remain. The FF hold class is new: tile ``rd_out`` pins
  into the collector's west registers, 134 endpoints.
- The sink-slew buffers took the clock slew misses from 28 to 10 pins.
- Closing M3 and M5 in the channel did not lower the slew misses (82 to 96), and the one
  routing short lies at the channel's east edge (x 158.4 um), against tile ``u_tile_r1_c1``.
- Sign-off's ``record`` group fails, as it must for a build whose figures differ from the
  recorded release.
