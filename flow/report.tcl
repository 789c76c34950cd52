source $::env(VIREO_ROOT)/flow/common.tcl
load_stage placed.odb

# CONGESTION
# A global route of the placed design, with the clock still ideal.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file reports/placed_congestion.rpt -verbose

# TIMING AT SS
estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance input_pin} > reports/routed_estimate_setup_slow.rpt
report_worst_slack -max > reports/routed_estimate_summary.rpt
report_tns -max >> reports/routed_estimate_summary.rpt
report_worst_slack -min >> reports/routed_estimate_summary.rpt
