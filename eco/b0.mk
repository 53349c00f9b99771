# =============================================================================
# b0.mk : B0 stepping, patched RTL and spare-cell ECO
# =============================================================================

B0_BUILD := $(BUILD)/b0
B0_RTL   := $(B0_BUILD)/rtl

.PHONY: b0-rtl

# The copy is rewritten only where its content changes, so that stages which
# read it by content stay up to date.
b0-rtl:
	@rm -rf $(B0_BUILD)/patching && mkdir -p $(B0_BUILD)/patching
	@cp -r rtl $(B0_BUILD)/patching/rtl
	patch -d $(B0_BUILD)/patching -p1 --quiet --no-backup-if-mismatch < eco/b0.patch
	@mkdir -p $(B0_RTL)
	@rsync -rc --delete $(B0_BUILD)/patching/rtl/ $(B0_RTL)/
	@rm -rf $(B0_BUILD)/patching

# -----------------------------------------------------------------------------
# Synthesis of the B0 lookup
# -----------------------------------------------------------------------------

B0_LOOKUP        := moire_lookup_b0
B0_LOOKUP_BUILD  := $(BUILD)/$(B0_LOOKUP)
B0_LOOKUP_FILES   = $(patsubst $(abspath rtl)/%,$(abspath $(B0_RTL))/%,$(call config_value,moire_lookup,VERILOG_FILES))

b0_orfs = env -u MAKEFLAGS -u MFLAGS $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/moire_lookup/config.mk) WORK_HOME=$(abspath $(B0_LOOKUP_BUILD)/orfs) \
            NUM_CORES=$(THREADS) VERILOG_FILES="$(B0_LOOKUP_FILES)"
b0_orfs_results = $(B0_LOOKUP_BUILD)/orfs/results/asap7/moire_lookup/base
b0_orfs_reports = $(B0_LOOKUP_BUILD)/orfs/reports/asap7/moire_lookup/base

.PHONY: b0-synth-lookup

# The flow's own synthesis of the patched copy. Its netlist is the reference
# of the equivalence check and is never placed.
b0-synth-lookup: b0-rtl
	$(call stage,$(B0_LOOKUP),synth, \
	  $(B0_LOOKUP_FILES) flow/moire_lookup/config.mk, \
	  $(B0_LOOKUP_BUILD)/1_synth.v, \
	  $(b0_orfs) DONT_USE_CELLS="$(DONT_USE_CELLS)" clean_synth synth && \
	  cp $(b0_orfs_results)/1_2_yosys.v $(B0_LOOKUP_BUILD)/1_synth.v && \
	  mkdir -p $(B0_LOOKUP_BUILD)/reports && \
	  cp $(b0_orfs_reports)/synth_stat.txt $(B0_LOOKUP_BUILD)/reports/1_synth_stat.txt)

# -----------------------------------------------------------------------------
# Routed A0 databases that B0 starts from
# -----------------------------------------------------------------------------

# Each comes from its own A0 stage, which is named as a prerequisite, so that
# a parallel make builds it once. It is only read here.
A0_LOOKUP_BUILD := $(BUILD)/moire_lookup
A0_BANK_BUILD   := $(BUILD)/moire_bank
A0_TOP_BUILD    := $(BUILD)/top
A0_BANK_VIEWS   := $(A0_BANK_BUILD)/routed_views/moire_bank.lef \
                   $(foreach corner,SS TT FF,$(A0_BANK_BUILD)/routed_views/moire_bank_$(corner).lib)

$(A0_LOOKUP_BUILD)/8_final.odb $(A0_LOOKUP_BUILD)/8_final.spef: final-lookup
$(A0_BANK_BUILD)/8_final.gds: gds-bank
$(A0_BANK_VIEWS): views-bank
$(A0_TOP_BUILD)/8_final.odb $(A0_TOP_BUILD)/8_final.def: final-top

# -----------------------------------------------------------------------------
# B0 lookup: spare-cell ECO, final database, GDS and views
# -----------------------------------------------------------------------------

