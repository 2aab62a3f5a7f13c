# timed reset assertion, which the signoff command leaves out
RESET_DB ?= $(FLOW_BUILD)/6_final.odb
RESET_SPEF ?= $(FLOW_BUILD)/6_final.spef
RESET_SDC ?= constraints/gau_func.sdc
RESET_BUILD ?= build/reset_paths
RESET_CORNERS = SS TT FF
CHECK_RESET = RESET_CORNER=$(1) RESET_DB=$(RESET_DB) RESET_SPEF=$(RESET_SPEF) RESET_SDC=$(2) \
  openroad -exit -no_init -threads 1 scripts/check_reset_paths.tcl

.PHONY: reset-paths reset-paths-bad

reset-paths: $(RESET_DB)
	@mkdir -p $(RESET_BUILD)
	set -o pipefail; for corner in $(RESET_CORNERS); do \
	  $(call CHECK_RESET,$$corner,$(RESET_SDC)) > $(RESET_BUILD)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(reset_paths|RESET PATHS)' $(RESET_BUILD)/$$corner.log; \
	  grep -qx 'RESET PATHS PASS' $(RESET_BUILD)/$$corner.log || status=1; \
	done; exit $${status:-0}

# A bound of 50 ps from the reset pins must fail, on the ready outputs.
reset-paths-bad: $(RESET_DB)
	@mkdir -p $(RESET_BUILD)
	! $(call CHECK_RESET,SS,tests/cases/reset_bound_tight.sdc) > $(RESET_BUILD)/tight_bound.log 2>&1
	grep -E '^(reset_paths|RESET PATHS)' $(RESET_BUILD)/tight_bound.log
	grep -q '^reset_paths: FAIL core_rst_n to ready outputs misses its bound' $(RESET_BUILD)/tight_bound.log
