# ECO 1: the steering handshake after a dsp reset, on the released database.
ECO1_BUILD := build/eco1
ECO1_SRC   := $(ECO1_BUILD)/src
ECO1_RTL_PATCHES := eco/steer_handshake.patch eco/estimator.patch eco/loop_wrap.patch eco/depth_lag.patch
ECO1_TB_PATCHES  := eco/steer_bench.patch eco/estimator_bench.patch eco/pullin_bench.patch

.PHONY: eco-src eco-bench eco eco-timing eco-scan-flush eco-clean eco-route-check

# PATCHED COPY
# The released rtl/, tb/ and design.json are copied and patched. The copy's
# design.json names its own files, since sign-off reads every path from the
# project's root.
eco-src: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: design.json $(wildcard rtl/*.sv tb/*) $(ECO1_RTL_PATCHES) $(wildcard $(ECO1_TB_PATCHES)) eco/patch_design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb design.json $(ECO1_SRC)/
	for patch in $(ECO1_RTL_PATCHES) $(wildcard $(ECO1_TB_PATCHES)); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/patch_design.py $(ECO1_SRC)/design.json $(ECO1_SRC)

eco-bench: eco-src
	signoff run signoff/vireo_tr_eco1.toml --only lock,design,bench --out build/signoff/eco1_bench

# LAYOUT ECO
# Each stage is one session on the last stage's database, under build/eco1.
# build/flow is only read: its files are tested for, never made, because
# their dates are older than the checkout.
# Threads of each ECO session: 12, as the release's flow, so that make
# signoff lays release 1.1 out as its run record says.
ECO_CORES    ?= 12
ECO_PDN      ?= $(if $(wildcard eco/pdn_strengthen.tcl),1,0)
ECO1_DIR     := $(VIREO_ROOT)/$(ECO1_BUILD)
ECO1_RELEASE := $(VIREO_ROOT)/build/flow
ECO1_QUERY   := eco/eco_query.tcl
ECO1_CONFIG  := signoff/vireo_tr_eco1.toml

ECO1_RELEASE_CHECK = test -f $(ECO1_RELEASE)/final.odb -a -f $(ECO1_RELEASE)/1_synth.v \
  || { echo "eco: the released database is not in build/flow"; exit 1; }
ECO1_TIME = /usr/bin/time -a -o $(ECO1_DIR)/reports/stage_times.txt -f "$(1) %e s, %M kB"
ECO1_RUN  = cd $(ECO1_DIR) && mkdir -p logs reports && FLOW_BUILD=$(ECO1_DIR) $(2) \
  $(call ECO1_TIME,$(1)) openroad -exit -no_init -no_splash -threads $(ECO_CORES) -log logs/$(1).log
ECO1_PARASITICS = mkdir -p $(ECO1_DIR)/reports && cd $(VIREO_ROOT) && $(call ECO1_TIME,signoff_$(1)) \
  signoff run $(ECO1_CONFIG) --only parasitics -D eco=$(ECO1_BUILD) -D stage=$(1) --out $(ECO1_BUILD)/signoff_$(1)
ECO1_TIMING = $(call ECO1_RUN,timing_$(1)_$(2),SIGNOFF_MODE=$(2) ECO_TIMING_LABEL=$(1) \
  ECO_TIMING_DB=$(3) ECO_SPEF_DIR=$(4)) $(VIREO_ROOT)/eco/eco_timing.tcl

# A route: label, input and output database, the nets to route and the new
# cells. A session that ends with exit code 3 has freed the nets that
# DRT-1231 named, and the route runs again with them. One that ends with
# exit code 4 has written its database but left router violations, and up
# to three mending routes, each in a session of its own on the last one's
# database, route the nets that the violations name, with no new cells.
# The sixth argument is how the other nets are held while the router runs
# (ECO_HOLD in eco/eco_query.tcl): special wiring by default, or their own
# wires without guides.
ECO_HOLD      ?= special
ECO_PASS_HOLD ?= special
ECO1_ROUTE_ROUNDS = rm -f $(ECO1_DIR)/reports/$(1)_freed.txt $(ECO1_DIR)/reports/$(1)_blocked_pins.txt; \
  for round in 1 2 3 4 5 6 7 8 9 10; do \
    $(call ECO1_RUN,$(1)_$$round,ECO_ROUTE_LABEL=$(1) ECO_ROUTE_IN=$(2) ECO_ROUTE_OUT=$(3) \
      ECO_ROUTE_NETS=$(4) ECO_ROUTE_CELLS=$(5) ECO_HOLD=$(or $(6),$(ECO_HOLD))) $(VIREO_ROOT)/eco/eco_route.tcl; status=$$?; \
    test $$status -eq 3 || break; \
    grep -ao 'DRT-1231\] Pin [^ ]* does not have access point' $(ECO1_DIR)/logs/$(1)_$$round.log | awk '{print $$3}' \
      >> $(ECO1_DIR)/reports/$(1)_blocked_pins.txt; \
  done
ECO1_ROUTE = : > $(ECO1_DIR)/reports/no_cells.txt; \
  $(call ECO1_ROUTE_ROUNDS,$(1),$(2),$(3),$(4),$(5),$(6)); \
  drc_nets=reports/$(1)_drc_nets.txt; \
  for mend in 1 2 3; do \
    test $$status -eq 4 || break; \
    cp $(ECO1_DIR)/$(3) $(ECO1_DIR)/$(1)_before_mend$${mend}.odb; \
    cp $(ECO1_DIR)/$$drc_nets $(ECO1_DIR)/reports/$(1)_mend$${mend}_nets.txt; \
    $(call ECO1_ROUTE_ROUNDS,$(1)_mend$${mend},$(1)_before_mend$${mend}.odb,$(3),reports/$(1)_mend$${mend}_nets.txt,reports/no_cells.txt,$(6)); \
    cat $(ECO1_DIR)/reports/$(1)_mend$${mend}_routable.txt >> $(ECO1_DIR)/reports/$(1)_routable.txt; \
    drc_nets=reports/$(1)_mend$${mend}_drc_nets.txt; \
  done; \
  test $$status -eq 0 || { echo "eco: route $(1) ends with status $$status, see reports/$(1)*_drc.rpt"; exit 1; }

# A checked route: the route above, then sign-off's routing check on its
# database, and up to ECO_CHECK_ROUTES passes that route the nets of its
# markers and their neighbours again, with no new cells, each followed by
# the check again. The route fails if markers remain after the last pass.
# The passes hold the other nets as ECO_PASS_HOLD says: special wiring by
# default. With their own wires (wires), a pass of 3,118 nets on run
# eco1-6's 6_repair.odb held 46 GB resident before the router's first
# iteration and was stopped. ECO_CHECK_LAST=0 leaves the check after the last
# pass to the sign-off run of the final database. The sixth argument turns
# the check on (1) or off (0) for one route: run eco1-4 left the first route
# unchecked (ECO_ROUTE5_CHECK), and run eco1-6 checked the repair's route
# with one pass and left the last check to sign-off. Neither route is
# checked by default: the corner fix checks the keep-out route that follows
# them.
ECO_ROUTE5_CHECK ?= 0
ECO_ROUTE6_CHECK ?= 0
ECO_CHECK_ROUTES ?= 0
ECO_CHECK_LAST   ?= 1
# ECO_CHECK_FIRST=0 takes the check of the route already in
# signoff_LABEL_check, for eco-route-check on a database that was checked.
ECO_CHECK_FIRST  ?= 1
ECO1_CHECKED_ROUTE = $(call ECO1_ROUTE,$(1),$(2),$(3),$(4),$(5)) || exit 1; \
  $(if $(filter 1,$(6)),$(call ECO1_CHECK_PASSES,$(1),$(3)),echo "eco: route $(1) not checked")

# The check passes alone: label and routed database.
ECO1_CHECK_PASSES = : > $(ECO1_DIR)/reports/no_cells.txt; \
  last=$$(( $(ECO_CHECK_ROUTES) + 2 )); pass=2; \
  while test $$pass -le $$last; do \
    if test $$pass -eq $$last -a "$(ECO_CHECK_LAST)" = 0; then \
      echo "eco: the route of pass $$(( pass - 1 )) is not checked (ECO_CHECK_LAST=0); sign-off's routing check judges it"; break; \
    fi; \
    if test $$pass -eq 2 -a "$(ECO_CHECK_FIRST)" = 0; then \
      test -f $(ECO1_DIR)/signoff_$(1)_check/report.json || { echo "eco: ECO_CHECK_FIRST=0 and no check of $(2)"; exit 1; }; \
      echo "eco: the check of $(2) in signoff_$(1)_check is taken as it is (ECO_CHECK_FIRST=0)"; \
    else \
    cd $(VIREO_ROOT) && $(call ECO1_TIME,signoff_$(1)_check) signoff run $(ECO1_CONFIG) --only routing -D eco=$(ECO1_BUILD) \
      -D stage=$(basename $(2)) --out $(ECO1_BUILD)/signoff_$(1)_check > $(ECO1_DIR)/logs/signoff_$(1)_check.log 2>&1; \
    fi; \
    grep -E "^(OPEN|FAIL|PASS) +routing" $(ECO1_DIR)/logs/signoff_$(1)_check.log; \
    $(call ECO1_RUN,$(1)_check,ECO_ROUTE_LABEL=$(1) ECO_ROUTE_OUT=$(2) ECO_CHECK_DIR=$(ECO1_DIR)/signoff_$(1)_check) \
      $(VIREO_ROOT)/eco/eco_route_markers.tcl || exit 1; \
    test -s $(ECO1_DIR)/reports/$(1)_check_nets.txt || break; \
    if test $$pass -ge $$last -a "$(ECO_CHECK_ROUTES)" = 0; then \
      echo "eco: markers of signoff_$(1)_check left to the corner fix (ECO_CHECK_ROUTES=0)"; break; \
    fi; \
    test $$pass -lt $$last || { echo "eco: markers remain after the last pass, see signoff_$(1)_check"; exit 1; }; \
    cp $(ECO1_DIR)/signoff_$(1)_check/routing/violations.txt $(ECO1_DIR)/reports/$(1)_check_pass$${pass}.txt; \
    mv $(ECO1_DIR)/reports/$(1)_check_nets.txt $(ECO1_DIR)/reports/$(1)_pass$${pass}_nets.txt; \
    cp $(ECO1_DIR)/$(2) $(ECO1_DIR)/$(1)_before_pass$${pass}.odb; \
    $(call ECO1_ROUTE,$(1)_pass$${pass},$(1)_before_pass$${pass}.odb,$(2),reports/$(1)_pass$${pass}_nets.txt,reports/no_cells.txt,$(ECO_PASS_HOLD)) \
      || exit 1; \
    cat $(ECO1_DIR)/reports/$(1)_pass$${pass}_routable.txt >> $(ECO1_DIR)/reports/$(1)_routable.txt; \
    pass=$$(( pass + 1 )); \
  done

eco: $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/reports/timing_release_func.rpt eco-scan-flush

# SYNTHESIS
# The release's synthesis script on the patched RTL. A new bench patch
# remakes the copy but not the RTL, so the copy is only ordered first.
$(ECO1_BUILD)/1_synth.v: $(ECO1_RTL_PATCHES) $(wildcard rtl/*.sv) design.json $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/config.mk \
    | $(ECO1_SRC)/design.json
	mkdir -p $(ECO1_DIR)/reports
	$(call ECO1_TIME,1_synth) $(MAKE) synth FLOW_BUILD=$(ECO1_DIR)/synth VIREO_DESIGN_JSON=$(VIREO_ROOT)/$(ECO1_SRC)/design.json
	cp $(ECO1_DIR)/synth/1_synth.v $@

# NETLIST PATCH
# Both netlists are linked as the flow links them, their register cones are
# compared, and the changed cones are copied into the released database.
$(ECO1_BUILD)/netlists/release.odb: eco/netlist_link.tcl
	test -f $(ECO1_RELEASE)/1_synth.v || { echo "eco: the released netlist is not in build/flow"; exit 1; }
	mkdir -p $(ECO1_DIR)/netlists
	$(call ECO1_RUN,2_1_release_netlist,ECO_NETLIST=$(ECO1_RELEASE)/1_synth.v ECO_NETLIST_DB=netlists/release.odb) \
	  $(VIREO_ROOT)/eco/netlist_link.tcl

$(ECO1_BUILD)/netlists/eco.odb: $(ECO1_BUILD)/1_synth.v eco/netlist_link.tcl
	mkdir -p $(ECO1_DIR)/netlists
	$(call ECO1_RUN,2_1_eco_netlist,ECO_NETLIST=$(ECO1_DIR)/1_synth.v ECO_NETLIST_DB=netlists/eco.odb) \
	  $(VIREO_ROOT)/eco/netlist_link.tcl

$(ECO1_BUILD)/reports/eco_registers.csv: $(ECO1_BUILD)/netlists/release.odb $(ECO1_BUILD)/netlists/eco.odb \
    eco/netlist_compare.tcl $(ECO1_QUERY)
	$(call ECO1_RUN,2_2_compare) $(VIREO_ROOT)/eco/netlist_compare.tcl

$(ECO1_BUILD)/2_patch.odb: $(ECO1_BUILD)/reports/eco_registers.csv eco/netlist_patch.tcl $(ECO1_QUERY)
	$(ECO1_RELEASE_CHECK)
	$(call ECO1_RUN,2_3_patch,ECO_START=$(ECO1_RELEASE)/final.odb) $(VIREO_ROOT)/eco/netlist_patch.tcl

# PLACEMENT AND SCAN
$(ECO1_BUILD)/3_place.odb: $(ECO1_BUILD)/2_patch.odb eco/eco_place.tcl $(ECO1_QUERY)
	$(call ECO1_RUN,3_place) $(VIREO_ROOT)/eco/eco_place.tcl

# A repair on placement estimates before the route: the patch copies its
# cones from an unbuffered synthesis netlist, and run eco1-3 read -443 ps of
# setup and 52 slew misses on the routed extraction. It mends slew and setup
# of the new cells and the nets in scope; hold waits for the extraction.
$(ECO1_BUILD)/3_repair.odb: $(ECO1_BUILD)/3_place.odb eco/eco_repair.tcl $(ECO1_QUERY)
	$(call ECO1_RUN,3_repair,ECO_INPUT=3_place.odb ECO_REPAIR_STAGE=place) $(VIREO_ROOT)/eco/eco_repair.tcl

$(ECO1_BUILD)/4_scan.odb: $(ECO1_BUILD)/3_repair.odb eco/eco_scan.tcl $(ECO1_QUERY)
	$(call ECO1_RUN,4_scan,ECO_SCAN_IN=3_repair.odb) $(VIREO_ROOT)/eco/eco_scan.tcl

# ROUTING
$(ECO1_BUILD)/5_route.odb: $(ECO1_BUILD)/4_scan.odb eco/eco_route.tcl $(ECO1_QUERY)
	cd $(ECO1_DIR) && sort -u reports/eco_patch_nets.txt reports/eco_clock_nets.txt reports/eco_scan_nets.txt \
	  reports/eco_place_repair_nets.txt > reports/eco_touched_nets.txt
	cd $(ECO1_DIR) && { awk -F, '$$2 == "added" {print $$1}' reports/eco_cells.csv; cat reports/eco_clock_cells.txt \
	  reports/eco_place_repair_new_cells.txt; } > reports/eco_new_cells.txt
	$(call ECO1_CHECKED_ROUTE,5_route,4_scan.odb,5_route.odb,reports/eco_touched_nets.txt,reports/eco_new_cells.txt,$(ECO_ROUTE5_CHECK))

# The check passes alone on a route's database, for a route whose check did
# not end: the first route by default, or ECO_CHECK_LABEL=6_route
# ECO_CHECK_DB=6_repair.odb for the repair's.
ECO_CHECK_LABEL ?= 5_route
ECO_CHECK_DB    ?= 5_route.odb
eco-route-check:
	$(call ECO1_CHECK_PASSES,$(ECO_CHECK_LABEL),$(ECO_CHECK_DB))

# GRID STRAPS
# eco/pdn_strengthen.tcl adds straps and vias to the routed database. It
# runs when the file exists, and ECO_PDN=0 leaves it out.
ifeq ($(ECO_PDN),1)
ECO1_ROUTED := 5_pdn
$(ECO1_BUILD)/5_pdn.odb: $(ECO1_BUILD)/5_route.odb eco/pdn_strengthen.tcl
	$(call ECO1_RUN,5_pdn,ECO_PDN_IN=$(ECO1_DIR)/5_route.odb ECO_PDN_OUT=$(ECO1_DIR)/5_pdn.odb) \
	  $(VIREO_ROOT)/eco/pdn_strengthen.tcl
else
ECO1_ROUTED := 5_route
endif

# REPAIR
# Timing of the routed database on sign-off's extraction, in both modes,
# and a repair of the new cells and touched nets only if something fails.
# Its setup repair sizes and swaps Vt only. Rebuffering crashed it on
# r10-2's routed database (signal 11 in GlobalRouter::getPinGridPositions),
# and the repair before the route now buffers the patch's long nets. Pin
# swaps and cloning connect to held nets (ODB-0373), so they stay out.
ECO_ROUTED_MOVES ?= vt_swap,sizeup
$(ECO1_BUILD)/6_repair.odb: $(ECO1_BUILD)/$(ECO1_ROUTED).odb eco/eco_repair.tcl eco/eco_timing.tcl $(ECO1_QUERY)
	$(call ECO1_PARASITICS,$(ECO1_ROUTED))
	for mode in func shift; do \
	  $(call ECO1_TIMING,routed,$$mode,$(ECO1_ROUTED).odb,$(ECO1_DIR)/signoff_$(ECO1_ROUTED)/parasitics) || exit 1; \
	done
	$(call ECO1_RUN,6_repair,ECO_INPUT=$(ECO1_ROUTED).odb ECO_SPEF_DIR=$(ECO1_DIR)/signoff_$(ECO1_ROUTED)/parasitics \
	  ECO_SETUP_MOVES=$(ECO_ROUTED_MOVES)) $(VIREO_ROOT)/eco/eco_repair.tcl
	if test -s $(ECO1_DIR)/reports/eco_repair_nets.txt; then \
	  $(call ECO1_CHECKED_ROUTE,6_route,6_1_repair.odb,6_repair.odb,reports/eco_repair_nets.txt,reports/eco_repair_new_cells.txt,$(ECO_ROUTE6_CHECK)); \
	else cp $(ECO1_DIR)/6_1_repair.odb $@; fi

# KEEP-OUTS
# eco/eco_keepout.tcl finds the signal nets that pass an M3 supply pad's
# end, end beside an M4 pad's end, or run within a clock trunk's wider
# spacing, and writes those zones as obstruction boxes; the nets are then
# routed again with the obstructions in place (ECO_KEEPOUTS), which each
# route session removes before it writes its database.
$(ECO1_BUILD)/6_keepout.odb: $(ECO1_BUILD)/6_repair.odb eco/eco_keepout.tcl eco/eco_route.tcl $(ECO1_QUERY)
	$(call ECO1_RUN,6_keepout_zones,ECO_INPUT=6_repair.odb ECO_KEEPOUT_LABEL=6_keepout) $(VIREO_ROOT)/eco/eco_keepout.tcl
	if test -s $(ECO1_DIR)/reports/6_keepout_nets.txt; then \
	  export ECO_KEEPOUTS=$(ECO1_DIR)/reports/6_keepout_boxes.txt; \
	  $(call ECO1_ROUTE,6_keepout_route,6_repair.odb,6_keepout.odb,reports/6_keepout_nets.txt,reports/no_cells.txt); \
	else cp $(ECO1_DIR)/6_repair.odb $@; fi

# CORNER FIX
# The markers of sign-off's routing check on the keep-out route's database, taken
# from the route's own check when it is newer than the database, are mended
# by eco/eco_corner_fix.tcl: a line end that faces another net's end corner
# to corner on the next track is extended past it. Where an end has no room,
# the marker's routed nets are routed again (round 2 on), with the held nets
# near their guides as plain wires (ECO_HOLD=near), since the router checks
# no corner against special wiring; sign-off's routing check on that route
# and the corner fix follow, up to ECO_FIX_ROUNDS rounds in all. Sign-off's
# routing check on the final database judges the result. The nets held as
# plain wires are those within ECO_FIX_NEAR_HALO um of a routed net's
# guide, since a corner reaches 20 nm and an end of line 31 nm.
# One round by default: on run eco1-10 the second round's route of 25 nets,
# with 5,843 held nets plain, still had 1,484 router violations in its
# third iteration after 33 minutes, and was stopped.
ECO_FIX_ROUNDS    ?= 1
ECO_FIX_NEAR_HALO ?= 0.1
ECO1_CHECK_ROUTING = cd $(VIREO_ROOT) && $(call ECO1_TIME,signoff_$(1)_check) signoff run $(ECO1_CONFIG) --only routing \
  -D eco=$(ECO1_BUILD) -D stage=$(2) --out $(ECO1_BUILD)/signoff_$(1)_check > $(ECO1_DIR)/logs/signoff_$(1)_check.log 2>&1; \
  grep -E "^(OPEN|FAIL|PASS) +routing" $(ECO1_DIR)/logs/signoff_$(1)_check.log
ECO1_FIX = $(call ECO1_RUN,$(1),ECO_INPUT=$(2) ECO_OUTPUT=$(1).odb ECO_CHECK_DIR=$(ECO1_DIR)/signoff_$(3)_check \
  ECO_FIX_LABEL=$(1) ECO_ROUTABLE="$$(ls $(ECO1_DIR)/reports/5_route*_routable.txt $(ECO1_DIR)/reports/6_*route*_routable.txt \
  2>/dev/null | sort | tr '\n' ' ')") $(VIREO_ROOT)/eco/eco_corner_fix.tcl
$(ECO1_BUILD)/6_fix.odb: $(ECO1_BUILD)/6_keepout.odb eco/eco_corner_fix.tcl
	if ! test $(ECO1_DIR)/signoff_6_keepout_check/report.json -nt $(ECO1_DIR)/6_keepout.odb; then \
	  $(call ECO1_CHECK_ROUTING,6_keepout,6_keepout) || exit 1; \
	fi
	$(call ECO1_FIX,6_fix_1,6_keepout.odb,6_keepout) || exit 1
	export ECO_NEAR_HALO=$(ECO_FIX_NEAR_HALO); fix=1; \
	while test -s $(ECO1_DIR)/reports/6_fix_$${fix}_left_nets.txt -a $$fix -lt $(ECO_FIX_ROUNDS); do \
	  next=$$(( fix + 1 )); \
	  $(call ECO1_ROUTE,6_fix_$${next}_route,6_fix_$${fix}.odb,6_fix_$${next}_route.odb,reports/6_fix_$${fix}_left_nets.txt,reports/no_cells.txt,near) \
	    || exit 1; \
	  $(call ECO1_CHECK_ROUTING,6_fix_$${next}_route,6_fix_$${next}_route) || exit 1; \
	  $(call ECO1_FIX,6_fix_$${next},6_fix_$${next}_route.odb,6_fix_$${next}_route) || exit 1; \
	  fix=$$next; \
	done; \
	test -s $(ECO1_DIR)/reports/6_fix_$${fix}_left_nets.txt \
	  && echo "eco: markers left after $$fix corner fix rounds, see reports/6_fix_$${fix}.txt"; \
	cp $(ECO1_DIR)/6_fix_$${fix}.odb $(ECO1_DIR)/6_fix.odb

# VT RECOVERY
# On the fixed database's extraction, for the ECO's own cells only. A
# swap keeps the footprint, so the extraction still holds after it.
$(ECO1_BUILD)/7_vt.odb: $(ECO1_BUILD)/6_fix.odb eco/eco_vt.tcl eco/eco_timing.tcl $(ECO1_QUERY)
	$(call ECO1_PARASITICS,6_fix)
	$(call ECO1_RUN,7_vt,ECO_SPEF_DIR=$(ECO1_DIR)/signoff_6_fix/parasitics) $(VIREO_ROOT)/eco/eco_vt.tcl
	for mode in func shift; do \
	  $(call ECO1_TIMING,final,$$mode,7_vt.odb,$(ECO1_DIR)/signoff_6_fix/parasitics) || exit 1; \
	done

# FINISHING
$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/7_vt.odb eco/eco_finish.tcl
	$(call ECO1_RUN,8_final,ECO_INPUT=7_vt.odb) $(VIREO_ROOT)/eco/eco_finish.tcl

# GDS
# As the flow's gds target, with the layer file's LEF paths counted from
# build/eco1, where the DEF is.
$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO1_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO1_DIR)
	cd $(ECO1_DIR) && GDS_ALLOW_EMPTY='fake.*' $(call ECO1_TIME,8_gds) klayout -zz -rd design_name=vireo_tr -rd in_def=final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/8_gds.log 2>&1 \
	  || { tail -20 logs/8_gds.log; exit 1; }
	grep -q "ERROR" $(ECO1_DIR)/logs/8_gds.log && { grep ERROR $(ECO1_DIR)/logs/8_gds.log; exit 1; } || true
	$(call ECO1_RUN,8_picture,PICTURE_STAGE=final) $(FLOW_DIR)/picture.tcl
	cd $(ECO1_DIR) && FLOW_BUILD=$(ECO1_DIR) PICTURE_STAGE=final klayout -zz -r $(FLOW_DIR)/picture.py

# CHECKS
# Timing of the released database on the extraction that its Vt recovery
# read, for the comparison, and the scan flush of the ECO's database.
$(ECO1_BUILD)/reports/timing_release_func.rpt: eco/eco_timing.tcl
	$(ECO1_RELEASE_CHECK)
	test -f $(ECO1_RELEASE)/signoff_eco/parasitics/SS.spef -a -f $(ECO1_RELEASE)/signoff_eco/parasitics/FF.spef
	for mode in func shift; do \
	  $(call ECO1_TIMING,release,$$mode,$(ECO1_RELEASE)/final.odb,$(ECO1_RELEASE)/signoff_eco/parasitics) || exit 1; \
	done

eco-timing: $(ECO1_BUILD)/reports/timing_release_func.rpt $(ECO1_BUILD)/7_vt.odb

eco-scan-flush: $(ECO1_BUILD)/final.odb
	$(MAKE) scan-flush ODB=$(ECO1_BUILD)/final.odb SCAN_CHAINS=$(ECO1_BUILD)/reports/scan_chains.csv \
	  SCAN_BUILD=$(ECO1_BUILD)/scan

# The patched sources stay, since eco-src makes them.
eco-clean:
	find $(ECO1_BUILD) -mindepth 1 -maxdepth 1 ! -name src -exec rm -rf {} +

# CORNER FIX TEST
# eco/eco_corner_fix.tcl on eight corner gaps drawn on a placed database
# (eco/tests/corner_fix_case.tcl): it must extend the routed end where it
# has room, on M2 and M3 and beside a long wire on the far track, once for
# an end that faces two others, and leave
# the three pairs whose ends have none, with the routed nets of those
# pairs, and only they, in the left nets.
CORNER_FIX_DB   ?= build/flow/3_3_stitch.odb
CORNER_FIX_TEST := $(VIREO_ROOT)/build/corner_fix_test
CORNER_FIX_ROUTABLE ?= $(CORNER_FIX_TEST)/routable.txt
.PHONY: corner-fix-test
corner-fix-test:
	rm -rf $(CORNER_FIX_TEST)
	mkdir -p $(CORNER_FIX_TEST)/reports
	cd $(CORNER_FIX_TEST) && FLOW_BUILD=$(CORNER_FIX_TEST) CASE_IN=$(abspath $(CORNER_FIX_DB)) CASE_OUT=case.odb \
	  CASE_DIR=$(CORNER_FIX_TEST) openroad -exit -no_init -no_splash -threads 2 -log case.log \
	  $(VIREO_ROOT)/eco/tests/corner_fix_case.tcl > /dev/null
	cd $(CORNER_FIX_TEST) && FLOW_BUILD=$(CORNER_FIX_TEST) ECO_INPUT=case.odb ECO_OUTPUT=fixed.odb \
	  ECO_CHECK_DIR=$(CORNER_FIX_TEST) ECO_FIX_LABEL=case_fix ECO_ROUTABLE=$(CORNER_FIX_ROUTABLE) \
	  openroad -exit -no_init -no_splash -threads 2 -log fix.log $(VIREO_ROOT)/eco/eco_corner_fix.tcl > /dev/null
	cd $(CORNER_FIX_TEST) && cat reports/case_fix.txt && status=0; \
	  while read -r kind net rest; do \
	    case $$kind in \
	      extended) grep -qF "extended $$net $$rest," reports/case_fix.txt || { echo "not extended: $$net $$rest"; status=1; } ;; \
	      left) grep -F ": Corner Spacing/M2: $$net and " reports/case_fix.txt | grep -q "^left (no room" \
	              || { echo "not left: $$net"; status=1; } ;; \
	      side) grep -F ": Corner Spacing/M2: $$net and $$rest at " reports/case_fix.txt | grep -q "^side by side after an extension" \
	              || { echo "not mended by the earlier extension: $$net and $$rest"; status=1; } ;; \
	      left_nets) nets="$$net$${rest:+ $$rest}"; found="$$(LC_ALL=C sort reports/case_fix_left_nets.txt | tr '\n' ' ' | sed 's/ $$//')"; \
	              test "$$found" = "$$nets" || { echo "left nets: $$found, not $$nets"; status=1; } ;; \
	    esac; \
	  done < expected.txt; \
	  test $$(grep -c . reports/case_fix.txt) -eq 8 || { echo "the report has not eight lines"; status=1; }; \
	  test $$status -eq 0 && echo "corner-fix-test: four ends extended where they have room, one of them past two ends, three pairs left with their routed nets"
