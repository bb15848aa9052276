# Hand-off views for the cluster's top-level integrator, included from the Makefile
#
#   make handoff                          every view of both levels, read back, into HANDOFF_DIR
#   make handoff HANDOFF_DIR=build/x      elsewhere
#   make handoff-pins HANDOFF_RUN=...     the pin order tables under doc/pins, from the databases
#   make handoff-clocks                   clock insertion from each clock port at SS and FF
#
# Built from the routed databases of both levels (6_final.odb, .gds, .spef, .sdc under
# build/top and build/tile), which this file never rebuilds: run the flow first. Each view is
# read back once by a tool that did not write it (LEF and GDS by KLayout, Liberty and SDC by
# OpenSTA on the written netlist), and the target fails when a view is missing or empty or a
# read-back fails. The folder's NOTES.txt says what the views rest on.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON_EXE ?= /opt/eda/bin/python3

HANDOFF_MK := $(lastword $(MAKEFILE_LIST))
HANDOFF_ROOT := $(abspath $(dir $(HANDOFF_MK))/..)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
# Sessions run side by side; a top session holds a few GB.
HANDOFF_JOBS ?= 4
HANDOFF_TOP_RESULTS ?= $(HANDOFF_ROOT)/build/top/results/asap7/mta_top/base
HANDOFF_TILE_RESULTS ?= $(HANDOFF_ROOT)/build/tile/results/asap7/mta_tile/base

# ORFS corner names and what each stands for
HANDOFF_CORNERS = slow typ fast
HANDOFF_CORNER_NAME_slow = SS, 0.63 V, 100 C
HANDOFF_CORNER_NAME_typ = TT, 0.70 V, 25 C
HANDOFF_CORNER_NAME_fast = FF, 0.77 V, 0 C
HANDOFF_MODES = func shift
HANDOFF_LEVELS = mta_top mta_tile

HANDOFF_ABS := $(abspath $(HANDOFF_DIR))
HANDOFF_RESULTS_mta_top = $(HANDOFF_TOP_RESULTS)
HANDOFF_RESULTS_mta_tile = $(HANDOFF_TILE_RESULTS)
HANDOFF_CONFIG_mta_top = top
HANDOFF_CONFIG_mta_tile = tile
HANDOFF_OPENROAD = openroad -exit -no_splash -threads $(NUM_CORES) $(HANDOFF_ROOT)/scripts/handoff/write_views.tcl
# corner_libs.sh LEVEL CORNER: that corner's Liberty files, the tile's from the hand-off folder
HANDOFF_LIBS = FLOW_HOME=$(FLOW_HOME) $(HANDOFF_ROOT)/scripts/handoff/corner_libs.sh

HANDOFF_LIB_NOTE_mta_tile = The tile's own cells only; it holds no SRAM.
HANDOFF_LIB_NOTE_mta_top = Arcs through the SRAMs (fakeram7_64x256) rest on the kit's one SRAM view, which\
is typical only (TT, 0.7 V, 25 C) and is used unchanged at every corner, with 10% derate instead\
of 5% (sdc/mta_top.sdc). At SS and FF those arcs are estimates. The tiles are timed by the\
hand-off's mta_tile model of the same corner.

HANDOFF_GDS = $(foreach l,$(HANDOFF_LEVELS),$(HANDOFF_ABS)/gds/$(l).gds)
HANDOFF_LEF = $(foreach l,$(HANDOFF_LEVELS),$(HANDOFF_ABS)/lef/$(l).lef)
HANDOFF_VERILOG = $(foreach l,$(HANDOFF_LEVELS),$(HANDOFF_ABS)/verilog/$(l).v $(HANDOFF_ABS)/verilog/$(l)_physical.v)
HANDOFF_LIBS_ALL = $(foreach l,$(HANDOFF_LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_ABS)/lib/$(l)_$(c).lib))
HANDOFF_SPEF = $(foreach l,$(HANDOFF_LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_ABS)/spef/$(l)_$(c).spef))
HANDOFF_SDC = $(foreach l,$(HANDOFF_LEVELS),$(foreach m,$(HANDOFF_MODES),$(HANDOFF_ABS)/sdc/$(l)_$(m).sdc))
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_VERILOG) $(HANDOFF_LIBS_ALL) $(HANDOFF_SPEF) \
  $(HANDOFF_SDC)
HANDOFF_READBACK = $(HANDOFF_ABS)/readback/layout.log $(HANDOFF_ABS)/readback/sta.log $(HANDOFF_ABS)/readback/pins.log
# The committed pin order tables (make handoff-pins writes them from the databases)
HANDOFF_PINS_DIR ?= $(HANDOFF_ROOT)/doc/pins
HANDOFF_PIN_TABLES = $(HANDOFF_PINS_DIR)/mta_top_pins.txt $(HANDOFF_PINS_DIR)/mta_tile_twins.txt

.PHONY: handoff handoff-views handoff-pins handoff-clocks

handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) -j $(HANDOFF_JOBS) HANDOFF_DIR=$(HANDOFF_ABS) \
	  NUM_CORES=$(NUM_CORES) handoff-views || \
	  { echo "HANDOFF FAIL: a view or a read-back failed (above; logs in $(HANDOFF_ABS)/logs and $(HANDOFF_ABS)/readback)"; exit 1; }; \
	echo "handoff: views and read-backs in $$(( $$(date +%s) - start )) s, in $(HANDOFF_ABS)"

# Every view present and not empty, every read-back passed
handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_READBACK) $(HANDOFF_ABS)/NOTES.txt
	@missing=0; for view in $(HANDOFF_VIEWS) $(HANDOFF_ABS)/NOTES.txt; do \
	  [ -s $$view ] || { echo "handoff: $$view is missing or empty"; missing=1; }; \
	done; \
	grep -h "^HANDOFF READBACK\|^PIN ORDER" $(HANDOFF_READBACK); \
	grep -q "^HANDOFF READBACK PASS" $(HANDOFF_ABS)/readback/layout.log && \
	grep -q "^HANDOFF READBACK PASS" $(HANDOFF_ABS)/readback/sta.log && \
	grep -q "^PIN ORDER PASS" $(HANDOFF_ABS)/readback/pins.log && [ $$missing = 0 ] && \
	echo "HANDOFF PASS: $(words $(HANDOFF_VIEWS)) views of mta_top and mta_tile in $(HANDOFF_ABS)" || \
	{ echo "HANDOFF FAIL: see above and $(HANDOFF_ABS)/readback/"; exit 1; }

# Pin order tables from the final databases, committed under doc/pins. Name the runs, e.g.
#   make handoff-pins HANDOFF_RUN="top run 20" HANDOFF_TILE_RUN="tile run 4"
handoff-pins:
	@mkdir -p $(HANDOFF_PINS_DIR)
	@cd $(HANDOFF_ROOT) && PIN_DESIGN=$(HANDOFF_TOP_RESULTS)/6_final.odb PIN_LEVEL=mta_top \
	  PIN_TABLE=$(HANDOFF_PINS_DIR)/mta_top_pins.txt \
	  PIN_SOURCE="$(patsubst $(HANDOFF_ROOT)/%,%,$(HANDOFF_TOP_RESULTS))/6_final.odb$(if $(HANDOFF_RUN), ($(HANDOFF_RUN)))" \
	  openroad -exit -no_splash scripts/handoff/pin_table.tcl | grep "^pin table"
	@cd $(HANDOFF_ROOT) && PIN_DESIGN=$(HANDOFF_TILE_RESULTS)/6_final.odb PIN_LEVEL=mta_tile \
	  PIN_TABLE=$(HANDOFF_PINS_DIR)/mta_tile_twins.txt \
	  PIN_SOURCE="$(patsubst $(HANDOFF_ROOT)/%,%,$(HANDOFF_TILE_RESULTS))/6_final.odb$(if $(HANDOFF_TILE_RUN), ($(HANDOFF_TILE_RUN)))" \
	  openroad -exit -no_splash scripts/handoff/pin_table.tcl | grep "^pin table"

# A session's log lines, less the kit's cell libraries it read
handoff_log = grep "^handoff:" $(1) | grep -v "reads /opt/.*/asap7sc7p5t_"
# A failed session leaves none of its views behind, so that the next make writes them again.
handoff_run = { $(1); } > $(2) 2>&1 || { tail -5 $(2); rm -f $(3); exit 1; }; $(call handoff_log,$(2))

# GDS: the flow's merged GDS (the top's holds the tile; the SRAM cells stay empty)
# SPEF: the kit has one RC rule set, so each corner's file is the one extraction, copied
# Abstract and netlists: one session a level, with the kit's SS cells loaded to tell the
# physical-only cells (the macros have signal pins, so they need no view here)
define handoff_level
$(HANDOFF_ABS)/gds/$(1).gds: $(HANDOFF_RESULTS_$(1))/6_final.gds
	@mkdir -p $$(@D)
	@echo "handoff: $(1) GDS"; cp $$< $$@

