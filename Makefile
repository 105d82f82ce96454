SHELL := /bin/bash
export PYTHONPATH := $(CURDIR)/model
export TMPDIR := /tmp
SEEDS ?= 1 2 3 4
COMMITTED_SEED ?= 1

.PHONY: ci lint lpf-check model-test unit unit-rx unit-fec unit-tx unit-core unit-mgmt \
        top synth pack-check mutants model full pnr-seeds clean

# CI
ci: lint lpf-check model-test unit top synth pack-check mutants

lint:
	scripts/lint.sh

lpf-check:
	python3 scripts/gen_lpf.py --check
	python3 scripts/gen_lpf.py --selftest
	python3 scripts/mutants/check_flow.py
	python3 scripts/flow/check_floorplan.py --selftest

model-test:
	python3 -m unittest discover -s tests/model -t .

unit: unit-rx unit-fec unit-tx unit-core unit-mgmt

unit-rx:
	tb/unit/rx/run.sh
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

mutants:
	scripts/mutants/run.sh

# OUTSIDE CI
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
	for seed in $(SEEDS); do python3 scripts/flow/crossings.py build/flow/seed$$seed/report.json || status=1; done; \
	scripts/flow/pack.sh $(COMMITTED_SEED) || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/ci
