# IR AT THE REQUIREMENTS' MACRO POWER
# Sign-off's ir check takes the macros at their Liberty power and can only
# add to it. This check solves each rail at every bump phase with OpenROAD,
# with the macros at the requirements' figures and every other instance at
# its power from a sign-off power run. IR_REQ_MACRO_MW= (empty) keeps the
# macros at their Liberty power too, and IR_REQ_OHMS replaces the layer
# resistances of the extraction rules (layer and ohms, in pairs).
PYTHON          ?= python3
IR_REQ_ODB      ?= build/flow/final.odb
IR_REQ_CONFIGS  ?= signoff/bump_phases
IR_REQ_POWER    ?= build/ir_phases/x00/power/instances.tsv
IR_REQ_BUILD    ?= build/ir_requirements/release
IR_REQ_MACRO_MW ?= fakeregfile_128x64 1.5 fakeram_256x64 0.6
IR_REQ_OHMS     ?=
IR_REQ_JOBS     ?= 4
IR_REQ_PHASES   := $(foreach config,$(basename $(notdir $(wildcard $(IR_REQ_CONFIGS)/*_x[0-9]*.toml))),\
  $(patsubst x%,%,$(lastword $(subst _, ,$(config)))))
IR_REQ_RESULTS  := $(foreach phase,$(IR_REQ_PHASES),$(IR_REQ_BUILD)/x$(phase)/VDD.result $(IR_REQ_BUILD)/x$(phase)/VSS.result)

.PHONY: ir-requirements ir-requirements-runs

ir-requirements:
	rm -rf $(IR_REQ_BUILD)
	mkdir -p $(IR_REQ_BUILD)
	status=0; \
	$(MAKE) -f scripts/ir_requirements.mk -k -j $(IR_REQ_JOBS) ir-requirements-runs || status=1; \
	$(PYTHON) scripts/ir_requirements_table.py --configs $(IR_REQ_CONFIGS) --macro-mw "$(IR_REQ_MACRO_MW)" \
	  --ohms "$(IR_REQ_OHMS)" $(IR_REQ_BUILD) \
	  > $(IR_REQ_BUILD)/table.txt || status=1; \
	cat $(IR_REQ_BUILD)/table.txt; exit $$status

ir-requirements-runs: $(IR_REQ_RESULTS)

# One session per rail and phase, each on one thread.
define IR_REQ_RULE
$(IR_REQ_BUILD)/x%/$(1).result: $(IR_REQ_ODB) $(IR_REQ_POWER) scripts/ir_requirements.tcl
	mkdir -p $$(@D)
	config="$$(wildcard $(IR_REQ_CONFIGS)/*_x$$*.toml)"; test $$$$(echo $$$$config | wc -w) -eq 1 || \
	  { echo "ir requirements: $(IR_REQ_CONFIGS) has no single configuration for +$$* um"; exit 1; }; \
	IR_ODB=$(IR_REQ_ODB) IR_CONFIG=$$$$config IR_POWER=$(IR_REQ_POWER) IR_NET=$(1) IR_OUT=$$(@D) \
	  IR_MACRO_MW="$(IR_REQ_MACRO_MW)" $(if $(IR_REQ_OHMS),IR_OHMS="$(IR_REQ_OHMS)") openroad -exit -no_init -no_splash -threads 1 scripts/ir_requirements.tcl \
	  > $$(@D)/$(1).log 2>&1 || { tail -n 5 $$(@D)/$(1).log; exit 1; }
	grep '^result:' $$(@D)/$(1).log
endef
$(eval $(call IR_REQ_RULE,VDD))
$(eval $(call IR_REQ_RULE,VSS))
