# =============================================================================
# b0_checks.mk : B0 layer XOR and spare placement
# =============================================================================

BUILD       ?= build
PYTHON_EXE  ?= python3

A0_GDS      ?= $(BUILD)/moire_lookup/8_final.gds
B0_GDS      ?= $(BUILD)/moire_lookup_b0/8_final.gds
XOR_BUILD   := $(BUILD)/own/xor
XOR_CASES   := $(XOR_BUILD)/cases

# The top builds in build/moire_l1d or build/top.
SPARE_ODB_moire_bank      ?= $(BUILD)/moire_bank/8_final.odb
SPARE_ODB_moire_lookup    ?= $(BUILD)/moire_lookup/8_final.odb
SPARE_ODB_moire_l1d       ?= $(firstword $(wildcard $(BUILD)/moire_l1d/8_final.odb) $(BUILD)/top/8_final.odb)
SPARE_ODB_moire_lookup_b0 ?= $(BUILD)/moire_lookup_b0/8_final.odb
SPARE_LEVELS  := moire_bank moire_lookup moire_l1d moire_lookup_b0
SPARE_BUILD   := $(BUILD)/own/spares
SPARE_CASES   := $(SPARE_BUILD)/cases
SPARE_THREADS := 2

.PHONY: b0-xor b0-xor-cases spare-placement spare-placement-cases

# -----------------------------------------------------------------------------
# Layer XOR
# -----------------------------------------------------------------------------

b0-xor:
	@mkdir -p $(XOR_BUILD)
	$(PYTHON_EXE) tests/xor/xor.py $(A0_GDS) $(B0_GDS) $(XOR_BUILD)/b0_xor.rpt

# $(call xor_case,NAME,VERDICT,A_GDS,B_GDS)
define xor_case
	@status=0; $(PYTHON_EXE) tests/xor/xor.py $(3) $(4) $(XOR_CASES)/$(1).rpt \
	  > $(XOR_CASES)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -qE "$(2)" $(XOR_CASES)/$(1).rpt; then \
	  echo "xor_$(1): detected, $$(tail -1 $(XOR_CASES)/$(1).rpt)"; \
	else \
	  echo "xor_$(1): NOT detected (exit $$status), see $(XOR_CASES)/$(1).log"; \
	  echo $(1) >> $(XOR_CASES)/missed; \
	fi
endef

b0-xor-cases:
	@rm -rf $(XOR_CASES) && mkdir -p $(XOR_CASES)
	$(PYTHON_EXE) tests/cases/xor_bad_gds.py moved $(A0_GDS) $(XOR_CASES)/moved.gds
	$(PYTHON_EXE) tests/cases/xor_bad_gds.py dropped $(A0_GDS) $(XOR_CASES)/dropped.gds
	$(call xor_case,moved,B0 XOR FAIL: LISD \(17/0\) differs,$(A0_GDS),$(XOR_CASES)/moved.gds)
	$(call xor_case,dropped,B0 XOR FAIL: SLVT \(97/0\) empty in both,$(XOR_CASES)/dropped.gds,$(XOR_CASES)/dropped.gds)
	@if [ -s $(XOR_CASES)/missed ]; then echo "B0 XOR CASES FAIL: $$(cat $(XOR_CASES)/missed)"; exit 1; fi
	@echo "B0 XOR CASES PASS: both bad copies rejected"

# -----------------------------------------------------------------------------
# Spare placement
# -----------------------------------------------------------------------------

# The B0 lookup is listed once its database exists. Every other level must
# have one.
spare-placement:
	THREADS=$(SPARE_THREADS) tests/spare_placement.sh $(SPARE_BUILD) \
	  $(foreach level,$(SPARE_LEVELS),$(level) $(SPARE_ODB_$(level)))

spare-placement-cases:
	@rm -rf $(SPARE_CASES) && mkdir -p $(SPARE_CASES)
	OUTPUT=$(SPARE_CASES)/moire_lookup_used.odb openroad -exit -no_splash -threads $(SPARE_THREADS) \
	  -db $(SPARE_ODB_moire_lookup) tests/cases/spare_used.tcl > $(SPARE_CASES)/spare_used_case.log 2>&1
	@status=0; THREADS=$(SPARE_THREADS) tests/spare_placement.sh $(SPARE_CASES)/used \
	  moire_lookup $(SPARE_ODB_moire_lookup) moire_lookup_b0 $(SPARE_CASES)/moire_lookup_used.odb \
	  > $(SPARE_CASES)/used.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "spare5_bufx2 of A0 is missing" $(SPARE_CASES)/used/summary.txt \
	   && grep -q "used spare3_invx2: A untied; drives Y>spare3_nand2x1/A" $(SPARE_CASES)/used/summary.txt \
	   && grep -q "used spare3_nand2x1: A untied" $(SPARE_CASES)/used/summary.txt \
	   && grep -q ", 2 used in B0" $(SPARE_CASES)/used/summary.txt; then \
	  echo "spare_used: detected, 2 spares used and spare5_bufx2 missing"; \
	else \
	  echo "spare_used: NOT detected (exit $$status), see $(SPARE_CASES)/used.log"; \
	  echo spare_used >> $(SPARE_CASES)/missed; \
	fi
	@status=0; THREADS=$(SPARE_THREADS) tests/spare_placement.sh $(SPARE_CASES)/missing \
	  moire_bank $(SPARE_CASES)/no_such.odb > $(SPARE_CASES)/missing.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "SPARE PLACEMENT FAIL moire_bank: no database" $(SPARE_CASES)/missing.log; then \
	  echo "spare_missing: detected, $$(tail -1 $(SPARE_CASES)/missing.log)"; \
	else \
	  echo "spare_missing: NOT detected (exit $$status), see $(SPARE_CASES)/missing.log"; \
	  echo spare_missing >> $(SPARE_CASES)/missed; \
	fi
	@if [ -s $(SPARE_CASES)/missed ]; then echo "SPARE PLACEMENT CASES FAIL: $$(cat $(SPARE_CASES)/missed)"; exit 1; fi
	@echo "SPARE PLACEMENT CASES PASS: used spares found, a missing spare and a missing database fail"
