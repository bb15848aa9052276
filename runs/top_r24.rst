Top run 24: timing ECO with a new route of every net
====================================================

Run 24 takes run 20's routed database (``top_r20.rst``) through the first form of the
timing ECO (``flow/top/eco.tcl`` at commit 167454d, ahead of filler placement): extraction
of the routed wires, the clock fixes, repair, legalizing of the new and resized cells only,
then every signal wire taken off and the design routed again from a new global route. It
was run from a copy of run 20's databases up to the detailed route::

   make -C $FLOW_HOME DESIGN_CONFIG=flow/top/config.mk WORK_HOME=build/top_r24 NUM_CORES=6 \
     DONT_USE_CELLS=... do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

The stage's own figures, on its extraction with the kit's rules (``FLW-0971`` and
``FLW-0972`` in the stage's log):

================================ ================= ======================== =================
Step                             Setup SS (ps)     Hold SS / FF (ps)        Slew misses
================================ ================= ======================== =================
Run 20 as routed                 -136.9            -12.5 / -34.9            143
After the clock fixes, estimated -138.6            -43.4 / -71.4            143
After repair, estimated          +8.1              +10.5 / +10.0            30
After the new route              -167.6            -73.9 / -122.0           184
================================ ================= ======================== =================

The clock fixes: 17 delay buffers moved from below eight clock gates to ahead of their
clock pins (``u_issue_gate`` enable -34.7 -> +8.1 ps), 15 BUFx2 cells on three early tiles'
delay chains (pins 416.8-492.3 ps -> 482.4-498.7 ps), seven BUFx2 on the clock pins of the
two early port registers (``backpressure`` and ``control_rst_n``, of 815 port registers),
and 20 BUFx8 among 110 register clock pins over 55 ps on 12 tree nets. Repair added 3,822
cells in all, most of them hold buffers.

Global route of the whole design: 355 overflows (run 20: 292), 595,072 um. Detailed route,
6 threads beside another route, 86 minutes, clean::

   Iteration     0      1      2    3   4  5  6  7
   Violations 11,266  1,484  1,283  133  18  3  3  0

.. image:: top_r24_final.png
   :width: 400

Read on the new route (a separate session on ``6_final.odb`` with the stage's last
extraction), the clock slew fix held (no register clock pin over 60 ps at SS, worst
45.8 ps), but the tile clock pins spread again, from 452.9 to 528.4 ps, now with other
tiles early and late: every tree net, the tiles' channel nets among them, took a new
global route. The repair's gains went the same way. This form is therefore not in the
flow. Sign-off was not run on this run; the figures above are the stage's own.
