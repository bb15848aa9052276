Top runs 4 and 5: decode held in the north-west corner
======================================================

Run 3 showed decode's registers in the south strip and its dispatch logic split between the
strips. The plan puts decode and the scoreboard in the north-west corner, beside the operand
queue's head and the issue control pins, so we held them there. Same RTL snapshot and tile
views as run 3. Command: ``make top-timing``.

Run 4: a placement region (failed)
----------------------------------

An INCLUSIVE region over the corner, with decode's, the core registers' and the op count's
244 registers in its group, made the global placer diverge::

   [INFO GPL-0015] Region area:                  2388.858 um^2
   [INFO GPL-0017] Fixed instances area:         5583.805 um^2
   [INFO GPL-0019] Utilization:                    -2.506 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density -0.0200.
   [ERROR GPL-0307] RePlAce divergence detected: ...

The placer counted 5,584 um2 of fixed area against a corner of 2,389 um2, which no SRAM halo
clearance changed. The region was given up. (A first try had added the cells to the region
itself rather than to a group, which the placer ignores, and before that the scan swap had
emptied the region by recreating every flop.)

Run 5: registers pre-placed in the corner
-----------------------------------------

``flow/top/decode_registers.tcl`` (after the taps and the scan swap) places the 244 registers
in the corner's rows from the top down, on every other site of every other row, and fixes
them; their logic is placed around them. Placed timing at SS::

   tns max -25615.5
   wns max -191.4
   worst slack min 19.6

================================= ============== ==============
                                  run 3          run 5
================================= ============== ==============
WNS at SS                         -731.7 ps      -191.4 ps
TNS at SS                         -506.5 ns      -25.6 ns
failing endpoints                 1,528          378
hold, ideal clocks                -3.3 ps        19.6 ps
repair before legalization        -650.3 ps      -233.1 ps
================================= ============== ==============

What is left
------------

========= ===== ================================================================
slack, ps paths start and end
========= ===== ================================================================
-191.4        7 result_ready -> u_decode.result_level
-186.1       35 u_core_regs.counter -> u_core_regs.counter
-123.0        1 control_rst_n -> issue_ready
-119.8        4 scan_in -> u_tile_r0_c0/scan_in
-103.2      163 result_ready -> u_result_queue.out_data
 -71.1        3 issue_valid -> op_level
========= ===== ================================================================

The counter path is logic, not distance: the 32-bit event counter's increment is a ripple of
31 half adders from the stock adder map, about 950 ps at SS, which the counters' spread over the
corner lengthens. Run 6 synthesizes the adders without that map.

``result_ready`` now crosses from the south edge to ``result_level`` in the corner, inside the
375 ps that the port leaves; this is the RTL's credit update in the same cycle as the result
handshake (see run 3).

The floorplan checks pass on this database (``make top-check``: 984 checks, no failure,
utilization 50.5% by the plan's definition), and early sign-off gives SIGNOFF PARTIAL.
