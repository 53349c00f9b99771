# =============================================================================
# checks.mk : project checks beyond the sign-off command
# =============================================================================

BUILD          ?= build
CHECK_LEVELS   := moire_bank moire_lookup moire_l1d
CHECK_OPENROAD := openroad -exit -no_splash
CASES          := $(BUILD)/checks/cases

# The newest stage database of a level. The top builds in build/moire_l1d or
# build/top.
check_database = $(lastword $(sort $(or $(wildcard $(BUILD)/$(1)/[0-9]_*.odb), \
                   $(if $(filter moire_l1d,$(1)),$(wildcard $(BUILD)/top/[0-9]_*.odb)))))

# $(call check_odb,LEVEL,SCRIPT,NAME) fails at once when the level has no database.
check_odb = $(if $(call check_database,$(1)), \
              $(CHECK_OPENROAD) -db $(call check_database,$(1)) $(2), \
              echo "$(3) FAIL $(1): no database under $(BUILD)/$(1)$(if $(filter moire_l1d,$(1)), or $(BUILD)/top)"; exit 1)

# Own checks of the implementation take two threads. FINAL=1 holds each of
# them to the final netlists and databases.
OWN_BUILD      := $(BUILD)/own
OWN_THREADS    := 2
OWN_OPENROAD   := openroad -exit -no_splash -threads $(OWN_THREADS)
OWN_PLATFORM   := $(FLOW_HOME)/platforms/asap7
FINAL          ?= 0

# The lookup database for the hook check: the final one, or the newest until
# then.
hook_database = $(if $(filter 1,$(FINAL)),$(BUILD)/moire_lookup/8_final.odb,$(call check_database,moire_lookup))

.PHONY: xcheck check-faults flat-timing port-budgets utilization-report hook-check own-checks
.PHONY: $(foreach level,$(CHECK_LEVELS),vt-share-$(level) spare-report-$(level) scan-shift-$(level) clock-tree-$(level))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

xcheck:
	tests/xcheck/run.sh

define level_checks

vt-share-$(1):
	$$(call check_odb,$(1),tests/vt_share.tcl,VT SHARE)

spare-report-$(1):
	$$(call check_odb,$(1),tests/spare_report.tcl,SPARE REPORT)

scan-shift-$(1):
	THREADS=$(OWN_THREADS) FINAL=$(FINAL) tests/scan_shift/run.sh $(1)

clock-tree-$(1):
	FINAL=$(FINAL) tests/clock_tree/run.sh $(1)

endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call level_checks,$(level))))

# The B0 lookup, in a folder of its own, has the level checks that take a
# database or a netlist, and the top's four-state run on its final netlist.
# None of them joins the A0 summary below.
.PHONY: vt-share-moire_lookup_b0 spare-report-moire_lookup_b0 scan-shift-moire_lookup_b0

vt-share-moire_lookup_b0:
	$(call check_odb,moire_lookup_b0,tests/vt_share.tcl,VT SHARE)

spare-report-moire_lookup_b0:
	$(call check_odb,moire_lookup_b0,tests/spare_report.tcl,SPARE REPORT)

scan-shift-moire_lookup_b0:
	THREADS=$(OWN_THREADS) FINAL=$(FINAL) tests/scan_shift/run.sh moire_lookup_b0

# Icarus 13 does not elaborate the bank's way select (a loop index into an
# array of packed arrays in moire_bank.sv), so the banks run as their final
# netlist beside the B0 lookup's.
B0_XCHECK_NETLISTS := $(BUILD)/moire_bank/8_final.v $(BUILD)/moire_lookup_b0/8_final.v

.PHONY: xcheck-moire_lookup_b0 check-faults-b0

xcheck-moire_lookup_b0: b0-rtl
	tests/xcheck/run.sh $(BUILD)/b0/rtl moire_lookup_b0 $(B0_XCHECK_NETLISTS)

flat-timing:
	FINAL=$(FINAL) tests/flat_timing/run.sh

# Partition port budgets read from flat timing of the routed levels, the
# source of the budget table in the plan (section 10.2). Not a check.
port-budgets:
	FINAL=1 tests/flat_timing/budgets.sh

utilization-report:
	@mkdir -p $(OWN_BUILD)/utilization
	FINAL=$(FINAL) PLATFORM_DIR=$(OWN_PLATFORM) LEVELS_DIR=$(BUILD) OUTPUT_DIR=$(OWN_BUILD)/utilization \
	  $(OWN_OPENROAD) tests/utilization/utilization_report.tcl

hook-check:
	PLATFORM_DIR=$(OWN_PLATFORM) HOOK_INPUT=$(or $(strip $(hook_database)),$(BUILD)/moire_lookup) \
	  $(OWN_OPENROAD) tests/hook_check/hook_check.tcl

# Every own check of the implementation, each run to its end, with a summary.
OWN_CHECKS := xcheck xcheck-moire_lookup_b0 flat-timing utilization-report hook-check \
              $(foreach level,$(CHECK_LEVELS),clock-tree-$(level) scan-shift-$(level) vt-share-$(level) spare-report-$(level))

