# IR MAP
# The hand-written out folder in tests/ir/case passes. Copies of it with one
# drop over the limit (13.0 mV, 2.06% of 0.63 V), one line that does not
# parse and one file missing must each fail for that reason, and so must the
# case read against a supply below its VDD, as a run at TT (0.7 V) would be.
PYTHON   ?= python3
IR_BUILD := build/ir/test
IR_CASE  := tests/ir/case
IR_MAP   := $(PYTHON) scripts/ir_map.py --config tests/ir/sources.toml

.PHONY: ir-map-test

ir-map-test:
	rm -rf $(IR_BUILD)
	mkdir -p $(IR_BUILD)
	$(IR_MAP) --png $(IR_BUILD)/pass.png $(IR_CASE) > $(IR_BUILD)/pass.log; \
	  status=$$?; cat $(IR_BUILD)/pass.log; test $$status -eq 0
	grep -qx "ir map: PASS" $(IR_BUILD)/pass.log

	cp -r $(IR_CASE) $(IR_BUILD)/over_limit
	sed -i 's/^\(u_gamma\/_302_,VDD,.*\),0.6205$$/\1,0.6170/' $(IR_BUILD)/over_limit/ir/VDD.voltage.csv
	! $(IR_MAP) --png $(IR_BUILD)/over_limit.png $(IR_BUILD)/over_limit > $(IR_BUILD)/over_limit.log
	cat $(IR_BUILD)/over_limit.log
	grep -q "^VDD FAIL: worst drop 13.00 mV, 2.06%" $(IR_BUILD)/over_limit.log
	grep -q "^VSS PASS" $(IR_BUILD)/over_limit.log

	cp -r $(IR_CASE) $(IR_BUILD)/unparsed
	echo "u_delta/_401_,VSS,M1,4.1000,not_a_number,0.0030" >> $(IR_BUILD)/unparsed/ir/VSS.voltage.csv
	! $(IR_MAP) --png $(IR_BUILD)/unparsed.png $(IR_BUILD)/unparsed > $(IR_BUILD)/unparsed.log
	cat $(IR_BUILD)/unparsed.log
	grep -q "VSS.voltage.csv line 11 does not parse" $(IR_BUILD)/unparsed.log

	cp -r $(IR_CASE) $(IR_BUILD)/missing
	rm $(IR_BUILD)/missing/ir/VSS.current.csv
	! $(IR_MAP) --png $(IR_BUILD)/missing.png $(IR_BUILD)/missing > $(IR_BUILD)/missing.log
	cat $(IR_BUILD)/missing.log
	grep -q "VSS.current.csv is missing" $(IR_BUILD)/missing.log

	! $(IR_MAP) --supply 0.62 --png $(IR_BUILD)/supply.png $(IR_CASE) > $(IR_BUILD)/supply.log
	cat $(IR_BUILD)/supply.log
	grep -q "the solver ran at another supply" $(IR_BUILD)/supply.log
	@echo "ir-map-test: the case passes, and each spoiled copy fails for its own reason"
