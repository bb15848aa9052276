run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
tile_r0,tile,synth,,,,,,2961.2,ABC with every Vt: 48.8% SLVT cells; SLVT barred in synthesis
tile_r1,tile,synth,,,,,,2963.6,LVT and RVT: 23472 cells and 1782 flops
tile_r1,tile,place,-0.0510,-1.6608,-0.0264,,,3124,scan flops not sizeable; bus register QN 160 ps; hold ideal and unrepaired
tile_r2,tile,place,-0.0011,-0.0021,-0.0264,,,3124,scan flops sizeable and setup repair before detailed placement
tile_r2,tile,cts,-0.0032,-0.0054,0.0059,,,3314,1646 hold buffers (3.6% of cell area)
tile_r3,tile,synth,,,,,,2778.7,new cell RTL: 21542 cells and 1806 flops; rebuild had given 46.6% SLVT
tile_r3,tile,place,-0.0014,-0.0031,-0.0264,,,2966,SLVT and scan flops released only for repair; hold ideal and unrepaired
tile_r3,tile,cts,-0.0006,-0.0011,0.0048,,,3164,1747 hold buffers (4.1% of cell area)
tile_r3,tile,grt,0.0000,0.0000,0.0100,0,,3167,global-route parasitics; 1766 hold buffers (4.1%); 107 SLVT cells
tile_r3,tile,final,0.0084,0.0000,0.0077,0,0,3167,extracted per corner; stock IR report 2.38% at SS; util 55.4%
top_r0,top,floorplan,,,,,,,stand-in netlist and tile abstract; pdngen PDN-0179 in 8 channels until M8 went into a second grid pass in phase with the M6 bars
top_r1,top,synth,,,,,,2731,20712 cells (19262 without buffers and ties) and 4800 flops; tile kept a black box by a canonicalize hook after slang flattened it into 156291 cells
top_r2,top,place,-0.945,-857.080,-0.001,,,,tile abstract from the tile floorplan; decode registers pulled to the south strip and dispatch logic split across the die; utilization 49.0%
tile_r4,tile,place,-0.0021,-0.0021,-0.0264,,,2970,outline 108.0 x 54.0 um; hold ideal and unrepaired
tile_r4,tile,cts,-0.0056,-0.0346,0.0051,,,,1781 hold buffers after the tree
tile_r4,tile,grt,0.0000,0.0000,0.0100,0,,3173,util 57.8%; M5 straps every 2.7 um
tile_r4,tile,final,0.0163,0.0000,0.0008,0,0,3173,sign-off slack +16.8/+0.7 ps; IR 0.124% at 11.4 mW (stock report 1.32% at SS)
top_r3,top,place,-0.732,-506.520,-0.003,,,,tile flow views; same split of decode between the strips; utilization 50.1% planned
top_r4,top,place,,,,,,,decode region in the global placer diverged (GPL-0307): it counted 5584 um2 of fixed area in a 2389 um2 corner
top_r5,top,place,-0.191,-25.616,0.020,,,,decode registers pre-placed in the north-west corner; 378 failing endpoints; floorplan checks pass; utilization 50.5%
top_r6,top,place,-0.121,-4.856,0.020,,,2695,adders without the stock map: 20413 cells and no ripple half adders; 315 failing endpoints left
top_r7,top,place,-0.121,-0.950,0.018,,,3350,"spec pin order; tile 108 x 54; 63 failing endpoints, worst two scan ports in func; floorplan checks and early sign-off pass"
top_r8,top,place,-0.134,-0.571,0.018,,,3620,"current RTL with registered dispatch; 25 failing endpoints; functional paths within -38 ps, scan ports in func -134 ps"
top_r9,top,place,-0.139,-0.185,0.018,,,,scan entry registers placed midway to tile row 0; only those two endpoints fail
top_r9,top,cts,,,,,,,first top tree: register mean 556 ps at SS; repair stalled on scan_en into ring_clk flops; stopped
top_r10,top,cts,-0.024,,-0.204,,,,hold repair stopped at 6135 buffers (RSZ-0060); gated branches 513-652 ps apart; skew 262 ps
top_r11,top,place,0.004,0.000,0.018,,,,entry registers at their pins and chains by clock gate; every endpoint met at SS
top_r11,top,cts,-0.027,-0.057,0.007,,,,gated branches balanced to 592-627 ps; tile registers 607 ps against the top's 610 ps mean; 6544 hold buffers
top_r11,top,grt,,,,656,,,"12 rounds; overflow at SRAM pin edges (M7 387 M3 111); stopped in the incremental round (GRT-0116), rerun"
top_r11,top,grt,,,,656,,,"clock nets at default width; 414 congested boxes at the SRAM pin edges, 253 beside the result SRAMs"
top_r11,top,route,,,,,,,detailed route stopped on DRT-0255 at op SRAM pin edges facing each other across 10 um channels
top_r12,top,place,0.0235,0.000,0.0175,,,,north SRAMs back to back with 28 and 14 um pin channels; not routed yet
top_r13,top,place,0.0221,,,,,,run 12 floorplan rebuilt from an empty build folder; same 22053 cells
top_r13,top,cts,-0.0376,,0.0003,,,,one clock driver per tile balanced to 297-312 ps; 113 hold buffers; skew 308 ps insertion 938 ps (estimate)
top_r13,top,grt,,,,803,,,525 of 786 overflows beside the lower result SRAM and the feeder band mouth
top_r13,top,route,,,,,,,DRT-0255 at the pin edge of op g_bank[1].g_sram[1] (first outer M5 track 33 nm out); same SRAM moved to 21 nm routed in a trial copy
top_r15,top,cts,-0.0234,-0.0234,0.0084,,,,result pair on the south edge; SRAM pins on the M4 grid; 4734 hold buffers
top_r15,top,grt,,,,146,,,587487 um of wire; south-west corner clear
top_r16,top,cts,0.000,0.000,0.0011,,,,committed floorplan; every endpoint met at SS after the tree; 5236 hold buffers
top_r16,top,grt,,,,120,,,583978 um of wire
top_r15,top,route,,,,,0,,detailed route clean in 72 min on 8 threads; GDS written
top_r15,top,signoff,-0.301,,-0.307,,,,signoff: slack electrical clocks ir fail (north array trunk about 400 ps of wire); skew 642 ps insertion 1102 ps (routed)
top_r16,top,route,,,,,1124,,stopped in the third detailed-route iteration; no DRT-0255; 1124 violations after the second (run 15: 1222)
top_r17,top,grt,,,,292,,,572909 um of wire; tile clock drivers along the channels
top_r17,top,route,,,,,0,,detailed route clean in 100 min on 6 threads; GDS written
top_r17,top,signoff,-0.133,,-0.042,,0,,signoff: slack clocks electrical ir open; skew 249 ps insertion 790 ps neighbouring tiles 91 ps (routed)
top_r19,top,grt,-0.085,,,,,,repair on global-route parasitics: setup -303 to -85 ps; hold pass stopped after 20 min
top_r20,top,grt,,,,292,,,tiles balanced again on global-route parasitics: pins 506-523 ps
top_r20,top,route,,,,,0,,detailed route clean in 65 min on 8 threads; GDS written
top_r20,top,signoff,-0.137,,-0.037,,0,,SIGNOFF OPEN: slack clocks electrical ir open; skew 249 ps insertion 790 ps neighbouring tiles 52 ps (routed)
top_r24,top,eco,-0.1676,-7.024,-0.122,355,0,,ECO with every wire taken off and routed anew from run 20; estimate after repair +8.1/+10 ps; stage's own extraction after the new route; not in the flow
top_r25,top,eco,,,,,,,incremental ECO route with extraction in the stage's session: 500128 violations at 20% of the first pass; stopped
top_r26,top,eco,-1.1483,-4.539,-0.0871,,1,,incremental ECO route; extraction in a second session; stage's own extraction; 1 router violation left; skew 286 ps; tiles 148 ps apart; hold buffers 16.66%
top_r27,top,grt,,,,,,,rows array branch without clock gate copies; stopped in global route
top_r28,top,final,-0.123,-7.772,-0.0581,113,0,4053.3,rows array branch held on M6/M7 and 87 clock gate copies on run 20's placement; flat SS setup and FF hold; skew 233 ps insertion 620 ps neighbouring tiles 47 ps; hold buffers 4.53%; sign-off not run
top_r29,top,signoff,-0.158,-5.15,-0.035,574,1,4057.2,"full build at b477005: new grid (IR VDD 2.25% VSS 2.86%, with tiles counted) rows branch gate copies scan by leaf; SIGNOFF FAIL on IR (VSS) and record; 1 router marker; 485 slew pins; skew 235 ps insertion 620 ps; hold buffers 4.88%; recorded"
top_r29e,top,eco,,,,,,,ECO in two rounds on run 29: before repair -157.8/-35.0 ps as sign-off; estimate after repair +15.6/+10.0 ps; route stopped at 11721 violations after the first pass for time
top_r30,top,grt,,,,,,,repair at global route on run 29's tree: stopped on DPL-0036 (a repair buffer over a tile); legalizing then got a wider reach; relaunched and stopped for time
tile_r4,tile,signoff,,,,,,,tile run 4's database signed off again with its timing views rewritten without set_driving_cell: SIGNOFF PASS (28 passed)
top_r31,top,route,,,,,,,tree onward from run 29's placement with the M6 bands kept for the rows and the extracted clock wire in the estimates; tiles balanced to the top at 480 ps with two buffers ahead of the array gate; tree-stage hold repair 331 buffers (run 29: 2715); detailed route stopped at 3330 violations in its second pass for time
top_r32,top,route,,,,612,,,release build of 7a70d3d (make signoff on a clean clone): detailed route killed for memory in its 3rd pass (11723 then 1177 violations) beside a second route and a sign-off; no routed top
tile_r5,tile,signoff,0.0168,,0.0007,0,0,,release build of 7a70d3d: tile run 4 rebuilt with the same figures; SIGNOFF PASS (27 passed); release bars pass in a checkout with no lock beside it
top_r33,top,signoff,-0.1588,,-0.0116,612,0,4191.4,"7a70d3d with repair on global-route parasitics, from run 32 tree: route clean in 14 passes; flat SS setup -12.9 hold -2.2 ps; FF hold -11.6 ps; IR 2.15% pass; 143 slew pins; skew 212 ps insertion 637 ps; hold buffers 5.91%; sign-off not recorded"
tile_r6,tile,signoff,0.0168,,0.0007,0,0,3150.3,release 1.0 build of e7fca3e (make signoff on a clean clone beside the lock): tile run 4's figures again; SIGNOFF PASS (28 passed); record unchanged; release bars pass
top_r34,top,signoff,-0.0214,,-0.0127,612,0,4194.6,"release 1.0 build of e7fca3e at 8 threads: route clean in 11 passes; SIGNOFF FAIL (26 passed; open slack clocks electrical); setup -21.4 ps SS, hold -12.7 ps FF; 232 slew pins; IR 2.15%; 181.8 mW; skew 214.4 insertion 640.0 ps; hold buffers 5.98%; handoff pass; recorded"
top_r33e,top,signoff,0.0010,,0.0065,,0,4240.2,"ECO trial 2 on run 33's route (one round, clock steps off; runs/top_eco_r33.rst): sign-off setup and hold pass at every mode and corner; 158 slew and 7 capacitance pins; 5 M6 spacing markers at the array clock row; hold buffers 6.82%; DRC pass; not adopted"
top_r35,top,grt,,,,66,,,"ring endpoint registers pre-placed from the array's west edge (runs/top_ring_crossing.rst): crossing nets 89 -> 24 and overflow 612 -> 66, but setup -328.7 ps before repair on the ring-to-core crossing into the event counters; not adopted"
top_r36,top,grt,,,,602,,,"resistance-aware layer assignment from run 33's tree (runs/top_ring_crossing.rst): M7 demand 8.61% -> 9.84%, M3 overflow 390 -> 391, slew misses found 136 -> 138; stopped, not adopted"
top_r33e3,top,signoff,0.0013,,0.0068,,0,,ECO trial 3 on run 33's route (array branch's NDR nets routed again; runs/top_eco_r33.rst): sign-off routing passes (trial 2: 5 M6 markers); setup and hold pass in every mode and corner; 158 slew and 7 capacitance pins; --only routing slack electrical; not adopted
top_r37,top,signoff,-0.0011,,-0.0243,72,0,4060.9,ring endpoint in the south strip with the held-field bound (commit 74baff2; runs/top_r37.rst): SIGNOFF FAIL (25 passed; record; open slack clocks electrical); slew pins 232 -> 82; clock slew 346 -> 146.7 ps; setup -1.1 ps; hold -24.3 ps SS at the issue ports; port skew 138.5 ps (scan entry registers); skew 257.0 insertion 619.6 ps; hold buffers 3.74%
top_r37e,top,signoff,,,-0.0217,,1,,"ECO trial 4 on run 37's route (commit 8a39272, one round, clock steps off; runs/top_r37.rst): setup passes; hold -21.7 ps SS at the issue ports (reference pin frozen at the tree stage); slew pins 82 -> 36; 1 M6 marker at a tile edge; --only routing slack electrical clocks; not adopted"
top_r38,top,route,,,,72,0,,run 37's tree with the port reference re-read at global route (commit a8c1b53; runs/top_r38_r39.rst): reference result_data[118]; grt setup -39.4 ps at scan_out[0] (flow SDC); hold -3.2 ps after 368 buffers; route clean; sign-off did not end (build folder lost with the machine)
top_r39,top,grt,0.0002,,0.0100,150,,,"run 37's placement with commit 41f3546's tree stage (sink slew buffers, retap) and the channel's M3/M5 closed (runs/top_r38_r39.rst): late leaves to 434-461 ps (estimate); 2,280 hold buffers; M7 overflow 97; stopped in detailed route (build folder lost with the machine)"
tile_r7,tile,signoff,0.0168,,0.0007,0,0,3150.3,make signoff 4 at 41f3546 (runs/make_signoff_4.rst): tile run 6's figures again; SIGNOFF PASS (28 passed)
top_r40,top,signoff,-0.0159,,-0.0230,150,1,4108.2,"make signoff 4 at 41f3546 (runs/make_signoff_4.rst): SIGNOFF FAIL (25 passed; failed routing record; open slack clocks electrical); 1 M6 short at the channel; setup -15.9 ps SS; hold -7.8 ps SS at the issue ports, -23.0 ps FF tile rd_out to collector; port skew 39.7 ps (pass); clock slew 86.8 ps on 10 pins; 96 slew pins; skew 143.1 insertion 534.7 ps; hold buffers 5.11%"
tile_r8,tile,signoff,0.0168,,0.0007,0,0,3150.3,"tile rebuilt on a new build machine (make tile-abstract at bc298ef, 8 threads, 62 min): tile run 7's figures again; SIGNOFF PASS (28 passed)"
top_r41,top,signoff,-0.0215,,-0.0231,217,3,4319.4,"commit a285f69 from synthesis, routed at 14 threads (runs/top_r41_r42.rst): --only routing slack electrical clocks, not recorded; 3 M6 shorts at column-1 tile edges (route cleanup made 6, then 3 read by sign-off); setup -21.5 ps; hold -18.3 SS -23.1 FF (issue entry); slew pins 50; clock slew 62.1 ps 7 pins; port skew 102.1 ps (fails); hold buffers 9.72% (fails); skew 187.7 insertion 584.6 ps; not adopted"
top_r42,top,grt,,,,217,,,"run 41's tree with TOP_GRT_SLEW_MARGIN=30 (runs/top_r41_r42.rst): grt repair found 241 slew misses and added 404 buffers on 230 nets (run 41: 90, 148); stopped in its hold pass"
top_r43,top,signoff,-0.0229,-0.3211,-0.0555,65,0,4308.1,"run 41's tree (its 4_cts.sdc without the collector margin lines) with commit ccf14bf's route stage: channel closes M3 only; 8 threads (runs/top_r43_r44.rst): --only routing slack electrical clocks, not recorded; 0 routing violations (M6 shorts gone); setup -22.9 ps; hold +5.7 SS -27.0 TT -55.5 FF (collector); port skew 129.7 ps; clock slew 71.9 ps 8 pins; 53 slew pins; hold buffers 9.30%; skew 211.1 insertion 609.8 ps"
top_r44,top,grt,0.0008,,-0.0840,67,,,"run 41's tree after the gated branches' rebalance on a trial global route (clock_grt_balance.tcl: 12 delay buffers ahead of 8 gates, 140 out of 126 late branches), then main's route stage, 6 threads (runs/top_r43_r44.rst): setup +0.8 ps after repair; hold pass 8,187 s, stopped at -84.0 ps on an op-queue scan input (run 43: -6.9 ps); detailed route stopped as it began; not adopted"
top_r45,top,signoff,-0.0146,,-0.0143,138,0,4207,"make signoff at 7a66e35 on main's build folder, 8 threads (runs/make_signoff_5.rst, runs/top_r45_r46.rst): clock nets held to M5-M7 at global route; tree identical to run 41's; SIGNOFF FAIL (record) with slack, clocks, electrical open; setup -14.6 ps (6, result SRAM wd_in); hold -4.9 SS -10.0 TT -14.3 FF (issue ports); port skew 43.9 ps (passes); clock slew 86.0 ps 8 pins; 56 slew pins; hold buffers 7.09% (passes); skew 122.5 insertion 516.3 ps"
top_r46,top,signoff,-0.0273,,-0.0144,138,0,,"run 41's tree, run 45's route stage with HB delay cells for hold repair (commit d907087), 8 threads (runs/top_r45_r46.rst): --only routing slack electrical clocks, not recorded; 0 routing violations; setup -27.3 ps (57, op queue next_data); hold +1.2 SS -7.3 TT -14.4 FF (collector); port skew 45.8 ps; 60 slew pins; hold buffers 5.55%; skew 123.4 insertion 517.3 ps; kept off by default"
tile_r9,tile,signoff,0.0168,,0.0007,0,0,3150.3,"make signoff on a clean clone at 2bebeea on a new build machine, 8 threads, tile built in 26 min (runs/make_signoff_6.rst): tile run 8's figures again; SIGNOFF PASS (27 passed; lock not applicable, the clone not beside the locked limits)"
top_r47,top,signoff,-0.0394,-0.0531,-0.0140,138,0,4208.8,"make signoff on a clean clone at 2bebeea, 8 threads, top built in 1 h 52 min (runs/make_signoff_6.rst): SIGNOFF FAIL (record) with slack, clocks, electrical open; setup -39.4 ps (4: result SRAM wd_in, two clock-gate enables); hold -11.6 SS -8.5 TT -14.0 FF in both modes (FF: collector 95 of 105); port skew 43.3 ps (passes); clock slew 83.8 ps 8 pins; slew pins 58 SS 37 TT 35 FF; hold buffers 7.13% (passes); skew 124.4 insertion 516.1 ps; neighbouring tiles 44.8 ps; pending rows keyed by sign-off's items"
