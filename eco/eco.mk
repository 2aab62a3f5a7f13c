# B0 timing ECO on the routed A0 database
ECO_BUILD ?= build/eco
ECO_START ?= $(FLOW_BUILD)/6_final
ECO_CORNERS = SS TT FF
ECO_MODES = func shift
ECO_OPENROAD = nice openroad -exit -no_init -threads 4

export SS_LIB_FILES = $(call cell_libs,SS) $(ADDITIONAL_LIBS)
export TT_LIB_FILES = $(call cell_libs,TT) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(call cell_libs,FF) $(ADDITIONAL_LIBS)

# repair
export ECO_SLEW_MARGIN = 10
export ECO_SWAP_SLEW_MARGIN = 2
export ECO_HOLD_MARGIN = 3
export ECO_SETUP_MARGIN = 3
export ECO_ADDED_PCT = 3

# Each round repairs from the extraction of the one before: the first from
# A0's, the second from the first round's routed wires, which the first
# could only estimate for the nets it rewired, and the third from the
# second's. The last round swaps threshold voltages alone, so its wires
# stay those of the round before.
ECO_ROUNDS = 1 2 3
ECO_FINAL = $(ECO_BUILD)/$(lastword $(ECO_ROUNDS))/5_final
ECO_START_1 = $(ECO_START)
ECO_START_2 = $(ECO_BUILD)/1/5_final
ECO_START_3 = $(ECO_BUILD)/2/5_final
ECO_PREVIOUS_2 = $(ECO_BUILD)/1
ECO_PREVIOUS_3 = $(ECO_BUILD)/2
ECO_SWAPS_ONLY_3 = 1

# The router holds every wire of the block in memory, 30 GB at 12 threads.
ECO_ROUTE_THREADS = 14

ECO_SOURCES = eco/eco.tcl eco/procs.tcl flow/open.tcl flow/wire_rc.tcl flow/port_budgets.tcl constraints/gau_func_b0.sdc constraints/gau_func.sdc
ECO_COMMON = eco/eco.mk flow/config.mk

# round, script, command
define eco_stage
	@mkdir -p $(ECO_BUILD)/$(1)/logs $(ECO_BUILD)/$(1)/reports
	set -o pipefail; CORNERS='$(ECO_CORNERS)' ECO_START=$(ECO_START_$(1)) ECO_PREVIOUS=$(ECO_PREVIOUS_$(1)) \
	  ECO_SWAPS_ONLY=$(ECO_SWAPS_ONLY_$(1)) \
	  ECO_BUILD=$(ECO_BUILD)/$(1) ECO_SDC=$(abspath constraints/gau_func_b0.sdc) \
	  env time -f '$(2): %e s, %M kB' $(3) eco/$(2).tcl 2>&1 | tee $(ECO_BUILD)/$(1)/logs/$(2).log
endef

.PHONY: eco eco-measure-a0 eco-measure-b0 eco-compare eco-targets eco-targets-bad

eco: $(ECO_FINAL).gds $(ECO_BUILD)/compare.txt

# A round: transition and hold repair in one session with a database after
# each step (1_slew, 2_hold, 3_place with the touched wires removed), the
# detailed route (4_route), then fill, outputs and extraction (5_final).
define eco_round
$(ECO_BUILD)/$(1)/3_place.odb: $(ECO_START_$(1)).odb $(ECO_START_$(1)).spef $(call inputs,eco_$(1),$(ECO_SOURCES) $(ECO_COMMON))
	$$(call eco_stage,$(1),eco,$(ECO_OPENROAD))

$(ECO_BUILD)/$(1)/4_route.odb: $(ECO_BUILD)/$(1)/3_place.odb $(call inputs,eco_route_$(1),eco/route.tcl eco/procs.tcl $(ECO_COMMON))
	$$(call eco_stage,$(1),route,nice openroad -exit -no_init -threads $(ECO_ROUTE_THREADS))

$(ECO_BUILD)/$(1)/5_final.odb: $(ECO_BUILD)/$(1)/4_route.odb $(call inputs,eco_finish_$(1),eco/finish.tcl $(ECO_COMMON))
	$$(call eco_stage,$(1),finish,$(ECO_OPENROAD))

$(ECO_BUILD)/$(1)/5_final.v $(ECO_BUILD)/$(1)/5_final.def $(ECO_BUILD)/$(1)/5_final.spef: $(ECO_BUILD)/$(1)/5_final.odb ;

