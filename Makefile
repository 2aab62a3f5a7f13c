SHELL := /bin/bash
THREADS ?= 8
SIGNOFF = signoff run signoff/gau.toml -j $(THREADS)

.PHONY: test rtl-checks bench mutants coverage reference model signoff clean
.SECONDARY:

# The test command of CI. The RTL checks run beside the flow, so the two
# take the minutes of the flow alone.
test:
	$(MAKE) --no-print-directory -j2 -Oline rtl-checks ci-flow

rtl-checks:
	env time -f 'bench: %e s' $(MAKE) --no-print-directory bench
	env time -f 'mutants: %e s' $(MAKE) --no-print-directory mutants
	env time -f 'coverage: %e s' $(MAKE) --no-print-directory coverage
	env time -f 'reference: %e s' $(MAKE) --no-print-directory reference

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

# lanes of the bench against the reference model
REF_BUILD = build/reference
STIMULI = $(wildcard tests/cases/*.stim)
LANES = $(patsubst tests/cases/%.stim,$(REF_BUILD)/%.checked,$(STIMULI))
BENCH_SOURCES = rtl/gau_pkg.sv $(filter-out rtl/gau_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard tb/macros/*.sv) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/gau_tb.sv

reference: $(LANES)
	$(MAKE) -C model reference

$(REF_BUILD)/gau_tb: $(BENCH_SOURCES)
	@mkdir -p $(REF_BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module gau_tb --Mdir $(REF_BUILD)/obj -o gau_tb \
	  $(BENCH_SOURCES) > $(REF_BUILD)/build.log 2>&1 || { tail -20 $(REF_BUILD)/build.log; exit 1; }
	cp $(REF_BUILD)/obj/gau_tb $@

$(REF_BUILD)/%.lanes: tests/cases/%.stim $(REF_BUILD)/gau_tb
	set -o pipefail; timeout 300 $(REF_BUILD)/gau_tb +test=stim +stim=$< +lanes +period_ns=1 > $@.run
	grep -qx "BENCH PASS" $@.run
	! grep -q "BENCH FAIL" $@.run
	mv $@.run $@

$(REF_BUILD)/%.expected: tests/cases/%.stim model/gau_ref.py
	@mkdir -p $(REF_BUILD)
	python3 model/gau_ref.py $< -o $@

$(REF_BUILD)/%.checked: $(REF_BUILD)/%.expected $(REF_BUILD)/%.lanes model/compare_lanes.py
	python3 model/compare_lanes.py $(REF_BUILD)/$*.expected $(REF_BUILD)/$*.lanes
	touch $@

# protocol models, outside CI
model:
	$(MAKE) -C model model

include flow/Makefile
include scripts/scan.mk
include scripts/xcheck.mk
include scripts/targets.mk
include eco/eco.mk
include flow/views.mk

OWN_CHECKS = scan-shift scan-shift-bad scan-shift-reset-bad reset-xcheck reset-xcheck-bad check-targets check-targets-bad

# Sign-off from a clean checkout, outside CI: the flow to GDS, the whole
# command in both modes, then the project's own checks on the final netlist
# and database, each also on its bad input. It takes hours.
# RECORD=1 renews runs/signoff.csv from this run's figures.
signoff: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/route.png
	status=0; \
	$(SIGNOFF) $(if $(RECORD),--record) --out build/signoff/gau || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

clean:
	rm -rf build/signoff build/reference build/model build/flow build/ci
