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

![Top, 267.5 x 318.3 um: tiles (blue), SRAMs (tan), top cells (grey), channels and keep-out (hatched); release 1.0, top run 34](runs/top_r34_final.png)

**Release 1.0 (tag `v1.0` at commit 3fa5e30, built from commit e7fca3e). Not signed off.** The
release build is one `make signoff` on a clean checkout of commit e7fca3e
beside the locked limits ([runs/make_signoff_3.rst](runs/make_signoff_3.rst)):
tile run 6 and top run 34. The tile signs off: SIGNOFF PASS, and `signoff run
--release` passes. The top does not: its sign-off gives SIGNOFF FAIL, with
DRC, LVS, routing, IR drop (2.15%), power, equivalence and the gate
simulation passing, and four groups open, each a row of the release's
`signoff/pending` (at tag `v1.0`; on `main` they now name the items that miss in top run 47,
listed below):

- slack: setup -21.4 ps at SS on 29 endpoints (the result queue's write
  pointer into an SRAM's write data) and hold -12.7 ps at FF on 101 endpoints
  (the op queue's buffer registers into the SRAMs' write data), both resting
  on the SRAM's typical-only view;
- electrical: 232 pins over the 320 ps slew limit at SS, nearly all on ring
  nets that cross the tile array unbuffered because the ring endpoint was
  placed in the north strip against the floorplan
  ([runs/top_ring_crossing.rst](runs/top_ring_crossing.rst));
- clocks: port skew 79.4 ps against 46.85 ps, and clock slew 346 ps at TT on
  the same ring registers;
- the own checks: clock skew 214.4 ps and insertion 640.0 ps at SS (limits
  100 and 595 ps), neighbouring tiles 24.1 ps (goal 20), flat timing at both
  corners, and the array clock branch's layers.

The release goes ahead from these databases so that the cluster can place
the block with its pins, outline, supply straps and clock entry points fixed;
`make handoff` builds the views ([doc/integration.rst](doc/integration.rst),
[doc/release_notes.rst](doc/release_notes.rst)).

**Since release 1.0** (on `main` only). The flow places the ring endpoint's
registers in the south strip, as the floorplan has them, and the crossing's
held fields have 1.5 core periods, whose premises `make check-crossing-held`
asserts in every bench test. The tree stage puts buffers among far register
clock pins and feeds the ungated tree's late leaves from the root tree; global
route picks the ports' reference pin again on its own parasitics before
repair, and closes M3 in the channel between the tile columns. The
latest build is one `make signoff` on a clean checkout of commit 41f3546
([runs/make_signoff_4.rst](runs/make_signoff_4.rst), tile run 7 and top run
40). The tile signs off again. The top gives SIGNOFF FAIL: routing fails on
one M6 short at the channel's east edge, record fails (as it must for an
unrecorded build), and slack, clocks and electrical stay open. Against top run
37 (commit 74baff2, [runs/top_r37.rst](runs/top_r37.rst)): port skew now
passes (39.7 ps against 46.85; was 138.5), clock slew 86.8 ps at TT on 10 pins
(146.7, 28), hold at SS -7.8 ps on 8 endpoints at the issue ports (-24.3), a
new FF hold class of -23.0 ps from a tile's `rd_out` into the collector,
setup -15.9 ps at `issue_valid` (-1.1), and 96 slew pins (82). The own
clock-tree check reads 143.1 ps of skew (257.0) and 534.7 ps of insertion,
inside its 595 ps limit (619.6), and hold buffers are 5.11%. The build's
pending rows are in [signoff/pending](signoff/pending). The routed-database ECO now routes the
array branch's wires again, which cleared its M6 spacing markers; on run 33's
route it passes sign-off's routing, setup and hold
([runs/top_eco_r33.rst](runs/top_eco_r33.rst)), but it stays off by default
(`TOP_ECO=1` turns it on) while it leaves misses of its own: 7 capacitance
pins on run 33's route, and on run 37's one M6 marker at a tile's edge with
the issue ports' hold still at -21.7 ps. Also since the
release: the flow's constraints give the tiles' `scan_in` pins the shift
period for setup, the func constraints name only leaf pins in that false
path, and the ECO legalizes once more with the array's reach when a repair
buffer lands over a tile. Top run 41 (commit a285f69, routed at 14 threads,
[runs/top_r41_r42.rst](runs/top_r41_r42.rst)) gave the flow, not sign-off,
more hold on the collector's tile-capture registers and the issue entry and
more setup on the issue clock gate, a 40 ps tree-stage sink-slew bar, and a
route cleanup round. Its subset sign-off: slew pins 96 -> 50, clock slew
62.1 ps on 7 pins, the issue-gate setup path gone, but 3 M6 shorts of run 40's
kind at the channel, setup -21.5 ps, hold -23.1 ps at FF at the issue entry,
port skew failing again (102.1 ps) and hold buffers at 9.72%. It is not
adopted: the collector margin is taken out again and the route cleanup is off
(`ROUTE_CLEANUP_ROUNDS=0`).
The M6 shorts all lie on nets with pins in the channel whose M3 and M5 global
route closed. Top run 43 ([runs/top_r43_r44.rst](runs/top_r43_r44.rst),
main's flow from commit ccf14bf on, started from run 41's tree stage) opens M5
there again: its detailed route ends with 0 violations and global route's
overflow falls from 217 to 65. Its subset sign-off (not recorded): setup
-22.9 ps at a result SRAM's input, hold +5.7 ps at SS but -55.5 ps at FF on
203 collector registers (the class without its margin), port skew 129.7 ps,
clock slew 71.9 ps on 8 pins, 53 slew pins, hold buffers 9.30%, and the own
clock-tree check at 211.1 ps of skew and 609.8 ps of insertion. The result
port's registers are late because the route stage takes one tree net round
the south-west SRAMs. The flow can balance the gated branches again on a trial
global route at the tree stage's end (`TOP_TREE_GRT_BALANCE=1`, off by
default); top run 44 tried it to global route only, where its hold repair
stopped at -84.0 ps on an op-queue scan hop (run 43: -6.9 ps), so it is not
adopted.
That detour is the global router's own, in its first route as well: from
commit 7a66e35 on, global route holds the clock tree's nets to M5-M7
(`TOP_CLOCK_TRUNK_LAYERS`), and both detoured nets route straight. A `make
signoff` on main's build folder at that commit
([runs/make_signoff_5.rst](runs/make_signoff_5.rst), tile run 8, top run 45)
passed port skew again (43.9 ps) and hold buffers at 7.09%, with the
collector's FF hold class gone. Top run 46 let global route's hold repair use
the kit's HB delay cells (`TOP_HOLD_DELAY_CELLS`): hold buffers fell to 5.55%
but setup to -27.3 ps, so the option is off by default
([runs/top_r45_r46.rst](runs/top_r45_r46.rst)).

