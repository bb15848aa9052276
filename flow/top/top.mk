# Top-level targets

FLOW_HOME ?= /opt/orfs/flow
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* SDFL* SDFH* *_ASAP7_75t_SL
NUM_CORES ?= 4
PYTHON_EXE ?= /opt/eda/bin/python3

TOP_WORK ?= $(CURDIR)/build/top
TILE_LEF ?= $(CURDIR)/build/tile/results/asap7/mta_tile/base/mta_tile.lef
TOP_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_64x256.lef) $(TILE_LEF)
TOP_RESULTS = $(TOP_WORK)/results/asap7/mta_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/mta_top/base
TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: top-synth top-floorplan top-place top-detail-place top-cts top-grt top-route top-final top-timing top-check top-early top-picture \
  top-congestion-picture

# Top stages
top-synth:
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) 3_3_place_gp

top-detail-place: top-place
	$(TOP_FLOW) place

top-cts: top-detail-place
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_FLOW) grt

top-route: top-cts
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

# Top checks
top-timing: top-detail-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/placed_timing.tcl RUN_LOG_NAME_STEM=top_timing \
	  TOP_DESIGN=$(TOP_RESULTS)/3_place.odb

top-check: top-detail-place
	CHECK_DESIGN=$(TOP_RESULTS)/3_place.odb openroad -exit -no_splash -threads $(NUM_CORES) \
	  scripts/check_top_floorplan.tcl

top-early: top-detail-place
	signoff run signoff/mta_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early

# Layout picture of the placed top
top-picture: top-detail-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=top_def \
	  DEF_SOURCE=$(TOP_RESULTS)/3_place.odb DEF_TARGET=$(TOP_WORK)/3_place.def
	$(PYTHON_EXE) flow/top/picture.py $(TOP_WORK)/3_place.def $(TOP_WORK)/3_place.png \
	  $(TOP_PICTURE_LEFS)

# Global route's congested boxes over the layout of 5_1_grt.odb; reads what is built, builds nothing
top-congestion-picture:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=top_def_grt \
	  DEF_SOURCE=$(TOP_RESULTS)/5_1_grt.odb DEF_TARGET=$(TOP_WORK)/5_1_grt.def
	$(PYTHON_EXE) flow/top/picture.py $(TOP_WORK)/5_1_grt.def $(TOP_WORK)/5_1_grt_congestion.png \
	  $(TOP_PICTURE_LEFS) --congestion $(TOP_REPORTS)/congestion.rpt
