source $::env(VIREO_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_INPUT)
set block [ord::get_db_block]

# FILL
# The cells of flow/finish.tcl close what the new cells left of the gaps.
# The new fill cells take a prefix of their own, so that none reuses the
# name of a fill cell that the ECO removed.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
filler_placement -prefix ECO1_FILL_ $fill_cells
check_placement -verbose
global_connect

set report [open reports/eco_new_fill.csv w]
puts $report "cell,change,master"
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $report "[$inst getName],added,[[$inst getMaster] getName]"
  }
}
close $report

write_db final.odb
write_def final.def
write_verilog -remove_cells $physical_cells final.v

# REPORTS
estimate_parasitics -placement
utl::redirectFileBegin reports/final_summary.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd
