Top run 26: timing ECO that routes only the changed nets
========================================================

Run 26 takes run 20's routed database (``top_r20.rst``) through the timing ECO as
committed at 009bd19 (``flow/top/eco.tcl``), from a copy of run 20's databases up to the
detailed route::

   make -C $FLOW_HOME DESIGN_CONFIG=flow/top/config.mk WORK_HOME=build/top_r26 NUM_CORES=6 \
     DONT_USE_CELLS=... TOP_ECO=1 do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

The stage keeps the route stage's guides, runs the global router in its incremental mode,
takes wires off only the nets whose pins changed or whose cells were added, resized or
moved, and extracts in a second openroad on a written copy of the database.

Run 25 was the same but for the extraction, which it ran in the stage's own session. Its
detailed router stood at 500,128 violations at 20% of its first pass and was stopped; a
trial on run 20 that added ten buffers without any extraction stood at 9 at the same
point. ``extract_parasitics`` changes the database's wires, and the router then met every
kept wire as a conflict.

The stage's own figures, on its extraction with the kit's rules (the figures before the
ECO equal sign-off's for run 20 at SS setup and FF hold):

================================ ================= ======================== =================
Step                             Setup SS (ps)     Hold SS / FF (ps)        Slew misses
================================ ================= ======================== =================
Run 20 as routed                 -136.9            -12.5 / -34.9            143
After the clock fixes, estimated -138.6            -43.4 / -71.4            143
After repair, estimated          +8.1              +10.5 / +10.0            30
================================ ================= ======================== =================

The clock fixes were those of run 24 (``top_r24.rst``): 17 delay buffers moved ahead of
eight clock gates, 15 BUFx2 on three early tiles' chains (pins 416.8-492.3 ps before,
482.4-498.7 ps after), seven BUFx2 on two port registers' clock pins and 20 BUFx8 among 110
register clock pins over 55 ps. Repair added 3,822 cells in all; 7,524 nets changed, 3,702
of them had wires to take off.

Detailed route, 6 threads, 83 minutes (pin access and the first pass over the whole die
included), one violation left, an M4 spacing marker at ``u_tile_r3_c0``'s west edge
(net14102) that 42 further passes did not clear::

   Iteration     0     1    2  3  4  5  6 to 47
   Violations 10,062  771  519  6  3  3  1

.. image:: top_r26_final.png
   :width: 400

After the route, on the stage's last extraction (``FLW-0971``, ``FLW-0972``):

================================ ================= ======================== =================
Step                             Setup SS (ps)     Hold SS / FF (ps)        Slew misses
================================ ================= ======================== =================
After the route                  -1,148.3          -74.5 / -87.1            167, 3 capacitance
================================ ================= ======================== =================

32 endpoints miss setup and 275 miss hold. The worst setup path is a scan path, timed in
the flow's constraints though sign-off's functional mode cuts it:
``u_feeder.g_column[4].g_stage[2].data_q[30]`` QN drives 112 fF with 1,436 ps of slew
into a hold buffer 21 um away in the north strip, so its routed net is far longer than the
distance; why it routed so was not looked into. The second, at -627.8 ps, runs from
``u_op_queue.out_data[464]`` to ``u_op_queue.buffer_data[395]``. The incremental route thus
keeps the old wires, but the nets it routes anew are not held to the estimate that repair
used (no parasitics on new nets).

Own checks on the routed SPEF of the finish stage:

- ``check-clock-tree``: skew 286.4 ps (run 20: 249.2), insertion 832.4 ps (790.3),
  neighbouring tiles 147.7 ps (51.7). The tile rebalance overshot: ``u_tile_r0_c1`` took
  seven delay cells and came out at 816.5 ps against 668.8 ps for ``u_tile_r0_c0``,
  ``u_tile_r1_c1`` six (757.1 ps). The loop measured each added cell at 10 to 15 ps, on
  nets that had no parasitics yet; routed, each gives about 25 ps.
- ``check-cell-mix``: hold buffers 16.66% of the top's cell area (run 20: 11.65%).
- ``check-flat-timing`` at SS: setup -207.5 ps (TNS -1,735.9 ps; run 20: -136.9 and
  -18,646.6 ps), hold -74.5 ps; tile to tile setup +362.8 ps, hold +62.4 ps.
- ``check-flat-timing`` at FF: setup +192.7 ps, hold -87.1 ps (TNS -13,226.6 ps); tile to
  tile hold -15.7 ps (run 20: +23.9 ps), from the tiles' new skew.

``signoff run signoff/mta_top.toml --out build/signoff_r26`` with ``build/top`` pointing at
run 26 (not recorded): ``SIGNOFF FAIL``, 24 passed; ``routing`` fails on the one M4 marker,
``record`` on the changed figures, and slack, clocks, electrical and ir are open:

=============================== ========================== ==========================
Figure                          Run 20                     Run 26
=============================== ========================== ==========================
Setup at SS                     -137 ps, 409 endpoints     -445 ps, 29 endpoints
                                                           (scan_entry_q[4] into
                                                           u_tile_r0_c1/scan_in[0])
Hold at SS / FF                 -37 / -35 ps               -74 / -87 ps (145 / 398)
Slew, pins over 320 ps at SS    143                        167 (worst 3.4 ns at
                                                           hold17756/A), 3 over
                                                           capacitance
Port skew at SS                 97 ps, 2 registers over    49.4 ps, 3 over (limit 47)
Clock slew at TT                290 ps, 110 pins over      passes
IR drop VDD / VSS               4.06% / 8.59%              4.06% / 8.74%
Cell area                       4,331.8 um2                4,613.5 um2
=============================== ========================== ==========================

The clock slew fix holds and the port-skew fix nearly does; the new nets' routes and the
tile step's overshoot undo the rest. The ECO therefore stays off by default.
