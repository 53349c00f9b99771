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

.PHONY: handoff

# $(call signoff_levels,LEVELS) runs the levels' whole sign-off side by side.
define signoff_levels
	@for level in $(1); do \
	  ( signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) > $(BUILD)/own/signoff_$$level.log 2>&1 \
	    || echo $$level >> $(BUILD)/own/signoff_failed ) & \
	done; wait
	@for level in $(1); do echo "$$level: $$(tail -1 $(BUILD)/own/signoff_$$level.log)"; done
endef

signoff: gds-bank gds-lookup gds-top gds-lookup-b0 views-lookup-b0 gds-top-b0
	@mkdir -p $(BUILD)/own && rm -f $(BUILD)/own/signoff_failed
	$(call signoff_levels,$(SIGNOFF_PARTITIONS))
	$(call signoff_levels,$(SIGNOFF_TOPS))
	$(MAKE) --no-print-directory own-checks FINAL=1 || echo own-checks >> $(BUILD)/own/signoff_failed
	$(MAKE) --no-print-directory b0-xor || echo b0-xor >> $(BUILD)/own/signoff_failed
	$(MAKE) --no-print-directory spare-placement || echo spare-placement >> $(BUILD)/own/signoff_failed
	@if [ -s $(BUILD)/own/signoff_failed ]; then \
	  echo "Not signed off: $$(tr '\n' ' ' < $(BUILD)/own/signoff_failed)"; exit 1; \
	fi

handoff: gds-bank gds-lookup gds-top
	tests/handoff/collect.sh

clean:
	rm -rf $(BUILD)/*
