source $::env(VIREO_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 5_4_vt.odb

# FILL
# Decap cells go in first, where the gaps are wide enough, and fillers close
# what is left.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db final.odb
write_def final.def
write_verilog -remove_cells $physical_cells final.v

# REPORTS
estimate_parasitics -placement
utl::redirectFileBegin reports/final_summary.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd
