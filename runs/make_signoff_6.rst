`make signoff` on a clean clone of commit 2bebeea (tile run 9, top run 47)
==========================================================================

``make signoff NUM_CORES=8`` on a fresh clone of main at commit 2bebeea, with its ``build``
a link to an empty folder under /var/cache, started 2026-12-23 20:01 UTC and ended 22:39 UTC
(2 h 38 min) with ``signoff: 14 passed, 5 failed`` (top_signoff, top_array_branch,
flat_timing_slow, flat_timing_fast, clock_tree). The build machine had been replaced, so
both levels were built from their sources. The clone did not sit beside the locked limits,
so sign-off's lock check was not applicable at either level; ``signoff lock`` in the
project's own checkout gave LOCK PASS the same evening. Beside it ran a CI dry run of
commit c80268a (11 passed) and short timing analyses. ``make record`` and ``make release``
were not run.

=================== ====== ======= ===================================================================
Step                Result Seconds Verdict line
=================== ====== ======= ===================================================================
tile_build          passed 1,556   (tile run 9, from synthesis)
top_build           passed 6,718   (top run 47, from synthesis)
tile_signoff        passed 260     SIGNOFF PASS mta_tile: 27 passed; not applicable: lock, ...
tile_scan           passed 44      SCAN PASS: 4 chains of mta_tile, 1806 of 1806 scan flops
tile_scan_in_reach  passed 1       SCAN IN REACH PASS
tile_cell_mix       passed 1       CELL MIX PASS: hold buffers 4.15%, SLVT 0.43%
tile_floorplan      passed 2
top_scan            passed 169     SCAN PASS: 11 chains of mta_top shift 256 bits, 19750 of 19750
                                   scan flops and 8 entry registers
top_scan_in_reach   passed 2       SCAN IN REACH PASS
top_cell_mix        passed 2       CELL MIX PASS: hold buffers 7.13%, SLVT 0.05%
top_floorplan       passed 7
top_channels        passed 3       CHANNELS PASS: channels 4.032 um, 0 instances in channels,
                                   utilization 52.7%
top_array_branch    FAILED 1       ARRAY BRANCH FAIL: 2 problems in 8 nets
flat_timing_slow    FAILED 150     setup -39.4 ps, hold -14.6 ps; tile to tile +402.0 / +149.6 ps
flat_timing_fast    FAILED 154     setup +148.6 ps, hold -18.9 ps; tile to tile +633.5 / +61.5 ps
clock_tree          FAILED 171     skew 124.4 ps (limit 100), insertion 516.1 ps (limit 595),
                                   neighbouring tiles 44.8 ps (goal 20)
reset_xsim          passed 29      RESET XSIM PASS
crossing_held       passed 68      CROSSING HELD PASS: 9 tests
top_signoff         FAILED 898     SIGNOFF FAIL mta_top: 25 passed; failed: record; open:
                                   slack, clocks, electrical
=================== ====== ======= ===================================================================

The tile's figures are tile run 8's again (setup +16.8 ps, hold +0.7 ps, 3,150.3 um2 of
cells). The top took 1 h 52 min: synthesis to the tree stage in about 10 min, global route 1 h 9
min (timing repair 3,662 s, 4,107 cells added, setup -3.2 ps and hold -1.2 ps at its end),
detailed route 30 min to 0 violations (peak 18.6 GB). The stage databases' checksums as the
flow logs them (first 20 hex digits of sha1): ``4_cts`` 6097f03d546cd4f3fbcb, ``5_1_grt``
f518f23af0081ba799c9, ``5_2_route`` 57744dacafd94523fc83.

Top run 47 against top run 45
-----------------------------

Run 45 was ``make signoff`` at commit 7a66e35 in main's own build folder on the previous
machine (runs/make_signoff_5.rst). The commits between change the flow only by the hold
repair's delay-cell option, which is off by default. Global route's first route gives the
same overflow (138), but the figures differ from the timing repair on (run 45: setup -2.5 ps
and hold -0.3 ps at its end, 5,538 s). With the option empty, the wrapper in
``flow/top/global_route_pre.tcl`` calls the stock repair with the same arguments as before,
so the difference comes from the new build machine or from an earlier stage. Which of the
two was not traced, because run 45's databases are gone with the old machine.

