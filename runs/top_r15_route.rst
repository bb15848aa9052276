Top run 15: the first routed top, GDS and full sign-off
=======================================================

Run 15 (``top_r15_grt.rst``) went on from its global route, with each SRAM moved 3 nm so
that its first outer M5 track lay 18 nm out, as the committed floorplan now places it::

   make -C $FLOW_HOME DESIGN_CONFIG=flow/top/config.mk WORK_HOME=build/top_r15 NUM_CORES=8 \
     DONT_USE_CELLS=... do-5_2_route
   make -C $FLOW_HOME ... do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
   signoff run signoff/mta_top.toml --record      # with build/top pointing at run 15

Detailed route ended clean after 72 minutes on 8 threads: 10,863 violations after the first
iteration, 1,222 after the second, none at the end, and no ``DRT-0255``. The flow wrote
``6_final.odb``, its SPEF and the merged GDS (86 MB, the tile's GDS inside, the SRAMs empty).

.. image:: top_r15_final.png
   :width: 400

Sign-off
--------

The full run (``build/signoff/mta_top``) passed lock, placement, size, grid, design,
macros, equiv, bench, rtl, parasitics, coverage, corners, gatesim, power, routing,
exceptions, constrained, sdc, mutants, lvs, levels and goals (22 passed) in 40 minutes, the
deck taking 39 of them. It failed:

* ``structure``: 32 unread inputs, ``issue_op[63:32]``, which the op encoding ignores; and
  ``crossings``: two entries named registers by their RTL names (``core_port_gate``,
  ``u_core_regs.power_seen``) where the netlist has ``control_rst_n`` and
  ``u_core_regs.u_power_sync.q``. Both are configuration: the unread bits are now listed
  under ``[[allow]]`` and the crossings named as in the netlist, and
  ``signoff run signoff/mta_top.toml --only structure,crossings --out build/signoff_fix``
  passed both (7 of 7 and 8 of 8).
* ``electrical``: 344 pins over the 320 ps slew limit at SS, worst 1.20 ns at ``wire6611/A``,
  a long data net between two wire buffers; 3 pins over their capacitance limit.
* ``slack``: at SS setup -301 ps (420 of 14,774 endpoints), worst a scan hop from
  ``result_data[184]`` in the south strip to a column feeder register in the north strip;
  hold -271 ps (345 endpoints), worst feeder column 5 into ``u_tile_r0_c1``; at FF hold
  -307 ps (1,296 endpoints).
* ``clocks``: port skew 142 ps at SS (limit 47 ps); clock slew 350 ps at TT (limit 60 ps)
  at ``u_ring_endpoint.power_ctrl[3]``, 95 pins over.
* ``drc``: 920 markers of ``M7.W.2`` (M7 at most 640 nm wide across its direction) in the
  173 of 864 windows that the deck ran, spread over the whole die: the supply grid's M7
  landings between its M6 and M9 straps are 1.54 um wide. 97,510 further markers lie in 17
  rules that stock blocks break too, which sign-off does not judge.
* ``ir``: VSS 808 mV at ``clkarray_north_r0_c1`` and VDD 3.24% (limit 2.5%) at
  ``u_tile_r1_c0``.

The hold path shows what went wrong with the array's clock::

   clkarray_root/Y (BUFx12)          0.0311   0.1526
   clkarray_north/Y (BUFx12)         0.1580   0.3107
   clktiledelay_5/Y (BUFx2)          0.4246   0.7352   <- the north trunk's wire to column 1
   clkarray_north_r0_c1/Y (BUFx12)   0.0262   0.7903
   u_tile_r0_c1/clk                           0.7909

The trunk from the west end of the north strip to the drivers of column 1 (about 200 um)
took about 400 ps of wire as routed. The flow balanced the tiles on placement estimates with
M5's resistance, and its global-route parasitics were not available (``EST-0005``, placement
parasitics used instead), so neither the tree stage nor global route saw it. The same gap
leaves the long data nets over the slew limit.

The VSS drop is a grid fault, not a load: in ``ir/VSS.voltage.csv`` all 510 VSS pins of the
row at y = 261.36 um, from x = 39.7 to 266.3 um across the band between the array and the
north SRAMs, read 51 to 808 mV, so that row's VSS rail is not joined to the straps (the
north strip's M5 straps begin at y = 261.6 and 261.9 um). A further 2,791 VSS pins in the
band beside the west op SRAMs (x 38 to 44 um, y 154 to 223 um) read 50 to 58 mV.

Own checks on run 15
--------------------

::

   make check-scan LEVEL=top STAGE=6_final
   SCAN PASS: 11 chains of mta_top shift 256 bits, 19758 of 19750 scan flops
   (1809, 1809, 1809, 1801, 1809, 1809, 1809, 1801, 2599, 2599, 104)

   make check-cell-mix LEVEL=top STAGE=6_final
   hold buffers: 4734, 345.1 um2, 8.29% of cell area (limit under 8%)
   SLVT: 15 cells, 0.05% of cells (limit 25%)

   make check-channels
   CHANNELS PASS: channels 4.032 to 4.032 um (limits 4 to 10 um), 0 instances in channels,
   utilization 52.5% in mta_top

   make check-clock-tree     (routed SPEF, SS)
   u_tile_r0_c0   655.6 mean    u_tile_r0_c1  1005.5    u_tile_r1_c0  744.3
   u_tile_r1_c1  1086.3         u_tile_r2_c0   706.7    u_tile_r2_c1  719.5
   u_tile_r3_c0   735.4         u_tile_r3_c1   690.7    top  460.0 to 778.6
   CLOCK TREE FAIL: skew 642.2 ps (limit 100), insertion 1102.2 ps (limit 595),
   neighbouring tiles 366.8 ps (goal 20)

   make check-flat-timing CORNER=slow
   FLAT TIMING FAIL: setup WNS -301.1 ps TNS -19686.5 ps, hold WNS -276.1 ps TNS -47367.7 ps,
   tile to tile setup 51.7 ps hold -133.4 ps (routed 6_final.spef, propagated clocks, slow)

   make check-flat-timing CORNER=fast
   FLAT TIMING FAIL: setup WNS -25.0 ps TNS -35.7 ps, hold WNS -310.8 ps TNS -107794.3 ps,
   tile to tile setup 341.1 ps hold -218.0 ps (routed 6_final.spef, propagated clocks, fast)

   scripts/check_top_floorplan.tcl on 3_place.odb: 984 checks, 0 failures

``scripts/check_top_floorplan.tcl`` run on the routed ``6_final.odb`` stopped with a Tcl
error (``invalid command name "..._p_std__optionalT_odb__Rect_t"``): a routed net's wire
box comes back as an optional that the script cannot read. ``make top-check`` gives it the
placed database only, where it passed; on a routed database it cannot run yet.

Next for the top: buffer the array trunks every 50 um or so and keep the clock nets on M5 to
M7; balance the tiles on parasitics from global route, which means curing ``EST-0005`` in
``flow/top/global_route_pre.tcl``; join the north band's rail rows to the grid and strengthen the band beside the west SRAMs;
stitch the top's chains so that no hop crosses the die; narrow the grid's M7 landings;
then repair at global route and an ECO stage on the routed database for what is left.
