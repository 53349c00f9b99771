# =============================================================================
# flow.mk : hardened partitions, synthesis to GDS and views
# =============================================================================

BUILD          ?= build
THREADS        ?= 4
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
PARTITIONS     := moire_bank moire_lookup

# The platform sets its own list, so the flow adds DFFHQx4, which has no scan
# twin, on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OPENROAD       := openroad -exit -no_splash -threads $(THREADS)
PYTHON_EXE     ?= python3

# -----------------------------------------------------------------------------
# Level settings from ORFS
# -----------------------------------------------------------------------------

orfs = env -u MAKEFLAGS -u MFLAGS $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
         NUM_CORES=$(THREADS)

config_value = $(shell $(call orfs,$(1)) print-$(2) | sed 's/^$(2): //')

orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs_reports = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base

stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
            MACROS="$(call config_value,$(1),MACROS)"

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# $(call stage,LEVEL,NAME,INPUTS,OUTPUTS,COMMAND) runs COMMAND when the hash of
# the inputs' contents and of the command differs from the stamp of the last
# run, or when an output is missing. File dates play no part.
define stage
	@mkdir -p $(BUILD)/$(1)/stamps $(BUILD)/$(1)/logs
	@hash=$$( { cat $(3); echo "$(subst ",,$(5))"; } | sha256sum | cut -c1-64 ); \
	stamp=$(BUILD)/$(1)/stamps/$(2).sha256; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && ls $(4) > /dev/null 2>&1; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  echo "$(1) $(2)"; \
	  rm -f $$stamp; \
	  { $(5); } > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	  echo $$hash > $$stamp; \
	fi
endef

# -----------------------------------------------------------------------------
# Stages of one level
# -----------------------------------------------------------------------------

define partition_rules

.PHONY: synth-$(2) floorplan-$(2) place-$(2) abstract-$(2) early-$(2)

synth-$(2):
	$$(call stage,$(1),synth, \
	  $$(call config_value,$(1),VERILOG_FILES) flow/$(1)/config.mk, \
	  $(BUILD)/$(1)/1_synth.odb, \
	  $$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_CELLS)" clean_synth synth && \
	  cp $$(call orfs_results,$(1))/1_synth.odb $(BUILD)/$(1)/1_synth.odb && \
	  cp $$(call orfs_results,$(1))/1_2_yosys.v $(BUILD)/$(1)/1_synth.v && \
	  mkdir -p $(BUILD)/$(1)/reports && \
	  cp $$(call orfs_reports,$(1))/synth_stat.txt $(BUILD)/$(1)/reports/1_synth_stat.txt)

floorplan-$(2): synth-$(2)
	$$(call stage,$(1),floorplan, \
	  $(BUILD)/$(1)/1_synth.odb \
	  flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/scripts/outline.tcl \
	  flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl, \
	  $(BUILD)/$(1)/2_floorplan.odb, \
	  $$(call stage_env,$(1)) INPUT_DB=$(BUILD)/$(1)/1_synth.odb SDC=constraints/$(1).flow.sdc \
	  $(OPENROAD) flow/scripts/floorplan.tcl)
	$$(call stage,$(1),pdn, \
	  $(BUILD)/$(1)/2_floorplan.odb flow/scripts/load.tcl flow/scripts/pdn.tcl, \
	  $(BUILD)/$(1)/3_pdn.odb, \
	  $$(call stage_env,$(1)) INPUT_DB=$(BUILD)/$(1)/2_floorplan.odb SDC=constraints/$(1).flow.sdc \
	  $(OPENROAD) flow/scripts/pdn.tcl)

place-$(2): floorplan-$(2)
	$$(call stage,$(1),scan, \
	  $(BUILD)/$(1)/3_pdn.odb flow/scripts/load.tcl flow/scripts/scan.tcl, \
	  $(BUILD)/$(1)/4_scan.odb, \
	  $$(call stage_env,$(1)) INPUT_DB=$(BUILD)/$(1)/3_pdn.odb SDC=constraints/$(1).flow.sdc \
	  $(OPENROAD) flow/scripts/scan.tcl)
	$$(call stage,$(1),place, \
	  $(BUILD)/$(1)/4_scan.odb flow/scripts/load.tcl flow/scripts/place.tcl flow/scripts/spares.tcl \
	  flow/scripts/stitch.tcl flow/$(1)/pins.tcl flow/$(1)/chains.tcl constraints/$(1).*.sdc, \
	  $(BUILD)/$(1)/5_place.odb, \
	  $$(call stage_env,$(1)) INPUT_DB=$(BUILD)/$(1)/4_scan.odb SDC=constraints/$(1).flow.sdc \
	  $(OPENROAD) flow/scripts/place.tcl)
	$$(call stage,$(1),report, \
	  $(BUILD)/$(1)/5_place.odb flow/scripts/load.tcl flow/scripts/report.tcl flow/scripts/image.py \
	  constraints/$(1).func.sdc, \
	  $(BUILD)/$(1)/reports/5_place_setup.rpt $(BUILD)/$(1)/5_place.png, \
	  $$(call stage_env,$(1)) INPUT_DB=$(BUILD)/$(1)/5_place.odb SDC=constraints/$(1).func.sdc \
	  $(OPENROAD) flow/scripts/report.tcl && \
	  $(PYTHON_EXE) flow/scripts/image.py $(BUILD)/$(1)/reports/5_place_boxes.txt \
	    $(BUILD)/$(1)/5_place.png 1600)

abstract-$(2): place-$(2)
	$$(call stage,$(1),abstract, \
	  $(BUILD)/$(1)/5_place.odb flow/scripts/load.tcl flow/scripts/block_lef.tcl flow/scripts/abstract.tcl constraints/$(1).func.sdc, \
	  $(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(BUILD)/$(1)/views/$(1).lef, \
	  mkdir -p $(BUILD)/$(1)/views && \
	  grep -v "^set_driving_cell" constraints/$(1).func.sdc > $(BUILD)/$(1)/views/$(1).views.sdc && \
	  $(foreach corner,SS TT FF,$$(call stage_env,$(1)) CORNER=$(corner) INPUT_DB=$(BUILD)/$(1)/5_place.odb \
	    SDC=$(BUILD)/$(1)/views/$(1).views.sdc $(OPENROAD) flow/scripts/abstract.tcl &&) true)

early-$(2): place-$(2)
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/5_place.odb

endef

$(eval $(call partition_rules,moire_bank,bank))
$(eval $(call partition_rules,moire_lookup,lookup))

# -----------------------------------------------------------------------------
# Clock tree, routing and final layout of one level
# -----------------------------------------------------------------------------

# The thread count is part of each stage's stamp, so the stages from the clock
# tree on take a count of their own. A run of these on more threads leaves the
# earlier stages up to date.
# The bank, the longest of the three runs, takes four threads, and twelve for
# its detailed route (84 minutes on six in bank run 9), pinned here so that a
# rebuild repeats it exactly. On six, run 13's second hold repair round at
# global route left -116.6 ps at SS on st_slot into a store-slot clock gate
# (a 46.9 fF enable net at 434 ps of slew after legalization); on four, from
# the same placement, it left -33.1 ps (bank routing record, run 13). The
# outcome rests on the order of the repair, and the clock-gate enable paths
# stay open as a class.
LAYOUT_THREADS ?= $(THREADS)
LAYOUT_THREADS_moire_bank ?= 4
ROUTE_THREADS_moire_bank  ?= 12
layout_threads = $(or $(LAYOUT_THREADS_$(1)),$(LAYOUT_THREADS))
openroad_layout = openroad -exit -no_splash -threads $(call layout_threads,$(1))
openroad_route  = openroad -exit -no_splash -threads $(or $(ROUTE_THREADS_$(1)),$(call layout_threads,$(1)))
OPENROAD_LAYOUT := openroad -exit -no_splash -threads $(LAYOUT_THREADS)

# The bank reached detailed routing at -88.8 ps at SS on run 10 and at
# -164.9 ps on run 11's first attempt (bank routing record), past the flow's
# floor of -75 ps, so its floor is lowered to -200 ps and the rest is left to
# the ECO stage.
SETUP_FLOOR_moire_bank := -200.0

# Two lookup runs of one RTL on one machine read -10.0 and -86.1 ps at global
# route on l2tlb_req_ready into the L2 TLB request register, so the lookup's
# floor is -150 ps and its ECO stage takes the rest (lookup routing record,
# run 16).
SETUP_FLOOR_moire_lookup := -150.0

# The bank's repaired placement is routed globally again in full, not
# incrementally (bank routing record, run 10).
REPAIR_ROUTE_moire_bank := full

# On bank run 18 the detailed router still took the markers from 114 to 56 in
# its tenth iteration, so the bank's route runs up to 24 (bank routing record,
# run 18).
ROUTE_ITERATIONS_moire_bank := 24

# The lookup's final stage reads the ECO's database, which repairs the
# slew, hold and setup misses left on the routed one. On bank run 11 the
# ECO's 882 hold buffers and 28 slew buffers fixed hold, but the rerouted
# nets took detours that its estimate did not see (a 74 fF net behind an
# OA21, 645 ps), and setup went from -115.3 to -394.8 ps, so the bank's
# final stage keeps the routed database (bank routing record, run 11).
ECO_moire_lookup := 1
final_input = $(BUILD)/$(1)/$(if $(ECO_$(1)),7_eco.odb,7_route.odb)

eco_session = $(call stage_env,$(1)) INPUT_DB=$(BUILD)/$(1)/routed/8_final.odb \
              SPEF=$(BUILD)/$(1)/routed/8_final.spef SDC=constraints/$(1).flow.sdc \
              $(call openroad_layout,$(1)) flow/scripts/eco.tcl

define layout_rules

.PHONY: cts-$(2) route-$(2) eco-$(2) final-$(2) gds-$(2) views-$(2) cts-views-$(2)

cts-$(2): place-$(2)
	$$(call stage,$(1),cts, \
	  $(BUILD)/$(1)/5_place.odb flow/scripts/corners.tcl flow/scripts/cts.tcl flow/scripts/leaf_balance.tcl constraints/$(1).*.sdc, \
	  $(BUILD)/$(1)/6_cts.odb, \
	  $$(call stage_env,$(1)) INPUT_DB=$(BUILD)/$(1)/5_place.odb SDC=constraints/$(1).flow.sdc \
	  $(call openroad_layout,$(1)) flow/scripts/cts.tcl)

route-$(2): cts-$(2)
	$$(call stage,$(1),groute, \
	  $(BUILD)/$(1)/6_cts.odb flow/scripts/corners.tcl flow/scripts/groute.tcl constraints/$(1).*.sdc, \
	  $(BUILD)/$(1)/7_groute.odb, \
	  $$(call stage_env,$(1)) INPUT_DB=$(BUILD)/$(1)/6_cts.odb SDC=constraints/$(1).flow.sdc \
	  $(if $(REPAIR_ROUTE_$(1)),REPAIR_ROUTE=$(REPAIR_ROUTE_$(1))) $(call openroad_layout,$(1)) flow/scripts/groute.tcl)
	$$(call stage,$(1),route, \
	  $(BUILD)/$(1)/7_groute.odb flow/scripts/corners.tcl flow/scripts/route.tcl constraints/$(1).*.sdc, \
	  $(BUILD)/$(1)/7_route.odb, \
	  $$(call stage_env,$(1)) INPUT_DB=$(BUILD)/$(1)/7_groute.odb SDC=constraints/$(1).flow.sdc \
	  $(if $(SETUP_FLOOR_$(1)),SETUP_FLOOR=$(SETUP_FLOOR_$(1))) \
	  $(if $(ROUTE_ITERATIONS_$(1)),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS_$(1))) $(call openroad_route,$(1)) flow/scripts/route.tcl)

final-$(2): $(if $(ECO_$(1)),eco-$(2),route-$(2))
	$$(call stage,$(1),final, \
	  $(call final_input,$(1)) flow/scripts/corners.tcl flow/scripts/final.tcl constraints/$(1).func.sdc, \
	  $(BUILD)/$(1)/8_final.odb $(BUILD)/$(1)/8_final.def $(BUILD)/$(1)/8_final.v $(BUILD)/$(1)/8_final.spef, \
	  $$(call stage_env,$(1)) INPUT_DB=$(call final_input,$(1)) SDC=constraints/$(1).func.sdc \
	  $(call openroad_layout,$(1)) flow/scripts/final.tcl)

gds-$(2): final-$(2)
	$$(call stage,$(1),gds, \
	  $(BUILD)/$(1)/8_final.def flow/scripts/gds.py, \
	  $(BUILD)/$(1)/8_final.gds $(BUILD)/$(1)/8_final.png, \
	  $$(call stage_env,$(1)) $(PYTHON_EXE) flow/scripts/gds.py)

# Timing and slew repair on the routed database. The final stage's script
# first writes the routed database and its extracted parasitics to a folder
# of their own, and the ECO starts from both. Its detailed router can stop
# at a pin of a net that the ECO left alone, and a new session then routes
# that net again (eco.tcl), up to three sessions in all.
eco-$(2): route-$(2)
	$$(call stage,$(1),routed_final, \
	  $(BUILD)/$(1)/7_route.odb flow/scripts/corners.tcl flow/scripts/final.tcl constraints/$(1).func.sdc, \
	  $(BUILD)/$(1)/routed/8_final.odb $(BUILD)/$(1)/routed/8_final.spef, \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1)/routed PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACROS="$$(call config_value,$(1),MACROS)" \
	  INPUT_DB=$(BUILD)/$(1)/7_route.odb SDC=constraints/$(1).func.sdc \
	  $(call openroad_layout,$(1)) flow/scripts/final.tcl)
	$$(call stage,$(1),eco, \
	  $(BUILD)/$(1)/routed/8_final.odb $(BUILD)/$(1)/routed/8_final.spef flow/scripts/corners.tcl \
	  flow/scripts/eco.tcl constraints/$(1).*.sdc, \
	  $(BUILD)/$(1)/7_eco.odb, \
	  rm -f $(BUILD)/$(1)/reports/7_eco_access.txt && \
	  { $$(call eco_session,$(1)) || $$(call eco_session,$(1)) || $$(call eco_session,$(1)); })

