# FOUR-STATE SIMULATION
# Icarus keeps X and Z, so an unreset control register shows here and not in Verilator.
PYTHON       ?= python3
XPROP_BUILD  := build/xprop
XPROP_RTL    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_MODELS := models/ICGx1_ASAP7_75t_L.sv models/fakeregfile_128x64.v models/fakeram_256x64.v

.PHONY: xprop
xprop:
	mkdir -p $(XPROP_BUILD)
	iverilog -g2012 -o $(XPROP_BUILD)/xprop.vvp -s vireo_tr_xprop_tb tests/xprop/vireo_tr_xprop_tb.sv $(XPROP_MODELS) $(XPROP_RTL)
	vvp -n $(XPROP_BUILD)/xprop.vvp > $(XPROP_BUILD)/xprop.log
	cat $(XPROP_BUILD)/xprop.log
	grep -qx "XPROP PASS" $(XPROP_BUILD)/xprop.log
	! grep -q "XPROP FAIL" $(XPROP_BUILD)/xprop.log
