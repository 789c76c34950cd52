source $::env(VIREO_ROOT)/flow/common.tcl
load_stage 3_1_scan.odb

# GLOBAL PLACEMENT
# The ports are fixed by the pin table, so they stay put without -skip_io,
# which would also turn the timing and routability modes off. Timing mode is
# off. Its two rebuffering passes over 106,000 pins took 39 minutes on one
# thread and left the setup at the start of repair 18 ps better, within what
# a change of 0.01 in density moves it. repair_design and repair_timing run at
# both corners after placement.
set mode_options -routability_driven
if {$place_timing_driven} {
  lappend mode_options -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$mode_options -density $place_density

global_connect
write_db 3_2_global.odb