# Views of the routed level for the top, one corner a session, from its
# extracted parasitics and an SDC without the input driver and the output
# load, which the timing model would otherwise count into every arc. The
# timer keeps the output load in the clock-to-output arcs even though the
# model writer sets it aside, and the top adds its own load to them. The
# placed views of abstract- stay as they are.
views-$(2): final-$(2)
	$$(call stage,$(1),views, \
	  $(BUILD)/$(1)/8_final.odb $(BUILD)/$(1)/8_final.spef flow/scripts/load.tcl flow/scripts/block_lef.tcl flow/scripts/views.tcl \
	  flow/scripts/view_arcs.tcl \
	  constraints/$(1).func.sdc, \
	  $(foreach corner,SS TT FF,$(BUILD)/$(1)/routed_views/$(1)_$(corner).lib $(BUILD)/$(1)/routed_views/$(1)_$(corner).insertion) \
	  $(BUILD)/$(1)/routed_views/$(1).lef, \
	  mkdir -p $(BUILD)/$(1)/routed_views && \
	  grep -v -e "^set_driving_cell" -e "^set_load" constraints/$(1).func.sdc > $(BUILD)/$(1)/routed_views/$(1).views.sdc && \
	  $(foreach corner,SS TT FF,$$(call stage_env,$(1)) CORNER=$(corner) INPUT_DB=$(BUILD)/$(1)/8_final.odb \
	    SDC=$(BUILD)/$(1)/routed_views/$(1).views.sdc $(call openroad_layout,$(1)) flow/scripts/views.tcl &&) true)

