# =============================================================================
# ci.mk : checks run on every landing
# =============================================================================

CI_BUILD  := $(BUILD)/ci
CI_LEVELS := moire_bank moire_lookup moire_l1d moire_lookup_b0

# Checks of the sources at every level, mutants included, and coverage since
# the RTL freeze.
CI_SOURCE_CHECKS := lock,design,bench,mutants,coverage

LOOKUP_MACRO_LIBS = $(foreach macro,fakeram7_256x34 fakeregfile_64x64 fakeregfile_32x46, \
                      $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: test test-sources test-flow test-early test-floorplan check-floorplan-case

test: test-sources test-flow test-early test-floorplan
	@echo "CI checks passed"

# -----------------------------------------------------------------------------
# Sources: lock, design and testbench
# -----------------------------------------------------------------------------

# The three levels and the B0 lookup run side by side, four cores each, with
# the probe build of the testbench beside them, and each log is shown once all
# have ended.
test-sources: b0-rtl
	@mkdir -p $(CI_BUILD)/sources
	@for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_SOURCE_CHECKS) -j 4 --out $(CI_BUILD)/sources/$$level \
	    > $(CI_BUILD)/sources/$$level.log 2>&1 & \
	done; \
	BUILD=$(CI_BUILD) tb/probes.sh > $(CI_BUILD)/sources/probes.log 2>&1 & \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(foreach level,$(CI_LEVELS),$(CI_BUILD)/sources/$(level).log) $(CI_BUILD)/sources/probes.log; \
	exit $$status

# -----------------------------------------------------------------------------
# Lookup flow through placement
# -----------------------------------------------------------------------------

# The lookup runs from synthesis through its placement, and its database is
# then held to its functional constraints, to legal placement and to a connected
# grid. The shift mode is left to the early sign-off, because the timer passes
# no edge through a clock gate whose test enable is held high, which would leave
# the flops behind it unclocked here.
test-flow: place-lookup
	@mkdir -p $(CI_BUILD)/flow
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LIBS="$(LOOKUP_MACRO_LIBS)" INPUT_DB=$(BUILD)/moire_lookup/5_place.odb \
	  SDC=constraints/moire_lookup.func.sdc $(OPENROAD) tests/check_flow.tcl \
	  > $(CI_BUILD)/flow/moire_lookup.log 2>&1 || { tail -30 $(CI_BUILD)/flow/moire_lookup.log; exit 1; }
	@grep "^Flow checks passed" $(CI_BUILD)/flow/moire_lookup.log

# -----------------------------------------------------------------------------
# Early sign-off of every level
# -----------------------------------------------------------------------------

# The lookup is judged on its placed database, the bank and the top on their
# synthesized netlists.
test-early: place-lookup synth-bank synth-top
	signoff run signoff/moire_lookup.toml --early $(BUILD)/moire_lookup/5_place.odb --out $(CI_BUILD)/early/moire_lookup
	signoff run signoff/moire_bank.toml   --early $(BUILD)/moire_bank/1_synth.v     --out $(CI_BUILD)/early/moire_bank
	signoff run signoff/moire_l1d.toml    --early $(BUILD)/top/1_synth.v            --out $(CI_BUILD)/early/moire_l1d

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

test-floorplan: place-lookup check-floorplan-case
	@mkdir -p $(CI_BUILD)/floorplan
	PLATFORM_DIR=$(PLATFORM_DIR) LEVELS_DIR=$(BUILD) LEVELS="moire_lookup" \
	  $(OPENROAD) tests/check_floorplan.tcl > $(CI_BUILD)/floorplan/levels.log 2>&1 \
	  || { cat $(CI_BUILD)/floorplan/levels.log; exit 1; }
	@grep "^Floorplan checks passed" $(CI_BUILD)/floorplan/levels.log

# The bad case must fail the checker, on each of the faults it carries.
check-floorplan-case:
	@mkdir -p $(CI_BUILD)/floorplan
	! PLATFORM_DIR=$(PLATFORM_DIR) CASE=tests/cases/floorplan_bad $(OPENROAD) tests/check_floorplan.tcl \
	  > $(CI_BUILD)/floorplan/bad_case.log 2>&1
	@grep -c "^FAIL" $(CI_BUILD)/floorplan/bad_case.log
	@grep -q "^FAIL .*utilization" $(CI_BUILD)/floorplan/bad_case.log
	@grep -q "^FAIL .*pin" $(CI_BUILD)/floorplan/bad_case.log
	@grep -q "^FAIL .*orientation" $(CI_BUILD)/floorplan/bad_case.log
	@echo "The floorplan checker fails the bad case, as it must"
