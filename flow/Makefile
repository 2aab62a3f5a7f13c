FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
include flow/config.mk
include flow/route.mk

SHELL := /bin/bash
export FLOW_BUILD ?= build/flow
THREADS ?= 8
ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/base

# A stage reruns when the content of its inputs changes, not their dates:
# each stage's inputs have a checksum file that is rewritten only when the
# checksum differs.
SUMS = $(FLOW_BUILD)/sums
inputs = $(shell mkdir -p $(SUMS) && sum=$$(cat $(2) | md5sum) && \
  if [ "$$(cat $(SUMS)/$(1) 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $(SUMS)/$(1); fi)$(SUMS)/$(1)
STAGE_COMMON = flow/open.tcl flow/wire_rc.tcl flow/config.mk

# stage script, thread count if not THREADS
define stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	set -o pipefail; env time -f '$(1): %e s, %M kB' nice openroad -exit -no_init -threads $(or $(2),$(THREADS)) \
	  flow/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
endef

# Detailed routing runs with nothing beside it: 27.4 GB at 10 threads.
ROUTE_THREADS = 14

.PHONY: flow-synth flow-floorplan flow-pdn flow-scan flow-global flow-stitch flow-repair flow-place flow-timing
.PHONY: flow-cts flow-cts-repair flow-grt flow-route flow-route-repair flow-final flow-gds
.PHONY: flow-picture flow-route-picture flow-check flow-check-bad flow-clean
.PHONY: ci-flow ci-placed ci-floorplan ci-early ci-floorplan-bad

flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
flow-pdn: $(FLOW_BUILD)/2_2_pdn.odb
flow-scan: $(FLOW_BUILD)/3_1_scan.odb
flow-global: $(FLOW_BUILD)/3_2_global.odb
flow-stitch: $(FLOW_BUILD)/3_3_stitch.odb
flow-repair: $(FLOW_BUILD)/3_4_repair.odb
flow-place: $(FLOW_BUILD)/3_5_place.odb
flow-timing: $(FLOW_BUILD)/3_6_timing.odb
flow-cts: $(FLOW_BUILD)/4_1_cts.odb
flow-cts-repair: $(FLOW_BUILD)/4_2_repair.odb
flow-grt: $(FLOW_BUILD)/5_1_grt.odb
flow-route: $(FLOW_BUILD)/5_2_route.odb
flow-route-repair: $(FLOW_BUILD)/5_3_repair.odb
flow-final: $(FLOW_BUILD)/6_final.odb
flow-gds: $(FLOW_BUILD)/6_final.gds

# synthesis
# abc hangs with a long TMPDIR. The flow's Makefile names its netlist and
# SDC as two targets of one rule, so under a parallel make it runs two
# yosys sessions in one folder, and one of them can read the other's
# half-written mem.json; -j1 keeps it to one.
$(FLOW_BUILD)/1_synth.v: $(call inputs,synth,$(VERILOG_FILES) flow/config.mk)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	set -o pipefail; TMPDIR=/tmp env time -f 'synth: %e s, %M kB' nice $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' synth 2>&1 | tee $(FLOW_BUILD)/logs/synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# floorplan and power grid
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(call inputs,floorplan,flow/floorplan.tcl $(STAGE_COMMON))
	$(call stage,floorplan)

$(FLOW_BUILD)/2_2_pdn.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(call inputs,pdn,flow/pdn.tcl $(STAGE_COMMON))
	$(call stage,pdn)

# placement
$(FLOW_BUILD)/3_1_scan.odb: $(FLOW_BUILD)/2_2_pdn.odb $(call inputs,scan_swap,flow/scan_swap.tcl $(STAGE_COMMON))
	$(call stage,scan_swap)

$(FLOW_BUILD)/3_2_global.odb: $(FLOW_BUILD)/3_1_scan.odb $(call inputs,global_place,flow/global_place.tcl $(SDC_FILE) $(STAGE_COMMON))
	$(call stage,global_place)

$(FLOW_BUILD)/3_3_stitch.odb: $(FLOW_BUILD)/3_2_global.odb $(call inputs,scan_stitch,flow/scan_stitch.tcl $(SDC_FILE) $(STAGE_COMMON))
	$(call stage,scan_stitch)

$(FLOW_BUILD)/3_4_repair.odb: $(FLOW_BUILD)/3_3_stitch.odb $(call inputs,repair,flow/repair.tcl $(SDC_FILE) $(STAGE_COMMON))
	$(call stage,repair)

$(FLOW_BUILD)/3_5_place.odb: $(FLOW_BUILD)/3_4_repair.odb $(call inputs,detail_place,flow/detail_place.tcl $(SDC_FILE) $(STAGE_COMMON))
	$(call stage,detail_place)

$(FLOW_BUILD)/3_6_timing.odb: $(FLOW_BUILD)/3_5_place.odb $(call inputs,timing,flow/timing.tcl $(SDC_FILE) $(STAGE_COMMON))
	$(call stage,timing)

# clock tree
$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_6_timing.odb $(call inputs,cts,flow/cts.tcl flow/route.mk $(SDC_FILE) $(STAGE_COMMON))
	$(call stage,cts)

$(FLOW_BUILD)/4_2_repair.odb: $(FLOW_BUILD)/4_1_cts.odb $(call inputs,cts_repair,flow/cts_repair.tcl $(SDC_FILE) $(STAGE_COMMON))
	$(call stage,cts_repair)

# routing
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_2_repair.odb $(call inputs,global_route,flow/global_route.tcl flow/route.mk $(SDC_FILE) $(STAGE_COMMON))
	$(call stage,global_route)

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(call inputs,detail_route,flow/detail_route.tcl flow/route.mk $(STAGE_COMMON))
	$(call stage,detail_route,$(ROUTE_THREADS))

$(FLOW_BUILD)/5_2_route.spef: $(FLOW_BUILD)/5_2_route.odb $(call inputs,route_spef,flow/route_spef.tcl $(STAGE_COMMON))
	$(call stage,route_spef)

$(FLOW_BUILD)/5_3_repair.odb: $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_2_route.spef $(call inputs,route_repair,flow/route_repair.tcl flow/port_budgets.tcl $(SDC_FILE) $(STAGE_COMMON))
	$(call stage,route_repair)

# fill, netlist, parasitics
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_3_repair.odb $(call inputs,finish,flow/finish.tcl flow/route.mk $(SDC_FILE) $(STAGE_COMMON))
	$(call stage,finish)

$(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb ;

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(STAGE_LEFS) --reference-dir $(FLOW_BUILD)
	set -o pipefail; GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' env time -f 'gds: %e s, %M kB' klayout -zz \
	  -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/gds.log

# picture
PYTHON_EXE ?= /opt/eda/bin/python

flow-picture: $(FLOW_BUILD)/place.png

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/3_6_timing.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/reports/place_boxes.tsv $@

flow-route-picture: $(FLOW_BUILD)/route.png

$(FLOW_BUILD)/route.png: $(FLOW_BUILD)/6_final.gds flow/route_picture.py
	$(PYTHON_EXE) flow/route_picture.py $< $@

# floorplan and scan targets
CHECK_SETTINGS = flow/config.mk scripts/targets.mk
CHECK = env CHECK_DB=$(1) CHECK_SETTINGS='$(2)' openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

flow-check: $(FLOW_BUILD)/3_6_timing.odb
	set -o pipefail; $(call CHECK,$<,$(CHECK_SETTINGS)) 2>&1 | tee $(FLOW_BUILD)/logs/check_floorplan.log

# The check must fail on a macro turned R90 and on a top layer above M7.
flow-check-bad: $(FLOW_BUILD)/3_5_place.odb
	@mkdir -p $(FLOW_BUILD)/tests
	TURN_FROM=$< TURN_TO=$(FLOW_BUILD)/tests/turned_macro.odb \
	  openroad -exit -no_init -threads 1 tests/cases/turn_macro.tcl > $(FLOW_BUILD)/tests/turn_macro.log 2>&1
	! $(call CHECK,$(FLOW_BUILD)/tests/turned_macro.odb,$(CHECK_SETTINGS)) > $(FLOW_BUILD)/tests/turned_macro.log 2>&1
	grep "is turned R90" $(FLOW_BUILD)/tests/turned_macro.log
	! $(call CHECK,$<,tests/cases/wrong_layer.mk) > $(FLOW_BUILD)/tests/wrong_layer.log 2>&1
	grep "MAX_ROUTING_LAYER is M8" $(FLOW_BUILD)/tests/wrong_layer.log

# continuous integration
# CI builds in a folder of its own with global placement not timing-driven,
# which takes minutes instead of half an hour. The folder keeps that
# placement away from the flow's own stages.
CI_BUILD = build/ci
SIGNOFF_CONFIG ?= signoff/gau.toml

ci-flow:
	$(MAKE) --no-print-directory FLOW_BUILD=$(CI_BUILD) PLACE_TIMING_DRIVEN=0 ci-placed ci-floorplan ci-early ci-floorplan-bad

ci-placed: $(FLOW_BUILD)/3_5_place.odb
	$(call stage,ci_checks)

ci-floorplan: $(FLOW_BUILD)/3_5_place.odb
	set -o pipefail; env time -f 'check_floorplan: %e s' $(call CHECK,$<,$(CHECK_SETTINGS)) 2>&1 | tee $(FLOW_BUILD)/logs/check_floorplan.log

ci-early: $(FLOW_BUILD)/3_5_place.odb
	env time -f 'early: %e s' signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS)

ci-floorplan-bad: $(FLOW_BUILD)/3_5_place.odb
	env time -f 'flow-check-bad: %e s' $(MAKE) --no-print-directory flow-check-bad

flow-clean:
	rm -rf $(FLOW_BUILD)/[1-9]_*.odb $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/orfs $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/tests $(FLOW_BUILD)/place.png
