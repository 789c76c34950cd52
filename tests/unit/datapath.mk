DATAPATH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
DATAPATH_BUILD ?= $(DATAPATH_ROOT)/build/rtl_a/unit
DATAPATH_CLOCK_GATE ?= $(DATAPATH_ROOT)/rtl/vtr_clock_gate.sv $(DATAPATH_ROOT)/models/ICGx1_ASAP7_75t_L.sv
DATAPATH_PYTHON ?= python3
DATAPATH_VERILATOR ?= verilator --binary --timing -j 2 --x-initial unique --x-assign unique -Wno-fatal
DATAPATH_GENERATOR := $(DATAPATH_ROOT)/tests/unit/datapath_vectors.py
DATAPATH_MODEL := $(DATAPATH_ROOT)/model/vtr/datapath.py
DATAPATH_RTL := $(DATAPATH_ROOT)/rtl
DATAPATH_ORDERS := 2 3 4

.PHONY: datapath fakeregfile_128x64 vtr_input_stage vtr_delay_line vtr_farrow vtr_farrow_cells

datapath: fakeregfile_128x64 vtr_input_stage vtr_delay_line vtr_farrow

vtr_farrow: $(addprefix vtr_farrow_order_,$(DATAPATH_ORDERS))

# UNIT TESTS
# $(1) test name, $(2) testbench top, $(3) sources, $(4) generator arguments,
# $(5) Verilator options. The model writes the vectors. The first run starts
# from zeros, as the model does, and compares every output in every cycle. The
# second starts from random state and compares control outputs and valid data.
define datapath_test
$(DATAPATH_BUILD)/$(1)/vectors.txt: $(DATAPATH_GENERATOR) $(DATAPATH_MODEL)
	@mkdir -p $$(@D)
	$(DATAPATH_PYTHON) $(DATAPATH_GENERATOR) $(4) $$@

$(DATAPATH_BUILD)/$(1)/$(2): $(3) $(DATAPATH_ROOT)/tests/unit/$(2).sv
	@mkdir -p $$(@D)
	$(DATAPATH_VERILATOR) $(5) --top-module $(2) -Mdir $(DATAPATH_BUILD)/$(1)/obj -o ../$(2) \
	  $(3) $(DATAPATH_ROOT)/tests/unit/$(2).sv > $(DATAPATH_BUILD)/$(1)/build.log 2>&1 \
	  || { cat $(DATAPATH_BUILD)/$(1)/build.log; exit 1; }

.PHONY: $(1)
$(1): $(DATAPATH_BUILD)/$(1)/$(2) $(DATAPATH_BUILD)/$(1)/vectors.txt
	$(DATAPATH_BUILD)/$(1)/$(2) +vectors=$(DATAPATH_BUILD)/$(1)/vectors.txt +verilator+rand+reset+0
	$(DATAPATH_BUILD)/$(1)/$(2) +vectors=$(DATAPATH_BUILD)/$(1)/vectors.txt +verilator+rand+reset+2 \
	  +verilator+seed+7 +random_start
endef

$(eval $(call datapath_test,fakeregfile_128x64,fakeregfile_128x64_tb,\
  $(DATAPATH_ROOT)/models/fakeregfile_128x64.v,\
  fakeregfile_128x64 --cycles 4000 --seed 11,))

$(eval $(call datapath_test,vtr_input_stage,vtr_input_stage_tb,\
  $(DATAPATH_RTL)/vtr_input_stage.sv,\
  vtr_input_stage --cycles 5000 --seed 12,))

$(eval $(call datapath_test,vtr_delay_line,vtr_delay_line_tb,\
  $(DATAPATH_CLOCK_GATE) $(DATAPATH_RTL)/vtr_ram_1r1w_128x64.sv $(DATAPATH_ROOT)/models/fakeregfile_128x64.v \
  $(DATAPATH_RTL)/vtr_delay_line.sv,\
  vtr_delay_line --cycles 12000 --seed 13,))

$(foreach order,$(DATAPATH_ORDERS),$(eval $(call datapath_test,vtr_farrow_order_$(order),vtr_farrow_tb,\
  $(DATAPATH_CLOCK_GATE) $(DATAPATH_RTL)/vtr_farrow_horner.sv $(DATAPATH_RTL)/vtr_farrow.sv,\
  vtr_farrow --order $(order) --cycles 4000 --seed 2$(order),-GFARROW_ORDER=$(order))))

# A missing clock gate or cell model fails here rather than letting a unit
# build without it.
$(DATAPATH_CLOCK_GATE):
	@echo "FAIL: $@ does not exist"
	@exit 1

# FARROW CELL COUNT
# Synthesis of vtr_farrow alone at each order, kept hierarchical and mapped by
# the flow's speed script onto the ASAP7 LVT cells at SS, as the flow does it.
# Each clock gate is its kit ICG cell, read as a black box.
DATAPATH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
DATAPATH_LIBS := $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,\
  $(DATAPATH_LIB_DIR)/asap7sc7p5t_$(group))
DATAPATH_DFF_LIB := $(DATAPATH_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
DATAPATH_DONT_USE := -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
DATAPATH_CELLS := $(foreach order,$(DATAPATH_ORDERS),$(DATAPATH_BUILD)/cells/vtr_farrow_order_$(order).stat \
  $(DATAPATH_BUILD)/cells/vtr_farrow_order_$(order)_booth.stat)

vtr_farrow_cells: $(DATAPATH_CELLS)
	@for stat in $^; do \
	  printf '%-28s %8s cells %6s flops\n' $$(basename $$stat .stat) \
	    $$(awk '/ cells$$/ {n = $$1} END {print n}' $$stat) \
	    $$(awk '/=== design hierarchy ===/ {h = 1} h && /DFF/ {n += $$1} END {print n}' $$stat); \
	done

$(DATAPATH_BUILD)/cells/abc.constr:
	@mkdir -p $(@D)
	printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > $@

# $(1) file suffix, $(2) synth options
define datapath_cells
$(DATAPATH_BUILD)/cells/vtr_farrow_order_%$(1).stat: $(DATAPATH_RTL)/vtr_farrow.sv $(DATAPATH_RTL)/vtr_farrow_horner.sv \
  $(DATAPATH_BUILD)/cells/abc.constr
	TMPDIR=/tmp yosys -l $$(@:.stat=.log) -q -p "read_liberty -lib $(DATAPATH_DFF_LIB); \
	  read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
	    -G FARROW_ORDER=$$* --top vtr_farrow $(DATAPATH_ROOT)/rtl/vtr_clock_gate.sv \
	  $(DATAPATH_RTL)/vtr_farrow_horner.sv $(DATAPATH_RTL)/vtr_farrow.sv; \
	  synth -top vtr_farrow $(2) -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v; \
	  dfflibmap -liberty $(DATAPATH_DFF_LIB) $(DATAPATH_DONT_USE); \
	  abc -script $(FLOW_HOME)/scripts/abc_speed.script -constr $(DATAPATH_BUILD)/cells/abc.constr -D 909 \
	    $(foreach lib,$(DATAPATH_LIBS),-liberty $(lib)) $(DATAPATH_DONT_USE); \
	  opt_clean -purge; write_verilog -noattr $$(@:.stat=.v); tee -o $$@ stat -top vtr_farrow"
endef

$(eval $(call datapath_cells,,))
$(eval $(call datapath_cells,_booth,-booth))
