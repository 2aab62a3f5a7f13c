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
export ECO_HOLD_MARGIN = 3
export ECO_ADDED_PCT = 3
# The router's stubborn-tile passes, from its fifth iteration on, took a
# window from 6 to 13 GB, so it stops after its fourth.
export ECO_ROUTE_ITERATIONS = 4

ECO_ENV = CORNERS='$(ECO_CORNERS)' ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) \
  ECO_SDC=$(abspath constraints/gau_func_b0.sdc)
ECO_SOURCES = eco/eco.tcl eco/procs.tcl flow/open.tcl flow/wire_rc.tcl constraints/gau_func_b0.sdc constraints/gau_func.sdc

define eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	set -o pipefail; $(ECO_ENV) env time -f '$(1): %e s, %M kB' $(2) eco/$(1).tcl 2>&1 | tee $(ECO_BUILD)/logs/$(1).log
endef

.PHONY: eco eco-place eco-route eco-final eco-gds eco-measure-a0 eco-measure-b0 eco-compare eco-targets eco-targets-bad

eco: $(ECO_BUILD)/5_final.gds $(ECO_BUILD)/compare.txt
eco-place: $(ECO_BUILD)/3_place.odb
eco-route: $(ECO_BUILD)/4_route.def
eco-final: $(ECO_BUILD)/5_final.odb
eco-gds: $(ECO_BUILD)/5_final.gds

# transition and hold repair in one session, a database after each step:
# 1_slew, 2_hold, then 3_place with the touched wires removed
$(ECO_BUILD)/3_place.odb $(ECO_BUILD)/3_place.def $(ECO_BUILD)/3_place.guides: $(ECO_START).odb $(ECO_START).spef $(ECO_SOURCES)
	$(call eco_stage,eco,$(ECO_OPENROAD))

# The nets left to route are routed window by window, each window in a
# scratch database of its own, and their wiring is copied into the block's
# DEF before the next window starts from it. The nets of any violation left
# are then routed again, each in a window of its own with the router's
# whole run, which in so small a window stays within a few GB. Where a kept
# wire still stands in the way, its net is routed again with them.
ECO_ROUTE_BUILD = $(ECO_BUILD)/route

