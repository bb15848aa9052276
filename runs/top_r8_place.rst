Top run 8: the current RTL through placement
============================================

Runs 2 to 7 used the RTL as it stood at 23:11. Since then the RTL decides dispatch from
registers only (commit "Top dispatch decided from registers only"), and this run takes it as
it is, with the committed flow and nothing overridden. Commands::

   make NUM_CORES=4 top-timing
   make top-check
   make top-picture       # top_r8_place.png
   signoff run signoff/mta_top.toml --early build/top/results/asap7/mta_top/base/3_place.odb \
     -D tile_views=build/top/tile_views --out build/top/early

Synthesis and outline
---------------------

::

   outline: top cells 3786 um2 after growth (5302 flops, scan adds 387), SRAMs 12449 um2
   outline: die 267.462 x 318.330, aspect 1.190, utilization 51.0%
   floorplan: tile row pitch 58.032, channel 4.032
   floorplan: array 46.32 31.104 266.352 259.2
   [INFO FLW-0930] Pre-placed 235 decode registers in the north-west corner.

22,016 synthesized cells (20,637 without buffers and ties), 5,306 flops, 44 clock gates,
2,909 um2. After placement and repair: 24,938 placed cells of 3,620 um2, 3,587 of them buffers.
All sixteen macros are FIRM, upright (tiles R0, SRAMs R0 or MY) and inside the core, and
``check_placement`` is clean.

Placed timing
-------------

At SS, ideal clocks, 5% derates, 28 ps setup uncertainty, placement parasitics::

   tns max -570.5
   wns max -134.3
   worst slack min 18.0

========= ===== ================================================================
slack, ps paths start and end
========= ===== ================================================================
-134.3        4 scan_in -> u_tile_r0_c0/scan_in
 -90.8        1 u_feeder.g_column.g_stage.data_q -> scan_out
 -38.2       16 u_decode.throttle_open -> u_op_queue.out_data
 -22.7        2 u_decode.throttle_open -> u_feeder.g_row.g_stage.enable_q
 -13.6        2 u_op_queue.fetch_bank -> u_op_queue.out_data
========= ===== ================================================================

25 endpoints fail. Every functional path is within 38.2 ps; the two worst groups are scan
ports in the functional mode. Chains 0 to 7 enter the array at tile row 0, 255 um above their
pins on the south edge, and must arrive within half a period; one of the top's own chains ends
in the north strip, across the die from its port. In shift, at 10 ns, neither matters.

The flow itself times ``scan_en`` as a functional input (it is left free in the flow's SDC so
that shift paths get hold repair), and there it leads: repair before legalization stopped at
-232.8 ps on ``u_tile_r0_c0/scan_en``, the net that reaches every tile and every flop of the
top from one pin. Sign-off holds ``scan_en`` at 0 in ``func``, so the figures above leave it out.
An earlier attempt at this run, stopped in that repair, showed the same.

Checks
------

``make top-check``: 984 checks, no failure, utilization 50.9%, 5,302 scan flops. Early
sign-off on ``3_place.odb``: SIGNOFF PARTIAL (lock, placement taps, exceptions, constrained,
sdc). Without ``-D tile_views``, the run stops on ``mta_tile_typ.lib``, which the tile flow does
not write yet.
