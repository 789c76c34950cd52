# HAND-OFF
# make handoff gathers the views of build/flow, the integration notes and
# their generated tables into build/handoff. The tables in doc/ are committed
# and name the run that made them. handoff writes them again from the current
# database and clock reports and stops if the committed ones differ, so the
# notes never go out with another run's pins or arrivals. handoff-tables
# rewrites the committed tables after a new run.
VIREO_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD  ?= $(VIREO_ROOT)/build/flow
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
HANDOFF_DIR ?= $(VIREO_ROOT)/build/handoff
include $(VIREO_ROOT)/scripts/handoff_run.mk

# VIEWS OF THE HAND-OFF RUN
# The views, tables and hand-off folder follow the database named in
# handoff_run.mk. The flow's stage command fixes its folder when it is read,
# so the views get their own.
handoff handoff-tables views: FLOW_BUILD = $(abspath $(HANDOFF_BUILD))
views: VIEW_SPEF_DIR = $(abspath $(HANDOFF_SPEF))
views: FLOW_STAGE = cd $(FLOW_BUILD) && mkdir -p logs reports && openroad -exit -no_init -no_splash -threads $(NUM_CORES)

VIEW_DIR     = $(FLOW_BUILD)/views
HANDOFF_CLOCK_CASES := func_slow func_fast shift_slow shift_fast
VIEW_FILES   = vireo_tr.lef vireo_tr.v vireo_tr_SS.spef vireo_tr_FF.spef vireo_tr_func.sdc vireo_tr_shift.sdc \
               $(foreach mode,func shift,$(foreach corner,SS FF,vireo_tr_$(mode)_$(corner).lib))

PIN_ORDER     = PIN_ORDER_DB=$(FLOW_BUILD)/final.odb PIN_ORDER_RUN=$(HANDOFF_RUN) \
                openroad -exit -no_init -no_splash -threads 1 $(VIREO_ROOT)/scripts/pin_order.tcl
SKEW_ARRIVALS = $(PYTHON) $(VIREO_ROOT)/scripts/skew_arrivals.py --reports $(FLOW_BUILD)/reports \
                --schedule $(VIREO_ROOT)/flow/skew_schedule.csv --run $(HANDOFF_RUN)

# The netlist links against the kit's SS cells and the two macros.
ASAP7_NLDM      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_CELL_LIBS  = $(foreach vt,LVT RVT SLVT,$(wildcard \
                    $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib* \
                    $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib* \
                    $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib* \
                    $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib* \
                    $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib*)) \
                  $(ASAP7_NLDM)/fakeregfile_128x64.lib $(ASAP7_NLDM)/fakeram_256x64.lib
CHECK_VIEWS     = $(PYTHON) $(VIREO_ROOT)/scripts/check_views.py $(foreach lib,$(VIEW_CELL_LIBS),--cell-liberty $(lib))

.PHONY: handoff handoff-tables views-check views-check-test

# TABLES
handoff-tables:
	PIN_ORDER_CSV=$(VIREO_ROOT)/doc/pin_order.csv $(PIN_ORDER)
	$(SKEW_ARRIVALS) --out $(VIREO_ROOT)/doc/skew_arrivals.rst

# VIEWS CHECK
# The LEF against the committed pin order and the flow's pin table, every
# Liberty view against the ports, and each mode's SDC read on the netlist
# with check_setup clean. The timer stops a clock gate's arc once SE is a
# constant 1, so the shift session holds SE at 0 at the gates before
# check_setup, as the clock report and the shift models do.
views-check:
	$(CHECK_VIEWS) --top vireo_tr --pin-order $(VIREO_ROOT)/doc/pin_order.csv --flow-pins $(VIREO_ROOT)/flow/pins.csv \
	  --lef $(VIEW_DIR)/vireo_tr.lef --netlist $(VIEW_DIR)/vireo_tr.v \
	  $(foreach mode,func shift,$(foreach corner,SS FF,--liberty $(mode)=$(VIEW_DIR)/vireo_tr_$(mode)_$(corner).lib)) \
	  $(foreach mode,func shift,--sdc $(mode)=$(VIEW_DIR)/vireo_tr_$(mode).sdc) --gate-enables 'shift=*/u_icg/SE' \
	  --signoff-config $(VIREO_ROOT)/signoff/vireo_tr.toml

