Top clock window: one tree per strip
====================================

The top's own registers and clock gates on ``clk`` lie in three strips around the tile
array: the west strip (x below 46 um), the north strip (y above 259 um, the full 267 um of
the die) and the south strip (y below 31 um). In run 29 they reached their clock pins from
384.6 to 619.9 ps at SS, against 427.9 to 539.9 ps for the tiles' registers. These runs
look for the cause in the tree stage and fix it there. Every variant repeats the tree stage
and global route from the placement of top run 32 (the first release build) (``3_place.odb``) at two threads, and
is judged on global-route parasitics, never on a detailed route.

How the variants were measured
------------------------------

Global route's estimate is read back from ``5_1_grt.odb`` and written as a SPEF, with the
netlist, for ``check-clock-tree`` (``FLAT_TOP_STAGE=5_1_grt``, ``FLAT_TOP_SPEF`` set to that
SPEF, the release build's routed tile). The array branch is the exception. Its guides are
replaced after global route (``clock_guides.tcl``) and the estimate cannot rebuild routes
from them, so its eight nets take the placement estimate with ``TOP_ARRAY_WIRE_RC``, as the
tree stage sees them. With that estimate the east tiles come about 49 ps after the west ones
(routed run 28: 15 to 20 ps), so the tiles alone span about 81 ps here and every skew
figure below carries that pessimism.

The port registers are found as sign-off finds them (registers timed from an input port or
into an output port, in func mode), and their latency is the midpoint of early and late
arrival at SS against the mean of the top's own registers, the tiles and SRAMs being
macros at this level. Sign-off's bar is 5% of the period, 46.85 ps.

The cause
---------

The tree builder split the sinks of ``clk`` into 129 gates (net ``clk``) and 358 ungated
registers (net ``clk_regs``) and built an H-tree over each, across the whole C of the three
strips::

   [INFO CTS-0011]  Clock net "clk" for macros has 129 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 358 sinks.
   [INFO RSZ-0047] Found 11 long wires.

The H-tree's branch points fall over the array, where no cell can stand, and end up at the
west strip's edge (x = 41 to 46 um). The leaf nets then run along the north and south
strips, and the builder's repair cut the longest with repeaters. On the ungated tree (variant
2's global route, whose ungated tree is the same as main's):

=================== ======== ====== ===== ==============================================
Driver              Cell     Length Loads Arrival at the loads (ps, global route, SS)
=================== ======== ====== ===== ==============================================
``wire7110``        BUFx24   176 um 7     351 to 394, south strip out to x = 161 um
``wire7109``        BUFx24   157 um 8     331 to 410, up the west strip into the north
``max_length7111``  BUFx16f  144 um 6     381 to 410, north strip out to x = 187 um
=================== ======== ====== ===== ==============================================