# plan folder, iterations
define eco_route_windows
	set -o pipefail; while read index x1 y1 x2 y2 step count; do \
	  release=$(1)/window$$index.release; [ -f $$release ] || release=; \
	  cat $(1)/window$$index.guides $$release > $(1)/window$$index.names; \
	  ROUTE_DEF=$(ECO_ROUTE_BUILD)/block.def ROUTE_GUIDES=$(1)/window$$index.guides ROUTE_RELEASE=$$release \
	  ROUTE_WINDOW="$$x1 $$y1 $$x2 $$y2 $$step" ROUTE_OUT=$(1)/window$$index.def ECO_ROUTE_ITERATIONS=$(2) \
	    env time -f "route window $$index: %e s, %M kB" $(ECO_OPENROAD) eco/route.tcl < /dev/null 2>&1 \
	    | tee $(1)/window$$index.log \
	  && python3 eco/splice.py $(ECO_ROUTE_BUILD)/block.def $(1)/window$$index.def \
	    $(1)/window$$index.names $(ECO_ROUTE_BUILD)/block.next.def \
	  && mv $(ECO_ROUTE_BUILD)/block.next.def $(ECO_ROUTE_BUILD)/block.def || exit 1; \
	done < $(1)/windows.txt
	grep -hs "violations left" $(1)/window*.log || true
	cat $(1)/*.drc.rpt 2>/dev/null | sed -n 's/^\tsrcs: //p' > $(1)/left.txt
endef

$(ECO_BUILD)/4_route.def: $(ECO_BUILD)/3_place.def $(ECO_BUILD)/3_place.guides eco/route.tcl eco/route_plan.py eco/splice.py
	rm -rf $(ECO_ROUTE_BUILD)
	python3 eco/route_plan.py $(ECO_BUILD)/3_place.def $(ECO_BUILD)/3_place.guides $(ECO_ROUTE_BUILD)/windows
	cp $(ECO_BUILD)/3_place.def $(ECO_ROUTE_BUILD)/block.def
	$(call eco_route_windows,$(ECO_ROUTE_BUILD)/windows,$(ECO_ROUTE_ITERATIONS))
	tr ' ' '\n' < $(ECO_ROUTE_BUILD)/windows/left.txt | sed -n 's/^net://p' | sort -u > $(ECO_ROUTE_BUILD)/again.txt
	python3 eco/route_plan.py $(ECO_BUILD)/3_place.def $(ECO_BUILD)/3_place.guides $(ECO_ROUTE_BUILD)/again \
	  --only $(ECO_ROUTE_BUILD)/again.txt --own
	$(call eco_route_windows,$(ECO_ROUTE_BUILD)/again,20)
	python3 eco/route_plan.py $(ECO_BUILD)/3_place.def $(ECO_BUILD)/3_place.guides $(ECO_ROUTE_BUILD)/release \
	  --pairs $(ECO_ROUTE_BUILD)/again/left.txt
	$(call eco_route_windows,$(ECO_ROUTE_BUILD)/release,20)
	mv $(ECO_ROUTE_BUILD)/block.def $@

$(ECO_BUILD)/5_final.odb: $(ECO_BUILD)/4_route.def eco/finish.tcl
	$(call eco_stage,finish,$(ECO_OPENROAD))

$(ECO_BUILD)/4_route.odb $(ECO_BUILD)/5_final.v $(ECO_BUILD)/5_final.def $(ECO_BUILD)/5_final.spef: $(ECO_BUILD)/5_final.odb ;

# The technology file names its LEFs relative to the DEF's folder.
$(ECO_BUILD)/5_final.gds: $(ECO_BUILD)/5_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(STAGE_LEFS) --reference-dir $(ECO_BUILD)
	set -o pipefail; GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' env time -f 'gds: %e s, %M kB' klayout -zz \
	  -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_BUILD)/5_final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/logs/gds.log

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

eco-measure-b0: $(ECO_BUILD)/5_final.odb
	$(call eco_measure,b0,$(ECO_BUILD)/5_final)

$(ECO_BUILD)/compare.txt: $(ECO_BUILD)/5_final.odb eco/measure.tcl eco/procs.tcl eco/compare.py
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

eco-targets: $(ECO_BUILD)/5_final.odb
	@mkdir -p $(ECO_TARGETS_BUILD)
	set -o pipefail; $(call ECO_CHECK_TARGETS,$<,$(ECO_TARGETS_SETTINGS),$(ECO_TARGETS_BUILD)) 2>&1 \
	  | tee $(ECO_TARGETS_BUILD)/check_targets.log

# Both must fail: the hold buffers against a limit tightened to 1%, and the
# goal on a database that has buffers added past 3% of its cells.
eco-targets-bad: $(ECO_BUILD)/5_final.odb
	@mkdir -p $(ECO_TARGETS_TESTS)
	! $(call ECO_CHECK_TARGETS,$<,$(ECO_TARGETS_SETTINGS) tests/cases/b0_tight_targets.mk,$(ECO_TARGETS_TESTS)/tight) \
	  > $(ECO_TARGETS_TESTS)/tight_targets.log 2>&1
	grep "FAIL hold buffers take" $(ECO_TARGETS_TESTS)/tight_targets.log
	$(call CASE,$<,$(ECO_TARGETS_TESTS)/extra_buffers.odb,tests/cases/b0_extra_buffers.tcl) > $(ECO_TARGETS_TESTS)/extra_buffers.log 2>&1
	signoff run signoff/gau_b0.toml --only size,frozen,goals -D b0=$(ECO_TARGETS_TESTS)/extra_buffers -j 4 \
	  --out build/signoff/gau_b0.extra_buffers > $(ECO_TARGETS_TESTS)/extra_buffers_signoff.log 2>&1 || true
	python3 eco/expect_item.py build/signoff/gau_b0.extra_buffers/report.json goals b0_added_cells_pct
