source $::env(VIREO_ROOT)/flow/common.tcl
load_stage 3_3_stitch.odb
estimate_parasitics -placement

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 75

# VT RECOVERY
# Synthesis maps about 27% of the cells to SLVT. The SLVT cells with the most
# setup slack go back to RVT, the same footprint, until the share is down to
# slvt_share; the second repair then returns SLVT to the paths that need it.
set db [ord::get_db]
set cells 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {![regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_R} rvt_name]} continue
  set worst 1e9
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set slack [get_property [sta::find_pin [$term getName]] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  lappend candidates [list $inst $rvt_name $worst]
}
set excess [expr {[llength $candidates] - int($slvt_share * $cells)}]
set swapped 0
set slack none
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  if {$swapped >= $excess} break
  lassign $candidate inst rvt_name slack
  $inst swapMaster [$db findMaster $rvt_name]
  incr swapped
}
puts "Vt recovery: $swapped of [llength $candidates] SLVT cells to RVT, down to $slack ps of slack"
estimate_parasitics -placement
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
