PYTHON    ?= /usr/bin/python3
NUM_CORES ?= 8
SIGNOFF   := signoff run signoff/vireo_tr.toml

export PYTHON NUM_CORES

.PHONY: all model cases bench mutants lint unit xprop ci-bench ci-flow signoff clean

all: bench

include flow/flow.mk
include tests/xprop/xprop.mk
include tests/scan/scan.mk
include tests/ir/ir_map.mk

# MODEL AND CASES
# Regenerates tests/cases from the reference model; the result is committed.
model cases:
	$(PYTHON) model/gen_cases.py

# BENCH
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

# UNIT BENCHES
unit:
	$(MAKE) -f tests/unit/datapath.mk datapath
	$(MAKE) -f tests/unit/control.mk control
	$(MAKE) -f tests/unit/infra.mk infra

# CI
ci-bench:
	$(SIGNOFF) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/ci/bench

ci-flow: flow-ci

# SIGN-OFF
signoff:
	$(SIGNOFF) --out build/signoff/full

clean:
	rm -rf build/*
