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

**Status: not signed off.** Both levels are built at full size. The tile
(above) is routed and its own `signoff run` gives SIGNOFF PASS (tile run 4,
figures in runs/signoff.csv); its timing views are now written from an SDC
without `set_driving_cell`, one corner a session, and `signoff run` on tile run
4 with those views gives SIGNOFF PASS again. The top of record (the last
sign-off recorded in runs/signoff.csv) is top run 29
([runs/top_r29.rst](runs/top_r29.rst)), with SIGNOFF FAIL on IR drop (VSS
2.86% against 2.75%). The latest top is top run 33
([runs/top_r33.rst](runs/top_r33.rst)): commit 7a70d3d, with the M8 straps
reassigned to the feed rows and repair on global route's parasitics, which is
now on by default. Its sign-off (not recorded) passes IR drop (2.15%), routing
(clean), DRC, LVS and equivalence, and leaves slack, clocks and electrical
open: setup -158.8 ps at SS on 25 endpoints, the worst three from the scan
entry registers into a tile's scan inputs, hold -11.6 ps at FF, 143 slew
misses, port skew 80.1 ps. Flat timing at SS fell from -230.7 to -12.9 ps. The
clock tree (skew 212.4 ps, insertion 637.3 ps), flat timing at both corners
and the array branch check still fail. Every miss is a row of
[signoff/pending](signoff/pending). `make signoff` last ran end to end from a
clean checkout at commit 481b87d
([runs/make_signoff_1.rst](runs/make_signoff_1.rst)), before these changes. Release 1.0 has not been built: the first release build, a
clean `make signoff` at commit 7a70d3d, rebuilt the tile to tile run 4's
figures (SIGNOFF PASS, and the release bars pass), but the kernel killed the
top's detailed route for memory
([runs/make_signoff_2.rst](runs/make_signoff_2.rst)).

The array's clock branch is an H of row drivers held on M6 and M7 by the flow's
own route guides, and clock gates whose registers spread over more than 60 um
are copied per group of registers (the specification's Clocking section, runs
28 and 29): the latest register moved from 790 to 620 ps and hold buffers from
11.65% to 4.88% of the top's cell area. The top's flow has a timing ECO on the
routed database (`flow/top/eco.tcl`), now in rounds with gated-branch and
early-register clock steps; it is off by default (`TOP_ECO=1`), and its first
run on run 29 was stopped in its detailed route for time.

**RTL freeze.** The RTL is frozen from commit f1d1ff5 on. Later changes need a
reason from a report, a review or a failing test. At the freeze:

| Item | Value | Source |
|---|---|---|
| Tile synthesized standard-cell area | 2,778.7 um2 (21,542 cells) | tile run 3 synthesis, rebuilt identically from the committed files |
| Top synthesized standard-cell area | 2,910.3 um2 (22,053 cells in the synthesis report, SRAMs counted as cells) | top run 11 synthesis |
| SRAM area | 12,449 um2 (8 x fakeram7_64x256, 33.25 x 46.8 um each) | the kit's LEF |
| Tile outline | 108.000 x 54.000 um | tile run 4 |
| Array outline | 220.032 x 228.096 um (4 x 2 tiles, 4.032 um channels) | top run 11 floorplan |
| Die outline | 267.462 x 318.330 um | top run 11 floorplan |

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Outer products per cycle into one ZA tile | at least 1.0 | 1.0 | bench run `workload` |
| Slice read latency, empty queues | at most 16 cycles | 12 | bench run `workload` |
| Outer products per cycle, 2 multipliers per cell | 0.5 expected | 0.5 | `make bench-mults2` |
| Tile cells at first synthesis | about 25,000 (ceiling 50,000) | 21,542 | tile run 3 |
| Tile setup slack at SS, routed and extracted | at least 0 | +16.8 ps | tile run 4, `signoff` |
| Tile hold slack at FF, routed and extracted | at least 0 | +0.7 ps | tile run 4, `signoff` |
| Tile hold buffer area | under 8% | 4.15% | tile run 4, `make check-cell-mix` |
| Tile SLVT share | at most 25% | 0.43% | tile run 4, `make check-cell-mix` |
| Tile utilization | 58% | 57.8% | tile run 4 |
| Tile die area (goal, outline frozen with the RTL) | at most 5,833 um2 | 5,832 um2 (108.000 x 54.000 um) | tile run 4 |
| Tile static IR drop (share of 3%) | 0.25% | 0.124% at 11.4 mW | tile run 4, `signoff` |
| Tile DRC, LVS, equivalence, crossings | clean | pass | tile run 4, `signoff` |
| Tile scan chains | shift through every chain | 4 chains, 1,806 flops | tile run 4, `make check-scan` |
| Coverage, lines and branches | 90% | 100% and 99.3% | `signoff --only coverage` at the top |
| Mutants caught | 26 of 30, 14 of 20 control | 29 and 16 | `signoff --only mutants` at the top |
| Top cells at first synthesis | about 14,000 (ceiling 28,000) | 22,053 | top run 11 |
| Top placed setup slack at SS | within 47 ps of 0 | no violation | top run 16 (run 12: +23.5 ps) |
| Top setup slack after the clock tree, placement parasitics | at least 0 | 0 (no violation), hold +1.1 ps | top run 16 |
| Top global-route overflow | none left for detailed route | 612 | top run 33 (run 29: 574) |
| Top detailed route | clean | clean | top run 33 (run 29: 1 marker) |
| Top setup slack at SS, routed and extracted | at least 0 | -158.8 ps (25 endpoints, the worst 3 into a tile's scan inputs) | top run 33, `signoff` (run 29, recorded: -158 ps, 173 endpoints) |
| Top hold slack, routed and extracted | at least 0 | -11.6 ps at FF | top run 33, `signoff` (run 29, recorded: -35 ps at SS, -33 ps at FF) |
| Whole-array flat timing at SS, both levels' SPEF | at least 0 | setup -12.9 ps, hold -2.2 ps; at FF hold -11.6 ps; tile to tile setup +400.0 ps, hold +156.3 ps | top run 33, `make check-flat-timing` (run 29: -230.7 / -35.0 ps) |
| Clock insertion delay at SS | at most 595 ps | 637.3 ps | top run 33, `make check-clock-tree`, routed (run 29: 619.9 ps) |
| Clock skew over all registers at SS | at most 100 ps | 212.4 ps | top run 33, `make check-clock-tree`, routed (run 29: 235.3 ps) |
| Skew between neighbouring tiles | goal 20 ps | 46.9 ps (rows 1 to 3 within 20 ps) | top run 33, `make check-clock-tree`, routed |
| Top hold buffer area | under 8% | 5.91% | top run 33, `make check-cell-mix` (run 29: 4.88%) |
| Top SLVT share | at most 25% | 0.05% | top run 33, `make check-cell-mix` |
| Top static IR drop (share of 3%) | 2.75% | 2.15% (15.1 mV) | top run 33, `signoff` (run 29, recorded: VDD 2.25%, VSS 2.86%) |
| Top slew and capacitance | Liberty and 320 ps | 143 pins over the slew limit | top run 33, `signoff` (run 29: 485 pins, 3 over capacitance) |
| Top DRC | clean | clean in the rules judged (run 15: 920 markers of M7.W.2) | top run 20, `signoff` |
| Top LVS, equivalence, gate simulation | clean | pass | top run 33, `signoff` |
| Top routing | clean | clean, DRC clean | top run 33, `signoff` |
| Top scan chains | shift through every chain | 11 chains, 19,750 scan flops and 8 entry registers | top run 20, `make check-scan` (corrected count) |
| Top die area (goal, outline frozen with the RTL) | at most 85,145 um2 | 85,141 um2 (267.462 x 318.330 um) | top run 20 |
| Top channels | 4 to 10 um, empty | 4.032 um, empty, utilization 52.2% | top run 29, `make check-channels` |

Figures marked as estimates come from placement parasitics, before routing.
Top timing and power figures on paths and cells that touch the SRAMs rest on
the SRAM's typical-only timing view and are estimates. The tile's figures come
from tile run 4 (recorded at commit 2d05e01; rebuilds from the committed files
gave the same figures); the bench's from the current RTL. Figures from runs are recorded in [runs/runs.csv](runs/runs.csv), with a
short record of each run that decided something in runs/.

## Tools

The project needs the machine's own tools: `signoff` (the project's sign-off
command, which judges every level), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. CI adds Debian's `python3-pytest`.

