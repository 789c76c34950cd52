source $::env(VIREO_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 4_3_port_taps.odb {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# SETUP
# The margin makes the repair work on paths that global route and extraction
# will push over. Gate cloning and load splitting are left out.
repair_design
repair_timing -setup -sequence $setup_moves -skip_gate_cloning -setup_margin $cts_setup_margin \
  -repair_tns 100 -max_utilization 75
report_worst_slack -max
report_tns -max

# HOLD
# scan_en is free in the flow, so shift paths between neighbours on a
# chain are repaired at FF here as well.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -max_utilization 75
repair_timing -setup -sequence $setup_moves -skip_gate_cloning -setup_margin $cts_setup_margin \
  -repair_tns 100 -max_utilization 75

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db 4_cts.odb

# REPORTS
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance input_pin} > reports/cts_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded > reports/cts_hold_fast.rpt
utl::redirectFileBegin reports/cts_summary.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_design_area
report_cell_usage
utl::redirectFileEnd
