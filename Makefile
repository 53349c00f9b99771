# =============================================================================
# Makefile : Moire-L1D build, implementation and checks
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build
THREADS     ?= 4

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all model test signoff clean

all: place

# -----------------------------------------------------------------------------
# Protocol models (outside CI)
# -----------------------------------------------------------------------------
model:
	$(MAKE) -C models all

# -----------------------------------------------------------------------------
# Implementation and checks
# -----------------------------------------------------------------------------
include flow/flow.mk
include flow/top/top.mk
include ci.mk
include tests/checks.mk
include eco/b0.mk
include tests/b0_checks.mk

# -----------------------------------------------------------------------------
# Sign-off and hand-off
# -----------------------------------------------------------------------------

# The partitions' whole runs come first, side by side, because the tops'
# sign-off reads them, and then the two tops. Every run and every own check
# goes to its end, and the summary lists each failure.
SIGNOFF_PARTITIONS := moire_bank moire_lookup moire_lookup_b0
SIGNOFF_TOPS       := moire_l1d moire_l1d_b0
SIGNOFF_JOBS       := 4
SIGNOFF_ARGS       ?=

# $(call signoff_levels,LEVELS) runs the levels' whole sign-off side by side.
define signoff_levels
	@for level in $(1); do \
	  ( signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/own/signoff_$$level.log 2>&1 \
	    || echo $$level >> $(BUILD)/own/signoff_failed ) & \
	done; wait
	@for level in $(1); do echo "$$level: $$(tail -1 $(BUILD)/own/signoff_$$level.log)"; done
endef

signoff: gds-bank gds-lookup gds-top b0-synth-lookup gds-lookup-b0 views-lookup-b0 gds-top-b0
	@mkdir -p $(BUILD)/own && rm -f $(BUILD)/own/signoff_failed
	$(call signoff_levels,$(SIGNOFF_PARTITIONS))
	$(call signoff_levels,$(SIGNOFF_TOPS))
	$(MAKE) --no-print-directory own-checks FINAL=1 || echo own-checks >> $(BUILD)/own/signoff_failed
	$(MAKE) --no-print-directory b0-xor || echo b0-xor >> $(BUILD)/own/signoff_failed
	$(MAKE) --no-print-directory spare-placement || echo spare-placement >> $(BUILD)/own/signoff_failed
	@if [ -s $(BUILD)/own/signoff_failed ]; then \
	  echo "Not signed off: $$(tr '\n' ' ' < $(BUILD)/own/signoff_failed)"; exit 1; \
	fi

# Hand-off of each stepping, in build/handoff/A0 and build/handoff/B0. The B0
# lookup and top are an ECO of the A0 lookup database, built outside this
# flow into folders of their own, and B0 keeps the A0 bank.
B0_LOOKUP_BUILD ?= $(BUILD)/moire_lookup_b0
B0_TOP_BUILD    ?= $(BUILD)/top_b0
A0_HANDOFF_DEPS := gds-bank gds-lookup gds-top views-bank views-lookup

handoff_env = BUILD=$(BUILD) HANDOFF_TARGET="make $(1)" \
              ECO_LEVELS="$(strip $(foreach level,$(PARTITIONS),$(if $(ECO_$(level)),$(level))))" \
              B0_LOOKUP_BUILD=$(B0_LOOKUP_BUILD) B0_TOP_BUILD=$(B0_TOP_BUILD)

.PHONY: handoff handoff-a0 handoff-b0

handoff: $(A0_HANDOFF_DEPS) gds-lookup-b0 views-lookup-b0 gds-top-b0
	$(call handoff_env,handoff) tests/handoff/collect.sh A0 B0

handoff-a0: $(A0_HANDOFF_DEPS)
	$(call handoff_env,handoff-a0) tests/handoff/collect.sh A0

handoff-b0: gds-bank views-bank gds-lookup-b0 views-lookup-b0 gds-top-b0
	$(call handoff_env,handoff-b0) tests/handoff/collect.sh B0

clean:
	rm -rf $(BUILD)/*
