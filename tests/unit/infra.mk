INFRA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
INFRA_BUILD := $(INFRA_ROOT)/build/rtl_c
INFRA_PYTHON ?= /usr/bin/python3
INFRA_SEEDS ?= 1 2 3 4
INFRA_SMOKE_SEEDS ?= 1 2
INFRA_ORDERS ?= 2 3 4
INFRA_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

INFRA_RTL ?= rtl
INFRA_DESIGN_JSON ?= $(INFRA_ROOT)/design.json
INFRA_CROSSING_RTL := $(INFRA_RTL)/vtr_apb_regs.sv $(INFRA_RTL)/vtr_steer_sync.sv $(INFRA_RTL)/vtr_sync_cell.sv \
                      $(INFRA_RTL)/vtr_reset_sync.sv $(INFRA_RTL)/vtr_clock_gate.sv
INFRA_DESIGN_RTL = $(shell $(INFRA_PYTHON) -c 'import json; print(" ".join(json.load(open("$(INFRA_DESIGN_JSON)"))["files"]))')
INFRA_MODELS := models/ICGx1_ASAP7_75t_L.sv models/fakeregfile_128x64.v models/fakeram_256x64.v
INFRA_VERILATOR := verilator --binary --timing -j 2 --x-initial unique --x-assign unique -Wno-fatal

.PHONY: infra infra-crossings infra-smoke infra-lint

infra: infra-crossings infra-smoke

# CROSSING TESTBENCH
# Each seed gives other clock phases and another random start state. The
# second build takes every synchronizer change one edge late at random, so
# that no order between two synchronized levels is taken for granted.
INFRA_CROSSING_BUILDS := rtl late

infra-crossings:
	@mkdir -p $(INFRA_BUILD)/crossings
	@cd $(INFRA_ROOT) && for variant in $(INFRA_CROSSING_BUILDS); do \
	  if [ $$variant = late ]; then sync=tests/unit/vtr_sync_cell_late.sv; else sync=$(INFRA_RTL)/vtr_sync_cell.sv; fi; \
	  $(INFRA_VERILATOR) --top-module vtr_apb_regs_tb -Mdir $(INFRA_BUILD)/crossings/obj_$$variant -o vtr_apb_regs_tb \
	    tests/unit/vtr_apb_regs_tb.sv $(filter-out $(INFRA_RTL)/vtr_sync_cell.sv,$(INFRA_CROSSING_RTL)) $$sync models/ICGx1_ASAP7_75t_L.sv \
	    > $(INFRA_BUILD)/crossings/build_$$variant.log 2>&1 || { tail -n 30 $(INFRA_BUILD)/crossings/build_$$variant.log; exit 1; }; \
	done
	@cd $(INFRA_ROOT) && for variant in $(INFRA_CROSSING_BUILDS); do for seed in $(INFRA_SEEDS); do \
	  log=$(INFRA_BUILD)/crossings/$${variant}_seed$$seed.log; \
	  $(INFRA_BUILD)/crossings/obj_$$variant/vtr_apb_regs_tb +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(ERROR|FAIL)' $$log | head -n 20; \
	  echo "$$variant synchronizers, seed $$seed: $$(grep -E '^[0-9]+ passed, [0-9]+ failed' $$log || echo 'no result')"; \
	  grep -qE '^[0-9]+ passed, 0 failed' $$log && [ $$status -eq 0 ] || exit 1; \
	done; done

# TOP-LEVEL SMOKE TEST
# The model writes the configuration, stimulus and expected outputs, and
# the testbench compares the RTL with them in every cycle, at every order.
infra-smoke:
	@cd $(INFRA_ROOT) && for order in $(INFRA_ORDERS); do \
	  folder=$(INFRA_BUILD)/smoke/order$$order; \
	  mkdir -p $$folder; \
	  $(INFRA_PYTHON) tests/unit/vireo_tr_smoke.py $$folder $$order || exit 1; \
	  $(INFRA_VERILATOR) --top-module vireo_tr_smoke_tb -GFARROW_ORDER=$$order \
	    -Mdir $$folder/obj -o vireo_tr_smoke_tb tests/unit/vireo_tr_smoke_tb.sv $(INFRA_DESIGN_RTL) $(INFRA_MODELS) \
	    > $$folder/build.log 2>&1 || { tail -n 30 $$folder/build.log; exit 1; }; \
	  for seed in $(INFRA_SMOKE_SEEDS); do \
	    $$folder/obj/vireo_tr_smoke_tb +verilator+seed+$$seed +verilator+rand+reset+2 +vectors=$$folder \
	      > $$folder/seed$$seed.log 2>&1; \
	    status=$$?; \
	    grep -E '^ERROR' $$folder/seed$$seed.log | head -n 10; \
	    echo "order $$order, seed $$seed: $$(grep -E '^smoke:' $$folder/seed$$seed.log || echo 'no result')"; \
	    grep -q '^SMOKE PASS' $$folder/seed$$seed.log && [ $$status -eq 0 ] || exit 1; \
	  done; \
	done

# LINT
# Verilator at every interpolator order, then the Yosys front end with the
# kit's cells and macros read as black boxes. Every warning fails the target.
infra-lint:
	@mkdir -p $(INFRA_BUILD)/lint
	@cd $(INFRA_ROOT) && failed=0; \
	missing="$(filter-out $(INFRA_DESIGN_RTL),$(wildcard $(INFRA_RTL)/*.sv))"; \
	if [ -n "$$missing" ]; then echo "design.json does not list: $$missing"; failed=1; fi; \
	for order in $(INFRA_ORDERS); do \
	  verilator --lint-only -Wall --top-module vireo_tr -GFARROW_ORDER=$$order \
	    tests/unit/infra_lint.vlt $(INFRA_DESIGN_RTL) $(INFRA_MODELS) > $(INFRA_BUILD)/lint/verilator$$order.log 2>&1 \
	    || failed=1; \
	  echo "verilator, FARROW_ORDER $$order: $$(grep -c '^%Warning' $(INFRA_BUILD)/lint/verilator$$order.log) warnings"; \
	  grep -E '^%(Warning|Error)' $(INFRA_BUILD)/lint/verilator$$order.log; \
	done; \
	TMPDIR=/tmp yosys -q -l $(INFRA_BUILD)/lint/yosys.log \
	  -p 'read_liberty -lib $(INFRA_LIBERTY); read_verilog -lib $(filter models/fake%,$(INFRA_MODELS)); read_slang $(INFRA_DESIGN_RTL) --top vireo_tr; hierarchy -check -top vireo_tr' \
	  > /dev/null 2>&1 && echo "yosys: hierarchy complete" || { echo "yosys: failed, see $(INFRA_BUILD)/lint/yosys.log"; failed=1; }; \
	exit $$failed