$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_ABS)/spef/$(1)_$(c).spef) &: $(HANDOFF_RESULTS_$(1))/6_final.spef
	@mkdir -p $(HANDOFF_ABS)/spef
	@echo "handoff: $(1) SPEF"; for corner in $(HANDOFF_CORNERS); do cp $$< $(HANDOFF_ABS)/spef/$(1)_$$$$corner.spef; done

$(HANDOFF_ABS)/lef/$(1).lef $(HANDOFF_ABS)/verilog/$(1).v $(HANDOFF_ABS)/verilog/$(1)_physical.v &: $(HANDOFF_RESULTS_$(1))/6_final.odb \
    $(HANDOFF_ROOT)/scripts/handoff/write_views.tcl
	@mkdir -p $(HANDOFF_ABS)/logs
	@echo "handoff: $(1) abstract and netlists"; \
	libs=$$$$($(HANDOFF_LIBS) tile slow $(HANDOFF_ABS)/lib) || exit 1; \
	$(call handoff_run,HANDOFF_STEP=physical HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(HANDOFF_ABS) HANDOFF_ODB=$$< \
	  HANDOFF_CORNERS=slow HANDOFF_LIBS_slow="$$$$libs" $(HANDOFF_OPENROAD),$(HANDOFF_ABS)/logs/$(1)_physical.log,\
	  $(HANDOFF_ABS)/lef/$(1).lef $(HANDOFF_ABS)/verilog/$(1).v $(HANDOFF_ABS)/verilog/$(1)_physical.v)
endef
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(l))))

# Liberty, one session a corner. The top's model takes the tile's of the same corner.
define handoff_lib
$(HANDOFF_ABS)/lib/$(1)_$(2).lib: $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_RESULTS_$(1))/6_final.spef \
    $(HANDOFF_RESULTS_$(1))/6_final.sdc $(HANDOFF_ROOT)/scripts/handoff/write_views.tcl \
    $(if $(filter mta_top,$(1)),$(HANDOFF_ABS)/lib/mta_tile_$(2).lib)
	@mkdir -p $(HANDOFF_ABS)/logs
	@echo "handoff: $(1) Liberty at $(2)"; \
	libs=$$$$($(HANDOFF_LIBS) $(HANDOFF_CONFIG_$(1)) $(2) $(HANDOFF_ABS)/lib) || exit 1; \
	$(call handoff_run,HANDOFF_STEP=lib HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(HANDOFF_ABS) \
	  HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS_$(1))/6_final.spef \
	  HANDOFF_SDC=$(HANDOFF_RESULTS_$(1))/6_final.sdc HANDOFF_CORNER=$(2) HANDOFF_CORNERS=$(2) \
	  HANDOFF_LIBS_$(2)="$$$$libs" HANDOFF_CORNER_NAME="$(HANDOFF_CORNER_NAME_$(2))" \
	  HANDOFF_LIB_NOTE="$(HANDOFF_LIB_NOTE_$(1))" $(HANDOFF_OPENROAD),$(HANDOFF_ABS)/logs/$(1)_lib_$(2).log,$$@)
endef
$(foreach l,$(HANDOFF_LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_lib,$(l),$(c)))))

# Constraints, one session a mode, from the committed source SDC (read from the project's root)
define handoff_sdc
$(HANDOFF_ABS)/sdc/$(1)_$(2).sdc: $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_RESULTS_$(1))/6_final.spef \
    $(HANDOFF_ROOT)/sdc/$(1)_$(2).sdc $(HANDOFF_ROOT)/sdc/$(1).sdc $(HANDOFF_ROOT)/scripts/handoff/write_views.tcl \
    $(if $(filter mta_top,$(1)),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_ABS)/lib/mta_tile_$(c).lib))
	@mkdir -p $(HANDOFF_ABS)/logs
	@echo "handoff: $(1) constraints of the $(2) mode"; \
	cd $(HANDOFF_ROOT) && \
	slow=$$$$($(HANDOFF_LIBS) $(HANDOFF_CONFIG_$(1)) slow $(HANDOFF_ABS)/lib) && \
	typ=$$$$($(HANDOFF_LIBS) $(HANDOFF_CONFIG_$(1)) typ $(HANDOFF_ABS)/lib) && \
	fast=$$$$($(HANDOFF_LIBS) $(HANDOFF_CONFIG_$(1)) fast $(HANDOFF_ABS)/lib) || exit 1; \
	$(call handoff_run,HANDOFF_STEP=sdc HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_OUT=$(HANDOFF_ABS) \
	  HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS_$(1))/6_final.spef \
	  HANDOFF_SOURCE_SDC=sdc/$(1)_$(2).sdc HANDOFF_CORNERS="slow typ fast" \
	  HANDOFF_LIBS_slow="$$$$slow" HANDOFF_LIBS_typ="$$$$typ" HANDOFF_LIBS_fast="$$$$fast" \
	  $(HANDOFF_OPENROAD),$(HANDOFF_ABS)/logs/$(1)_sdc_$(2).log,$$@)