B0_OPENROAD    := openroad -exit -no_splash -threads $(THREADS)
B0_LOOKUP_ENV   = LEVEL=moire_lookup BUILD_DIR=$(B0_LOOKUP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
                  MACROS="$(call config_value,moire_lookup,MACROS)"
B0_LOOKUP_VIEWS = $(B0_LOOKUP_BUILD)/routed_views/moire_lookup.lef \
                  $(foreach corner,SS TT FF,$(B0_LOOKUP_BUILD)/routed_views/moire_lookup_$(corner).lib)

b0_eco_session = $(B0_LOOKUP_ENV) INPUT_DB=$(A0_LOOKUP_BUILD)/8_final.odb SPEF=$(A0_LOOKUP_BUILD)/8_final.spef \
                 SDC=constraints/moire_lookup.flow.sdc $(B0_OPENROAD) flow/scripts/b0_eco.tcl

.PHONY: eco-lookup-b0 final-lookup-b0 gds-lookup-b0 views-lookup-b0

# The detailed router can stop at a pin of a net that the patch left alone,
# and a new session then routes that net again, up to three sessions in all.
eco-lookup-b0: $(A0_LOOKUP_BUILD)/8_final.odb $(A0_LOOKUP_BUILD)/8_final.spef
	$(call stage,$(B0_LOOKUP),eco, \
	  $(A0_LOOKUP_BUILD)/8_final.odb $(A0_LOOKUP_BUILD)/8_final.spef flow/scripts/corners.tcl \
	  flow/scripts/b0_eco.tcl constraints/moire_lookup.flow.sdc, \
	  $(B0_LOOKUP_BUILD)/7_eco.odb, \
	  rm -f $(B0_LOOKUP_BUILD)/reports/7_eco_access.txt && \
	  { $(b0_eco_session) || $(b0_eco_session) || $(b0_eco_session); })

final-lookup-b0: eco-lookup-b0
	$(call stage,$(B0_LOOKUP),final, \
	  $(B0_LOOKUP_BUILD)/7_eco.odb flow/scripts/corners.tcl flow/scripts/final.tcl constraints/moire_lookup.func.sdc, \
	  $(B0_LOOKUP_BUILD)/8_final.odb $(B0_LOOKUP_BUILD)/8_final.def $(B0_LOOKUP_BUILD)/8_final.v \
	  $(B0_LOOKUP_BUILD)/8_final.spef, \
	  $(B0_LOOKUP_ENV) INPUT_DB=$(B0_LOOKUP_BUILD)/7_eco.odb SDC=constraints/moire_lookup.func.sdc \
	  $(B0_OPENROAD) flow/scripts/final.tcl)

gds-lookup-b0: final-lookup-b0
	$(call stage,$(B0_LOOKUP),gds, \
	  $(B0_LOOKUP_BUILD)/8_final.def flow/scripts/gds.py, \
	  $(B0_LOOKUP_BUILD)/8_final.gds $(B0_LOOKUP_BUILD)/8_final.png, \
	  $(B0_LOOKUP_ENV) $(PYTHON_EXE) flow/scripts/gds.py)

# One corner a session, as for the A0 lookup's routed views.
views-lookup-b0: final-lookup-b0
	$(call stage,$(B0_LOOKUP),views, \
	  $(B0_LOOKUP_BUILD)/8_final.odb $(B0_LOOKUP_BUILD)/8_final.spef flow/scripts/load.tcl \
	  flow/scripts/block_lef.tcl flow/scripts/views.tcl flow/scripts/view_arcs.tcl constraints/moire_lookup.func.sdc, \
	  $(B0_LOOKUP_VIEWS), \
	  mkdir -p $(B0_LOOKUP_BUILD)/routed_views && \
	  grep -v -e "^set_driving_cell" -e "^set_load" constraints/moire_lookup.func.sdc \
	    > $(B0_LOOKUP_BUILD)/routed_views/moire_lookup.views.sdc && \
	  $(foreach corner,SS TT FF,$(B0_LOOKUP_ENV) CORNER=$(corner) INPUT_DB=$(B0_LOOKUP_BUILD)/8_final.odb \
	    SDC=$(B0_LOOKUP_BUILD)/routed_views/moire_lookup.views.sdc $(B0_OPENROAD) flow/scripts/views.tcl &&) true)

# -----------------------------------------------------------------------------
# B0 top: A0 top database on the B0 lookup
# -----------------------------------------------------------------------------

# The top's stages read every partition from one folder, which holds links
# to the A0 bank and the B0 lookup.
B0_TOP        := top_b0
B0_TOP_BUILD  := $(BUILD)/$(B0_TOP)
B0_PARTITIONS := $(B0_TOP_BUILD)/partitions
B0_TOP_ENV    := LEVEL=top BUILD_DIR=$(B0_TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
                 PARTITIONS_DIR=$(B0_PARTITIONS) VIEWS=routed_views

.PHONY: b0-partitions final-top-b0 gds-top-b0

b0-partitions:
	@mkdir -p $(B0_PARTITIONS)
	@ln -sfn ../../moire_bank $(B0_PARTITIONS)/moire_bank
	@ln -sfn ../../$(B0_LOOKUP) $(B0_PARTITIONS)/moire_lookup

# The final stage of the top on the A0 top database, which it writes again
# unchanged, with the B0 lookup's views: its extraction, netlist and timing.
final-top-b0: views-lookup-b0 b0-partitions $(A0_TOP_BUILD)/8_final.odb $(A0_TOP_BUILD)/8_final.def $(A0_BANK_VIEWS)
	$(call stage,$(B0_TOP),final, \
	  $(A0_TOP_BUILD)/8_final.odb $(A0_BANK_VIEWS) $(B0_LOOKUP_VIEWS) flow/top/corners.tcl flow/top/final.tcl \
	  constraints/moire_l1d.func.sdc, \
	  $(B0_TOP_BUILD)/8_final.odb $(B0_TOP_BUILD)/8_final.def $(B0_TOP_BUILD)/8_final.v $(B0_TOP_BUILD)/8_final.spef, \
	  $(B0_TOP_ENV) SDC=constraints/moire_l1d.func.sdc INPUT_DB=$(A0_TOP_BUILD)/8_final.odb \
	  $(B0_OPENROAD) flow/top/final.tcl)

gds-top-b0: final-top-b0 gds-lookup-b0 $(A0_BANK_BUILD)/8_final.gds
	$(call stage,$(B0_TOP),gds, \
	  $(B0_TOP_BUILD)/8_final.def flow/top/gds.py $(A0_BANK_BUILD)/8_final.gds $(B0_LOOKUP_BUILD)/8_final.gds, \
	  $(B0_TOP_BUILD)/8_final.gds $(B0_TOP_BUILD)/8_final.png, \
	  $(B0_TOP_ENV) $(PYTHON_EXE) flow/top/gds.py)
