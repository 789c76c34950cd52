# BUMP PHASES
# Slices abut at a width that is no multiple of the bump pitch, so every x
# phase of the array meets some slice. The configurations are generated on
# the released database and committed. The analyses run two at a time at
# four threads each, and every phase runs even when another fails.
PYTHON        ?= python3
BUMP_ODB      ?= build/flow/final.odb
BUMP_SHIFTS   := 00 05 10 15 20 25 30 35 40 45
BUMP_CONFIGS  := signoff/bump_phases
BUMP_IR_BUILD := build/ir_phases
BUMP_IR_RUNS  := $(addprefix bump-phase-ir-x,$(BUMP_SHIFTS))

.PHONY: bump-phases bump-phases-ir $(BUMP_IR_RUNS)

bump-phases:
	mkdir -p $(BUMP_IR_BUILD)
	BUMP_ODB=$(BUMP_ODB) openroad -exit -no_init -no_splash -threads 1 scripts/bump_phases.tcl \
	  > $(BUMP_IR_BUILD)/bump_phases.log 2>&1; status=$$?; cat $(BUMP_IR_BUILD)/bump_phases.log; test $$status -eq 0
	for config in $(BUMP_CONFIGS)/vireo_tr_x*.toml; do signoff validate $$config || exit 1; done

bump-phases-ir:
	$(MAKE) -f scripts/bump_phases.mk -k -j 2 $(BUMP_IR_RUNS)

# The ir check solves at the typical corner, 0.7 V, so the map reads that supply.
$(BUMP_IR_RUNS): bump-phase-ir-x%:
	mkdir -p $(BUMP_IR_BUILD)
	status=0; \
	signoff run $(BUMP_CONFIGS)/vireo_tr_x$*.toml --only power,ir -j 4 --out $(BUMP_IR_BUILD)/x$* \
	  > $(BUMP_IR_BUILD)/x$*.log 2>&1 || status=1; \
	tail -n 20 $(BUMP_IR_BUILD)/x$*.log; \
	$(PYTHON) scripts/ir_map.py --supply 0.7 --config $(BUMP_CONFIGS)/vireo_tr_x$*.toml \
	  --png $(BUMP_IR_BUILD)/x$*/ir/drop_map.png $(BUMP_IR_BUILD)/x$* || status=1; \
	exit $$status
