Top run 7: placement of this pass
=================================

The same RTL snapshot as runs 2 to 6, the tile flow's views as of 01:31 (108 x 54 um), and
the constraints and scripts as committed. Two changes from run 6 follow the specification:
the west edge now runs row data, column data, then op and handshake at the top beside decode,
and ``ring_rst_n`` is bounded to one core period like ``rst_n``. Commands::

   make top-timing        # synthesis to detailed placement, then placed timing at SS
   make top-check         # floorplan and scan targets on 3_place.odb
   make top-picture       # top_r7_place.png
   signoff run signoff/mta_top.toml --early build/top/results/asap7/mta_top/base/3_place.odb \
     --out build/top/early

Synthesis and outline
---------------------

::

   outline: top cells 3499 um2 after growth (4796 flops, scan adds 350), SRAMs 12449 um2
   outline: tile 108.000 x 54.000, array 220.0 x 228.0
   outline: die 267.462 x 317.250, aspect 1.186, utilization 50.6%
   floorplan: tile row pitch 58.032, channel 4.032
   floorplan: array 46.32 31.104 266.352 259.2

20,413 synthesized cells (19,103 without buffers and ties), 4,800 flops, 42 clock gates,
2,695 um2. After placement and repair: 23,197 placed cells of 3,350 um2, 3,380 of them buffers.

Placement and checks
--------------------

The design checks after global placement passed (constraints, endpoints, macros, supplies),
``check_placement`` is clean, and ``scripts/check_top_floorplan.tcl`` passes its 984 checks:
aspect, tile array in R0 with channels of 4.03 um, every twin pin pair on one track, SRAMs
upright and facing their logic, the keep-out empty and blocked on every layer, pin edges, clk
at the array's mid-height, M2 to M7, no plain flop, chains driven, utilization 50.5% by the
plan's definition. Early sign-off gives SIGNOFF PARTIAL (lock, placement taps, exceptions,
constrained, sdc), with a typical view of the tile that we wrote from its final database for
this run.

Placed timing
-------------

At SS, ideal clocks, 5% derates, 28 ps setup uncertainty, placement parasitics::

   tns max -949.9
   wns max -120.9
   worst slack min 17.8

========= ===== ================================================================
slack, ps paths start and end
========= ===== ================================================================
-120.9        4 scan_in -> u_tile_r0_c0/scan_in
-115.4        1 u_feeder.g_column.g_stage.data_q -> scan_out
 -68.4        8 result_ready -> u_decode.result_level
 -41.4       10 u_op_queue.out_data -> u_op_queue.out_data
 -25.2        1 u_op_queue.out_data -> u_feeder.g_column.g_stage.u_gate.u_icg
 -10.6        5 control_rst_n -> result queue SRAM addr_in
  -7.8       33 control_rst_n -> u_result_queue.out_data
  -2.6        1 control_rst_n -> u_result_queue.read_pointer
========= ===== ================================================================

63 endpoints fail, against 1,528 in run 3. The two worst are scan ports in the functional
mode: ``scan_in[0..3]`` enter on the south edge and must reach tile r0's west edge, 255 um up,
inside half a period, and one chain of the top ends in the north strip. Of the functional
paths, the worst is the RTL's credit update from ``result_ready`` (run 3), 68 ps short.

Not met, not run
----------------

* WNS -120.9 ps against the -47 ps aimed at for this pass.
* A diagnostic global route on this placement was still removing overflow after 26 of its
  50 extra iterations, 30 minutes in: the congestion that global placement's estimate showed
  (about 45% of its tiles) is at least partly real. The congestion map has not been read yet.
* Hold at FF, the clock tree, IR drop and crossings are for later passes.
