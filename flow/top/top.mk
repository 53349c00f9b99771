# =============================================================================
# top.mk : top level, synthesis to placed database
# =============================================================================

TOP_BUILD    := $(BUILD)/top
TOP_RESULTS  := $(TOP_BUILD)/orfs/results/asap7/moire_l1d/base
TOP_REPORTS  := $(TOP_BUILD)/orfs/reports/asap7/moire_l1d/base

TOP_ENV      := LEVEL=top BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) PARTITIONS_DIR=$(BUILD)
TOP_FLOW_SDC := SDC=constraints/moire_l1d.flow.sdc
TOP_FUNC_SDC := SDC=constraints/moire_l1d.func.sdc
TOP_VIEWS     = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef \
                  $(foreach corner,SS TT FF,$(BUILD)/$(level)/views/$(level)_$(corner).lib))

.PHONY: synth-top floorplan-top place-top utilization-top

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The partitions are black boxes. The frontend copies their local parameters
# onto their instances, which the timer can't read, so they are dropped.
synth-top:
	$(call stage,top,synth, \
	  $(call config_value,top,VERILOG_FILES) flow/top/config.mk constraints/moire_l1d.func.sdc, \
	  $(TOP_BUILD)/1_synth.v, \
	  $(call orfs,top) DONT_USE_CELLS="$(DONT_USE_CELLS)" clean_synth do-yosys-canonicalize do-yosys && \
	  perl -0pe 's/^(\s*moire_(?:bank|lookup)) \#\(.*?^\s*\) (u_\w+)/$$1 $$2/gms' \
	    $(TOP_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/1_synth.v && \
	  mkdir -p $(TOP_BUILD)/reports && \
	  cp $(TOP_REPORTS)/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt)

# -----------------------------------------------------------------------------
# Floorplan and power grid
# -----------------------------------------------------------------------------

floorplan-top: synth-top abstract-bank abstract-lookup
	$(call stage,top,floorplan, \
	  $(TOP_BUILD)/1_synth.v $(TOP_VIEWS) flow/top/read.tcl flow/top/floorplan.tcl flow/top/pins.tcl \
	  constraints/moire_l1d.func.sdc constraints/moire_l1d.flow.sdc, \
	  $(TOP_BUILD)/2_floorplan.odb, \
	  $(TOP_ENV) $(TOP_FLOW_SDC) NETLIST=$(TOP_BUILD)/1_synth.v $(OPENROAD) flow/top/floorplan.tcl)
	$(call stage,top,pdn, \
	  $(TOP_BUILD)/2_floorplan.odb flow/top/read.tcl flow/top/pdn.tcl, \
	  $(TOP_BUILD)/3_pdn.odb, \
	  $(TOP_ENV) $(TOP_FLOW_SDC) INPUT_DB=$(TOP_BUILD)/2_floorplan.odb $(OPENROAD) flow/top/pdn.tcl)

# -----------------------------------------------------------------------------
# Scan, placement and reports
# -----------------------------------------------------------------------------

place-top: floorplan-top
	$(call stage,top,scan, \
	  $(TOP_BUILD)/3_pdn.odb flow/top/read.tcl flow/top/scan.tcl, \
	  $(TOP_BUILD)/4_scan.odb, \
	  $(TOP_ENV) $(TOP_FLOW_SDC) INPUT_DB=$(TOP_BUILD)/3_pdn.odb $(OPENROAD) flow/top/scan.tcl)
	$(call stage,top,place, \
	  $(TOP_BUILD)/4_scan.odb flow/top/read.tcl flow/top/place.tcl flow/top/pins.tcl flow/top/chains.tcl \
	  flow/scripts/spares.tcl flow/scripts/stitch.tcl constraints/moire_l1d.func.sdc constraints/moire_l1d.flow.sdc, \
	  $(TOP_BUILD)/5_place.odb, \
	  $(TOP_ENV) $(TOP_FLOW_SDC) INPUT_DB=$(TOP_BUILD)/4_scan.odb $(OPENROAD) flow/top/place.tcl)
	$(call stage,top,report, \
	  $(TOP_BUILD)/5_place.odb flow/top/read.tcl flow/top/report.tcl flow/scripts/image.py \
	  constraints/moire_l1d.func.sdc, \
	  $(TOP_BUILD)/reports/5_place_setup.rpt $(TOP_BUILD)/5_place.png, \
	  $(TOP_ENV) $(TOP_FUNC_SDC) INPUT_DB=$(TOP_BUILD)/5_place.odb $(OPENROAD) flow/top/report.tcl && \
	  $(PYTHON_EXE) flow/scripts/image.py $(TOP_BUILD)/reports/5_place_boxes.txt $(TOP_BUILD)/5_place.png 1600)

# -----------------------------------------------------------------------------
# Utilization of each level and of the die
# -----------------------------------------------------------------------------

utilization-top: place-top place-bank place-lookup
	$(call stage,top,utilization, \
	  $(TOP_BUILD)/5_place.odb $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/5_place.odb) \
	  flow/top/utilization.tcl, \
	  $(TOP_BUILD)/reports/utilization.rpt, \
	  $(TOP_ENV) INPUT_DB=$(TOP_BUILD)/5_place.odb $(OPENROAD) flow/top/utilization.tcl)
	@cat $(TOP_BUILD)/reports/utilization.rpt

# -----------------------------------------------------------------------------
# Floorplan and scan targets of every level
# -----------------------------------------------------------------------------

