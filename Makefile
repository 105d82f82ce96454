SHELL := /bin/bash
export PYTHONPATH := $(CURDIR)/model
export TMPDIR := /tmp
SEEDS ?= 1 2 3 4
COMMITTED_SEED ?= 1

.PHONY: ci lint lpf-check model-test unit unit-rx unit-fec unit-tx unit-core unit-mgmt \
        top synth pack-check floorplan-check fourstate mutants model full pnr-seeds clean netlist coverage \
        soak soak-mutants

# CI
ci: lint lpf-check model-test unit top synth pack-check floorplan-check fourstate mutants

lint:
	scripts/lint.sh

lpf-check:
	python3 scripts/gen_lpf.py --check
	python3 scripts/gen_lpf.py --selftest
	python3 scripts/mutants/check_flow.py
	python3 scripts/flow/check_floorplan.py --selftest
	python3 scripts/flow/crossings.py --selftest
	python3 scripts/flow/check_hold.py --selftest --scratch build/ci/hold

model-test:
	python3 -m unittest discover -s tests/model -t .

unit: unit-rx unit-fec unit-tx unit-core unit-mgmt

unit-rx:
	tb/unit/rx/run.sh
	formal/rx_frame/run.sh
unit-fec:
	tb/unit/fec/run.sh
unit-tx:
	tb/unit/tx/run.sh
unit-core:
	tb/unit/core/run.sh
unit-mgmt:
	tb/unit/mgmt/run.sh

top:
	tb/top/run_ci.sh

synth:
	scripts/flow/synth.sh

pack-check: synth
	scripts/flow/pack_check.sh

# The region budget is checked on the synthesized netlist, and must fail on
# a plan whose left half is cut to a sixth of the die and whose first
# calendar RAM group has 4 sites for its 8 RAMs.
floorplan-check: synth
	DEVICE_BELS=build/flow/device_bels.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	  --json build/flow/fabric_top.json --run scripts/flow/device_bels.py -q
	python3 scripts/flow/floorplan_budget.py build/flow/fabric_top.json build/flow/device_bels.json
	! python3 scripts/flow/floorplan_budget.py --plan tests/cases/floorplan_small.json \
	  build/flow/fabric_top.json build/flow/device_bels.json > build/flow/floorplan_small.txt
	grep -q "FAIL: region left is too small" build/flow/floorplan_small.txt
	grep -q "FAIL: group calendar_0 is too small" build/flow/floorplan_small.txt

mutants:
	scripts/mutants/run.sh

# The four-state run must also catch a planted register that keeps its
# power-up X through reset.
fourstate:
	tb/fourstate/run.sh
	mkdir -p build/fourstate
	! tb/fourstate/run.sh 1 > build/fourstate/plant1.out 2>&1
	grep -q "^FAIL: .* alarm_n is x" build/fourstate/plant1/sim.log

# OUTSIDE CI
# The planted run flips one bit of one expected cell, and must report that
# cell on the netlist too.
netlist:
	mkdir -p build/netlist
	tb/netlist/run.sh clean 1 > build/netlist/plant1.out 2>&1 & plant=$$!; \
	tb/netlist/run.sh clean; status=$$?; \
	wait $$plant && { echo "FAIL: planted netlist run passed"; status=1; }; \
	cell=$$(grep -m1 "^planted fault" build/netlist/clean-plant1/sim.log | sed 's/.*at \(output [0-7]\), \(index [0-9]*\)/\1 \2/'); \
	if [ -n "$$cell" ] && grep -q "^FAIL: .* $$cell mode" build/netlist/clean-plant1/sim.log; then \
	  echo "PASS: planted netlist run caught at $$cell"; \
	else echo "FAIL: planted netlist run did not report its cell"; status=1; fi; \
	exit $$status

coverage:
	COVERAGE_UNITS=1 tb/top/run_coverage.sh

# The release set of the random soak, and the planted-bug rows of the core
# and management files against a few soak seeds.
soak:
	tb/top/run_soak.sh release

soak-mutants:
	tb/top/run_soak.sh mutants

model:
	formal/murphi/run.sh
	formal/murphi/run.sh --selftest

# Every seed runs to its end, and the summary decides: the committed seed and
# at least one other must meet every clock.
pnr-seeds: synth
	printf '%s\n' $(SEEDS) | xargs -P 4 -I{} sh -c 'scripts/flow/pnr.sh {} > build/flow/seed{}.out 2>&1; echo "seed {}: status $$?"'

full: synth pnr-seeds
	status=0; \
	python3 scripts/flow/summary.py --committed $(COMMITTED_SEED) $(addprefix build/flow/seed,$(SEEDS)) || status=1; \
	for seed in $(SEEDS); do python3 scripts/flow/crossings.py build/flow/seed$$seed/report.json \
	  --dump build/flow/seed$$seed/crossing_dump.json || status=1; \
	  python3 scripts/flow/check_hold.py build/flow/seed$$seed/pnr.log \
	  --report build/flow/seed$$seed/report.json || status=1; done; \
	scripts/flow/pack.sh $(COMMITTED_SEED) || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/ci
