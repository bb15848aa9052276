Slew misses of the top: nets across the tile array
==================================================

Top run 33's sign-off has 143 pins over the 320 ps slew limit at SS (110 at TT and FF), the
worst 0.87 ns at ``wire7040/A``. This record traces them to their cause and judges two
fixes at the tree and global-route stages. Nothing here was routed in detail.

What the misses are
-------------------

The worst ten pins were traced on run 33's ``6_final.odb`` (driver, loads and wire by layer
from the routed DEF). Each is the input of a buffer at one end of a two-pin net whose other
end is a ``BUFx16f`` at the far side of the array:

=============== ====================== ===================================== ==============================
Pin (slew, SS)  Net span (um)          Route by layer (um)                   Path
=============== ====================== ===================================== ==============================
``wire7040/A``  x 161.6-164.1,         M3 236.2, M2 6.5, M4 6.4              ``ring_in[18]`` at the south
(0.872 ns)      y 28.2-264.5                                                 edge to the ring endpoint's
                                                                             register in the north strip
``wire7021/A``  x 157.4-160.8,         M3 236.1, M2 3.2, M4 1.7, M5 0.7,     ``ring_in[26]``, the same
(0.865 ns)      y 27.4-263.9           M6 1.7
``wire7167/A``  x 158.7-164.4,         M3 232.4, M2 7.7, others 3.8          ring endpoint register in the
(0.861 ns)      y 27.9-262.6                                                 north strip to ``ring_out[22]``
=============== ====================== ===================================== ==============================

The ring pins are on the south edge, as the specification's floorplan has them, but 95 of the
ring endpoint's 103 registers were placed in the north strip, beside the core registers that
the flow pre-places in the north-west corner (``flow/top/decode_registers.tcl``). Every
``ring_in`` and ``ring_out`` bit therefore crosses the array. The straight line runs over
the tiles, where no cell may stand, so repair puts its buffers at the two ends, and the
global router lays the 236 um between them on M3 in the 4 um channel between the tile
columns (x = 154.3 to 158.4 um), the most resistive vertical layer (36 ohm/um in the
platform's figures, against 12.5 on M7). Counted on the database, 89 nets have pins both
south and north of the array. The ``ring_clk`` tree crosses with them, which is where
sign-off's worst clock slew lies (365 ps at TT at ``u_ring_endpoint.ring_out[12]``).

The specification puts the ring endpoint in the south strip ("Floorplan"), so the placement
departs from the plan.

Trial 1: resistance-aware layer assignment (global route only)
--------------------------------------------------------------

``ENABLE_RESISTANCE_AWARE=1`` (``global_route -resistance_aware``) from run 33's tree, commit
e7fca3e, 4 threads. Stopped after the global route and repair's first slew pass, since the
layers hardly moved:

======================================== ================= =================
Figure (global route, before repair)     Run 33            Trial 1
======================================== ================= =================
M3 demand (overflow)                     223,942 (390)     220,344 (391)
M7 demand, share of its resource         56,525, 8.61%     64,571, 9.84%
Total overflow                           612               602
Slew misses found by ``repair_design``   136               138
======================================== ================= =================

The router's resistance weighting moves few nets off M3 here, so it does not serve as the
fix; the nets should not cross the array at all.

Trial 2: ring endpoint registers under the ring pins (to the tree)
------------------------------------------------------------------

``flow/top/ring_registers.tcl`` (a trial script, not on main) pre-places the endpoint's 103
registers in the south strip, every other site and row, as the decode registers are. A
placement region was tried first, and the global placer diverged on it (``GPL-0304``, the
region counted 5,501 um2 of fixed cells in its 1,133 um2), as it had for the decode
registers. With the registers under the ring pins (x from 171.9 um), the tree-stage database
still had 63 nets across the array (89 on run 33): the ring nets were now short, but the
endpoint's handshake with the core registers (``access_wdata`` and the rest) ran from the
north-west corner east along the north strip and then down the channel between the tile
columns, again in one unbuffered hop of about 235 um. Stopped at the tree stage.

Trial 3: ring endpoint registers from the array's west edge (to global route)
-----------------------------------------------------------------------------

The same script with the registers from the array's west edge (x = 46.3 um) eastward, so
that the ring nets run west along the south strip and the handshake north along the west
strip. Commit b8b5975 plus the trial script, 4 threads, from run 33's synthesis.

The first attempt showed a second, unrelated effect. The tree stage's hold pass
(``repair_timing`` after the tree, on placement parasitics) went through this time and kept
1,959 hold buffers, and setup after it read -197 ps; on run 32's tree, from which run 33 and
the release build start, the same pass gave up on one endpoint and rolled back to one
buffer. Whether that pass keeps two thousand buffers thus hangs on a single endpoint. The
trial's tree stage was rerun with that pass limited to setup (``repair_timing_helper
-setup``), leaving hold to the global-route stage, as run 33 had it in effect. Setup after
the tree still read -197 ps, so the hold buffers were not the cause:

============================================ ==================== ======================
Figure                                       Run 33               Trial 3
============================================ ==================== ======================
Ring endpoint registers north / south        95 / 8               0 / 103
Nets with pins both south and north of the   89                   24
array (tree stage)
Global-route overflow (M3)                   612 (390)            66 (11)
Slew misses found by global route's repair   136                  126
Setup at the tree stage, placement           -0.8 ps              -197.4 ps
parasitics                                                        (TNS -22.8 ns)
Setup at global route, before its repair     -255.9 ps, 343       -328.7 ps, 1,083
                                             endpoints, worst at  endpoints, worst at
                                             ``scan_out[0]``      the core registers'
                                                                  event counters
Setup at global route, after its repair      -97.5 ps             -314.8 ps, 1,052
                                                                  endpoints (stopped
                                                                  in the hold pass)
============================================ ==================== ======================

The new worst paths are the ring-to-core crossing, which the constraints bound to one core
period without clock latency: ``u_ring_endpoint.access_write`` in the south-west corner,
two long-wire buffers of about 205 ps each up the west strip, and the core registers'
write decode into every event counter bit (``u_core_regs.counter[3][27]/D``), 1,106 ps
against 937 ps at the tree stage. With the endpoint in the north strip beside the core
registers these paths were short; with it in the south strip the handshake's held data
crosses about 290 um inside one core period and misses. The 24 nets still across the array
run from the north strip's core logic (x 43 to 134 um) to the south strip.

Conclusion so far: the ring nets' slew and the crossing's one-period bound pull the ring
endpoint to opposite ends of the die. Placing the endpoint alone does not close both. What
would: a register stage for the held access fields on the core side (an RTL change), a
bound of the crossing that the synchronizer's two edges justify, proved by an assertion,
or the core registers' ring-facing part beside the endpoint. None is made yet; run 33's
placement stays, and the pending rows ``mta_top:electrical`` and ``mta_top:clocks`` carry
the slew misses with this cause.
