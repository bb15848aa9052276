// Helmsley-MTA top-level testbench; +test=NAME selects the run
`include "mta_top_bench_pkg.svh"

module mta_top_tb;
  localparam string DEFAULT_TEST = "workload";
`include "mta_top_bench.svh"
endmodule
