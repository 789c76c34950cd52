# SETUP HISTOGRAM
# Failing setup endpoints of one sign-off timing folder, by unit and by the
# register group that launches them. runs/fp_4_setup_histogram.txt came from
#   make setup-histogram SETUP_TIMING=build/signoff/fp4_record/timing/func/SS \
#     SETUP_RUN=fp-4 SETUP_HISTOGRAM=runs/fp_4_setup_histogram.txt
VIREO_ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD      ?= $(VIREO_ROOT)/build/flow
PYTHON          ?= /usr/bin/python3
SETUP_TIMING    ?= $(VIREO_ROOT)/build/signoff/full/timing/func/SS
SETUP_RUN       ?=
SETUP_HISTOGRAM ?= $(FLOW_BUILD)/reports/setup_histogram.txt
HISTOGRAM_TEST  ?= $(VIREO_ROOT)/build/setup_histogram/test

export VIREO_ROOT

.PHONY: setup-histogram setup-histogram-test

setup-histogram:
	mkdir -p $(dir $(SETUP_HISTOGRAM))
	$(PYTHON) $(VIREO_ROOT)/scripts/setup_histogram.py $(SETUP_TIMING) --run "$(SETUP_RUN)" --output $(SETUP_HISTOGRAM)
	cat $(SETUP_HISTOGRAM)

# SPOILED INPUTS
# A folder without the table, a table cut off before its worst-slack row, and
# a table with one slack that is not a number must each stop the script.
setup-histogram-test:
	rm -rf $(HISTOGRAM_TEST)
	mkdir -p $(HISTOGRAM_TEST)/missing $(HISTOGRAM_TEST)/cut $(HISTOGRAM_TEST)/garbled
	cp $(SETUP_TIMING)/setup.rpt $(HISTOGRAM_TEST)/missing/
	! $(PYTHON) $(VIREO_ROOT)/scripts/setup_histogram.py $(HISTOGRAM_TEST)/missing 2> $(HISTOGRAM_TEST)/missing.log
	grep -q "no timing table" $(HISTOGRAM_TEST)/missing.log
	cp $(SETUP_TIMING)/setup.rpt $(HISTOGRAM_TEST)/cut/
	grep -v "^worst	max" $(SETUP_TIMING)/sta.tsv > $(HISTOGRAM_TEST)/cut/sta.tsv
	! $(PYTHON) $(VIREO_ROOT)/scripts/setup_histogram.py $(HISTOGRAM_TEST)/cut 2> $(HISTOGRAM_TEST)/cut.log
	grep -q "no worst setup slack row" $(HISTOGRAM_TEST)/cut.log
	cp $(SETUP_TIMING)/setup.rpt $(HISTOGRAM_TEST)/garbled/
	sed '0,/^slack	max	setup	0	-/s/^\(slack	max	setup	0	\)-[0-9.]*/\1n\/a/' $(SETUP_TIMING)/sta.tsv > $(HISTOGRAM_TEST)/garbled/sta.tsv
	! $(PYTHON) $(VIREO_ROOT)/scripts/setup_histogram.py $(HISTOGRAM_TEST)/garbled 2> $(HISTOGRAM_TEST)/garbled.log
	grep -q "is not a number" $(HISTOGRAM_TEST)/garbled.log
	cat $(HISTOGRAM_TEST)/missing.log $(HISTOGRAM_TEST)/cut.log $(HISTOGRAM_TEST)/garbled.log
	@echo "setup-histogram-test: a missing, a cut and a garbled table each fail"
