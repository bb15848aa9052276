run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
tile_r0,tile,synth,,,,,,2961.2,ABC with every Vt: 48.8% SLVT cells; SLVT barred in synthesis
tile_r1,tile,synth,,,,,,2963.6,LVT and RVT: 23472 cells and 1782 flops
tile_r1,tile,place,-0.0510,-1.6608,-0.0264,,,3124,scan flops not sizeable; bus register QN 160 ps; hold ideal and unrepaired
tile_r2,tile,place,-0.0011,-0.0021,-0.0264,,,3124,scan flops sizeable and setup repair before detailed placement
tile_r2,tile,cts,-0.0032,-0.0054,0.0059,,,3314,1646 hold buffers (3.6% of cell area)
tile_r3,tile,synth,,,,,,2778.7,new cell RTL: 21542 cells and 1806 flops; rebuild had given 46.6% SLVT
tile_r3,tile,place,-0.0014,-0.0031,-0.0264,,,2966,SLVT and scan flops released only for repair; hold ideal and unrepaired
tile_r3,tile,cts,-0.0006,-0.0011,0.0048,,,3164,1747 hold buffers (4.1% of cell area)
