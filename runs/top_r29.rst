Top run 29: full build with the new grid, clock structure and scan order
=========================================================================

Run 29 is a full build of the top from synthesis to GDS at commit b477005, in a clean
work folder, with the tile's views written without ``set_driving_cell``. Against run 20 it
has the power grid with a strap phase per tile row and 2.0 um M8 and M9 straps
(``runs/top_ir_grid.rst``), the array branch of row drivers held on M6 and M7 with the gate
copies of run 28, and the scan chains stitched again by clock-tree leaf after the tree. It
took 2 h 12 min (7,912 s of stage time) at eight threads while other routes shared the
machine. Sign-off ran on it with ``--out`` (not recorded), and the project's own checks
ran on its routed database.

Sign-off
--------

Sign-off ran twice. The first run (``--out``) came before the tile's own run had judged
its rewritten views, so its ``levels`` check failed and it counted no tile power (90.7 mW
in all); on that current the grid passed (VDD 1.92%, VSS 2.72%). Once the tile's own run
had passed again, the recorded run counted each tile at 11.36 mW (181.5 mW in all):
SIGNOFF FAIL on IR (VSS 2.86%, whose pending row had been taken out after the first run
and is back), with slack, clocks, electrical and routing open and 24 checks passing, DRC,
LVS, equivalence and levels among them. The figures below are the recorded run's, and
runs/signoff.csv holds its figures.

=============================== ======================================= =====================================
Item                            Run 20                                  Run 29
=============================== ======================================= =====================================
IR drop, VDD / VSS (limit       4.06% / 8.59% (limit then 2.5%)         2.25% (15.7 mV) / 2.86% (20.0 mV),
2.75%)                                                                  VSS over at the south-west result SRAM
Setup at SS                     -137 ps, 409 endpoints                  -158 ps, 173 of 9,558 endpoints
Hold at SS / FF                 -37 / -35 ps                            -35 ps (46) / -33 ps (551)
Slew at SS                      143 pins over                           485 pins over, 3 over capacitance
Clock slew at TT                110 pins, 290 ps                        118 pins, 435 ps
Port skew at SS                 97 ps, 2 of 823 over                    77.7 ps, 9 of 824 over
Routing                         clean                                   1 M4 spacing marker at
                                                                        u_tile_r0_c1's west edge
=============================== ======================================= =====================================

The worst setup path runs from a tile reset copy (``g_tile_reset[3].copy_q``) into
``u_tile_r1_c1/sync_rst_n``. The worst hold misses at SS are read-chain outputs of
``u_tile_r3_c0`` into the collector's west register, and at FF the op queue's buffer
registers into an SRAM's write data. Most slew misses sit on the nets that the gate copies
share with their gates (1.4 ns at ``u_op_queue.u_buffer_gate.u_icg_20/SE``) and on scan
nets of the new order (1.6 ns at ``u_ring_endpoint.ring_out[12]``'s SI pin): the tree stage
copied the gates and stitched the chains after placement's repair, and nothing repaired
their nets again. The tree stage now runs ``repair_design`` before timing repair.

Own checks
----------

=================================== ======================= =======================
Check                               Run 20                  Run 29
=================================== ======================= =======================
Hold buffers (``check-cell-mix``)   11.65%, fail            4.88%, pass
Clock insertion (``check-clock-     790.3 ps                619.9 ps
tree``)
Clock skew                          249.2 ps                235.3 ps
Neighbouring tiles                  51.7 ps                 51.0 ps (row 0 to 1)
Flat timing at SS, setup / hold     -136.9 / -30.1 ps       -230.7 / -35.0 ps
Flat timing at FF, hold             -44.7 ps                -43.4 ps
Tile to tile at FF, hold            +23.9 ps                +66.4 ps
Channels and utilization            53.1%                   52.2%, pass
Array branch                        (no such branch)        fail, 6 problems
=================================== ======================= =======================

The tiles of rows 1 to 3 lie within 0.3 to 12.9 ps of each other row to row, and each
east tile 15 ps after its west neighbour. Row 0 came 30 and 51 ps after row 1 again: its
net hopped onto M4 in the feeder's band as in run 28. The root net of the H ran only half
its length on M7 (58.6 of 117.7 um), where the new grid's 2.0 um M9 straps widened the M7
landings in the west strip. Top registers spread from 384.6 to 619.9 ps, the tiles' from
427.9 to 539.9 ps.

The timing ECO (two rounds, with the new gated-branch and early-register steps) was
started on run 29's route. Its extraction before repair read setup -157.8 ps and hold
-35.0/-33.1 ps at SS/FF, the same as sign-off's. Its clock steps took 150 delay cells out
of 127 branches that were late against the tiles' 450.4 ps, and repair estimated setup
+15.6 ps and hold +10.0 ps with 57 slew misses left. Its detailed route stood at 11,721
violations after the first pass and was stopped for time, so the ECO has no routed result.

Not run or not checked
----------------------

Sign-off's DRC result and the scan shift check on run 29 are not in this record. Run 31
repeats the tree onward from run 29's placement with the M6 bands kept for the rows and
the extracted clock wire in the estimates; its results are in ``runs/runs.csv``.

.. image:: top_r29_final.png
   :width: 60%
