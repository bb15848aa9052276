# Helmsley-MTA build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3

# The platform sets DONT_USE_CELLS itself, so the full list goes on make's command line.
# DFFHQx4 has no scan twin. Scan flops and SLVT are barred in every stage, so that any
# rebuild of the netlist maps plain flops on LVT and RVT. Repair releases them again
# (REPAIR_CELLS in flow/common/asap7.mk).
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* SDFL* SDFH* *_ASAP7_75t_SL

# The flow's make goes by file dates, so tracked files are first dated at their last commit.
RESTORED_DATES := $(shell $(PYTHON_EXE) scripts/restore_dates.py)

TILE_WORK = $(CURDIR)/build/tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/mta_tile/base
TILE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: bench-mults2 tile-synth tile-floorplan tile-place tile-detail-place tile-cts tile-grt tile-route \
  tile-final tile-abstract tile-check-floorplan tile-early tile-timing tile-picture ci signoff

# Tile stages
tile-synth:
	$(TILE_FLOW) synth

tile-floorplan: tile-synth
	$(TILE_FLOW) floorplan

tile-place: tile-floorplan
	$(TILE_FLOW) 3_3_place_gp

tile-detail-place: tile-place
	$(TILE_FLOW) place

tile-cts: tile-detail-place
	$(TILE_FLOW) cts

tile-grt: tile-cts
	$(TILE_FLOW) grt

tile-route: tile-cts
	$(TILE_FLOW) route

tile-final: tile-route
	$(TILE_FLOW) finish

# One session a corner: with both corners loaded, the fast view gets the slow clock-to-QN.
# The views are written again only when the routed tile or the view script is newer, since
# the top's stages count them as inputs and would all run again.
tile-abstract: tile-final $(TILE_RESULTS)/mta_tile_typ.lib

TILE_VIEWS = $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_views.tcl
$(TILE_RESULTS)/mta_tile_typ.lib: $(TILE_RESULTS)/6_final.odb flow/common/timing_views.tcl
	$(TILE_VIEWS) CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(TILE_VIEWS) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(TILE_VIEWS) CORNERS=typ RUN_LOG_NAME_STEM=views_typ

# Tile checks
tile-check-floorplan: tile-place
	CHECK_DESIGN=$(TILE_RESULTS)/3_3_place_gp.odb openroad -exit -no_splash -threads $(NUM_CORES) \
	  scripts/check_floorplan.tcl

tile-early: tile-place
	signoff run signoff/mta_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out $(TILE_WORK)/early

# Timing of a stage's database, e.g. make tile-timing STAGE=6_final
STAGE ?= 3_place
tile-timing:
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/report_timing.tcl REPORT_STAGE=$(STAGE) \
	  RUN_LOG_NAME_STEM=timing_$(STAGE)

# Layout picture of a stage's database, e.g. make tile-picture STAGE=3_place
tile-picture:
	DEF_SOURCE=$(TILE_RESULTS)/$(STAGE).odb DEF_TARGET=$(TILE_WORK)/$(STAGE).def \
	  openroad -exit -no_splash flow/common/write_def.tcl
	$(PYTHON_EXE) flow/common/layout_picture.py $(TILE_WORK)/$(STAGE).def $(TILE_WORK)/$(STAGE).png

ci:
	bash scripts/ci.sh

# Both levels from their sources to GDS, then sign-off and the own checks
signoff:
	bash scripts/signoff.sh

# The figures of the results that `make signoff` built, written to runs/signoff.csv
record:
	mkdir -p build/signoff_record
	rc=0; for level in mta_tile mta_top; do \
	  signoff run signoff/$$level.toml --record --out build/signoff_record/$$level \
	    > build/signoff_record/$$level.log 2>&1 || rc=1; \
	  tail -n 1 build/signoff_record/$$level.log; \
	done; exit $$rc