## Building and testing

The test command, which CI runs, is

    make ci

It takes about 25 minutes on a 15-core machine and runs the reference model's
tests, `signoff run --only lock,design,bench,coverage` at both levels with
mutants at the top, the two-multiplier bench, the four-state reset simulation,
the tile flow through global placement with its early sign-off and floorplan
check, and the top's synthesis with its early sign-off. It ends with a line
`ci: N passed, N failed`.

    make signoff

builds both levels from their sources to GDS and runs `signoff` at each level
and the project's own checks: scan shift (`check-scan`), hold buffer area and
SLVT share (`check-cell-mix`), floorplan and twin pins (`tile-check-floorplan`,
`top-check`), channels (`check-channels`), flat timing of the whole array at
each corner (`check-flat-timing`), clock skew and insertion delay
(`check-clock-tree`), the array clock branch's routed wires
(`check-array-branch`), the proof behind the functional mode's false path to
the tiles' scan inputs (`check-scan-in-reach`) and the reset simulation
(`check-reset-xsim`). Each own
check prints one verdict line and was seen failing on a bad input in
tests/cases/. The tile's sign-off and checks run beside the top's build, and
the top's sign-off beside the top's own checks, once the tile's sign-off has
judged the tile's views (the top's power and IR count the tile's power from it).

    make record
    make release

then write the figures of those results to runs/signoff.csv (`signoff run
--record` at each level, into build/signoff_record/) and, once that file is
committed, run the release bars at each level (`signoff run --release`, into
build/signoff_release/), which compare the figures with it and allow no open
item. Sign-off refuses to record in a release run, hence the two steps.

The detailed router holds about 18 GB on the top at 8 threads. On a 47 GB
machine `make signoff` should run alone, or beside at most one other detailed
route and nothing else: with a second route and a sign-off beside it, the
kernel killed its route for memory (runs/make_signoff_2.rst). From a clean
checkout it took 3 h 51 min at 8 threads (runs/make_signoff_1.rst); it ends
with an error while any own check fails.

Stages have their own targets (`make tile-synth`, `tile-place`, `tile-cts`,
`tile-route`, `tile-final`, `tile-abstract`, `top-synth`, `top-place`,
`top-cts`, `top-route`, `top-final`), and `make handoff` writes the views for
the cluster's integrator (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per
mode) from the routed databases of both levels and reads each back
([doc/integration.rst](doc/integration.rst)). Build results go to `build/`, which is
best made a link to a folder under `/var/cache`. Tracked files keep the date at
which the build folder first saw their content (`scripts/restore_dates.py`), so
a new checkout does not redo finished stages.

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
