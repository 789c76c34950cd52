# BUMP PHASES
# Slices abut at a width that is no multiple of the bump pitch, so every x
# phase of the array meets some slice. The configurations are generated on
# the released database and committed. The analyses run two at a time, and
# every phase runs even when another fails.
PYTHON          ?= python3
BUMP_ODB        ?= build/flow/final.odb
BUMP_BASE       ?= signoff/vireo_tr.toml
BUMP_NAME       ?= vireo_tr
BUMP_REFERENCE  ?= signoff/vireo_tr.toml
BUMP_SHIFTS     := 00 05 10 15 20 25 30 35 40 45
BUMP_CONFIGS    ?= signoff/bump_phases
BUMP_IR_BUILD   ?= build/ir_phases
BUMP_IR_THREADS ?= 4
BUMP_IR_FLAGS   ?=
BUMP_IR_RUNS    := $(addprefix bump-phase-ir-x,$(BUMP_SHIFTS))

.PHONY: bump-phases bump-phases-ir bump-phases-eco1 bump-phases-eco1-ir $(BUMP_IR_RUNS)

bump-phases:
	mkdir -p $(BUMP_IR_BUILD)
	BUMP_ODB=$(BUMP_ODB) BUMP_BASE=$(BUMP_BASE) BUMP_NAME=$(BUMP_NAME) BUMP_OUT=$(BUMP_CONFIGS) \
	  BUMP_REFERENCE=$(BUMP_REFERENCE) openroad -exit -no_init -no_splash -threads 1 scripts/bump_phases.tcl \
	  > $(BUMP_IR_BUILD)/bump_phases.log 2>&1; status=$$?; cat $(BUMP_IR_BUILD)/bump_phases.log; test $$status -eq 0
	for config in $(BUMP_CONFIGS)/$(BUMP_NAME)_x*.toml; do signoff validate $$config || exit 1; done

bump-phases-ir:
	$(MAKE) -f scripts/bump_phases.mk -k -j 2 $(BUMP_IR_RUNS)

# The ir check solves at the typical corner, 0.7 V, so the map reads that supply.
$(BUMP_IR_RUNS): bump-phase-ir-x%:
	mkdir -p $(BUMP_IR_BUILD)
	status=0; \
	signoff run $(BUMP_CONFIGS)/$(BUMP_NAME)_x$*.toml --only power,ir -j $(BUMP_IR_THREADS) $(BUMP_IR_FLAGS) \
	  --out $(BUMP_IR_BUILD)/x$* \
	  > $(BUMP_IR_BUILD)/x$*.log 2>&1 || status=1; \
	tail -n 20 $(BUMP_IR_BUILD)/x$*.log; \
	$(PYTHON) scripts/ir_map.py --supply 0.7 --config $(BUMP_CONFIGS)/$(BUMP_NAME)_x$*.toml \
	  --png $(BUMP_IR_BUILD)/x$*/ir/drop_map.png $(BUMP_IR_BUILD)/x$* || status=1; \
	exit $$status

# ECO 1 DATABASE
# The grid strengthening moves and adds M9 straps, so the feed points of
# ECO 1's database differ from the release's, and there is no released set
# to compare with. Its configurations are generated from
# signoff/vireo_tr_eco1.toml after every ECO build. BUMP_IR_FLAGS="-D eco=DIR"
# runs them on a copy of the ECO's files in DIR while the ECO is built again.
BUMP_ECO1 := BUMP_ODB=build/eco1/final.odb BUMP_BASE=signoff/vireo_tr_eco1.toml BUMP_NAME=vireo_tr_eco1 \
  BUMP_REFERENCE=none BUMP_CONFIGS=signoff/bump_phases_eco1 BUMP_IR_BUILD=build/ir_phases/eco1

bump-phases-eco1:
	$(MAKE) -f scripts/bump_phases.mk bump-phases $(BUMP_ECO1)

bump-phases-eco1-ir:
	$(MAKE) -f scripts/bump_phases.mk -k -j 2 $(BUMP_IR_RUNS) $(BUMP_ECO1) BUMP_IR_THREADS=3
