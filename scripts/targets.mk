# targets that the signoff command does not measure
# The outline is a locked goal; the floorplan and target checks hold
# utilization of the core to 50% to 55% around the 52% target.
export UTILIZATION_BAND = 50 55
export SLVT_CELL_PCT = 35
export HOLD_BUFFER_AREA_PCT = 8
export CLOCK_SKEW_PS = 100
export CLOCK_INSERTION_PS = 450

TARGETS_DB ?= $(FLOW_BUILD)/6_final.odb
TARGETS_PLACED_DB ?= $(FLOW_BUILD)/3_6_timing.odb
TARGETS_BUILD ?= build/targets
TARGETS_SETTINGS = flow/config.mk scripts/targets.mk
TARGETS_TESTS = $(TARGETS_BUILD)/tests
CHECK_TARGETS = TARGETS_DB=$(1) TARGETS_SETTINGS='$(2)' TARGETS_WORK=$(3) \
  openroad -exit -no_init -threads 1 scripts/check_targets.tcl
CASE = CASE_FROM=$(1) CASE_TO=$(2) openroad -exit -no_init -threads 1 $(3)

.PHONY: check-targets check-targets-bad

check-targets: $(TARGETS_DB)
	@mkdir -p $(TARGETS_BUILD)
	set -o pipefail; $(call CHECK_TARGETS,$<,$(TARGETS_SETTINGS),$(TARGETS_BUILD)) 2>&1 | tee $(TARGETS_BUILD)/check_targets.log

# The check must fail on two swapped feed pins, on every cell turned SLVT,
# on tightened skew and hold buffer limits, and on a database without a
# clock tree.
check-targets-bad: $(TARGETS_DB) $(TARGETS_PLACED_DB)
	@mkdir -p $(TARGETS_TESTS)
	$(call CASE,$<,$(TARGETS_TESTS)/swapped_pins.odb,tests/cases/swap_pins.tcl) > $(TARGETS_TESTS)/swap_pins.log 2>&1
	! $(call CHECK_TARGETS,$(TARGETS_TESTS)/swapped_pins.odb,$(TARGETS_SETTINGS),$(TARGETS_TESTS)/swapped_pins) \
	  > $(TARGETS_TESTS)/swapped_pins.log 2>&1
	grep "FAIL pin order on the west edge" $(TARGETS_TESTS)/swapped_pins.log
	$(call CASE,$<,$(TARGETS_TESTS)/all_slvt.odb,tests/cases/turn_slvt.tcl) > $(TARGETS_TESTS)/turn_slvt.log 2>&1
	! $(call CHECK_TARGETS,$(TARGETS_TESTS)/all_slvt.odb,$(TARGETS_SETTINGS),$(TARGETS_TESTS)/all_slvt) \
	  > $(TARGETS_TESTS)/all_slvt.log 2>&1
	grep "FAIL SLVT cells are" $(TARGETS_TESTS)/all_slvt.log
	! $(call CHECK_TARGETS,$<,$(TARGETS_SETTINGS) tests/cases/tight_targets.mk,$(TARGETS_TESTS)/tight_targets) \
	  > $(TARGETS_TESTS)/tight_targets.log 2>&1
	grep "FAIL clk_core skew at slow" $(TARGETS_TESTS)/tight_targets.log
	grep "FAIL hold buffers take" $(TARGETS_TESTS)/tight_targets.log
	! $(call CHECK_TARGETS,$(TARGETS_PLACED_DB),$(TARGETS_SETTINGS),$(TARGETS_TESTS)/placed) \
	  > $(TARGETS_TESTS)/placed.log 2>&1
	grep "FAIL clk_core has no clock tree" $(TARGETS_TESTS)/placed.log
