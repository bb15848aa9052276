# Helmsley-MTA

Helmsley-MTA is the accumulator array of a server processor's matrix unit. It
holds four ZA tiles of 8x8 int32 accumulators spread over an 8x8 grid of
element cells, each with four signed int8 multipliers, and takes one op a cycle
(outer-product accumulate, slice write, slice read, ZA tile zero) under row and
column masks. At 1.067 GHz that is 256 multiply-accumulates a cycle, 273 GMAC/s.
The block is built on ASAP7 as eight identical hardened tiles (`mta_tile`)
under a top (`mta_top`) with decode and scoreboard, feeders, two SRAM queues
and a register ring. The specification is in [doc/spec.rst](doc/spec.rst) and
everything seen at the ports in [doc/interface.rst](doc/interface.rst).

![Routed tile, 108 x 54 um](runs/tile_r4_final.png)

**Status: not signed off.** The trial netlist is complete at full size. The
tile (above) is routed and its own `signoff run` gives SIGNOFF PASS (tile run
4, figures in runs/signoff.csv). The top has been synthesized and placed with
the tile's views and has not been routed, and its placed timing is not closed.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Outer products per cycle into one ZA tile | at least 1.0 | 1.0 | bench run `workload` |
| Slice read latency, empty queues | at most 16 cycles | 12 | bench run `workload` |
| Outer products per cycle, 2 multipliers per cell | 0.5 expected | 0.5 | `make bench-mults2` |
| Tile cells at first synthesis | about 25,000 (ceiling 50,000) | 21,542 | tile run 3 |
| Tile setup slack at SS, routed and extracted | at least 0 | +16.8 ps | tile run 4, `signoff` |
| Tile hold slack at FF, routed and extracted | at least 0 | +0.7 ps | tile run 4, `signoff` |
| Tile hold buffer area | under 8% | 4.2% | tile run 4 |
| Tile SLVT share | at most 25% | 0.4% | tile run 4 |
| Tile utilization | 58% | 57.8% | tile run 4 |
| Tile static IR drop (share of 3%) | 0.5% | 0.124% at 11.4 mW | tile run 4, `signoff` |
| Tile DRC, LVS, equivalence, crossings | clean | pass | tile run 4, `signoff` |
| Coverage, lines and branches | 90% | 100% and 99.3% | `signoff --only coverage` at the top |
| Mutants caught | 26 of 30, 14 of 20 control | 29 and 16 | `signoff --only mutants` at the top |
| Top cells at first synthesis | about 14,000 (ceiling 28,000) | 20,712 | top run 1 |
| Top placed setup slack at SS | within 47 ps of 0 | -134 ps (scan ports in func); functional paths -38 ps | top run 8 |
| Clock skew, insertion delay, top IR drop, top DRC and LVS | requirements section 5 | not run yet | |

The tile's figures come from tile run 4, recorded at commit 2d05e01; the
bench's from the RTL of commit 0bfa413, on which the tile's RTL is unchanged.
The top's placed figure comes from top run 8, on the current RTL; its misses
are the scan ports, which enter the chains at the top tile row far from their
south-edge pins.

Figures from runs are recorded in [runs/runs.csv](runs/runs.csv), with a short
record of each run that decided something in runs/.

## Tools

The project needs the machine's own tools: `signoff` (the project's sign-off
command, which judges every level), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. CI adds Debian's `python3-pytest`.

## Building and testing

The test command, which CI runs, is

    make ci

It takes about 25 minutes on a 15-core machine and runs the reference model's tests, `signoff run --only lock,design,bench` at
both levels with mutants at the top, the two-multiplier bench, the tile flow
through global placement with its early sign-off and floorplan check, and the
top's synthesis with its early sign-off. It ends with a line
`ci: N passed, N failed`. `make bench-mults2` and `make check-reset-xsim`
are among its steps; `make check-scan LEVEL=tile STAGE=6_final` and
`make check-cell-mix LEVEL=tile STAGE=6_final` run the scan and cell-mix checks
on a built database.

Stages have their own targets (`make tile-synth`, `tile-place`, `tile-cts`,
`tile-route`, `tile-final`, `tile-abstract`, `top-synth`, `top-place`). Build
results go to `build/`, which is best made a link to a folder under
`/var/cache`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/sim/ holds the SRAM's behavioural model |
| tb/ | Self-checking top-level testbench and own simulation models |
| model/ | Reference model in Python and its tests |
| tests/cases/ | Test inputs written by the project (generated files say so) |
| designs/ | Design descriptions for `signoff` |
| sdc/ | Constraints by level and mode |
| flow/ | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| signoff/ | `signoff` configurations, locked limits and the pending list |
| scripts/ | Own checks that `signoff` doesn't make |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Run table and run records with layout pictures |
