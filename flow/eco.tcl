source $::env(VIREO_ROOT)/flow/common.tcl
set ::clock_tree_built 1
# PARASITICS
# Sign-off's extraction of the routed database, one file a corner, goes over
# placement estimates. A net that the repair touches is estimated again, where
# with the extraction alone it would get no wire load at all (EST-0027).
load_stage 5_2_route.odb {
  estimate_parasitics -placement
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
}
set block [ord::get_db_block]
report_worst_slack -max
report_tns -max
report_worst_slack -min

# REPAIR
# Slew, setup by Vt swaps and sizing without new buffers, so that few nets
# change here, then hold at FF. The slew margin covers what the full reroute
# below adds to a long net: in run fp-5 interp_data[97], an INVx1 driving
# 95 um along the south edge, read 288.5 ps at SS on the route's extraction
# and 371.9 ps after the reroute (wire 15.6 to 20.6 fF), against 320 ps.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -sequence $eco_setup_moves -setup_margin $eco_setup_margin -repair_tns 100 \
  -max_passes $eco_setup_passes -max_utilization 75 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -max_utilization 75
detailed_placement
check_placement -verbose

# REROUTE
# Every net on a cell that is new, moved or resized loses its wires, and the
# incremental route gives it new guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  est::estimate_parasitic_net [sta::find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
global_route -end_incremental -congestion_report_file reports/eco_congestion.rpt

# An incremental detailed route stopped with DRT-1231 in run fp-4, on a pin
# of an untouched net that the old wires left without an access point. So
# every signal wire goes, and the whole block is routed again on its guides,
# which the incremental global route has brought up to date.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
detailed_route -output_drc reports/eco_drc.rpt -or_seed 1 -droute_end_iter $detail_route_iterations -verbose 1

global_connect
write_db 5_3_eco.odb
