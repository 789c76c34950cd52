# METAL GAPS
# Sign-off's drc runs the flow's deck on a sample of windows only, and the
# deck's own lines for line ends never flag two ends that face each other, so
# we measure the kit's spacing rules that depend on edge length (M2 and M3)
# and the tip rules (M4 to M7) ourselves over the whole die. Any fault fails
# the target, and so does a GDS or layer that cannot be read.
METAL_GAPS := $(PYTHON) $(VIREO_ROOT)/scripts/metal_gaps.py
METAL_GDS  ?= build/flow/final.gds
METAL_OUT  ?= build/metal_gaps/release
METAL_CASE := $(VIREO_ROOT)/tests/metal_gaps
METAL_TEST := build/metal_gaps/test

.PHONY: metal-gaps metal-gaps-test

metal-gaps:
	mkdir -p $(METAL_OUT)
	rm -f $(METAL_OUT)/faults.txt
	$(METAL_GAPS) $(METAL_GDS) --report $(METAL_OUT)/faults.txt > $(METAL_OUT)/check.log; \
	  status=$$?; head -20 $(METAL_OUT)/faults.txt 2> /dev/null; grep "^metal gaps:" $(METAL_OUT)/check.log; exit $$status

# Generated layouts
# The good one passes, the bad one fails and lists each of its cases at its
# place and gap and nothing else, and a missing file and a missing layer end
# in an error.
metal-gaps-test:
	rm -rf $(METAL_TEST)
	mkdir -p $(METAL_TEST)
	$(PYTHON) $(METAL_CASE)/make_cases.py $(METAL_TEST)
	$(METAL_GAPS) $(METAL_TEST)/good.gds > $(METAL_TEST)/good.log; status=$$?; cat $(METAL_TEST)/good.log; test $$status -eq 0
	grep -qx "metal gaps: PASS" $(METAL_TEST)/good.log
	$(METAL_GAPS) $(METAL_TEST)/bad.gds --report $(METAL_TEST)/bad.txt > $(METAL_TEST)/bad.log; status=$$?; \
	  cat $(METAL_TEST)/bad.log; test $$status -eq 1
	grep -qx "metal gaps: FAIL" $(METAL_TEST)/bad.log
	$(PYTHON) $(METAL_CASE)/make_cases.py --compare $(METAL_TEST)/cases.csv $(METAL_TEST)/bad.txt
	$(METAL_GAPS) $(METAL_TEST)/missing.gds > $(METAL_TEST)/missing.log; status=$$?; cat $(METAL_TEST)/missing.log; \
	  test $$status -eq 2
	grep -qx "metal gaps: ERROR" $(METAL_TEST)/missing.log
	$(METAL_GAPS) $(METAL_TEST)/good.gds --layer M4=41/0 > $(METAL_TEST)/no_layer.log; status=$$?; \
	  cat $(METAL_TEST)/no_layer.log; test $$status -eq 2
	grep -qx "metal gaps: ERROR" $(METAL_TEST)/no_layer.log
	@echo "metal-gaps-test: the good case passes, the bad case fails on each of its cases, a missing file and layer end in an error"
