# Flat checks of the top: timing at one corner, the clock tree of clk and the tile channels.
# Each prints one verdict line and keeps its full output in build/checks/NAME.log.
#   make check-flat-timing CORNER=slow|fast
#   make check-clock-tree
#   make check-channels
#   make check-array-branch
# Before the top is routed, FLAT_TOP_STAGE=3_place times the placed top on placement parasitics.

FLAT_TOP_RESULTS ?= $(CURDIR)/build/top/results/asap7/mta_top/base
FLAT_TILE_RESULTS ?= $(CURDIR)/build/tile/results/asap7/mta_tile/base
FLAT_TOP_STAGE ?= 6_final
FLAT_TILE_STAGE ?= 6_final
FLAT_TOP = $(FLAT_TOP_RESULTS)/$(FLAT_TOP_STAGE)
FLAT_TILE = $(FLAT_TILE_RESULTS)/$(FLAT_TILE_STAGE)
CORNER ?= slow
CHECK_SDC ?=
CHECK_TIMEOUT ?= 2h

# Only the routed top has a SPEF. An empty TOP_SPEF makes the flat checks estimate the top's
# parasitics from TOP_DB, and their verdicts say so.
FLAT_TOP_SPEF ?= $(if $(filter 6_final,$(FLAT_TOP_STAGE)),$(FLAT_TOP).spef)
FLAT_ENV = TOP_NETLIST=$(FLAT_TOP).v TOP_SPEF=$(FLAT_TOP_SPEF) TOP_DB=$(FLAT_TOP).odb \
  TILE_NETLIST=$(FLAT_TILE).v TILE_SPEF=$(FLAT_TILE).spef CHECK_WORK=$(CHECKS)/flat CHECK_SDC=$(CHECK_SDC)
CHANNELS_DESIGN ?= $(FLAT_TOP).odb

# A check cut off by the time-out ends with an ERROR verdict and status 2.
timed_check = timeout $(CHECK_TIMEOUT) $(2) || { status=$$?; \
  if [ $$status -eq 124 ]; then echo "$(1) ERROR: no verdict within $(CHECK_TIMEOUT)"; exit 2; fi; exit $$status; }

.PHONY: check-flat-timing check-clock-tree check-channels check-array-branch

check-flat-timing:
	@$(call run_check,flat_timing_$(CORNER),$(call timed_check,FLAT TIMING,env $(FLAT_ENV) CHECK_CORNER=$(CORNER) \
	  sta -no_splash -exit -threads 4 scripts/check_flat_timing.tcl))

check-clock-tree:
	@$(call run_check,clock_tree,$(call timed_check,CLOCK TREE,env $(FLAT_ENV) CHECK_CORNER=slow \
	  sta -no_splash -exit -threads 4 scripts/check_clock_tree.tcl))

check-channels:
	@$(call run_check,channels,$(call timed_check,CHANNELS,env CHECK_DESIGN=$(CHANNELS_DESIGN) \
	  openroad -exit -no_splash -threads 4 scripts/check_channels.tcl))

# Routed wires of the array clock branch, from the final DEF
check-array-branch:
	@$(call run_check,array_branch,$(PYTHON_EXE) scripts/check_array_branch.py $(FLAT_TOP).def)
