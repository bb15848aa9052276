Tile run 4: whole sign-off run
==============================

``signoff run signoff/mta_tile.toml --record -j 6`` on the routed tile of run 4 (108 x 54 um),
after the bench's power-up check of ``ring_out`` was corrected. It took 17 minutes.

::

   SIGNOFF PASS mta_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=21542 die_area_um2=5832 core_area_um2=5486.7 cell_area_um2=3150.3
            power_mw=11.356 period_ns=0.937 setup_slack_ns=0.01677 hold_slack_ns=0.000664

The first whole run, twenty minutes earlier on the same layout, failed ``gatesim`` in all ten
items::

   fail synth/test=workload: fails from seed3, ones: BENCH FAIL, after: ERROR workload cycle 20:
        ring_out c01100000003 is not idle during a ring reset

``ring_rst_n`` starts low with no falling edge, so the ring's reset synchronizer clears only on
the first ``ring_clk`` edge and its port gate on the second. From a random or all-ones start the
port gate still held 1 after the first edge, and the bench checked ``ring_out`` from there. The
RTL simulation had started from zeros and never showed it. The interface now states that
``ring_out``, like the core's handshake outputs, is defined from the second edge at power-up,
and the bench checks from that edge. Nothing in the RTL changed.

======================= =============== ===============
check                   first run       second run
======================= =============== ===============
gatesim                 0 of 10         10 of 10
every other check       25 passed       25 passed
record                  no row          written
======================= =============== ===============

Notes from the run: DRC ran on 36 of 66 windows, and 16,387 markers fell in the 14 rules that
stock blocks break too. The one surviving mutant of the tile's draw is in ``mta_cell``'s op
decode (``op[2]`` stuck at 0 in the ``CTRL_OP_WRITE_COL`` compare). It makes control code 110
act as a column write, and decode never sends 110, so no bench can see it from the ports. It is
listed here, and the bars are met. Hold slack
is 0.7 ps, which leaves little for flat timing of the array.
