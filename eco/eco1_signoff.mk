# ECO 1 SIGN-OFF
# The ECO's database gets the whole sign-off run and the same checks of our
# own as the release. All of them run, and the target fails if any did.
ECO1_SIGNOFF     := signoff run signoff/vireo_tr_eco1.toml
ECO1_SIGNOFF_OUT := build/signoff/eco1
ECO1_FLOW        := $(abspath build/eco1)

.PHONY: eco-signoff eco-own-checks

eco-signoff: eco
	status=0; \
	$(ECO1_SIGNOFF) -j $(NUM_CORES) --out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

eco-own-checks:
	status=0; \
	$(PYTHON) scripts/ir_map.py --supply 0.7 --png $(ECO1_SIGNOFF_OUT)/ir/drop_map.png $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) clock-report FLOW_BUILD=$(ECO1_FLOW) ODB=build/eco1/final.odb SPEF_DIR=$(ECO1_SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) cell-mix FLOW_BUILD=$(ECO1_FLOW) ODB=build/eco1/final.odb || status=1; \
	$(MAKE) scan-flush ODB=build/eco1/final.odb SCAN_BUILD=build/eco1/scan SCAN_CHAINS=build/eco1/reports/scan_chains.csv || status=1; \
	$(MAKE) setup-histogram FLOW_BUILD=$(ECO1_FLOW) SETUP_TIMING=$(ECO1_SIGNOFF_OUT)/timing/func/SS || status=1; \
	$(MAKE) metal-gaps METAL_GDS=build/eco1/final.gds METAL_OUT=build/metal_gaps/eco1 || status=1; \
	exit $$status
