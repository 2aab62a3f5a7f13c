SHELL := /bin/bash
THREADS ?= 8
SIGNOFF = signoff run signoff/gau.toml -j $(THREADS)
SIGNOFF_B0 = signoff run signoff/gau_b0.toml -j $(THREADS)

.PHONY: test rtl-checks bench mutants coverage reference directed model signoff signoff-a0 signoff-b0 checks-a0 checks-b0 release clean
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
	env time -f 'directed: %e s' $(MAKE) --no-print-directory directed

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

# bench runs beyond the twelve that the signoff command takes
DIRECTED = hole_age filter_write far_jump

directed: $(patsubst %,$(REF_BUILD)/%.run,$(DIRECTED))

$(REF_BUILD)/%.run: $(REF_BUILD)/gau_tb
	set -o pipefail; timeout 600 $< +test=$* +period_ns=1 > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	grep -qx "BENCH PASS" $@.log
	mv $@.log $@

# protocol models, outside CI
model:
	$(MAKE) -C model model

include flow/Makefile
include scripts/scan.mk
include scripts/xcheck.mk
include scripts/targets.mk
include scripts/reset_paths.mk
include eco/eco.mk
include flow/views.mk

OWN_CHECKS = scan-shift scan-shift-bad scan-shift-reset-bad reset-xcheck reset-xcheck-bad check-targets check-targets-bad \
  reset-paths reset-paths-bad
B0_CHECKS = scan-shift reset-xcheck eco-targets eco-targets-bad reset-paths
B0_NETLIST = SCAN_NETLIST=$(ECO_FINAL).v SCAN_BUILD=build/scan_b0 XCHECK_NETLIST=$(ECO_FINAL).v XCHECK_BUILD=build/xcheck_b0 \
  RESET_DB=$(ECO_FINAL).odb RESET_SPEF=$(ECO_FINAL).spef RESET_SDC=constraints/gau_func_b0.sdc RESET_BUILD=build/reset_paths_b0

# Sign-off from a clean checkout, outside CI: A0's flow to GDS and B0's ECO
# on it, the whole command on each in both modes, and the project's own
# checks on each final netlist and database, and once on their bad inputs.
# A0's sign-off and own checks run while B0's ECO builds, and B0's own
# checks beside its sign-off. It takes hours. RECORD=1 renews
# runs/signoff.csv from this run's figures, and RELEASE=1 then judges both
# again with the release bars. The command takes the two in separate runs.

signoff:
	$(MAKE) -k -j4 signoff-a0 signoff-b0 checks-a0 checks-b0

signoff-a0: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/route.png
	$(SIGNOFF) $(if $(RECORD),--record) --out build/signoff/gau
	$(if $(RELEASE),$(SIGNOFF) --release --out build/signoff/gau_release)

signoff-b0: $(ECO_FINAL).gds $(ECO_BUILD)/compare.txt
	$(SIGNOFF_B0) $(if $(RECORD),--record) --out build/signoff/gau_b0
	$(if $(RELEASE),$(SIGNOFF_B0) --release --out build/signoff/gau_b0_release)

checks-a0: $(FLOW_BUILD)/6_final.gds
	$(MAKE) -j1 -k $(OWN_CHECKS)

checks-b0: $(ECO_FINAL).gds
	$(MAKE) -j1 -k $(B0_CHECKS) $(B0_NETLIST)

# the release bars, on the builds of make signoff
release:
	$(SIGNOFF) --release --out build/signoff/gau_release
	$(SIGNOFF_B0) --release --out build/signoff/gau_b0_release

clean:
	rm -rf build/signoff build/reference build/model build/flow build/ci build/eco build/views build/scan build/scan_b0 build/xcheck build/xcheck_b0 build/targets build/reset_paths build/reset_paths_b0