# The technology file names its LEFs relative to the DEF's folder.
$(ECO_BUILD)/$(1)/5_final.gds: $(ECO_BUILD)/$(1)/5_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/$(1)/klayout.lyt --lef-files $(STAGE_LEFS) --reference-dir $(ECO_BUILD)/$(1)
	set -o pipefail; GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' env time -f 'gds: %e s, %M kB' klayout -zz \
	  -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_BUILD)/$(1)/5_final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(ECO_BUILD)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/$(1)/logs/gds.log
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# Timing of a database under B0's constraints, one session per mode and
# corner as sign-off runs them, three at a time.
define eco_measure
	@mkdir -p $(ECO_BUILD)/measure/$(1)
	status=0; \
	for mode in $(ECO_MODES); do \
	  sessions=""; \
	  for corner in $(ECO_CORNERS); do \
	    MEASURE_DB=$(2).odb MEASURE_SPEF=$(2).spef MEASURE_SDC=constraints/gau_$${mode}_b0.sdc MEASURE_CORNER=$$corner \
	      MEASURE_OUT=$(ECO_BUILD)/measure/$(1)/$${mode}_$$corner \
	      nice openroad -exit -no_init -threads 1 eco/measure.tcl > $(ECO_BUILD)/measure/$(1)/$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	  for session in $$sessions; do wait $$session || status=1; done; \
	done; \
	exit $$status
endef

eco-measure-a0: $(ECO_START).odb $(ECO_START).spef
	$(call eco_measure,a0,$(ECO_START))

eco-measure-b0: $(ECO_FINAL).odb
	$(call eco_measure,b0,$(ECO_FINAL))

$(ECO_BUILD)/compare.txt: $(ECO_FINAL).odb $(call inputs,eco_compare,eco/measure.tcl eco/procs.tcl eco/compare.py $(ECO_COMMON))
	$(MAKE) eco-measure-a0 eco-measure-b0
	python3 eco/compare.py $(ECO_BUILD)/measure/a0 $(ECO_BUILD)/measure/b0 | tee $@

eco-compare: $(ECO_BUILD)/compare.txt

# B0's own targets: A0's, with hold buffers under 10% of the cell area,
# from scripts/check_targets.tcl; and the added cells under 3% of A0's,
# which signoff/gau_b0.toml holds as a goal.
ECO_TARGETS_SETTINGS = flow/config.mk scripts/targets.mk eco/targets.mk
ECO_TARGETS_BUILD = $(ECO_BUILD)/targets
ECO_TARGETS_TESTS = $(ECO_TARGETS_BUILD)/tests
ECO_CHECK_TARGETS = SDC_FILE=$(abspath constraints/gau_func_b0.sdc) $(call CHECK_TARGETS,$(1),$(2),$(3))

eco-targets: $(ECO_FINAL).odb
	@mkdir -p $(ECO_TARGETS_BUILD)
	set -o pipefail; $(call ECO_CHECK_TARGETS,$<,$(ECO_TARGETS_SETTINGS),$(ECO_TARGETS_BUILD)) 2>&1 \
	  | tee $(ECO_TARGETS_BUILD)/check_targets.log

# Both must fail: the hold buffers against a limit tightened to 1%, and the
# goal on a database that has buffers added past 3% of its cells.
eco-targets-bad: $(ECO_FINAL).odb
	@mkdir -p $(ECO_TARGETS_TESTS)
	! $(call ECO_CHECK_TARGETS,$<,$(ECO_TARGETS_SETTINGS) tests/cases/b0_tight_targets.mk,$(ECO_TARGETS_TESTS)/tight) \
	  > $(ECO_TARGETS_TESTS)/tight_targets.log 2>&1
	grep "FAIL hold buffers take" $(ECO_TARGETS_TESTS)/tight_targets.log
	$(call CASE,$<,$(ECO_TARGETS_TESTS)/extra_buffers.odb,tests/cases/b0_extra_buffers.tcl) > $(ECO_TARGETS_TESTS)/extra_buffers.log 2>&1
	signoff run signoff/gau_b0.toml --only size,frozen,goals -D b0=$(ECO_TARGETS_TESTS)/extra_buffers -j 4 \
	  --out build/signoff/gau_b0.extra_buffers > $(ECO_TARGETS_TESTS)/extra_buffers_signoff.log 2>&1 || true
	python3 eco/expect_item.py build/signoff/gau_b0.extra_buffers/report.json goals b0_added_cells_pct