The leaf buffers near the root form the early group (feeder enable registers, the reset
synchronizer, tile reset copies and a few of the collector's registers, at 438 to 459 ps),
and the feeder registers at the far end of ``max_length7111`` (589 to 641 ps) the latest of
all. The gate tree has the same shape:
``wire7108`` (BUFx24) drives 123 um of the north strip to eight leaf buffers, and the copy
``u_op_queue.u_buffer_gate.u_icg_20`` at its east end clocks its 17 registers at 585 to
599 ps. The balance step could not mend either group. It measured on placement parasitics,
which read these long nets short, and it treated all of ``clk_regs`` as one branch, whose
mean (513 ps) sat in the middle of its 200 ps.

The change tried
----------------

In variants 3 to 7, ``clock_tree.tcl`` puts a root buffer (BUFx12) at the centre of each strip's sinks and
moves the strip's registers and gates onto it before the builder runs (``TOP_STRIP_ROOTS``).
The builder then makes one compact tree per strip, and the long wire between ``clk`` and a
strip is a trunk that delays all of that strip's registers alike::

   [INFO CTS-0011]  Clock net "clkstrip_north_out" for macros has 63 sinks.
   [INFO CTS-0011]  Clock net "clkstrip_north_out_regs" for registers has 294 sinks.
   [INFO RSZ-0047] Found 6 long wires.

From variant 2 on, ``clock_balance.tcl`` takes a branch to be a gate's registers or the ungated registers of
one leaf buffer, and delays each early branch towards the mean below which 95% of the
registers lie (``TOP_BRANCH_QUANTILE``) rather than towards the latest branch.

Results
-------

Global-route parasitics, SS, ``check-clock-tree`` and the flow's own timing at the end of
global route (the flow's constraints). Arrivals are late arrivals in ps.

=============================== ========= ========= ========= ========= =========
Figure                          Main      Variant 2 Variant 3 Variant 5 Variant 6
=============================== ========= ========= ========= ========= =========
Top registers, earliest         437.8     425.4     462.3     485.2     516.8
Top registers, mean             526.8     481.4     497.1     525.0     553.3
Top registers, latest           640.7     552.3     561.7     630.2     605.2
Tile registers                  487.9 -   462.7 -   485.9 -   488.9 -   536.1 -
                                569.2     544.0     567.4     570.3     617.6
SRAM clock pins                 460.1 -   406.1 -   439.7 -   441.6 -   479.7 -
                                507.8     469.3     487.7     488.2     517.3
Skew, all registers             202.9     126.9     105.2     145.0     100.8
Window with the SRAMs           202.9     146.2     127.7     188.7     137.9
Insertion                       640.7     552.3     567.4     630.2     617.6
Port registers, worst off mean  81.7 (2)  42.9 (0)  50.3 (8)  33.1 (0)  30.5 (0)
(over 46.85 ps)
Setup WNS at SS                 -208.4    -131.0    -77.7     -144.6    -165.2
Hold WNS at SS / FF             -18.1 /   -27.0 /   +0.8 /    -46.5 /   -13.3 /
                                -61.8     -48.8     -51.9     -64.9     -54.8
Hold buffers                    2,116     2,237     2,262     2,133     2,297
Balance delay buffers           110 + 2   160 + 1   91 + 2    249 + 2   364 + 4
=============================== ========= ========= ========= ========= =========

Main is the committed tree stage. Variant 2 adds the per-leaf branches, the 95% target,
the gates clustered within 60 um, ``CTS_BUF_DISTANCE`` at 60 um and the top set 30 ps
ahead of the tiles. Variant 3 adds the strip roots and sets the top level with the tiles.
Variants 5 and 6 also split each strip in halves until a group spans at most 200 um and
140 um (half perimeter), which gave seven and nine roots. Variant 4 (variant 2's tree with
the register clusters at 10 sinks within 30 um, no strips) was worse than variant 2, with
161.2 ps of skew and 599.0 ps of insertion. 

What each edit did
------------------

The strip roots removed the early group (earliest 425.4 to 462.3 ps) and brought the top's
own registers within 99.4 ps of each other. Setup at SS went from -131.0 to -77.7 ps and
hold at SS from -27.0 to +0.8 ps. Smaller groups made the whole tree later. At 200 um the
gate copy ``u_op_queue.u_buffer_gate.u_icg_20`` came at 604 to 630 ps and the skew grew to
145.0 ps. At 140 um the top's own registers came within 88.4 ps and the port registers
within 30.5 ps of their mean, but the balance then put four buffers ahead of the array gate
to bring the tiles up to the top, the latest tile register came at 617.6 ps, and setup at SS
fell to -165.2 ps. Variant 3 is the only one within the insertion limit and within 6 ps of
the skew limit.

The per-leaf branches took the spread of the top's registers from 202.9 to 126.9 ps
together with the other edits of variant 2. The 95% target kept one late branch (539.0 ps
on placement parasitics) from pulling every other branch about 50 ps later in variant 3.

Setting the top 30 ps ahead of the tiles was dropped, because global route moved the top's
and the tiles' means alike. In variant 2 they were 23 ps apart on placement parasitics and
still 23 ps apart after global route, and in main they were level in both views.
``CTS_BUF_DISTANCE`` at 60 um was dropped too, since no trunk segment of main or of
variants 2 and 3 was longer than 58 um. The gates' clustering within 60 um is kept, but it
was not measured on its own.

What is left
------------

In variant 3 the copy ``u_op_queue.u_buffer_gate.u_icg_20`` (532 to 561 ps) and two feeder
leaves at the east end of the north strip (559 to 562 ps) are the latest, and two feeder
enable registers of the west strip (462 ps) the earliest. Eight port registers sit more
than 46.85 ps from the mean (worst ``op_level[0]``, 50.3 ps).

Variant 7: the repeat
---------------------

Variant 7 is variant 3's scripts with two changes: the balance step's branch search stops at
``clk``'s port, so that the 106 registers of ``ring_clk`` are no branches (variant 3 put 7
delay buffers on them), and ``CTS_BUF_DISTANCE`` is left at the flow's default. It ran at six
threads, from the same placement, and was measured the same way:

=============================== ========= =========
Figure                          Variant 3 Variant 7
=============================== ========= =========
Top registers, earliest         462.3     464.0
Top registers, mean             497.1     508.7
Top registers, latest           561.7     621.6
Skew, all registers             105.2     159.7
Insertion                       567.4     621.6
Setup WNS at SS                 -77.7     -124.4
Hold WNS at SS / FF             +0.8 /    -28.9 /
                                -51.9     -52.4
Branches / delay buffers        178 / 91  170 / 55
=============================== ========= =========

The strips took the same registers (48 south, 357 north, 82 west), but the repeat's latest
register came 60 ps later and the tree had 29 fewer buffers. Variant 8 is variant 7 with
``CTS_BUF_DISTANCE`` at 60 um again, at six threads: skew 130.3 ps, insertion 588.1 ps, top
registers 457.9 to 588.1 ps, setup WNS -111.1 ps, hold WNS -80.2 ps at SS and -98.1 ps at FF
(the flow's constraints). The buffer distance thus moves the tree by tens of ps, and the rest
of the gap to variant 3 (the branch search or the thread count) was not separated. A tree
that moves this much with such small changes is not a fix yet, so the change is not adopted: the committed tree stage is still main's, and the
scripts of variant 7 are kept in ``runs/top_clock_window.patch`` for the next attempt.

Not run or not checked
----------------------

Nothing here was routed in detail or extracted, and sign-off was not run. The array
branch's nets are a placement estimate (see above). Variants 2 to 6 ran with
``CTS_BUF_DISTANCE`` at 60 um. The tile was the release
build's.
