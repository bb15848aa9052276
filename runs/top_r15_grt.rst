Top runs 13 (detailed route) and 15: SRAM pins on the routing grid, result pair on the south edge
==============================================================================================

Run 13 detailed route
---------------------

``make NUM_CORES=8 top-route`` on run 13 (``top_r13_cts.rst``) stopped after 10 minutes in
the first iteration, as run 11 had::

   [ERROR DRT-0255] Maze Route cannot find path of net u_op_queue.g_bank\[1\].g_sram\[1\].u_sram.rd_out\[82\]
     in worker of routeBox ( 191520 271320 ) ( 195510 275310 ).

All four failing boxes lie at the pin edge of ``g_bank[1].g_sram[1]`` (R0, x = 192.093 um),
and global route had no congested box there. The SRAM's signal pins are M4 stubs 36 nm deep
at the macro edge, one on every 48 nm M4 pitch, and the macro blocks M1 to M4 over its whole
area; the router logs every SRAM pin as off its grid (``DRT-0418``). Placed at y = 270.45 um,
the north SRAMs' pins lay 18 nm off the M4 tracks. By the distance from the pin edge to the
first M5 track outside it:

============================== ===== ============ =========================================
SRAM pin edge                  run   first M5 out result
============================== ===== ============ =========================================
op g_bank[1].g_sram[2], R0     11    38 nm        DRT-0255
op g_bank[1].g_sram[1], R0     11,13 33 nm        DRT-0255
op g_bank[1].g_sram[1], R0     13*   21 nm        routed
op g_bank[1].g_sram[2], MY     13*   24 nm        DRT-0255
============================== ===== ============ =========================================

Run 13* is a trial: run 13's global-route database with ``g_bank[1].g_sram[1]`` moved 12 nm
west (a hand edit of a copy, not a flow step). Its pins then routed, and detailed routing
went past half of its first iteration before it stopped at ``g_bank[1].g_sram[2]`` with the
same error. Which of the other pin edges the router had reached by then, the log does not
say. The floorplan now moves each SRAM by less than one pitch so that its pins lie on M4
tracks and its first outer M5 track lies 18 nm out, nearer than the 21 nm that routed.

Run 15
------

Run 15 is the committed flow with the result SRAM pair standing on the core's south edge
(``TOP_RESULT_PAIR=south``) and the SRAMs on the grid as above, but at 21 nm; before its
detailed route each SRAM was moved by 3 nm to 18 nm (a script on a copy of
``5_1_grt.odb``). Run 16 is the same floorplan at 18 nm from the start, through the
committed flow alone.

::

   make NUM_CORES=6 TOP_WORK=build/top_r15 top-grt

After the tree (SS, placement parasitics): gated branches 560.8 to 593.1 ps after 67 delay
buffers, tile clock pins 297.6 to 312.4 ps after 15 delay cells, top registers at 578.5 ps
and tile registers at 584.6 ps after three buffers ahead of the array's gate; 4,734 hold
buffers; WNS -23.4 ps, on the array gate's enable alone; worst hold +8.4 ps.

Global route, 12 rounds::

   Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
   M4        635293  167322  26.34%     1 / 0 / 28
   M7        640386   45124   7.05%     0 / 3 / 81
   Total    4132993  905951  21.92%     3 / 5 / 146

   Total wirelength: 587487 um   (run 13: 681129 um, 803 overflows)

.. image:: top_r15_grt.png
   :width: 400

The south-west corner is clear. What is left lies over the op SRAM second from the top of
the west strip and at the north strip's mouth into the channel between the tile columns.
