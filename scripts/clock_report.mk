# CLOCK REPORT AND CELL MIX
# The clock report runs one OpenROAD session for each mode and corner, side
# by side on one thread each, and ends with one verdict over the four tables.
# SPEF_DIR names a folder that holds SS.spef and FF.spef, such as sign-off's
# parasitics folder. Without it the sessions estimate parasitics from
# placement.
VIREO_ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD      ?= $(VIREO_ROOT)/build/flow
ODB             ?= build/flow/final.odb
SPEF_DIR        ?=
CLOCK_REPORT    ?= $(FLOW_BUILD)/reports/clock_report.rpt
CELL_MIX_REPORT ?= $(FLOW_BUILD)/reports/cell_mix.rpt

CLOCK_CASES    := func_slow func_fast shift_slow shift_fast
CLOCK_STEM      = $(basename $(CLOCK_REPORT))
REPORT_SESSION  = ODB=$(abspath $(ODB)) openroad -exit -no_init -no_splash -threads 1

export VIREO_ROOT FLOW_BUILD

.PHONY: clock-report cell-mix clock-report-test cell-mix-test

clock-report:
	mkdir -p $(dir $(CLOCK_REPORT))
	rm -f $(foreach case,$(CLOCK_CASES),$(CLOCK_STEM)_$(case).rpt)
	pids=""; \
	for case in $(CLOCK_CASES); do \
	  corner=$${case#*_}; \
	  SIGNOFF_MODE=$${case%_*} CORNER=$$corner CLOCK_REPORT=$(CLOCK_STEM)_$$case.rpt \
	    SPEF_FILE=$(if $(SPEF_DIR),$(abspath $(SPEF_DIR))/$$(test $$corner = slow && echo SS || echo FF).spef) \
	    $(REPORT_SESSION) $(VIREO_ROOT)/scripts/clock_report.tcl > $(CLOCK_STEM)_$$case.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for case in $(CLOCK_CASES); do \
	  if test -f $(CLOCK_STEM)_$$case.rpt; then cat $(CLOCK_STEM)_$$case.rpt; \
	  else echo "$$case: no report, see $(CLOCK_STEM)_$$case.log"; status=1; fi; \
	  echo; \
	done > $(CLOCK_REPORT); \
	if test $$status -eq 0; then echo "CLOCK REPORT PASS"; else echo "CLOCK REPORT FAIL"; fi >> $(CLOCK_REPORT); \
	cat $(CLOCK_REPORT); \
	test $$status -eq 0

cell-mix:
	CELL_MIX_REPORT=$(CELL_MIX_REPORT) $(REPORT_SESSION) $(VIREO_ROOT)/scripts/cell_mix.tcl

# SPOILED INPUTS
# The clock report reads the schedule through the flow's own procs, so the
# spoiled schedule sits in a copy of the project root whose other files link
# to the real ones. It schedules the delay-line macros 20 ps late at SS
# instead of early, and the estimator macros at -180 ps, past the 150 ps
# bound. A copy of the SDC with a 20 ps clock-path slew limit must fail the
# tree slew rows, and an insertion limit tightened to 300 ps must fail the
# insertion row. The test needs a database with the macro taps in place. The cell
# mix is run with its limits tightened below the measured figures, and once
# with a loosened limit that it must refuse.
CLOCK_TEST ?= $(VIREO_ROOT)/build/clockreport/test

clock-report-test:
	rm -rf $(CLOCK_TEST)
	mkdir -p $(CLOCK_TEST)/root/flow
	ln -s $(VIREO_ROOT)/flow/* $(CLOCK_TEST)/root/flow/
	ln -s $(VIREO_ROOT)/constraints $(CLOCK_TEST)/root/constraints
	rm $(CLOCK_TEST)/root/flow/skew_schedule.csv
	sed -e 's/^\(delay_line_macros,[^,]*,[^,]*,[^,]*\),-80,/\1,20,/' \
	  -e 's/^\(estimator_macros,[^,]*,[^,]*,[^,]*\),-80,/\1,-180,/' \
	  $(VIREO_ROOT)/flow/skew_schedule.csv > $(CLOCK_TEST)/root/flow/skew_schedule.csv
	! VIREO_ROOT=$(CLOCK_TEST)/root SIGNOFF_MODE=func CORNER=slow CLOCK_REPORT=$(CLOCK_TEST)/spoiled.rpt \
	  $(REPORT_SESSION) $(VIREO_ROOT)/scripts/clock_report.tcl > $(CLOCK_TEST)/spoiled.log 2>&1
	cat $(CLOCK_TEST)/spoiled.rpt
	grep -q "^delay_line_macros arrivals, 16 pins .*FAIL$$" $(CLOCK_TEST)/spoiled.rpt
	grep -q "^estimator_macros offset at SS  *-180.0 ps .*FAIL$$" $(CLOCK_TEST)/spoiled.rpt
	grep -qx "CLOCK REPORT FAIL" $(CLOCK_TEST)/spoiled.rpt
	@echo "clock-report-test: the spoiled schedule fails on both rows"
	cat $(VIREO_ROOT)/constraints/vireo_tr.sdc > $(CLOCK_TEST)/clock_slew.sdc
	echo "set_max_transition -clock_path 20 [all_clocks]" >> $(CLOCK_TEST)/clock_slew.sdc
	! FLOW_SDC=$(CLOCK_TEST)/clock_slew.sdc SIGNOFF_MODE=func CORNER=slow CLOCK_REPORT=$(CLOCK_TEST)/clock_slew.rpt \
	  $(REPORT_SESSION) $(VIREO_ROOT)/scripts/clock_report.tcl > $(CLOCK_TEST)/clock_slew.log 2>&1
	grep "tree slew" $(CLOCK_TEST)/clock_slew.rpt
	grep -q "^dsp_clk tree slew, [1-9][0-9]* of [0-9]* pins over .*20.0 ps (SDC) *FAIL$$" $(CLOCK_TEST)/clock_slew.rpt
	grep -qx "CLOCK REPORT FAIL" $(CLOCK_TEST)/clock_slew.rpt
	@echo "clock-report-test: a 20 ps clock-path limit fails the tree slew"
	! CLOCK_INSERTION_LIMIT_PS=300 SIGNOFF_MODE=func CORNER=slow CLOCK_REPORT=$(CLOCK_TEST)/insertion.rpt \
	  $(REPORT_SESSION) $(VIREO_ROOT)/scripts/clock_report.tcl > $(CLOCK_TEST)/insertion.log 2>&1
	grep "insertion" $(CLOCK_TEST)/insertion.rpt
	grep -q "^dsp_clk insertion, latest of [0-9]* registers .*300.0 ps *FAIL$$" $(CLOCK_TEST)/insertion.rpt
	grep -qx "CLOCK REPORT FAIL" $(CLOCK_TEST)/insertion.rpt
	! CLOCK_INSERTION_LIMIT_PS=400 SIGNOFF_MODE=func CORNER=slow CLOCK_REPORT=$(CLOCK_TEST)/insertion_loose.rpt \
	  $(REPORT_SESSION) $(VIREO_ROOT)/scripts/clock_report.tcl > $(CLOCK_TEST)/insertion_loose.log 2>&1
	grep -q "CLOCK_INSERTION_LIMIT_PS must be a number no larger than 350.0" $(CLOCK_TEST)/insertion_loose.log
	@echo "clock-report-test: a 300 ps insertion limit fails on the latest register, and 400 ps is refused"
	cat $(VIREO_ROOT)/constraints/vireo_tr.sdc > $(CLOCK_TEST)/unmatched.sdc
	echo "set_case_analysis 0 [get_pins -hierarchical */u_no_such_gate/SE]" >> $(CLOCK_TEST)/unmatched.sdc
	! FLOW_SDC=$(CLOCK_TEST)/unmatched.sdc SIGNOFF_MODE=shift CORNER=fast CLOCK_REPORT=$(CLOCK_TEST)/unmatched.rpt \
	  $(REPORT_SESSION) $(VIREO_ROOT)/scripts/clock_report.tcl > $(CLOCK_TEST)/unmatched.log 2>&1
	grep -q "FLW-0002" $(CLOCK_TEST)/unmatched.log
	@echo "clock-report-test: in shift a warning other than the clock gates' STA-1521 still stops the report"

