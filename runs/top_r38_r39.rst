Top runs 38 and 39: port reference re-read, tree-stage sink slew and retap, channel layers
==========================================================================================

Both runs started from top run 37's databases (commit 74baff2's synthesis, placement and,
for run 38, its tree), each in a worktree with its own build folder and tile run 6's views.
Their build folders were lost when the build machine was replaced, run 38 during its
sign-off and run 39 during its detailed route. No sign-off figure exists for either, and no
layout picture was kept. The figures below are the flow's own log lines, read while the runs
went on; they cannot be read again.

Top run 38 (commit a8c1b53's flow, 8 threads)
---------------------------------------------

Run 37's tree with global route, detailed route and finish again. The flow now picks the
ports' reference pin again on global route's parasitics, ahead of timing repair, and the
ECO after each extraction. Re-reading the constraints on run 37's tree-stage database was
first tried on its own: the port's input delay and its reference pin were replaced, and
one delay stayed on each port.

=============================================== ======================= =======================
Figure                                          Top run 37              Top run 38
=============================================== ======================= =======================
Reference pin at global route                   ``result_data[192]``    ``result_data[118]``
                                                (tree stage's pick)     (picked again)
Setup after global route's repair (flow SDC)    -20.7 ps                -39.4 ps at ``scan_out[0]``
Hold after it, hold buffers                     +10.0 ps, 272           -3.2 ps, 368
Overflow                                        72                      72
Detailed route                                  0 violations            0 violations
=============================================== ======================= =======================

The sign-off run on its final database did not end.

Top run 39 (commit 41f3546's flow, 6 threads)
---------------------------------------------

Run 37's placement with the tree built again. What it adds over run 38, each for a cause
read in run 37's sign-off database (runs/top_r37.rst):

- Before the branch balance, register clock pins that the estimate puts over 50 ps of slew
  at SS get a BUFx8 among them (run 37: 28 pins over the 60 ps limit at TT, all on such nets).
- After the balance, late leaves of the ungated tree are fed from the root tree, with up to
  three BUFx4 delay cells (run 37: the scan entry registers at 582.7 ps against a mean of
  444.3 ps, from a 170 um tree wire).
- Global route gives M3 and M5 no capacity in the channel between the tile columns (run 37:
  repeaters at both ends of 230 um M3 runs there, 82 pins over the slew limit).

=============================================== ======================= =======================
Figure                                          Top run 37              Top run 39
=============================================== ======================= =======================
Sink-slew buffers at the tree stage             none                    11 (45 pins, 9 nets)
Late leaves of the ungated tree (estimate)      10, to 582 ps           all 10 at 434 to 461 ps
                                                                        (mean 445.3 ps), 7 delay
                                                                        buffers
Setup after global route's repair (flow SDC)    -20.7 ps                +0.17 ps
Hold after it, hold buffers (endpoints found)   +10.0 ps, 272 (1,396)   +10.0 ps, 2,280 (1,768)
Overflow (M7)                                   72 (31)                 150 (97)
Channel wires                                   M3                      M7 (45 nets)
=============================================== ======================= =======================

Most of the new hold buffers sat on paths from ``scan_in[8]`` and ``scan_in[9]`` into the
result registers' scan inputs, against a reference pin (``out_data[120]``) that comes
earlier than the result registers. Most of the M7 overflow was one net over tile column 0,
where the tiles leave M7 no capacity. Both are open: a hold-buffer share over 8% would fail
the own cell-mix check. The retap's estimate and the tree stage's later report of the same leaves differed by about
35 ps, which was not traced.

Run 39's flow is commit 41f3546, which make signoff 4 (runs/make_signoff_4.rst) builds from
a clean checkout.
