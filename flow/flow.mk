VIREO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR    := $(VIREO_ROOT)/flow
FLOW_BUILD  ?= $(VIREO_ROOT)/build/flow
FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8

export NUM_CORES
export FLOW_HOME
export VIREO_ROOT
export FLOW_BUILD

ORFS_WORK     := $(FLOW_BUILD)/orfs
ORFS_RESULTS  := $(ORFS_WORK)/results/asap7/vireo_tr/base
VIREO_DESIGN_JSON ?= $(VIREO_ROOT)/design.json
FLOW_STAGE    := cd $(FLOW_BUILD) && mkdir -p logs reports && openroad -exit -no_init -no_splash -threads $(NUM_CORES)
FLOW_COMMON   := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/design_query.tcl $(VIREO_ROOT)/constraints/vireo_tr.sdc

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, which keeps every mapped flop a DFFHQN. SLVT stays
# available to synthesis: without it placed setup fell from -35 to -146 ps
# (runs ci-1 and ci-2 in runs/flow_slvt.rst).
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: synth floorplan place place-report flow-ci floorplan-check flow-clean

# SYNTHESIS
synth: $(FLOW_BUILD)/1_synth.v

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(VIREO_DESIGN_JSON) $(VIREO_ROOT) 2>/dev/null)

$(FLOW_BUILD)/1_synth.v: $(FLOW_DIR)/config.mk $(VIREO_DESIGN_JSON) $(RTL_FILES)
	@mkdir -p $(FLOW_BUILD)
	rm -rf $(ORFS_WORK)
	cd $(FLOW_BUILD) && TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) VIREO_DESIGN_JSON=$(VIREO_DESIGN_JSON) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN
# Each stage is one OpenROAD session that reads the last database and writes its own.
floorplan: $(FLOW_BUILD)/2_5_taps.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON)
	$(FLOW_STAGE) -log logs/2_1_floorplan.log $(FLOW_DIR)/floorplan.tcl

$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_DIR)/macros.tcl
	$(FLOW_STAGE) -log logs/2_2_macros.log $(FLOW_DIR)/macros.tcl

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/2_2_macros.odb $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pins.csv
	$(FLOW_STAGE) -log logs/2_3_pins.log $(FLOW_DIR)/pins.tcl

$(FLOW_BUILD)/2_4_pdn.odb: $(FLOW_BUILD)/2_3_pins.odb $(FLOW_DIR)/pdn.tcl
	$(FLOW_STAGE) -log logs/2_4_pdn.log $(FLOW_DIR)/pdn.tcl

$(FLOW_BUILD)/2_5_taps.odb: $(FLOW_BUILD)/2_4_pdn.odb $(FLOW_DIR)/taps.tcl
	$(FLOW_STAGE) -log logs/2_5_taps.log $(FLOW_DIR)/taps.tcl

# PLACEMENT
place: $(FLOW_BUILD)/placed.odb

$(FLOW_BUILD)/3_1_scan.odb: $(FLOW_BUILD)/2_5_taps.odb $(FLOW_DIR)/scan_swap.tcl
	$(FLOW_STAGE) -log logs/3_1_scan.log $(FLOW_DIR)/scan_swap.tcl

$(FLOW_BUILD)/3_2_global.odb: $(FLOW_BUILD)/3_1_scan.odb $(FLOW_DIR)/global_place.tcl
	$(FLOW_STAGE) -log logs/3_2_global.log $(FLOW_DIR)/global_place.tcl

$(FLOW_BUILD)/3_3_stitch.odb: $(FLOW_BUILD)/3_2_global.odb $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/skew_schedule.csv
	$(FLOW_STAGE) -log logs/3_3_stitch.log $(FLOW_DIR)/scan_stitch.tcl

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/3_3_stitch.odb $(FLOW_DIR)/detail_place.tcl
	$(FLOW_STAGE) -log logs/3_4_detail.log $(FLOW_DIR)/detail_place.tcl

# REPORTS
# Global route estimate and timing on its parasitics, then the layout picture.
place-report: $(FLOW_BUILD)/placed.odb
	$(FLOW_STAGE) -log logs/4_report.log $(FLOW_DIR)/report.tcl
	$(FLOW_STAGE) -log logs/4_picture.log $(FLOW_DIR)/picture.tcl
	cd $(FLOW_BUILD) && klayout -zz -r $(FLOW_DIR)/picture.py

# CI
# Placement, the placed checks, the floorplan and scan targets, and sign-off's
# early run on the placed database.
CHECK_PLACED    = $(FLOW_STAGE) -log logs/check_placed.log $(FLOW_DIR)/check_placed.tcl
CHECK_FLOORPLAN = $(FLOW_STAGE) -log logs/check_floorplan.log $(VIREO_ROOT)/scripts/check_floorplan.tcl

flow-ci: $(FLOW_BUILD)/placed.odb
	$(CHECK_PLACED)
	$(CHECK_FLOORPLAN)
	cd $(VIREO_ROOT) && signoff run signoff/vireo_tr.toml --early $(FLOW_BUILD)/placed.odb --out $(FLOW_BUILD)/signoff_early

floorplan-check: $(FLOW_BUILD)/placed.odb
	$(CHECK_FLOORPLAN)

flow-clean:
	rm -rf $(FLOW_BUILD)