endef
$(foreach l,$(HANDOFF_LEVELS),$(foreach m,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(l),$(m)))))

# Read-backs. A failed one keeps its log as NAME.log.failed, so the next make runs it again.
handoff_check = mkdir -p $(dir $(2)); { $(1); } > $(2).tmp 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then log=$(2); rm -f $(2).failed; else log=$(2).failed; rm -f $(2); fi; mv $(2).tmp $$log; \
  grep -h "$(3)" $$log || echo "handoff: $$log gave no verdict"; exit $$status

$(HANDOFF_ABS)/readback/layout.log: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_ROOT)/scripts/handoff/readback_layout.py
	@echo "handoff: LEF and GDS read back by KLayout"; \
	$(call handoff_check,$(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/handoff/readback_layout.py $(HANDOFF_ABS),$@,^readback:\|^HANDOFF READBACK)

$(HANDOFF_ABS)/readback/sta.log: $(HANDOFF_LIBS_ALL) $(HANDOFF_SDC) $(HANDOFF_VERILOG) $(HANDOFF_SPEF) \
    $(HANDOFF_ROOT)/scripts/handoff/readback_sta.sh $(HANDOFF_ROOT)/scripts/handoff/readback_sta.tcl
	@echo "handoff: Liberty and SDC read back by OpenSTA"; \
	$(call handoff_check,FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) \
	  bash $(HANDOFF_ROOT)/scripts/handoff/readback_sta.sh $(HANDOFF_ABS),$@,^readback\|^HANDOFF READBACK)

# The committed pin order against the written LEF: no pin may have moved
$(HANDOFF_ABS)/readback/pins.log: $(HANDOFF_LEF) $(HANDOFF_PIN_TABLES) $(HANDOFF_ROOT)/scripts/check_pin_order.py
	@echo "handoff: pin order against the LEF"; \
	$(call handoff_check,$(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/check_pin_order.py \
	  --top-table $(HANDOFF_PINS_DIR)/mta_top_pins.txt --top-lef $(HANDOFF_ABS)/lef/mta_top.lef \
	  --tile-table $(HANDOFF_PINS_DIR)/mta_tile_twins.txt --tile-lef $(HANDOFF_ABS)/lef/mta_tile.lef,$@,^pin order\|^PIN ORDER)

# Clock insertion delay from each clock port at SS and FF, over every register of the flat
# array, on the handed-off netlists and SPEF (for the integration notes; not part of handoff)
handoff-clocks: $(HANDOFF_ABS)/clocks/insertion_slow.txt $(HANDOFF_ABS)/clocks/insertion_fast.txt
$(HANDOFF_ABS)/clocks/insertion_%.txt: $(HANDOFF_VERILOG) $(HANDOFF_SPEF) $(HANDOFF_ABS)/sdc/mta_top_func.sdc \
    $(HANDOFF_ROOT)/scripts/handoff/clock_insertion.tcl
	@echo "handoff: clock insertion at $*"; \
	$(call handoff_check,cd $(HANDOFF_ROOT) && TOP_NETLIST=$(HANDOFF_ABS)/verilog/mta_top.v \
	  TOP_SPEF=$(HANDOFF_ABS)/spef/mta_top_$*.spef TILE_NETLIST=$(HANDOFF_ABS)/verilog/mta_tile.v \
	  TILE_SPEF=$(HANDOFF_ABS)/spef/mta_tile_$*.spef CHECK_CORNER=$* HANDOFF_SDC=$(HANDOFF_ABS)/sdc/mta_top_func.sdc \
	  sta -no_splash -exit -threads $(NUM_CORES) scripts/handoff/clock_insertion.tcl && \
	  grep -q "^CLOCK INSERTION DONE" $@.tmp,$@,^clock \|^clk \|^ring_clk \|^reference\|^CLOCK)

# Notes on what the views rest on
$(HANDOFF_ABS)/NOTES.txt: $(HANDOFF_VIEWS) $(HANDOFF_ROOT)/scripts/handoff/notes.sh
	@echo "handoff: NOTES.txt"; 	bash $(HANDOFF_ROOT)/scripts/handoff/notes.sh $(HANDOFF_ABS) $(HANDOFF_TOP_RESULTS) $(HANDOFF_TILE_RESULTS) > $@.tmp && 	mv $@.tmp $@
