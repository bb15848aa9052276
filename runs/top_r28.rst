Top run 28: the array branch on an H of row drivers, clock gates copied
========================================================================

Run 28 starts from top run 20's placement (``3_place.odb``, run 20's power grid and
floorplan) and builds the new clock structure of the specification's Clocking section:
the array branch as an H of BUFx12 up the west strip with one driver per tile row, its nets
held on M6 and M7 by the flow's own route guides with the 0.16 um rule, and every clock
gate whose registers span more than 60 um copied once per group of registers. It ran the
tree, global route (with the antenna-step fix), detailed route and the final stage on eight
threads, then the project's own checks. Sign-off was not run on it. Run 27 was the same
without the gate copies; it was stopped in global route once the copies showed their
effect on the tree.

The tree
--------

The copies turned 13 gates into 100. Before balancing, the gated branches reached their
registers from 378.9 to 497.1 ps (placement parasitics), against 466.3 to 639.2 ps for
run 20's tree. The balance step then met the top's registers at 484.0 ps with the tiles at
474.1 ps, so only one buffer went ahead of the array gate (run 20: seven, 176 ps). Hold
repair in the tree stage inserted 2,518 buffers against run 20's 4,611.

Routed, with the check's flat timing on the routed SPEFs at SS:

========================================== ================ ================
Figure                                     Run 20           Run 28
========================================== ================ ================
Latest register (insertion)                790.3 ps         620.4 ps
Skew over all registers of ``clk``         249.2 ps         233.2 ps
Top registers, earliest to latest          541.1 - 790.3    387.2 - 620.4
Tile registers, earliest to latest         652.3 - 750.8    422.0 - 528.7
Neighbouring tiles, worst                  51.7 ps          47.2 ps
Hold buffers (share of cell area)          11.65%           4.53%
Flat setup at SS, worst                    -136.9 ps        -123.0 ps
Flat hold at FF, worst                     -44.7 ps         -58.1 ps
Utilization                                53.1%            52.2%
========================================== ================ ================

``make check-cell-mix`` passes (4.53%, limit under 8%). ``make check-clock-tree`` fails on
skew, insertion and the neighbouring-tile goal. The top's registers sit mostly between 460
and 560 ps (3,731 of 5,208), with the feeder's enable registers early (387 to 440 ps) and
the copies of the op queue's buffer gate late (600 to 620 ps). On the latest, a repair
buffer of the root tree (``wire7103``, BUFx24) drives 194 um of M4 and M5 to eight leaf
buffers and takes 107 ps, and a delay buffer that the balance put below the gate copy adds
40 ps more.

The array branch
----------------

``make check-array-branch`` on run 28's DEF:

============================ ===== ======= ======== ======== =====
Net                          Trunk Span um Trunk um Total um Share
============================ ===== ======= ======== ======== =====
gate to root (``array_clk``) M7    27.0    22.3     29.0     0.77
``clkarray_root_out``        M7    116.4   106.3    116.9    0.91
``clkarray_north_out``       M7    57.8    54.7     59.6     0.92
``clkarray_south_out``       M7    58.0    55.0     60.2     0.91
``clkarray_r0_out``          M6    169.0   157.5    176.5    0.89
``clkarray_r1_out``          M6    169.0   164.0    171.7    0.96
``clkarray_r2_out``          M6    169.0   167.4    168.8    0.99
``clkarray_r3_out``          M6    169.0   167.4    168.8    0.99
============================ ===== ======= ======== ======== =====

The check fails on three items (the gate's short net, 77% on M7, and row 0 at 89%). Rows 1
to 3 routed as planned, and their tiles' register means lie within 2 to 10 ps of each other
row to row. Row 0's net was broken every 8 um: the column feeder's wires come down through
the band above tile row 0 to the tiles' north pins, and their M6 jogs pushed the wide wire
onto M4 for about 90 um in all. Row 0's tiles came 30 and 47 ps later than row 1's. The
flow now keeps M6 from signals in the 2 um bands of the rows (global-route region
adjustment).

Within every row the east tile is 15 to 20 ps later than the west one, against the 3 to 5
ps estimated. The extraction (the kit's RCX rules, as in sign-off) gives the 0.16 um M6 the
default width's resistance: ``clkarray_r2_out`` has 659 ohm over its first 56 um and 1,333
ohm over the next 112 um, 11.9 ohm/um, with 16.4 fF of wire. The wide rule therefore buys
no resistance in the extracted view, and east and west are matched only to within the
delay of 112 um of M6.

Clock wire for the estimates
----------------------------

The 52 routed clock nets of the tree over 40 um (4.6 mm, mostly M4 and M5) extracted at
23.1 ohm/um and 0.163 fF/um against the 19.3 ohm/um and 0.172 fF/um of M5 that the tree
stage had used. The flow's estimates now take the extracted figures (``TOP_CLOCK_WIRE_RC``,
and ``TOP_ARRAY_WIRE_RC`` for the branch).

Not run or not checked
----------------------

Sign-off, the ECO and the IR analysis were not run on run 28. Its power grid is run 20's.
The detailed route took 67 minutes with 10,016 violations after the first pass and none
at the end.

.. image:: top_r28_final.png
   :width: 60%
