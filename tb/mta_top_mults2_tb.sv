// Helmsley-MTA testbench for the build with MTA_MULTS_PER_CELL=2; runs the R4 cases and a random mix
`include "mta_top_bench_pkg.svh"

module mta_top_mults2_tb;
  localparam string DEFAULT_TEST = "mults2";
`include "mta_top_bench.svh"
endmodule