cell-mix-test:
	mkdir -p $(CLOCK_TEST)
	! SLVT_LIMIT_PERCENT=5 HOLD_BUFFER_LIMIT_PERCENT=0.01 CELL_MIX_REPORT=$(CLOCK_TEST)/cell_mix_tight.rpt \
	  $(REPORT_SESSION) $(VIREO_ROOT)/scripts/cell_mix.tcl > $(CLOCK_TEST)/cell_mix_tight.log 2>&1
	cat $(CLOCK_TEST)/cell_mix_tight.rpt
	grep -q "^SLVT share of cells .*FAIL$$" $(CLOCK_TEST)/cell_mix_tight.rpt
	grep -q "^hold buffer area of cell area .*FAIL$$" $(CLOCK_TEST)/cell_mix_tight.rpt
	! SLVT_LIMIT_PERCENT=30 CELL_MIX_REPORT=$(CLOCK_TEST)/cell_mix_loose.rpt \
	  $(REPORT_SESSION) $(VIREO_ROOT)/scripts/cell_mix.tcl > $(CLOCK_TEST)/cell_mix_loose.log 2>&1
	grep -q "SLVT_LIMIT_PERCENT must be a number no larger than 25.0" $(CLOCK_TEST)/cell_mix_loose.log
	@echo "cell-mix-test: tightened limits fail and a loosened one is refused"
