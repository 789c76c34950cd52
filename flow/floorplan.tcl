source $::env(VIREO_ROOT)/flow/common.tcl

# NETLIST
read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design vireo_tr
select_cells
read_constraints

# CORE SIZE
# The outline is fixed since RTL freeze. It was sized for the synthesized
# cells and macros at the starting utilization, as a 2:1 rectangle on the row
# and site grid, and the areas are still read here for the utilization check.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $die_outline die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" $cell_area $macro_area \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# The check of the starting utilization reads these back from the database.
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block synth_macro_area $macro_area

write_db 2_1_floorplan.odb
