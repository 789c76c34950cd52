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

.PHONY: synth floorplan place cts route final gds views place-report flow-ci floorplan-check flow-clean

# SYNTHESIS
synth: $(FLOW_BUILD)/1_synth.v

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(VIREO_DESIGN_JSON) $(VIREO_ROOT) 2>/dev/null)

$(FLOW_BUILD)/1_synth.v: $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl $(VIREO_DESIGN_JSON) $(RTL_FILES)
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

# CLOCK TREE
# The tree is built with the macro clock pins off it, the macros join their
# taps by the skew schedule, late port-register leaves move up the tree, and
# repair runs with the tree in place.
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_1_tree.odb: $(FLOW_BUILD)/placed.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/skew_schedule.csv
	$(FLOW_STAGE) -log logs/4_1_tree.log $(FLOW_DIR)/cts.tcl

$(FLOW_BUILD)/4_2_macro_taps.odb: $(FLOW_BUILD)/4_1_tree.odb $(FLOW_DIR)/clock_taps.tcl $(FLOW_DIR)/clock_query.tcl
	$(FLOW_STAGE) -log logs/4_2_macro_taps.log $(FLOW_DIR)/clock_taps.tcl

$(FLOW_BUILD)/4_3_port_taps.odb: $(FLOW_BUILD)/4_2_macro_taps.odb $(FLOW_DIR)/port_taps.tcl
	$(FLOW_STAGE) -log logs/4_3_port_taps.log $(FLOW_DIR)/port_taps.tcl

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_3_port_taps.odb $(FLOW_DIR)/cts_repair.tcl
	$(FLOW_STAGE) -log logs/4_4_repair.log $(FLOW_DIR)/cts_repair.tcl

# ROUTING
route: $(FLOW_BUILD)/5_2_route.odb

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_DIR)/global_route.tcl
	$(FLOW_STAGE) -log logs/5_1_grt.log $(FLOW_DIR)/global_route.tcl

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(FLOW_DIR)/detail_route.tcl
	$(FLOW_STAGE) -log logs/5_2_route.log $(FLOW_DIR)/detail_route.tcl

# ECO
# Slew and hold are repaired on sign-off's extraction of the routed
# database, and the touched nets are routed again.
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb $(FLOW_DIR)/eco.tcl
	cd $(VIREO_ROOT) && signoff run signoff/vireo_tr.toml --only parasitics -D stage=5_2_route \
	  --out $(FLOW_BUILD)/signoff_route
	export ECO_SPEF_DIR=$(FLOW_BUILD)/signoff_route/parasitics; $(FLOW_STAGE) -log logs/5_3_eco.log $(FLOW_DIR)/eco.tcl

# VT RECOVERY
# SLVT cells with slack go back to LVT or RVT on sign-off's extraction of the
# ECO's route. A swap keeps the footprint, so no wire changes.
$(FLOW_BUILD)/5_4_vt.odb: $(FLOW_BUILD)/5_3_eco.odb $(FLOW_DIR)/vt_recovery.tcl
	cd $(VIREO_ROOT) && signoff run signoff/vireo_tr.toml --only parasitics -D flow=$(FLOW_BUILD) -D stage=5_3_eco \
	  --out $(FLOW_BUILD)/signoff_eco
	export ECO_SPEF_DIR=$(FLOW_BUILD)/signoff_eco/parasitics; $(FLOW_STAGE) -log logs/5_4_vt.log $(FLOW_DIR)/vt_recovery.tcl

# FINISHING
final: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/5_4_vt.odb $(FLOW_DIR)/finish.tcl
	$(FLOW_STAGE) -log logs/6_final.log $(FLOW_DIR)/finish.tcl

# GDS
# The layer file lists the LEFs relative to the DEF's folder, or the stream
# loses its vias. The fake macros have no layout, so their cells stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_BUILD)
	cd $(FLOW_BUILD) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vireo_tr -rd in_def=final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1 \
	  || { tail -20 logs/6_gds.log; exit 1; }
	grep -q "ERROR" $(FLOW_BUILD)/logs/6_gds.log && { grep ERROR $(FLOW_BUILD)/logs/6_gds.log; exit 1; } || true
	export PICTURE_STAGE=final; $(FLOW_STAGE) -log logs/6_picture.log $(FLOW_DIR)/picture.tcl
	cd $(FLOW_BUILD) && PICTURE_STAGE=final klayout -zz -r $(FLOW_DIR)/picture.py

# HAND-OFF VIEWS
# Abstract, netlist and sign-off's extraction for the top, the SDC of each
# mode, and a timing model for each mode and corner, each in a session of its
# own.
VIEW_SPEF_DIR ?= $(VIREO_ROOT)/build/signoff/full/parasitics

views: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/views.tcl
	test -f $(VIEW_SPEF_DIR)/SS.spef -a -f $(VIEW_SPEF_DIR)/FF.spef
	for mode in func shift; do for corner in SS FF; do \
	  export VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SPEF_DIR=$(VIEW_SPEF_DIR); \
	  $(FLOW_STAGE) -log logs/7_views_$${mode}_$$corner.log $(FLOW_DIR)/views.tcl || exit 1; \
	done; done

# REPORTS
# Global route estimate and timing on its parasitics, then the layout picture.
place-report: $(FLOW_BUILD)/placed.odb $(FLOW_DIR)/congestion.tcl
	$(FLOW_STAGE) -log logs/4_report.log $(FLOW_DIR)/report.tcl
	$(FLOW_STAGE) -log logs/4_congestion.log $(FLOW_DIR)/congestion.tcl
	cd $(FLOW_BUILD) && $(PYTHON) $(FLOW_DIR)/congestion_map.py
	$(FLOW_STAGE) -log logs/4_picture.log $(FLOW_DIR)/picture.tcl
	cd $(FLOW_BUILD) && klayout -zz -r $(FLOW_DIR)/picture.py

# CI
# CI stops after global placement and scan stitching. The placed checks, the
# floorplan and scan targets and sign-off's early run read the stitched
# database. Port buffers, repair and legalization run only in make signoff.
CHECK_PLACED    = $(FLOW_STAGE) -log logs/check_placed.log $(FLOW_DIR)/check_placed.tcl
CHECK_FLOORPLAN = $(FLOW_STAGE) -log logs/check_floorplan.log $(VIREO_ROOT)/scripts/check_floorplan.tcl
CI_DATABASE     := $(FLOW_BUILD)/3_3_stitch.odb

flow-ci: $(CI_DATABASE)
	export CHECK_DATABASE=$(CI_DATABASE); $(CHECK_PLACED)
	export CHECK_DATABASE=$(CI_DATABASE); $(CHECK_FLOORPLAN)
	cd $(VIREO_ROOT) && signoff run signoff/vireo_tr.toml -j $(NUM_CORES) --early $(CI_DATABASE) --out $(FLOW_BUILD)/signoff_early

floorplan-check: $(FLOW_BUILD)/placed.odb
	$(CHECK_FLOORPLAN)

flow-clean:
	rm -rf $(FLOW_BUILD)
