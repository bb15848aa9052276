Top run 33: repair on global-route parasitics
=============================================

Run 33 is commit 7a70d3d (the new M8 assignment of ``runs/top_ir_grid.rst`` included) with
``SKIP_INCREMENTAL_REPAIR=0``, so that the global-route stage runs ``repair_design`` and
``repair_timing`` on its own parasitics before the detailed route. It took the first release
build's tree (top run 32, the same commit, eight threads) as its starting point and ran from
global route to GDS at six threads::

   make -C $FLOW_HOME DESIGN_CONFIG=flow/top/config.mk WORK_HOME=build/top_r33 NUM_CORES=6 \
     DONT_USE_CELLS=... SKIP_INCREMENTAL_REPAIR=0 do-grt do-5_2_route ... do-finish do-gds

Up to that stage every run since run 20 had skipped this repair, because it fell back to
placement parasitics on ``EST-0005`` (run 19). The fallback is gone since the tree stage's
fixes, and this is the first run that repairs on global route's parasitics and then routes.

Global route
------------

Overflow before repair was 612, the same as run 32's. Repair, on the flow's constraints
(scan enable free, so shift paths are timed at the functional period)::

   repair_design:  Found 136 slew violations. Inserted 179 buffers in 136 nets.
   repair_timing:  setup WNS -255.9 ps on 343 endpoints -> -97.5 ps on 2 (scan_out[0])
                   hold WNS -58.8 ps on 826 endpoints -> +10.0 ps, 885 hold buffers
   Took 1638 seconds: repair_timing ...

Legalizing the new cells moved 5,013.6 um in all, at most 40.2 um. The stage took 46 min.

Detailed route
--------------

Clean after 14 passes, in 2 h 26 min at six threads (another route shared the machine for
the first 1 h 40 min)::

   Pass        0      1    2   3   4   5   6  7  8  9  10  11  12  13
   Violations  11977  1470 896 48  33  27  27 8  8  4  4   2   2   0

Own checks on the routed SPEF
-----------------------------

================================== ========================= =========================
Check                              Run 29                    Run 33
================================== ========================= =========================
Flat timing at SS, setup / hold    -230.7 / -35.0 ps         -12.9 / -2.2 ps
                                   (TNS -7,706.8 ps)         (TNS -98.7 / -3.2 ps)
Flat timing at FF, hold            -43.4 ps                  -11.6 ps (TNS -199.9 ps)
Tile to tile at SS, setup / hold   +396.0 / +156.3 ps        +400.0 / +156.3 ps
Tile to tile at FF, hold           +66.4 ps                  +66.4 ps
Hold buffers (``check-cell-mix``)  4.88%, pass               5.91%, pass
Clock skew, all registers          235.3 ps                  212.4 ps
Clock insertion                    619.9 ps                  637.3 ps
Neighbouring tiles                 51.0 ps                   46.9 ps (r0_c1 to r1_c1)
Array branch                       fail, 6 problems          fail, 4 problems
================================== ========================= =========================

The repair on global route's parasitics took most of the top's timing misses away: flat
setup at SS from -230.7 to -12.9 ps and hold at FF from -43.4 to -11.6 ps. What it could not
touch is the clock: the top's own registers still spread from 424.9 to 637.3 ps (mean 512.1
ps), the tiles from 449.9 to 554.8 ps, and row 0 still arrives 30 to 47 ps after row 1. The
array branch's problems are the H's root net (71% of its wire on M7, 82.2 um on M7 for a
115.6 um span) and the north and south trunks (89% on M7), which the check wants wholly on
M7.

Sign-off
--------

``signoff run signoff/mta_top.toml --out build/signoff_r33`` with ``build/top`` pointing at
run 33 and the first release build's tile (tile run 5), not recorded::

   SIGNOFF FAIL mta_top (not signed off): 24 passed; failed: routing, ir, record;
   open: slack, clocks, electrical

``routing`` and ``ir`` fail only because their pending rows no longer cover a miss: the route
is clean and the IR drop passes, so both rows are taken out. ``record`` fails because
``runs/signoff.csv`` still holds run 29's figures.

=============================== ======================================= ======================================
Item                            Run 29 (recorded)                       Run 33
=============================== ======================================= ======================================
Setup at SS                     -158 ps, 173 of 9,558 endpoints         -158.8 ps, 25 endpoints (the worst 3
                                                                        into u_tile_r0_c0/scan_in, the rest
                                                                        -13 ps and less)
Hold at FF                      -33 ps (551)                            -11.6 ps (98)
IR drop, worst rail             VSS 2.86%, over 2.75%                   2.15% (15.1 mV), pass
Slew at SS                      485 pins over, 3 over capacitance       143 pins over, worst 0.87 ns
Clock slew at TT                118 pins, 435 ps                        121 pins, 365 ps
Port skew at SS                 77.7 ps, 9 of 824 over                  80.1 ps, 2 of 824 over
Routing, DRC, LVS               1 M4 marker; DRC and LVS pass           clean; DRC and LVS pass
Power on the workload           181.5 mW                                181.8 mW
Cell area                       4,057.2 um2                             4,191.4 um2
=============================== ======================================= ======================================

The three worst setup paths start at the scan entry registers, which stand at their pins on
the south edge, and end at ``u_tile_r0_c0/scan_in[2:0]`` in the north-west corner, about
300 um away (``scan_entry_q[2]`` launches at 536 ps and arrives at 1,362 ps). In func mode
``scan_en`` holds every SI pin off, and the top's func constraints cut paths to its own SI
pins, but the tile's timing view times ``scan_in`` as a plain input. Such a cut needs its
proof or assertion, and none was written in this run. The other 22 misses, 13 ps and less,
run from the op queue's write pointer into an SRAM, and the hold misses at FF from the op
queue's buffer registers into the SRAMs' write data, both on the SRAM's typical-only view,
so their figures are estimates.

Picture
-------

.. image:: top_r33_final.png
   :width: 60%

Not run or not checked
----------------------

Sign-off ran with ``--out`` and was not recorded, so ``runs/signoff.csv`` still holds run
29's figures. The scan shift check, the channels check and the reset simulation were not run
on run 33. No ECO ran on it.