# The release bars at each level (an open item fails). Sign-off compares the figures with
# runs/signoff.csv, so `make record` comes first, in a run of its own, and its file is committed.
release:
	mkdir -p build/signoff_release
	rc=0; for level in mta_tile mta_top; do \
	  signoff run signoff/$$level.toml --release --out build/signoff_release/$$level \
	    > build/signoff_release/$$level.log 2>&1 || rc=1; \
	  tail -n 1 build/signoff_release/$$level.log; \
	done; exit $$rc

# Separate build at two multipliers per cell (review finding R4); signoff's benches
# read the RTL at its default of four, so this one runs on its own.
BENCH_MULTS2 = $(CURDIR)/build/bench_mults2
RTL_FILES = rtl/mta_pkg.sv $(filter-out rtl/mta_pkg.sv,$(wildcard rtl/*.sv)) rtl/sim/fakeram7_64x256.sv
bench-mults2:
	rm -rf $(BENCH_MULTS2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+MTA_MULTS_PER_CELL=2 --top-module mta_top_mults2_tb -Itb -j $(NUM_CORES) \
	  --Mdir $(BENCH_MULTS2) -o bench $(RTL_FILES) tb/models/ICGx5_ASAP7_75t_L.sv \
	  tb/mta_top_mults2_tb.sv > $(BENCH_MULTS2).log 2>&1 || (tail -20 $(BENCH_MULTS2).log; false)
	for seed in 1 2; do \
	  $(BENCH_MULTS2)/bench +test=mults2 +seed=$$seed +period_ns=0.937 > $(BENCH_MULTS2)/run_$$seed.log 2>&1; \
	  grep -E "MOPA rate|slices checked|BENCH" $(BENCH_MULTS2)/run_$$seed.log; \
	  grep -qx "BENCH PASS" $(BENCH_MULTS2)/run_$$seed.log || exit 1; \
	  ! grep -q "BENCH FAIL" $(BENCH_MULTS2)/run_$$seed.log || exit 1; \
	done

# Own checks: reset X simulation, scan shift and cell mix. Each prints one verdict line
# and keeps its full output in build/checks/NAME.log.
LEVEL ?= tile
CHECKS = $(CURDIR)/build/checks
LEVEL_DATABASE = $(CURDIR)/build/$(LEVEL)/results/asap7/mta_$(LEVEL)/base/$(STAGE).odb

run_check = mkdir -p $(CHECKS); ($(2)) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
  verdict=$$(grep -E "^[A-Z ]+ (PASS|FAIL|ERROR)" $(CHECKS)/$(1).log | tail -n 1); \
  echo "$${verdict:-$(1): no verdict} ($(CHECKS)/$(1).log)"; \
  [ -n "$$verdict" ] && exit $$status; exit 2

.PHONY: check-reset-xsim check-crossing-held check-scan check-scan-in-reach check-cell-mix record release signoff

check-reset-xsim:
	@$(call run_check,reset_xsim,scripts/check_reset_xsim.sh)

# Premises of the held-field bound of the core and ring crossings (sdc/mta_top.sdc)
check-crossing-held:
	@$(call run_check,crossing_held,scripts/check_crossing_held.sh)

# At the top, the tiles' netlist comes from their PART_STAGE database.
PART_STAGE ?= 6_final
check-scan:
	@$(call run_check,scan_$(LEVEL),$(PYTHON_EXE) scripts/check_scan.py --level $(LEVEL) --stage $(STAGE) \
	  --part-stage $(PART_STAGE))

# Proof behind the functional mode's false path to the tiles' scan_in pins (sdc/mta_top_func.sdc)
check-scan-in-reach:
	@$(call run_check,scan_in_reach_$(LEVEL),CHECK_DESIGN=$(LEVEL_DATABASE) \
	  openroad -exit -no_splash -threads 2 scripts/check_scan_in_reach.tcl)

check-cell-mix:
	@$(call run_check,cell_mix_$(LEVEL)_$(STAGE),CHECK_DESIGN=$(LEVEL_DATABASE) \
	  openroad -exit -no_splash -threads 4 scripts/check_cell_mix.tcl)

# Top-level stages and checks
include flow/top/top.mk

# Flat timing, clock tree and channel checks of the whole array
include flow/checks.mk

# Hand-off views for the cluster
include flow/handoff.mk
