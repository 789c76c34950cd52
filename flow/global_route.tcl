source $::env(VIREO_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb

# ROUTE
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
pin_access
global_route -congestion_report_file reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR
# Each repair is legalized and only the nets that moved are routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file reports/grt_congestion_design.rpt

# Setup repair on global-route parasitics ran for 40 minutes on 971
# endpoints without finishing a pass, so only hold is repaired here and setup
# is left to the routed database.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file reports/grt_congestion_timing.rpt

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