The latest build is one `make signoff` on a clean clone of commit 2bebeea on
a new build machine ([runs/make_signoff_6.rst](runs/make_signoff_6.rst), tile
run 9, top run 47, 2 h 38 min): 14 passed, 5 failed. The tile signs off. The
top gives SIGNOFF FAIL (record, as any unrecorded build) with routing, DRC,
LVS, IR drop, power and port skew (43.3 ps) passing, hold buffers at 7.13%,
and the own clock-tree check at 124.4 ps of skew and 516.1 ps of insertion.
Run 47's figures differ from run 45's from global route's timing repair on
(the flow is the same), and the collector's FF hold class is back. Each miss stands in [signoff/pending](signoff/pending)
under the item that sign-off's report names, so a miss in any other item
of those groups fails its group:

| Pending row | Top run 47 |
|---|---|
| `mta_top:slack:setup/func/SS` | -39.4 ps on 4 endpoints: the result queue's write pointer into a result SRAM's write data (an estimate, on the SRAM's typical-only view) and two clock-gate enables |
| `mta_top:slack:hold/*/SS` | -11.6 ps on 3 endpoints in both modes (a feeder's `enable_q` hops, one issue port) |
| `mta_top:slack:hold/*/TT` | -8.5 ps on 13 endpoints in both modes (issue port, feeder, collector) |
| `mta_top:slack:hold/*/FF` | -14.0 ps on 105 endpoints (107 in shift), 95 of them `u_tile_r3_c0`'s `rd_out` into the collector |
| `mta_top:clocks:slew/*/TT` | clock slew 83.8 ps against 60 ps on 8 pins (`u_op_queue.buffer_data[449]`) |
| `mta_top:electrical:slew/*` | 58 pins over the 320 ps slew limit at SS, 37 at TT, 35 at FF |
| `top_clock_skew` | 124.4 ps against 100 ps |
| `tile_to_tile_skew` | 44.8 ps against the 20 ps goal |
| `flat_timing_slow`, `flat_timing_fast` | SS setup -39.4 ps, hold -14.6 ps; FF hold -18.9 ps |
| `top_array_branch` | `clkarray_north_out` 85% on M7 |

The array's clock branch is an H of row drivers held on M6 and M7 by the flow's
own route guides, and clock gates whose registers spread over more than 60 um
are copied per group of registers (the specification's Clocking section, runs
28 and 29). Repair on global route's parasitics is on, and the functional mode
cuts the paths into the tiles' scan inputs, with a proof (`make
check-scan-in-reach`). The flow's timing ECO on the routed database
(`flow/top/eco.tcl`) is off by default (`TOP_ECO=1`).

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

| Target (specification) | Limit | Measured | Run and commit |
|---|---|---|---|
| Outer products per cycle into one ZA tile | at least 1.0 | 1.0 | bench run `workload` in top run 34, e7fca3e's `signoff` |
| Slice read latency, empty queues | at most 16 cycles | 12 | bench run `workload` in top run 34, e7fca3e's `signoff` |
| Outer products per cycle, 2 multipliers per cell | 0.5 expected | 0.5 | `make bench-mults2`, CI at the release commit |
| Tile cells at first synthesis | about 25,000 (ceiling 50,000) | 21,542 | tile run 6, e7fca3e (as tile run 3) |
| Tile setup slack at SS, routed and extracted | at least 0 | +16.8 ps | tile run 6, e7fca3e, `signoff` |
| Tile hold slack at FF, routed and extracted | at least 0 | +0.7 ps | tile run 6, e7fca3e, `signoff` |
| Tile hold buffer area | under 8% | 4.15% | tile run 6, e7fca3e, `make check-cell-mix` |
| Tile SLVT share | at most 25% | 0.43% | tile run 6, e7fca3e, `make check-cell-mix` |
| Tile utilization | 58% | 57.8% | tile run 6, e7fca3e |
| Tile die area (goal, outline frozen with the RTL) | at most 5,833 um2 | 5,832 um2 (108.000 x 54.000 um) | tile run 6, e7fca3e, `signoff` |
| Tile static IR drop (share of 3%) | 0.25% | 0.124% at 11.36 mW | tile run 6, e7fca3e, `signoff` |
| Tile DRC, LVS, equivalence, crossings | clean | pass | tile run 6, e7fca3e, `signoff` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed); release bars pass | tile run 6, e7fca3e, `signoff`, `signoff --release` |
| Tile scan chains | shift through every chain | 4 chains, 1,806 flops | tile run 6, e7fca3e, `make check-scan` |
| Coverage, lines and branches | 90% | 100% and 99.3% | top run 34, e7fca3e, `signoff` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30 and 16 of 20 | top run 34, e7fca3e, `signoff` |
| Top cells at first synthesis | about 14,000 (ceiling 28,000) | 22,037 (sign-off's count) | top run 34, e7fca3e, `signoff` |
| Top placed setup slack at SS | within 47 ps of 0 | no violation | top run 34, e7fca3e, placement repair |
| Top setup slack after the clock tree, placement parasitics | at least 0 | -0.8 ps, hold -14.3 ps | top run 34, e7fca3e, tree stage |
| Top global-route overflow | none left for detailed route | 612 | top run 34, e7fca3e |
| Top detailed route | clean | clean after 11 passes | top run 34, e7fca3e, `signoff` routing |
| Top setup slack at SS, routed and extracted | at least 0 | -21.4 ps (29 endpoints, result queue write pointer into an SRAM) | top run 34, e7fca3e, `signoff` |
| Top hold slack, routed and extracted | at least 0 | +11.9 ps at SS, -12.7 ps at FF (101 endpoints, op queue into the SRAMs' write data) | top run 34, e7fca3e, `signoff` |
| Whole-array flat timing, both levels' SPEF | at least 0 | SS setup -21.4 ps, hold -8.4 ps; FF hold -15.8 ps; tile to tile setup +435.1 ps, hold +66.3 ps (FF) | top run 34, e7fca3e, `make check-flat-timing` |
| Clock insertion delay at SS | at most 595 ps | 640.0 ps | top run 34, e7fca3e, `make check-clock-tree` |
| Clock skew over all registers at SS | at most 100 ps | 214.4 ps | top run 34, e7fca3e, `make check-clock-tree` |
| Skew between neighbouring tiles | goal 20 ps | 24.1 ps (rows within 8 ps) | top run 34, e7fca3e, `make check-clock-tree` |
| Port skew and clock slew | sign-off's bars (46.85 ps; 60 ps at TT) | 79.4 ps; 346 ps at TT, 121 pins | top run 34, e7fca3e, `signoff` |
| Top hold buffer area | under 8% | 5.98% | top run 34, e7fca3e, `make check-cell-mix` |
| Top SLVT share | at most 25% | 0.05% | top run 34, e7fca3e, `make check-cell-mix` |
| Top static IR drop (share of 3%) | 2.75% | 2.15%, 15.1 mV | top run 34, e7fca3e, `signoff` |
| Top power on the sustained workload (TT) | (none) | 181.8 mW, 259.8 mA at 0.70 V (estimate: SRAM power from a typical-only view) | top run 34, e7fca3e, `signoff` |
| Top slew and capacitance | Liberty and 320 ps | 232 pins over the slew limit at SS | top run 34, e7fca3e, `signoff` |
| Top DRC | clean | clean in the rules judged (173 of 864 windows) | top run 34, e7fca3e, `signoff` |
| Top LVS, equivalence, gate simulation | clean | pass | top run 34, e7fca3e, `signoff` |
| Top scan chains | shift through every chain | 11 chains, 19,750 scan flops and 8 entry registers | top run 34, e7fca3e, `make check-scan` |
| Top die area (goal, outline frozen with the RTL) | at most 85,145 um2 | 85,141 um2 (267.462 x 318.330 um) | top run 34, e7fca3e, `signoff` |
| Top channels, utilization | 4 to 10 um, empty; 52% | 4.032 um, empty; 52.6% | top run 34, e7fca3e, `make check-channels` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL (slack, clocks, electrical open) | top run 34, e7fca3e, `signoff` |
| Hand-off | HANDOFF PASS, PIN ORDER PASS | both pass, 24 views in 11 min 23 s | `make handoff` on top run 34, e7fca3e and tile run 6, e7fca3e |

Every figure in the table comes from the release build (commit e7fca3e: tile
run 6, top run 34, [runs/make_signoff_3.rst](runs/make_signoff_3.rst)), except
the two-multiplier bench, which CI runs. The tile's figures equal tile run 4's,
recorded at commit 2d05e01 and rebuilt three times since with the same
figures. The two placement-stage rows rest on placement parasitics, before
routing. Top timing and power figures on paths and cells that touch the SRAMs
rest on the SRAM's typical-only timing view and are estimates. Sign-off's
figures of the release build are recorded in runs/signoff.csv (`make
record`), and every run's in [runs/runs.csv](runs/runs.csv), with a short
record of each run that decided something in runs/.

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
mutants at the top, the two-multiplier bench, the four-state reset
simulation, the crossing assertions (`check-crossing-held`), the tile flow
through global placement with its early sign-off and floorplan check, and the
top's synthesis with its early sign-off. It ends with a line
`ci: N passed, N failed`.

    make signoff

builds both levels from their sources to GDS and runs `signoff` at each level
and the project's own checks: scan shift (`check-scan`), hold buffer area and
SLVT share (`check-cell-mix`), floorplan and twin pins (`tile-check-floorplan`,
`top-check`), channels (`check-channels`), flat timing of the whole array at
each corner (`check-flat-timing`), clock skew and insertion delay
(`check-clock-tree`), the array clock branch's routed wires
(`check-array-branch`), the proof behind the functional mode's false path to
the tiles' scan inputs (`check-scan-in-reach`), the reset simulation
(`check-reset-xsim`) and the assertions behind the crossings' held-field
bound (`check-crossing-held`). Each own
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

The detailed router holds about 18 to 19.4 GB on the top at 8 threads. On a
47 GB machine `make signoff` should run alone, or beside at most one other
detailed route and nothing else: with a second route and a sign-off beside
it, the kernel killed its route for memory (runs/make_signoff_2.rst). From a
clean checkout it took 3 h 51 min at 8 threads at commit 481b87d
(runs/make_signoff_1.rst) and about 5 h at commit e7fca3e, the release build,
with repair on global route (44 min) and one other route beside it
(runs/make_signoff_3.rst); it ends with an error while any own check fails.
`make handoff` then takes about 11 minutes.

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