own-checks:
	@mkdir -p $(OWN_BUILD)/checks
	@rm -f $(OWN_BUILD)/checks/failed
	@for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check FINAL=$(FINAL) > $(OWN_BUILD)/checks/$$check.log 2>&1; then \
	    result=pass; \
	  else \
	    result=FAIL; echo $$check >> $(OWN_BUILD)/checks/failed; \
	  fi; \
	  printf "%-28s %-5s %5d s  %s\n" $$check $$result $$(( $$(date +%s) - start )) \
	    "$$(grep -E '(PASS|FAIL)' $(OWN_BUILD)/checks/$$check.log | tail -1 | cut -c1-110)"; \
	done
	@if [ -s $(OWN_BUILD)/checks/failed ]; then \
	  echo "OWN CHECKS FAIL: $$(wc -l < $(OWN_BUILD)/checks/failed) of $(words $(OWN_CHECKS)), logs in $(OWN_BUILD)/checks"; exit 1; \
	fi
	@echo "OWN CHECKS PASS: $(words $(OWN_CHECKS)) checks"

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Each check runs on a broken copy of its input and must fail with its own
# verdict. The databases are copies of the bank's.
fault_database = $(call check_database,moire_bank)

# $(call fault_input,OUTPUT,LEVEL,SCRIPT[,DATABASE]) writes a broken copy of a
# level's newest database, or of the one given.
fault_input = OUTPUT=$(CASES)/$(1) $(OWN_OPENROAD) -db $(or $(4),$(call check_database,$(2))) $(3) \
                > $(CASES)/$(basename $(1))_case.log 2>&1 || echo 1 >> $(CASES)/missed

# $(call expect_failure,NAME,VERDICT,COMMAND)
define expect_failure
@status=0; { $(3); } > $(CASES)/$(1).log 2>&1 || status=$$?; \
	verdict=$$(grep -E "$(2)" $(CASES)/$(1).log | tail -1 || true); \
	if [ $$status -ne 0 ] && [ -n "$$verdict" ]; then \
	  echo "$(1): detected, $$verdict"; \
	else \
	  echo "$(1): NOT detected (exit $$status), see $(CASES)/$(1).log"; \
	  echo 1 >> $(CASES)/missed; \
	fi
endef

