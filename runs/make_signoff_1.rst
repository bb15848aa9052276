`make signoff` from a clean checkout, commit 481b87d
====================================================

``make signoff NUM_CORES=8`` on a fresh clone of commit 481b87d, with ``build`` a link to an
empty folder under ``/var/cache``. Another route of six threads shared the machine for part
of the top's detailed route (about 34 GB of 47 in use at the peak). It rebuilt both levels from their sources to GDS and ran ``signoff`` and
the project's own checks (``scripts/signoff.sh``). Its summary, as printed:

=================== ====== ======= ===============================================================
Step                Result Seconds Verdict line
=================== ====== ======= ===============================================================
tile_build          passed 3,681
tile_signoff        passed 620     SIGNOFF PASS mta_tile: 26 passed
tile_scan           passed 81      SCAN PASS: 4 chains of mta_tile, 1806 of 1806 scan flops
tile_cell_mix       passed 1       CELL MIX PASS: hold buffers 4.15%, SLVT 0.43%
tile_floorplan      passed 4
top_build           passed 6,523
top_signoff         passed 1,949   SIGNOFF OPEN mta_top: 25 passed; open: ir, slack, clocks,
                                   electrical
top_scan            passed 298     SCAN PASS: 11 chains of mta_top
top_cell_mix        FAILED 3       CELL MIX FAIL: hold buffers 11.65% (limit under 8%)
top_floorplan       passed 11
top_channels        passed 5       CHANNELS PASS: 4.032 um, 0 instances, utilization 53.1%
flat_timing_slow    FAILED 234     setup WNS -136.9 ps, hold WNS -30.1 ps; tile to tile setup
                                   361.9 ps, hold 100.3 ps
flat_timing_fast    FAILED 217     setup WNS 164.7 ps, hold WNS -44.7 ps; tile to tile setup
                                   611.3 ps, hold 23.9 ps
clock_tree          FAILED 190     skew 249.2 ps (limit 100), insertion 790.3 ps (limit 595),
                                   neighbouring tiles 51.7 ps (goal 20)
reset_xsim          passed 60      RESET XSIM PASS
=================== ====== ======= ===============================================================

``signoff: 11 passed, 4 failed``, and make exits with an error, since four own checks fail.
Each failure is a row of ``signoff/pending``.

The rebuild gave the same figures as the records it repeats: the tile as tile run 4, and the
top as top run 20 (``top_r20.rst``), which had been built in steps from run 17's tree. The
top's detailed route stood at 9,695 violations after its first pass, as run 20's did, and
its sign-off gave run 20's figures to the last digit: setup -136.93 ps at SS (409
endpoints), hold -37.2 ps at SS and -34.9 ps at FF, 143 slew misses, port skew 97.2 ps,
clock slew 289.89 ps at TT, IR drop 4.0631% on VDD and 8.589% on VSS, DRC clean.

Wall time: 3 hours 51 minutes, while other work used up to six further threads. The scan check prints "19758 of 19750 scan flops" for the top, as it
did on run 20; that count was not looked into.
