source $::env(VIREO_ROOT)/flow/common.tcl
load_stage 3_3_stitch.odb
estimate_parasitics -placement

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 75

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db placed.odb

# REPORTS
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance input_pin} > reports/placed_setup_slow.rpt
report_checks -scenes slow -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end \
  > reports/placed_setup_endpoints.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 > reports/placed_hold_fast.rpt
utl::redirectFileBegin reports/placed_summary.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
report_cell_usage
utl::redirectFileEnd