check-faults:
	@rm -rf $(CASES) && mkdir -p $(CASES)
	@test -n "$(fault_database)" || { echo "CHECK FAULTS FAIL: no bank database to break"; exit 1; }

	@cp -r rtl $(CASES)/xcheck_rtl
	@sed -i -f tests/cases/xcheck_unreset.sed $(CASES)/xcheck_rtl/moire_top_response.sv
	@! cmp -s rtl/moire_top_response.sv $(CASES)/xcheck_rtl/moire_top_response.sv || echo 1 >> $(CASES)/missed
	$(call expect_failure,xcheck,XCHECK FAIL: .*unknown control outputs, \
	  tests/xcheck/run.sh $(CASES)/xcheck_rtl unreset)

	@OUTPUT=$(CASES)/vt_share.odb $(CHECK_OPENROAD) -db $(fault_database) tests/cases/vt_share_slvt.tcl \
	  > $(CASES)/vt_share_case.log 2>&1 || echo 1 >> $(CASES)/missed
	$(call expect_failure,vt_share,VT SHARE FAIL .*SLVT, \
	  $(CHECK_OPENROAD) -db $(CASES)/vt_share.odb tests/vt_share.tcl)

	@OUTPUT=$(CASES)/spare_report.odb $(CHECK_OPENROAD) -db $(fault_database) tests/cases/spare_dedicated_clock.tcl \
	  > $(CASES)/spare_report_case.log 2>&1 || echo 1 >> $(CASES)/missed
	$(call expect_failure,spare_report,SPARE REPORT FAIL .*flops on leaf clock nets, \
	  $(CHECK_OPENROAD) -db $(CASES)/spare_report.odb tests/spare_report.tcl)

	@$(call fault_input,spare_clock.odb,moire_lookup,tests/cases/spare_clock_missing.tcl)
	$(call expect_failure,spare_report_clock,SPARE REPORT FAIL .*clocks with spare flops, \
	  $(CHECK_OPENROAD) -db $(CASES)/spare_clock.odb tests/spare_report.tcl)

	@OUTPUT=$(CASES)/scan_shift.odb $(CHECK_OPENROAD) -db $(fault_database) tests/cases/scan_shift_enable.tcl \
	  > $(CASES)/scan_shift_case.log 2>&1 || echo 1 >> $(CASES)/missed
	$(call expect_failure,scan_shift,SCAN SHIFT FAIL .*do not pass, \
	  tests/scan_shift/run.sh moire_bank $(CASES)/scan_shift.odb moire_bank_fault)

	@$(call fault_input,hook_check.odb,moire_lookup,tests/cases/hook_tie_removed.tcl)
	$(call expect_failure,hook_check_database,missing reserved status bit: .*tie-low, \
	  PLATFORM_DIR=$(OWN_PLATFORM) HOOK_INPUT=$(CASES)/hook_check.odb $(OWN_OPENROAD) tests/hook_check/hook_check.tcl)

	@sed -f tests/cases/hook_buffer_removed.sed $(BUILD)/moire_lookup/1_synth.v > $(CASES)/hook_check.v
	@! cmp -s $(BUILD)/moire_lookup/1_synth.v $(CASES)/hook_check.v || echo 1 >> $(CASES)/missed
	$(call expect_failure,hook_check_netlist,missing arbiter select: , \
	  PLATFORM_DIR=$(OWN_PLATFORM) HOOK_INPUT=$(CASES)/hook_check.v $(OWN_OPENROAD) tests/hook_check/hook_check.tcl)

	@sed -f tests/cases/hook_issue_buffer_removed.sed $(BUILD)/moire_lookup/1_synth.v > $(CASES)/hook_issue.v
	@! cmp -s $(BUILD)/moire_lookup/1_synth.v $(CASES)/hook_issue.v || echo 1 >> $(CASES)/missed
	$(call expect_failure,hook_check_issue,missing replay issue: , \
	  PLATFORM_DIR=$(OWN_PLATFORM) HOOK_INPUT=$(CASES)/hook_issue.v $(OWN_OPENROAD) tests/hook_check/hook_check.tcl)

	@$(call fault_input,utilization.odb,moire_lookup,tests/cases/utilization_crowded.tcl,$(BUILD)/moire_lookup/4_scan.odb)
	$(call expect_failure,utilization_report,UTILIZATION REPORT FAIL: .*moire_lookup starts at, \
	  mkdir -p $(CASES)/utilization && MOIRE_LOOKUP_START=$(CASES)/utilization.odb PLATFORM_DIR=$(OWN_PLATFORM) \
	  LEVELS_DIR=$(BUILD) OUTPUT_DIR=$(CASES)/utilization $(OWN_OPENROAD) tests/utilization/utilization_report.tcl)

	$(call expect_failure,clock_tree,FAIL [0-9]+ sinks on an unbuffered clock net, \
	  OUTPUT=$(CASES)/clock_tree CORNERS=SS tests/clock_tree/run.sh moire_bank $(BUILD)/moire_bank/5_place.odb)

	@mkdir -p $(CASES)/flat_timing
	@spef=$$(source tests/flat_timing/inputs.sh && prepare_level moire_bank > /dev/null && echo $${level_spef[moire_bank]}); \
	  sed -f tests/cases/flat_timing_spef.sed $$spef > $(CASES)/flat_timing/moire_bank.spef; \
	  ! cmp -s $$spef $(CASES)/flat_timing/moire_bank.spef || echo 1 >> $(CASES)/missed
	$(call expect_failure,flat_timing,net u_bank0/no_such_net not found, \
	  OUTPUT=$(CASES)/flat_timing MODES=func CORNERS=SS SPEF_moire_bank=$(CASES)/flat_timing/moire_bank.spef \
	  tests/flat_timing/run.sh)
	@mkdir -p $(CASES)/flat_timing_coupling
	@spef=$$(source tests/flat_timing/inputs.sh && prepare_level moire_bank > /dev/null && echo $${level_spef[moire_bank]}); \
	  sed -f tests/cases/flat_timing_coupling.sed $$spef > $(CASES)/flat_timing_coupling/moire_bank.spef; \
	  ! cmp -s $$spef $(CASES)/flat_timing_coupling/moire_bank.spef || echo 1 >> $(CASES)/missed
	$(call expect_failure,flat_timing_coupling,SPEF not stitched, \
	  OUTPUT=$(CASES)/flat_timing_coupling MODES=func CORNERS=SS SPEF_moire_bank=$(CASES)/flat_timing_coupling/moire_bank.spef \
	  tests/flat_timing/run.sh)

	@if [ -s $(CASES)/missed ]; then \
	  echo "CHECK FAULTS FAIL: $$(wc -l < $(CASES)/missed) bad inputs not made or not detected"; exit 1; \
	fi
	@echo "CHECK FAULTS PASS: every check fails on its bad input"

# The four-state run on a copy of the B0 lookup netlist whose reset input
# buffer is tied high, so that no register of the lookup is ever reset.
check-faults-b0: CASES := $(BUILD)/checks/cases_b0
check-faults-b0:
	@rm -rf $(CASES) && mkdir -p $(CASES)
	@sed -f tests/cases/xcheck_b0_reset.sed $(BUILD)/moire_lookup_b0/8_final.v > $(CASES)/xcheck_b0.v
	@! cmp -s $(BUILD)/moire_lookup_b0/8_final.v $(CASES)/xcheck_b0.v || echo 1 >> $(CASES)/missed
	$(call expect_failure,xcheck_b0,XCHECK FAIL: .*unknown control outputs, \
	  tests/xcheck/run.sh $(BUILD)/b0/rtl moire_lookup_b0_unreset $(BUILD)/moire_bank/8_final.v $(CASES)/xcheck_b0.v)
	@if [ -s $(CASES)/missed ]; then \
	  echo "CHECK FAULTS FAIL: the B0 bad input was not made or not detected"; exit 1; \
	fi
	@echo "CHECK FAULTS PASS: the B0 four-state run fails on its bad input"
