CONTROL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CONTROL_ROOT := $(abspath $(CONTROL_DIR)/../..)
CONTROL_BUILD ?= $(CONTROL_ROOT)/build/rtl_b2
CONTROL_RTL ?= $(CONTROL_ROOT)/rtl
CONTROL_THREADS ?= 2
PYTHON ?= /usr/bin/python3
VERILATOR ?= verilator

CONTROL_VECTORS := $(PYTHON) $(CONTROL_DIR)/control_vectors.py
CONTROL_GATE := $(CONTROL_RTL)/vtr_clock_gate.sv $(CONTROL_ROOT)/models/ICGx1_ASAP7_75t_L.sv
CONTROL_VERILATE := $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique -j $(CONTROL_THREADS)
CONTROL_RUN := +verilator+rand+reset+2 +verilator+seed+7

.PHONY: control vtr_timing_detector vtr_loop_filter vtr_jitter_estimator

control: vtr_timing_detector vtr_loop_filter vtr_jitter_estimator

# DETECTOR
# Each build is WIDTH:RECORD_OUTPUT:ERROR_OUTPUT, the two of the top and a full one.
CONTROL_DETECTORS := 8:1:0 10:0:1 10:1:1

vtr_timing_detector:
	for build in $(CONTROL_DETECTORS); do \
	  set -- $$(echo $$build | tr : ' '); \
	  name=detector_$$1_$$2$$3; \
	  $(CONTROL_VECTORS) vtr_timing_detector $(CONTROL_BUILD)/$$name.hex --width $$1 \
	    --record-output $$2 --error-output $$3 || exit 1; \
	  $(CONTROL_VERILATE) --top-module vtr_timing_detector_tb -GWIDTH=$$1 \
	    -GRECORD_OUTPUT=$$2 -GERROR_OUTPUT=$$3 -Mdir $(CONTROL_BUILD)/$$name $(CONTROL_GATE) \
	    $(CONTROL_RTL)/vtr_timing_detector.sv $(CONTROL_DIR)/vtr_timing_detector_tb.sv || exit 1; \
	  $(CONTROL_BUILD)/$$name/Vvtr_timing_detector_tb $(CONTROL_RUN) \
	    +vectors=$(CONTROL_BUILD)/$$name.hex || exit 1; \
	done

# LOOP FILTER
vtr_loop_filter:
	$(CONTROL_VECTORS) vtr_loop_filter $(CONTROL_BUILD)/loop_filter.hex --cycles 100000
	$(CONTROL_VERILATE) --top-module vtr_loop_filter_tb -Mdir $(CONTROL_BUILD)/loop_filter \
	  $(CONTROL_GATE) $(CONTROL_RTL)/vtr_loop_filter.sv $(CONTROL_DIR)/vtr_loop_filter_tb.sv
	$(CONTROL_BUILD)/loop_filter/Vvtr_loop_filter_tb $(CONTROL_RUN) +vectors=$(CONTROL_BUILD)/loop_filter.hex

# JITTER ESTIMATOR
CONTROL_ESTIMATOR_RTL := $(CONTROL_GATE) $(CONTROL_ROOT)/models/fakeram_256x64.v \
	$(CONTROL_RTL)/vtr_ram_sp_256x64.sv $(CONTROL_RTL)/vtr_tone_table.sv \
	$(CONTROL_RTL)/vtr_cordic.sv $(CONTROL_RTL)/vtr_jitter_estimator.sv

# Seed 2 adds start vectors whose x is negative, so the turn of the mean
# into the right half plane is compared too.
vtr_jitter_estimator:
	$(CONTROL_VECTORS) vtr_jitter_estimator $(CONTROL_BUILD)/estimator.hex --cycles 60000
	$(CONTROL_VECTORS) vtr_jitter_estimator $(CONTROL_BUILD)/estimator_2.hex --cycles 60000 --seed 2
	$(CONTROL_VERILATE) --top-module vtr_jitter_estimator_tb -Mdir $(CONTROL_BUILD)/estimator \
	  $(CONTROL_ESTIMATOR_RTL) $(CONTROL_DIR)/vtr_jitter_estimator_tb.sv
	$(CONTROL_BUILD)/estimator/Vvtr_jitter_estimator_tb $(CONTROL_RUN) +vectors=$(CONTROL_BUILD)/estimator.hex
	$(CONTROL_BUILD)/estimator/Vvtr_jitter_estimator_tb $(CONTROL_RUN) +vectors=$(CONTROL_BUILD)/estimator_2.hex

# FOUR-STATE RUNS
# Icarus keeps X, so these runs also show that no output is unknown after reset.
IVERILOG ?= iverilog
VVP ?= vvp

.PHONY: control_four_state

control_four_state: control
	for build in $(CONTROL_DETECTORS); do \
	  set -- $$(echo $$build | tr : ' '); \
	  name=detector_$$1_$$2$$3; \
	  $(IVERILOG) -g2012 -P vtr_timing_detector_tb.WIDTH=$$1 -P vtr_timing_detector_tb.RECORD_OUTPUT=$$2 \
	    -P vtr_timing_detector_tb.ERROR_OUTPUT=$$3 -o $(CONTROL_BUILD)/$$name.vvp $(CONTROL_GATE) \
	    $(CONTROL_RTL)/vtr_timing_detector.sv $(CONTROL_DIR)/vtr_timing_detector_tb.sv || exit 1; \
	  $(VVP) -n $(CONTROL_BUILD)/$$name.vvp +vectors=$(CONTROL_BUILD)/$$name.hex || exit 1; \
	done
	$(IVERILOG) -g2012 -o $(CONTROL_BUILD)/loop_filter.vvp $(CONTROL_GATE) \
	  $(CONTROL_RTL)/vtr_loop_filter.sv $(CONTROL_DIR)/vtr_loop_filter_tb.sv
	$(VVP) -n $(CONTROL_BUILD)/loop_filter.vvp +vectors=$(CONTROL_BUILD)/loop_filter.hex
	$(IVERILOG) -g2012 -o $(CONTROL_BUILD)/estimator.vvp $(CONTROL_ESTIMATOR_RTL) \
	  $(CONTROL_DIR)/vtr_jitter_estimator_tb.sv
	$(VVP) -n $(CONTROL_BUILD)/estimator.vvp +vectors=$(CONTROL_BUILD)/estimator.hex