.PHONY: check-floorplan

check-floorplan: place-top place-bank place-lookup
	PLATFORM_DIR=$(PLATFORM_DIR) LEVELS_DIR=$(BUILD) LEVELS="moire_bank moire_lookup moire_l1d" \
	  $(OPENROAD) tests/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Clock tree, routing and final layout
# -----------------------------------------------------------------------------

# The top's tree, routes and final stage read the routed partitions' views,
# as sign-off does. A top balanced on the views after the partitions' trees
# (cts_views, placement parasitics) counts a latency that the routed
# partitions no longer have, so that view set only serves an early start.
TOP_VIEWS_DIR       ?= routed_views
TOP_FINAL_VIEWS_DIR ?= routed_views
TOP_LAYOUT_ENV  = $(TOP_ENV) VIEWS=$(TOP_VIEWS_DIR)
TOP_FINAL_ENV   = $(TOP_ENV) VIEWS=$(TOP_FINAL_VIEWS_DIR)
top_views       = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(1)/$(level).lef \
                    $(foreach corner,SS FF,$(BUILD)/$(level)/$(1)/$(level)_$(corner).lib \
                      $(BUILD)/$(level)/$(1)/$(level)_$(corner).insertion))
TOP_STAGE_VIEWS = $(call top_views,$(TOP_VIEWS_DIR))

# Thread counts of the top's layout stages, pinned so that a rebuild repeats
# top run 19, whose detailed route takes twelve. Its first detailed route
# starts from a global route at about -170 ps, under a floor lowered as the
# bank's was, so that the first full pass has a routed top.
TOP_OPENROAD     = openroad -exit -no_splash -threads
TOP_SETUP_FLOOR ?= -300.0

.PHONY: cts-top route-top eco-top final-top gds-top

cts-top: place-top $(if $(filter cts_views,$(TOP_VIEWS_DIR)),cts-views-bank cts-views-lookup,views-bank views-lookup)
	$(call stage,top,cts, \
	  $(TOP_BUILD)/5_place.odb $(TOP_STAGE_VIEWS) flow/top/corners.tcl flow/top/cts.tcl \
	  constraints/moire_l1d.flow.sdc, \
	  $(TOP_BUILD)/6_cts.odb, \
	  $(TOP_LAYOUT_ENV) $(TOP_FLOW_SDC) INPUT_DB=$(TOP_BUILD)/5_place.odb $(TOP_OPENROAD) 4 flow/top/cts.tcl)

route-top: cts-top
	$(call stage,top,groute, \
	  $(TOP_BUILD)/6_cts.odb $(TOP_STAGE_VIEWS) flow/top/corners.tcl flow/top/global_route.tcl flow/top/groute.tcl \
	  constraints/moire_l1d.flow.sdc, \
	  $(TOP_BUILD)/7_groute.odb, \
	  $(TOP_LAYOUT_ENV) $(TOP_FLOW_SDC) INPUT_DB=$(TOP_BUILD)/6_cts.odb $(TOP_OPENROAD) 6 flow/top/groute.tcl)
	$(call stage,top,route, \
	  $(TOP_BUILD)/7_groute.odb $(TOP_STAGE_VIEWS) flow/top/corners.tcl flow/top/global_route.tcl flow/top/route.tcl \
	  constraints/moire_l1d.flow.sdc, \
	  $(TOP_BUILD)/7_route.odb, \
	  $(TOP_LAYOUT_ENV) $(TOP_FLOW_SDC) INPUT_DB=$(TOP_BUILD)/7_groute.odb \
	  SETUP_FLOOR=$(TOP_SETUP_FLOOR) $(TOP_OPENROAD) 12 flow/top/route.tcl)

final-top: route-top views-bank views-lookup
	$(call stage,top,final, \
	  $(TOP_BUILD)/7_route.odb $(call top_views,$(TOP_FINAL_VIEWS_DIR)) flow/top/corners.tcl flow/top/final.tcl \
	  constraints/moire_l1d.func.sdc, \
	  $(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final.def $(TOP_BUILD)/8_final.v $(TOP_BUILD)/8_final.spef, \
	  $(TOP_FINAL_ENV) $(TOP_FUNC_SDC) INPUT_DB=$(TOP_BUILD)/7_route.odb $(TOP_OPENROAD) 8 flow/top/final.tcl)

# Hold and slew repair on the routed top, from the final stage's extraction.
# It stays out of the chain until its result beats the routed database.
eco-top: final-top
	$(call stage,top,eco, \
	  $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/8_final.spef $(TOP_STAGE_VIEWS) flow/top/corners.tcl \
	  flow/top/global_route.tcl flow/top/eco.tcl constraints/moire_l1d.flow.sdc, \
	  $(TOP_BUILD)/7_eco.odb, \
	  $(TOP_LAYOUT_ENV) $(TOP_FLOW_SDC) INPUT_DB=$(TOP_BUILD)/7_route.odb $(TOP_OPENROAD) 6 flow/top/eco.tcl)

gds-top: final-top gds-bank gds-lookup
	$(call stage,top,gds, \
	  $(TOP_BUILD)/8_final.def flow/top/gds.py $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/8_final.gds), \
	  $(TOP_BUILD)/8_final.gds $(TOP_BUILD)/8_final.png, \
	  $(TOP_LAYOUT_ENV) $(PYTHON_EXE) flow/top/gds.py)
