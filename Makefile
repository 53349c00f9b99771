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

# The partitions' whole runs come first, because the top's sign-off reads
# them. Every run and every own check goes to its end, and the summary lists
# each failure.
SIGNOFF_LEVELS := moire_bank moire_lookup moire_l1d
SIGNOFF_JOBS   := 4

.PHONY: handoff

signoff: gds-bank gds-lookup gds-top
	@mkdir -p $(BUILD)/own && rm -f $(BUILD)/own/signoff_failed
	@for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) > $(BUILD)/own/signoff_$$level.log 2>&1 \
	    || echo $$level >> $(BUILD)/own/signoff_failed; \
	  tail -1 $(BUILD)/own/signoff_$$level.log; \
	done
	$(MAKE) --no-print-directory own-checks FINAL=1 || echo own-checks >> $(BUILD)/own/signoff_failed
	@if [ -s $(BUILD)/own/signoff_failed ]; then \
	  echo "Not signed off: $$(tr '\n' ' ' < $(BUILD)/own/signoff_failed)"; exit 1; \
	fi

handoff: gds-bank gds-lookup gds-top
	tests/handoff/collect.sh

clean:
	rm -rf $(BUILD)/*
