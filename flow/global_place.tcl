source $::env(VIREO_ROOT)/flow/common.tcl
load_stage 3_1_scan.odb

# GLOBAL PLACEMENT
# The ports are fixed by the pin table, so they stay put without -skip_io,
# which would also turn the timing and routability modes off. In timing mode
# the placer's repair starts a full rebuffering pass that stalled for more
# than ten minutes within its first 25,000 of 125,000 pins, kept or virtual,
# so timing mode is off until that pass finishes; repair_design and
# repair_timing run at both corners after placement.
set mode_options -routability_driven
if {$place_timing_driven} {
  lappend mode_options -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$mode_options -density $place_density

global_connect
write_db 3_2_global.odb