=================================== ======================== ========================
Item                                Top run 45               Top run 47
=================================== ======================== ========================
Setup at SS                         -14.6 ps, 6 endpoints    -39.4 ps, 4 endpoints
Hold at SS / TT / FF (func)         -4.9 / -10.0 / -14.3 ps  -11.6 / -8.5 / -14.0 ps
Worst FF hold class                 issue ports, 108         collector, 95 of 105
Port skew (clk, SS)                 43.9 ps                  43.3 ps
Clock slew at TT                    86.0 ps, 8 pins          83.8 ps, 8 pins
Slew pins at SS / TT / FF           56 / 39 / 35             58 / 37 / 35
Hold buffers (check-cell-mix)       7.09%                    7.13%
Skew / insertion (check-clock-tree) 122.5 / 516.3 ps         124.4 / 516.1 ps
Neighbouring tiles                  41.4 ps                  44.8 ps
Array branch                        3 problems               2 problems
IR drop VDD / VSS                   pass                     2.16% / 1.87%
=================================== ======================== ========================

Sign-off's items that miss
--------------------------

From sign-off's report on run 47, every item that fails under slack, clocks and electrical;
the shift mode misses hold and slew exactly as the functional mode does::

    setup/func/SS  -0.039393 ns, u_result_queue.write_pointer[0]$_SDFF_PN0_/QN to
                   u_result_queue.g_bank[1].g_sram[0].u_sram.u_ram/wd_in[13]; 4 of 9526 endpoints miss
    hold/func/SS   -0.011639 ns, u_feeder.g_row[7].g_stage[2].enable_q to g_stage[3].enable_q; 3 of 9521
    hold/func/TT   -0.008506 ns, issue_col_data[89] to issue_entry[345]; 13 of 9521
    hold/func/FF   -0.013963 ns, u_tile_r3_c0/rd_out[16] to u_collector.west_q[16]; 105 of 9521
    hold/shift/SS, hold/shift/TT, hold/shift/FF   the same paths; 3, 13 and 107 of 14855
    clocks slew/func/TT, slew/shift/TT            83.821 ps (at most 60), u_op_queue.buffer_data[449]; 8 of 5314 pins
    electrical slew/func/SS, slew/shift/SS        58 pins over; worst wire7523/A 0.7864 ns
    electrical slew/func/TT, slew/shift/TT        37 pins over
    electrical slew/func/FF, slew/shift/FF        35 pins over

Everything else passes: setup in shift, recovery and pulse width in both modes, port skew
on both clocks at every corner (43.3 ps at SS against 46.85 ps), capacitance and the port
buffers. The pending rows are keyed by these items (``mta_top:slack:setup/func/SS``,
``mta_top:slack:hold/*/SS``, ``hold/*/TT``, ``hold/*/FF``, ``mta_top:clocks:slew/*/TT`` and
``mta_top:electrical:slew/*``), where a ``*`` stands only for the two modes or the corners of
one family of pins. ``signoff run signoff/mta_top.toml --only slack,clocks,electrical`` on
run 47 with those rows gave OPEN for each group (35 of 42, 14 of 16 and 7 of 13 items
passed), so a miss in any other item of those groups would make the top's verdict FAIL.

The endpoints behind each hold item were counted by an OpenSTA session on sign-off's final
database and SPEF with ``sdc/mta_top_func.sdc`` (not part of the repository); its counts equal
sign-off's (105 at FF, 13 at TT, 3 at SS):

======== ================================================================== ===== =========
Corner   Class                                                              Count Worst
======== ================================================================== ===== =========
FF       ``u_tile_r3_c0/rd_out`` into ``u_collector.west_q``                95    -14.0 ps
FF       ``issue_col_data`` into ``issue_entry``                            1     -12.9 ps
FF       feeder row 7 ``enable_q`` hops                                     3     -7.0 ps
FF       op queue hops (``next_data`` into ``out_data`` and two more)       6     -2.6 ps
TT       ``issue_col_data`` into ``issue_entry``                            1     -8.5 ps
TT       feeder row 7 ``enable_q`` hops                                     2     -7.0 ps
TT       ``u_tile_r3_c0/rd_out`` into ``u_collector.west_q``                10    -5.8 ps
SS       feeder row 7 ``enable_q`` hops                                     2     -11.6 ps
SS       ``issue_col_data`` into ``issue_entry``                            1     -2.8 ps
======== ================================================================== ===== =========

On the worst FF path the array branch reaches ``u_tile_r3_c0``'s clock pin at 103 ps and
``rd_out[16]`` leaves at 291 ps, while the collector's west register is clocked at 294 ps,
three delay cells after its clock gate, so hold fails by 14.0 ps. Global route's hold repair
ended at -1.2 ps on its own parasitics. On the SS setup path the write pointer is clocked at
484 ps through ``clkretap_5`` against 331 ps at the SRAM, drives 65 loads through two
buffers, and the last wire buffer takes 199 ps to ``wd_in[13]``. That path rests on the SRAM's
typical-only view and is an estimate.

Not done: the slew pins were not classified, and no fix was tried on this build.

Picture: runs/top_r47_final.png (``flow/top/picture.py`` on run 47's ``6_final.def``).
