source $::env(VIREO_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ROUTE
# The repairs route on the router's own pin positions. With pin_access run
# first, every incremental route regenerates the access patterns of each
# changed row (FlexPA::updateDirtyInsts under GlobalRouter::updateDirtyRoutes),
# and setup repair spent its time there. Pin access comes after the repairs.
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file reports/grt_congestion_first.rpt
estimate_parasitics -global_routing

# REPAIR
# Each repair is legalized and only the nets that moved are routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file reports/grt_congestion_design.rpt

# Setup repair takes Vt swaps and sizing only, because each new buffer is
# another net for the incremental route, and works on the worst
# grt_setup_endpoints percent of the failing endpoints. On all of them it
# gained at the same small rate for 17 minutes, and -max_iterations did not
# stop it in this OpenROAD build. A limit of 20 passes an endpoint made setup
# worse (-103 to -119 ps).
estimate_parasitics -global_routing
repair_timing -setup -sequence $grt_setup_moves -repair_tns $grt_setup_endpoints -max_utilization 75 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file reports/grt_congestion_timing.rpt

# GUIDES
pin_access
global_route -congestion_report_file reports/grt_congestion.rpt -verbose
check_placement -verbose
global_connect
write_db 5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance input_pin} > reports/grt_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded > reports/grt_hold_fast.rpt
utl::redirectFileBegin reports/grt_summary.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
utl::redirectFileEnd
