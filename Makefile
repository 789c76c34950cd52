PYTHON    ?= /usr/bin/python3
# Placement and routing results follow the thread count. Release 1.0 was built
# at 12, so a plain make signoff rebuilds its database exactly.
NUM_CORES ?= 12
SIGNOFF   := signoff run signoff/vireo_tr.toml

export PYTHON NUM_CORES

.PHONY: all model cases bench mutants lint unit xprop ci-bench ci-eco-bench ci-flow signoff clean

all: bench

include flow/flow.mk
include tests/xprop/xprop.mk
include tests/scan/scan.mk
include tests/ir/ir_map.mk
include scripts/clock_report.mk
include scripts/handoff.mk
include scripts/setup_histogram.mk
include scripts/bump_phases.mk
include scripts/ir_requirements.mk
include scripts/metal_gaps.mk
include eco/eco1.mk
include eco/eco1_signoff.mk
include eco/bench.mk

# MODEL AND CASES
# Regenerates tests/cases_1_1 from the reference model; the result is committed.
model cases:
	$(PYTHON) model/gen_cases.py

# BENCH
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

# UNIT BENCHES
# The model describes release 1.1, so the units run from the patched copy.
unit: eco-src
	$(MAKE) -f tests/unit/datapath.mk datapath DATAPATH_RTL=$(abspath $(ECO1_SRC))/rtl
	$(MAKE) -f tests/unit/control.mk control CONTROL_RTL=$(abspath $(ECO1_SRC))/rtl
	$(MAKE) -f tests/unit/infra.mk infra INFRA_RTL=$(ECO1_SRC)/rtl INFRA_DESIGN_JSON=$(abspath $(ECO1_SRC))/design.json

# CI
# Release 1.0's RTL and bench are locked, so CI runs its bench alone, and the
# mutants and coverage on ECO 1's patched copy, which is the design that
# changes.
ci-bench:
	$(SIGNOFF) -j $(NUM_CORES) --only lock,design,bench --out build/ci/bench

ci-eco-bench: eco-src
	signoff run signoff/vireo_tr_eco1.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/ci/eco1_bench

ci-flow: flow-ci

# SIGN-OFF
# Every result from the RTL to the GDS, then the sign-off command and the
# checks of our own for what it does not measure, for release 1.0 and then
# for ECO 1 on its database. All of them run, and the target fails if any of
# them did.
SIGNOFF_OUT := build/signoff/full

signoff: gds
	status=0; \
	$(SIGNOFF) -j $(NUM_CORES) --out $(SIGNOFF_OUT) || status=1; \
	$(PYTHON) scripts/ir_map.py --supply 0.7 --png $(SIGNOFF_OUT)/ir/drop_map.png $(SIGNOFF_OUT) || status=1; \
	$(MAKE) clock-report SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) cell-mix || status=1; \
	$(MAKE) scan-flush || status=1; \
	$(MAKE) setup-histogram SETUP_TIMING=$(SIGNOFF_OUT)/timing/func/SS || status=1; \
	$(MAKE) metal-gaps || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
