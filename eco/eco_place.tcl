source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
read_db 2_patch.odb
set block [ord::get_db_block]

set new_cells [lmap name [listed reports/eco_cells.csv added] {$block findInst $name}]
set points [start_points $new_cells [module_instances $build_dir/1_synth.v vtr_sync_cell]]

set removed_fill [make_room $new_cells $points]
puts "ECO place: [llength $removed_fill] fill cells removed for [llength $new_cells] new cells"
legalize $new_cells
global_connect

# The fill cells removed, for the frozen check's exceptions.
set report [open reports/eco_fill.csv w]
puts $report "cell,change,master"
foreach entry $removed_fill {
  lassign $entry name master
  puts $report "$name,removed,$master"
}
close $report
write_db 3_place.odb
