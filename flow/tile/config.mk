# mta_tile on ASAP7
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = mta_tile
export DESIGN_NICKNAME = mta_tile

# Sources and constraints
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/rtl/, \
  mta_pkg.sv mta_clock_gate.sv mta_cell.sv mta_tile.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/sdc/mta_tile.sdc
export PROJECT_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 937

# Synthesis
# The dot-product stage sets the clock, so the multipliers and adders go to ABC's delay
# script as plain gates instead of the kit's full and half adders.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The stock script needs a sizing method before it calls ours, which sizes the tile again
# from the synthesized area.
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/tile/floorplan.tcl
export CORE_UTILIZATION = 58
export TILE_UTILIZATION = 58
export PDN_TCL = $(PROJECT_ROOT)/flow/tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl

# Scan
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1] \
  clk:scan_in[2]:scan_out[2] clk:scan_in[3]:scan_out[3]

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/tile/global_place_post.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/tile/place_repair.tcl

# Clock tree and repair
# We repair hold to 10 ps, leaving room for extraction and for flat timing of the array,
# which sees hold at the tile's registers a few ps worse than the tile alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/tile/cts_setup.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/tile/cts_repair.tcl

# Views
# The typical view serves the top's power estimate and early sign-off; it is written in a
# session of its own like the slow and fast ones (make tile-abstract).
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
