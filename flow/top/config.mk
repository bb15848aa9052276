# mta_top on ASAP7
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = mta_top
export DESIGN_NICKNAME = mta_top

# Sources and constraints
export TOP_RTL ?= mta_pkg.sv mta_clock_gate.sv mta_sync.sv mta_reset_sync.sv mta_sram_64x256.sv \
  mta_queue.sv mta_decode.sv mta_feeder.sv mta_collector.sv mta_ring_endpoint.sv mta_core_regs.sv \
  mta_cell.sv mta_tile.sv mta_top.sv
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/rtl/, $(TOP_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/sdc/mta_top.sdc
export PROJECT_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 937

# Macros
# Yosys takes the tile's ports from its RTL and never reads its Liberty, so the top's netlist
# can be checked before the tile has views.
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/tile/results/asap7/mta_tile/base
export TILE_LEF ?= $(TILE_VIEWS)/mta_tile.lef
export TILE_SLOW_LIB ?= $(TILE_VIEWS)/mta_tile_slow.lib
export TILE_FAST_LIB ?= $(TILE_VIEWS)/mta_tile_fast.lib
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(wildcard $(TILE_LEF))
export ADDITIONAL_LIBS = $(SRAM_LIB)

# Corners
export SLOW_LIB_FILES += $(SRAM_LIB) $(wildcard $(TILE_SLOW_LIB))
export FAST_LIB_FILES += $(SRAM_LIB) $(wildcard $(TILE_FAST_LIB))

# Synthesis
# The stock adder map builds every counter as a ripple of half adders: a 32-bit event counter
# took 950 ps at SS. Left to Yosys's carry lookahead and ABC, the counters fit the cycle.
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/top/synth_blackbox.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/top/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/top/floorplan_post.tcl
export TOP_UTILIZATION = 52
export TOP_GROWTH = 1.15
export TOP_KEEPOUT = 0.15
export TOP_SOUTH_STRIP = 30
# Ring endpoint registers pre-placed in the south strip from the array's west edge
# (flow/top/ring_registers.tcl): west, or pins (under the ring pins), or 0 to leave them free
export TOP_RING_REGISTERS ?= west
export TOP_CHANNEL = 4
export TOP_SRAM_CHANNEL = 14
# Result SRAM pair from the array's south edge (array) or from the core's (south)
export TOP_RESULT_PAIR ?= south
export TOP_CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
# Rows stop 2.4 um from a macro in y. The power grid keeps 2.1 um clear around each tile (half
# the channel), and at 2 um the first row above the array kept a VSS rail that no M5 strap
# reached for 227 um (run 15: 510 pins up to 808 mV in sign-off's drop analysis).
export MACRO_ROWS_HALO_Y = 2.4
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/top/tapcell_post.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/top/pdn.tcl

# Scan
# Chains 0 to 7 run down the tile columns and are wired in the RTL; the flow stitches the top's own.
export SCAN_CHAINS = clk:scan_in[8]:scan_out[8] clk:scan_in[9]:scan_out[9] \
  ring_clk:scan_in[10]:scan_out[10]
export SCAN_ENDS_AT_PORTS = 1
# A chain takes the flops of one clock gate together, in slices 30 um deep in y, so that it
# walks each strip along its length (flow/common/scan_stitch.tcl). On run 16's placement this
# cut the hops over 100 um from 48 to 7 and the chains' wire from 20.5 to 15.2 mm.
export SCAN_GROUP_BY_GATE = 1
export SCAN_GROUP_SPAN = 30
export SCAN_GROUP_AXIS = y
# The entry registers of chains 0 to 7 are part of those chains already.
export SCAN_EXCLUDE = *scan_entry_q*

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/top/global_place_post.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/top/place_repair.tcl

# Clock tree and repair
# The array's branch is built by hand and both it and the SRAMs are balanced to the tree
# that the builder makes for the top's registers (clock_tree.tcl, clock_balance.tcl).
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Array drivers: one per tile column in each strip (column); one per tile in the strips, each
# delayed on its own to the latest tile's arrival (tile); one per tile at the west end of the
# channel that holds its clock pin, delayed in the same way (channel, run 20); or one per tile
# row at the west end of its channel, on an H up the west strip, held on M6 and M7 (rows).
export TOP_ARRAY_DRIVERS ?= rows
# Clock wire per um (kohm, fF) for the tree's estimates. Run 28's routed clock nets over 40 um
# (52 nets, 4.6 mm, mostly M4 and M5) extracted at 23.1 ohm/um and 0.163 fF/um, against M5's
# 19.3 and 0.172 in the platform's layer RC. The rows branch extracted at 11.9 ohm/um and
# 0.097 fF/um: the extraction rules give its 0.16 um M6 the default width's resistance.
export TOP_CLOCK_WIRE_RC ?= 0.0231 0.163
export TOP_ARRAY_WIRE_RC ?= 0.0119 0.097
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/top/clock_tree.tcl
# Clock gates whose registers span more than this (half perimeter, um) are copied per group
export TOP_GATE_SPAN ?= 60
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/top/clock_balance.tcl
# Gated branches balanced again at the tree stage's end on a trial global route (clock_grt_balance.tcl)
export TOP_TREE_GRT_BALANCE ?= 0

# GDS
# The kit has no layout of the SRAM, so its cells stay empty in the merged GDS.
export ADDITIONAL_GDS = $(wildcard $(TILE_VIEWS)/6_final.gds)
export GDS_ALLOW_EMPTY = fakeram.*

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top/final_report.tcl

# Global route
# The SRAM pin edges in the south-west corner and the north strip keep a few hundred of a
# million global-route demands over capacity after 12 rounds, which the detailed router
# clears. The global router stops there, and its incremental rounds are allowed the same.
# The tiles' clock pins are balanced again on global route's parasitics (run 17: 396 to
# 516 ps before, 505 to 523 ps after). Repair at global route is skipped: on run 17's tree
# it took setup from -303 to -85 ps, then its hold pass made about 20 repairs a minute on
# 1,852 endpoints and was stopped (run 19).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top/global_route_pre.tcl
ifeq ($(TOP_ARRAY_DRIVERS),rows)
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top/clock_guides.tcl
else
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top/tile_rebalance.tcl
endif
export GLOBAL_ROUTE_ARGS = -congestion_iterations 12 -congestion_report_iter_step 4 -allow_congestion -verbose
# Repair on global route's parasitics before the detailed route. On run 33 it took flat
# setup at SS from -230.7 to -12.9 ps and hold at FF from -43.4 to -11.6 ps against run 29
# (about 46 min, 885 hold buffers), and the route still came out clean.
export SKIP_INCREMENTAL_REPAIR = 0

# Detailed route's last violations: the nets that they name lose their wires and are routed
# again on their guides, up to this many rounds (flow/top/route_cleanup.tcl). Top run 40 ended
# its passes with one M6 short at the channel. Off (0): in top run 41 one round took 2,051 s
# and left 6 shorts on the same 3 nets where there had been 3.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top/route_cleanup.tcl
export ROUTE_CLEANUP_ROUNDS ?= 0
# Slew margin (percent) of global route's repair alone; 0 leaves the stock repair (global_route_pre.tcl)
export TOP_GRT_SLEW_MARGIN ?= 0
# Vertical layers that global route gets no capacity on in the channel between the tile
# columns (global_route_pre.tcl); top runs 40 and 41 closed M3 and M5
export TOP_CHANNEL_CLOSED_LAYERS ?= M3
# Layers of the clock tree's nets at global route (global_route_pre.tcl); empty for the stock M4
# and up, which took two branch nets 180 and 91 um round the south-west SRAMs in runs 41 and 43
export TOP_CLOCK_TRUNK_LAYERS ?= M5-M7
# Delay cells that global route's hold repair may use (global_route_pre.tcl); empty for the stock
# buffers. Off: with HB*xp67_ASAP7_75t_R, top run 46 took hold buffers from 7.09% to 5.55% of
# cell area, but setup at SS from -14.6 to -27.3 ps (57 endpoints, op queue into next_data)
export TOP_HOLD_DELAY_CELLS ?=

# Timing ECO on the routed database (flow/top/eco.tcl), ahead of filler placement
# Repair on the extracted wires, legalize what repair added or resized, route again. Off by
# default: on run 20's route (top run 24) its estimate after repair was setup +8.1 ps and
# hold +10 ps, but the new route came out at setup -167.6 ps, hold -73.9/-122.0 ps at SS/FF
# and 184 slew misses, worse than run 20, since every net, the clock tree's too, routed anew.
export TOP_ECO ?= 0
ifeq ($(TOP_ECO),1)
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/top/eco.tcl
endif
export ECO_SETUP_SLACK_MARGIN ?= 10
export ECO_HOLD_SLACK_MARGIN ?= 10
# Port registers more than this ahead of their mean clock arrival at SS get buffers on their
# clock pin (limit 5% of the period, 47 ps; on run 20 the flow's arrivals read about 6% above
# sign-off's, 546 against 515 ps at control_rst_n). Register clock pins over this slew at SS get a buffer
# among them (limit 60 ps at TT).
export ECO_PORT_SKEW_PS ?= 35
export ECO_CLOCK_SLEW_PS ?= 55
# Rounds of repair and route, each on the wires that the one before extracted, and how far
# legalizing may move an unchanged cell that stands near a new or resized one (um)
export ECO_ROUNDS ?= 2
export ECO_NEIGHBOUR_UM ?= 5
# Gated branches whose registers' mean lies further than this from the tiles' are set again (ps)
export ECO_BRANCH_TOLERANCE_PS ?= 20
# Registers of clk further than this ahead of the tiles' register mean get clock-pin buffers (ps)
export ECO_EARLY_PS ?= 50
