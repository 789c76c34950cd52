# FOLDERS
ECO1_RELEASED := build/eco1_tb/released
ECO1_RELEASED_CONFIG := build/eco1_tb/vireo_tr_released.toml
ECO1_RELEASED_OUT := build/signoff/eco1_bench_released
ECO1_UNIT     := build/eco1_tb/unit
ECO1_XPROP    := build/eco1_tb/xprop

.PHONY: eco-bench-released eco-unit eco-xprop

# RELEASED RTL WITH THE ECO BENCH
# Sign-off must fail there in the runs and phases of ECO1_RELEASED_FAILS
# alone (a bare run name for a whole run), so the target ignores its status
# and checks the run logs instead. The runs that release 1.0 has read its
# cases from tests/cases, because tests/cases_1_1 comes from release 1.1's
# model.
ECO1_RELEASED_FAILS := steer_resets reset_dsp/short_reset reset_dsp/drift lock/pullin \
  feedforward/ff_start_5mhz feedforward/ff_start_3mhz feedforward/ff_start_gaps \
  feedforward/ff_jump_282 feedforward/ff_jump_262 feedforward/ff_jump_460

eco-bench-released:
	rm -rf $(ECO1_RELEASED)
	mkdir -p $(ECO1_RELEASED)
	cp -r rtl tb design.json $(ECO1_RELEASED)/
	for patch in $(wildcard $(ECO1_TB_PATCHES)); do patch -s -p1 -d $(ECO1_RELEASED) < $$patch || exit 1; done
	$(PYTHON) eco/patch_design.py $(ECO1_RELEASED)/design.json $(ECO1_RELEASED)
	$(PYTHON) -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["defines"] = {"VTR_RELEASE_1_0_CASES": 1}; design["bench"]["data"].append("tests/cases"); \
	  json.dump(design, open(path, "w"), indent=2)' $(ECO1_RELEASED)/design.json
	sed 's|^design = .*|design = "$(ECO1_RELEASED)/design.json"|' signoff/vireo_tr_eco1.toml > $(ECO1_RELEASED_CONFIG)
	-signoff run $(ECO1_RELEASED_CONFIG) -j 2 --only lock,design,bench --out $(ECO1_RELEASED_OUT)
	@logs=$(ECO1_RELEASED_OUT)/bench; status=0; \
	for expected in $(ECO1_RELEASED_FAILS); do \
	  run=$${expected%%/*}; log=$$logs/run.test=$$run.log; \
	  test -f $$log || { echo "eco-bench-released: test=$$run did not run"; exit 1; }; \
	  case $$expected in */*) pattern="BENCH FAIL [$$expected]";; *) pattern="BENCH FAIL";; esac; \
	  grep -m 1 -F "$$pattern" $$log || { echo "eco-bench-released: $$expected passed on the released RTL"; status=1; }; \
	done; \
	for log in $$logs/run.test=*.log; do \
	  run=$${log##*/run.test=}; run=$${run%.log}; \
	  phases=$$(for expected in $(ECO1_RELEASED_FAILS); do \
	    case $$expected in $$run) echo "*";; $$run/*) echo "$${expected#*/}";; esac; done); \
	  if [ -z "$$phases" ]; then \
	    tail -n 20 $$log | grep -qx "BENCH PASS" || { echo "eco-bench-released: $$log did not pass"; status=1; }; \
	  elif [ "$$phases" != "*" ]; then \
	    others=$$(grep -o "BENCH FAIL \[$$run/[^]]*\]" $$log | sed 's|.*/||; s|]$$||' | sort -u | grep -vxF "$$phases"); \
	    [ -z "$$others" ] || { echo "eco-bench-released: test=$$run also fails in" $$others; status=1; }; \
	  fi; \
	done; \
	test $$status -eq 0 || exit 1; \
	echo "eco-bench-released: $(ECO1_RELEASED_FAILS) fail on the released RTL, every other run and phase passes"

# STEERING SYNCHRONIZER
# Two builds per source: the synchronizers as they are, and the stand-in
# that resolves a change one edge late at random, which may add one ref edge
# to the delivery bound. ECO1_UNIT_RTL=rtl runs the released module, which
# must fail.
ECO1_UNIT_RTL   ?= $(ECO1_SRC)/rtl
ECO1_UNIT_SEEDS ?= 1 2 3 4
ECO1_UNIT_FLAGS := $(if $(filter rtl,$(ECO1_UNIT_RTL)),+define+STEER_RELEASED)
ECO1_UNIT_DEPS  := $(if $(filter $(ECO1_SRC)/rtl,$(ECO1_UNIT_RTL)),$(ECO1_SRC)/design.json)

eco-unit: $(ECO1_UNIT_DEPS)
	@mkdir -p $(ECO1_UNIT)
	@for variant in sync late; do \
	  if [ $$variant = late ]; then sync="tests/unit/vtr_sync_cell_late.sv +define+SYNC_LATE"; else sync=$(ECO1_UNIT_RTL)/vtr_sync_cell.sv; fi; \
	  verilator --binary --timing -j 2 --x-initial unique --x-assign unique -Wno-fatal $(ECO1_UNIT_FLAGS) \
	    --top-module vtr_steer_sync_tb -Mdir $(ECO1_UNIT)/obj_$$variant -o vtr_steer_sync_tb \
	    eco/tests/vtr_steer_sync_tb.sv $(ECO1_UNIT_RTL)/vtr_steer_sync.sv $$sync \
	    > $(ECO1_UNIT)/build_$$variant.log 2>&1 || { tail -n 30 $(ECO1_UNIT)/build_$$variant.log; exit 1; }; \
	done
	@failed=0; for variant in sync late; do for seed in $(ECO1_UNIT_SEEDS); do \
	  log=$(ECO1_UNIT)/$${variant}_seed$$seed.log; \
	  $(ECO1_UNIT)/obj_$$variant/vtr_steer_sync_tb +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  status=$$?; \
	  grep -m 3 '^ERROR' $$log; \
	  echo "$(ECO1_UNIT_RTL), $$variant synchronizers, seed $$seed: $$(grep -E '^[0-9]+ passed, [0-9]+ failed' $$log || echo 'no result')"; \
	  grep -qE '^[0-9]+ passed, 0 failed' $$log && [ $$status -eq 0 ] || failed=1; \
	done; done; exit $$failed

# FOUR-STATE RUN ON THE PATCHED COPY
eco-xprop: $(ECO1_SRC)/design.json
	mkdir -p $(ECO1_XPROP)
	iverilog -g2012 -o $(ECO1_XPROP)/xprop.vvp -s vireo_tr_xprop_tb tests/xprop/vireo_tr_xprop_tb.sv $(XPROP_MODELS) \
	  $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')
	vvp -n $(ECO1_XPROP)/xprop.vvp > $(ECO1_XPROP)/xprop.log
	cat $(ECO1_XPROP)/xprop.log
	grep -qx "XPROP PASS" $(ECO1_XPROP)/xprop.log
	! grep -q "XPROP FAIL" $(ECO1_XPROP)/xprop.log