# The hand-written case in tests/views/good passes. The one in
# tests/views/bad must fail on each of its faults: a moved pin, an extra pin,
# a port without arcs, a port name that matches nothing and a swapped order.
# A view that is missing must fail as well.
VIEWS_TEST      = $(VIREO_ROOT)/build/handoff_test
VIEWS_CASE      = $(VIREO_ROOT)/tests/views
VIEWS_CASE_ARGS = --top views_case --pin-order $(VIEWS_CASE)/good/pin_order.csv --netlist $(VIEWS_CASE)/good/views_case.v

views-check-test:
	rm -rf $(VIEWS_TEST)
	mkdir -p $(VIEWS_TEST)
	$(CHECK_VIEWS) $(VIEWS_CASE_ARGS) --flow-pins $(VIEWS_CASE)/good/pins.csv --lef $(VIEWS_CASE)/good/views_case.lef \
	  --liberty func=$(VIEWS_CASE)/good/views_case_func_SS.lib --sdc func=$(VIEWS_CASE)/good/views_case_func.sdc \
	  > $(VIEWS_TEST)/good.log; status=$$?; cat $(VIEWS_TEST)/good.log; test $$status -eq 0
	grep -qx "VIEWS CHECK PASS" $(VIEWS_TEST)/good.log
	! $(CHECK_VIEWS) $(VIEWS_CASE_ARGS) --flow-pins $(VIEWS_CASE)/bad/pins.csv --lef $(VIEWS_CASE)/bad/views_case.lef \
	  --liberty func=$(VIEWS_CASE)/bad/views_case_func_SS.lib --sdc func=$(VIEWS_CASE)/bad/views_case_func.sdc \
	  > $(VIEWS_TEST)/bad.log
	cat $(VIEWS_TEST)/bad.log
	grep -q "^FAIL lef: data_out: x 3.5000 against 3.0000 um$$" $(VIEWS_TEST)/bad.log
	grep -q "^FAIL lef: LEF pin spare_in is not in the pin table$$" $(VIEWS_TEST)/bad.log
	grep -q "^FAIL liberty func: data_in has no timing group in " $(VIEWS_TEST)/bad.log
	grep -q "^FAIL sdc func: Warning.*data_inn" $(VIEWS_TEST)/bad.log
	grep -q "^FAIL order: south edge differs from the flow's pin table at position 0 (data_in against data_out)$$" $(VIEWS_TEST)/bad.log
	grep -qx "VIEWS CHECK FAIL" $(VIEWS_TEST)/bad.log
	! $(CHECK_VIEWS) $(VIEWS_CASE_ARGS) --lef $(VIEWS_CASE)/missing.lef \
	  --liberty func=$(VIEWS_CASE)/good/views_case_func_SS.lib --sdc func=$(VIEWS_CASE)/good/views_case_func.sdc \
	  > $(VIEWS_TEST)/missing.log
	grep -q "^FAIL missing: .*missing.lef$$" $(VIEWS_TEST)/missing.log
	@echo "views-check-test: the good case passes, the bad case fails on each of its faults and a missing view fails"

# HAND-OFF FOLDER
handoff: views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for case in $(HANDOFF_CLOCK_CASES); do \
	  test -f $(FLOW_BUILD)/reports/clock_report_$$case.rpt || \
	    { echo "no clock report $$case: run make clock-report with sign-off's parasitics"; exit 1; }; \
	done
	PIN_ORDER_CSV=$(HANDOFF_DIR)/pin_order.csv $(PIN_ORDER)
	$(SKEW_ARRIVALS) --out $(HANDOFF_DIR)/skew_arrivals.rst
	cmp $(HANDOFF_DIR)/pin_order.csv $(VIREO_ROOT)/doc/pin_order.csv || \
	  { echo "doc/pin_order.csv is not that of $(FLOW_BUILD)/final.odb: run make handoff-tables"; exit 1; }
	cmp $(HANDOFF_DIR)/skew_arrivals.rst $(VIREO_ROOT)/doc/skew_arrivals.rst || \
	  { echo "doc/skew_arrivals.rst is not that of $(FLOW_BUILD)/reports: run make handoff-tables"; exit 1; }
	$(MAKE) -f $(VIREO_ROOT)/scripts/handoff.mk views-check FLOW_BUILD=$(FLOW_BUILD)
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/vireo_tr.gds
	cp $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) $(HANDOFF_DIR)/
	cp $(VIREO_ROOT)/doc/integration.rst $(VIREO_ROOT)/doc/interface.rst $(HANDOFF_DIR)/
	cp $(foreach case,$(HANDOFF_CLOCK_CASES),$(FLOW_BUILD)/reports/clock_report_$(case).rpt) $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
