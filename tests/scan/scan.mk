# SCAN FLUSH
# The netlist is written from ODB and every chain is shifted in Icarus with
# the kit's cell models. scan-flush-broken skips one flop of chain
# SCAN_BREAK_CHAIN and passes only when the flush fails on that chain alone.
PYTHON           ?= python3
FLOW_HOME        ?= /opt/orfs/flow
ODB              ?= build/flow/final.odb
SCAN_CHAINS      ?= build/flow/reports/scan_chains.csv
SCAN_BREAK_CHAIN ?= 3
SCAN_BUILD       := build/scan
SCAN_CELLS       := $(SCAN_BUILD)/asap7_cells.v
SCAN_MODELS      := $(SCAN_CELLS) models/fakeregfile_128x64.v models/fakeram_256x64.v
SCAN_OPENROAD    := FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash -threads 3

.PHONY: scan-flush scan-flush-broken

$(SCAN_CELLS): tests/scan/cell_models.py
	mkdir -p $(SCAN_BUILD)
	$(PYTHON) tests/scan/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

scan-flush: $(SCAN_CELLS)
	SCAN_ODB=$(ODB) SCAN_BUILD=$(SCAN_BUILD) $(SCAN_OPENROAD) -log $(SCAN_BUILD)/write_netlist.log tests/scan/write_netlist.tcl
	$(PYTHON) tests/scan/scan_flush.py --netlist $(SCAN_BUILD)/vireo_tr.v --chains $(SCAN_CHAINS) \
	  --trace $(SCAN_BUILD)/chain_trace.csv --models $(SCAN_MODELS) --build $(SCAN_BUILD) > $(SCAN_BUILD)/scan_flush.log; \
	  status=$$?; cat $(SCAN_BUILD)/scan_flush.log; exit $$status

# BROKEN CHAIN
# The tally line of this run is left out of the output, so that a CI log
# does not read the expected failure as a failed test.
scan-flush-broken: $(SCAN_CELLS)
	mkdir -p $(SCAN_BUILD)/broken
	SCAN_ODB=$(ODB) SCAN_BUILD=$(SCAN_BUILD)/broken SCAN_BREAK=$(SCAN_BREAK_CHAIN) \
	  $(SCAN_OPENROAD) -log $(SCAN_BUILD)/broken/write_netlist.log tests/scan/write_netlist.tcl
	$(PYTHON) tests/scan/scan_flush.py --netlist $(SCAN_BUILD)/broken/vireo_tr.v --chains $(SCAN_CHAINS) \
	  --trace $(SCAN_BUILD)/broken/chain_trace.csv --models $(SCAN_MODELS) --build $(SCAN_BUILD)/broken \
	  > $(SCAN_BUILD)/broken/scan_flush.log; \
	  status=$$?; grep -vx "[0-9]* passed, [0-9]* failed" $(SCAN_BUILD)/broken/scan_flush.log; \
	  test $$status -ne 0 \
	  && grep -q "^chain $(SCAN_BREAK_CHAIN) .*: FAIL" $(SCAN_BUILD)/broken/scan_flush.log \
	  && grep -qx "7 passed, 1 failed" $(SCAN_BUILD)/broken/scan_flush.log \
	  && echo "scan-flush-broken: chain $(SCAN_BREAK_CHAIN) alone failed, as it must" \
	  || { echo "scan-flush-broken: the flush did not fail on chain $(SCAN_BREAK_CHAIN) alone"; exit 1; }
