# CORNER GAPS
# Our own measure of the routing metals' corner-to-corner spacing (the kit's
# M2.S.6 and M3.S.6, 20 nm) over the whole die of a GDS: sign-off's drc runs
# the flow's deck on a sample of windows of a large die only. Every gap
# under 20 nm is a fault; the target fails on any fault and on a GDS that
# cannot be read.
CORNER_GAPS := $(PYTHON) $(VIREO_ROOT)/scripts/corner_gaps.py
CORNER_GDS  ?= build/flow/final.gds
CORNER_OUT  ?= build/corner_gaps/release
CORNER_CASE := $(VIREO_ROOT)/tests/corner_gaps
CORNER_TEST := build/corner_gaps/test

.PHONY: corner-gaps corner-gaps-test

corner-gaps:
	mkdir -p $(CORNER_OUT)
	$(CORNER_GAPS) $(CORNER_GDS) --report $(CORNER_OUT)/faults.txt > $(CORNER_OUT)/check.log; \
	  status=$$?; head -40 $(CORNER_OUT)/check.log; tail -2 $(CORNER_OUT)/check.log; exit $$status

# The check on generated layouts: the good one passes, the bad one fails
# and lists each of its cases at its place and gap and nothing else, and a
# missing file and a missing layer end in an error.
corner-gaps-test:
	rm -rf $(CORNER_TEST)
	mkdir -p $(CORNER_TEST)
	$(PYTHON) $(CORNER_CASE)/make_cases.py $(CORNER_TEST)
	$(CORNER_GAPS) $(CORNER_TEST)/good.gds > $(CORNER_TEST)/good.log; status=$$?; cat $(CORNER_TEST)/good.log; test $$status -eq 0
	grep -qx "corner gaps: PASS" $(CORNER_TEST)/good.log
	$(CORNER_GAPS) $(CORNER_TEST)/bad.gds --report $(CORNER_TEST)/bad.txt > $(CORNER_TEST)/bad.log; status=$$?; \
	  cat $(CORNER_TEST)/bad.log; test $$status -eq 1
	grep -qx "corner gaps: FAIL" $(CORNER_TEST)/bad.log
	$(PYTHON) $(CORNER_CASE)/make_cases.py --compare $(CORNER_TEST)/cases.csv $(CORNER_TEST)/bad.txt
	$(CORNER_GAPS) $(CORNER_TEST)/missing.gds > $(CORNER_TEST)/missing.log; status=$$?; cat $(CORNER_TEST)/missing.log; \
	  test $$status -eq 2
	$(CORNER_GAPS) $(CORNER_TEST)/good.gds --layer M4=40/0 > $(CORNER_TEST)/no_layer.log; status=$$?; \
	  cat $(CORNER_TEST)/no_layer.log; test $$status -eq 2
	@echo "corner-gaps-test: the good case passes, the bad case fails on each of its cases, a missing file and layer end in an error"
