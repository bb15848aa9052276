`make signoff` from a clean checkout, commit 7a70d3d (first release build)
========================================================================

``make signoff NUM_CORES=8`` on a fresh clone of commit 7a70d3d, with ``build`` a link to an
empty folder under ``/var/cache``. It was meant as the release build. The tile came through
and signs off; the top's detailed route was killed by the kernel for memory, so there is no
routed top from this build and no release.

=================== ====== ======= ===============================================================
Step                Result Seconds Verdict line
=================== ====== ======= ===============================================================
tile_build          passed 3,819
tile_signoff        passed 560     SIGNOFF PASS mta_tile: 27 passed
tile_scan           passed 89      SCAN PASS: 4 chains of mta_tile, 1806 of 1806 scan flops
tile_cell_mix       passed 2       CELL MIX PASS: hold buffers 4.15%, SLVT 0.43%
tile_floorplan      passed 5
top_build           FAILED 8,092   killed in the detailed route's second pass
top_signoff and the FAILED         no routed results: each check that needs ``6_final`` ends in
top's own checks                   an error, as it must
reset_xsim          passed 246     RESET XSIM PASS
=================== ====== ======= ===============================================================

Tile
----

The tile rebuilt to tile run 4's figures: setup +16.8 ps at SS, hold +0.7 ps at FF, IR drop
0.124% at 11.36 mW, hold buffers 4.15%, utilization 57.8%, 24,181 placed cells. We call this
build tile run 5 in ``runs/runs.csv``. ``signoff run signoff/mta_tile.toml --release`` on it
gives SIGNOFF PASS (27 passed). That checkout had no locked limits beside it, so ``lock``
was not applicable there.

Top
---

The top ran from synthesis through global route in 35 minutes of stage time (placement 7 min,
tree 9 min, global route 13 min). The tree stage made the 86 clock gate copies of run 29 and
put 110 delay buffers on early gated branches (130 branches from 386.9 to 498.2 ps before,
461.6 to 498.2 ps after). Global route left 612 overflow, the figure of run 33's global route
on the same tree. The grid of commit 7a70d3d gave the expected extra ``PDN-0213`` warning for
the third grid's VDD.

The detailed route stood at 11,723 violations after its first pass and 1,177 after its second,
and was killed at the start of the third, after 1 h 38 min::

   [INFO DRT-0195] Start 2nd optimization iteration.
   Command terminated by signal 9
   Elapsed time: 1:37:35[h:]min:sec. ... Peak memory: 18390616KB.

   Out of memory: Killed process 18046 (openroad.bin) ... anon-rss:18384048kB

Beside it ran a second top route (run 33, six threads, about 13 GB and growing in its first
pass), a tile sign-off in its release mode and two tree-stage runs of about 1.2 GB each. Forty
minutes earlier the machine already had 31 GB of its 47 GB in use, nearly all of it the two
detailed routers, whose memory grows with each pass.

What it changed
---------------

- A release build runs alone, or beside at most one other detailed route and nothing else.
  The README's note on memory says so.
- ``make release`` ran ``signoff run --release --record``, which sign-off refuses (``SIGNOFF
  ERROR: CI and releases compare figures with the record; write it in a run of your own``).
  ``make record`` now writes the figures in a run of its own, and ``make release`` runs the
  release bars alone, once the record is committed.
- ``scripts/signoff.sh`` went on after the failed top build, as written, and every top check
  ended in an error on the missing results. That is the intended behaviour (no check reads
  as passed), but it spent 11 minutes of sign-off on nothing.

Not run
-------

No top sign-off figure, no own check of the top, no ``make record``, ``make release`` on the
top or ``make handoff`` comes from this build.