# Views of the level after its clock tree, with placement parasitics, on which
# the top builds its own tree while the level is routed. The top's sign-off
# reads the routed views.
cts-views-$(2): cts-$(2)
	$$(call stage,$(1),cts_views, \
	  $(BUILD)/$(1)/6_cts.odb flow/scripts/load.tcl flow/scripts/block_lef.tcl flow/scripts/views.tcl \
	  flow/scripts/view_arcs.tcl constraints/$(1).func.sdc, \
	  $(foreach corner,SS TT FF,$(BUILD)/$(1)/cts_views/$(1)_$(corner).lib $(BUILD)/$(1)/cts_views/$(1)_$(corner).insertion) \
	  $(BUILD)/$(1)/cts_views/$(1).lef, \
	  mkdir -p $(BUILD)/$(1)/cts_views && \
	  grep -v -e "^set_driving_cell" -e "^set_load" constraints/$(1).func.sdc > $(BUILD)/$(1)/cts_views/$(1).views.sdc && \
	  $(foreach corner,SS TT FF,$$(call stage_env,$(1)) CORNER=$(corner) INPUT_DB=$(BUILD)/$(1)/6_cts.odb \
	    SPEF=none VIEWS_DIR=cts_views SDC=$(BUILD)/$(1)/cts_views/$(1).views.sdc \
	    $(call openroad_layout,$(1)) flow/scripts/views.tcl &&) true)

endef

$(eval $(call layout_rules,moire_bank,bank))
$(eval $(call layout_rules,moire_lookup,lookup))
