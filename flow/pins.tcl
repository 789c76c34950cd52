source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
load_stage 2_2_macros.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# PIN TABLE
# Pins with the same edge and span share that span in table order.
set bands {}
set listed {}
foreach pin [pin_table] {
  lassign $pin edge from to name
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 20 "pin table names $name, which is no port"
  }
  if {[dict exists $listed $name]} {
    utl::error FLW 21 "pin table names $name twice"
  }
  dict set listed $name $edge
  dict lappend bands [list $edge $from $to] $name
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    utl::error FLW 22 "port [$bterm getName] is missing from the pin table"
  }
}

# PLACEMENT
# Pins are spread evenly over their span and snapped to the pin layer's
# tracks.
set layer [$tech findLayer $pin_layer_vertical]
set pin_width [ord::dbu_to_microns [$layer getWidth]]
set pin_length [expr {max(4 * $pin_width, [$layer getArea] / $pin_width)}]
set grid [$block findTrackGrid $layer]
set track_origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
set track_pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]

dict for {band names} $bands {
  lassign $band edge from to
  if {$edge eq "south"} {
    set y [expr {$pin_length / 2}]
  } elseif {$edge eq "north"} {
    set y [expr {$die_height - $pin_length / 2}]
  } else {
    utl::error FLW 23 "pin table edge $edge is not north or south"
  }
  set start [expr {$from * $die_width}]
  set pitch [expr {($to - $from) * $die_width / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$start + ($index + 0.5) * $pitch}]
    set x [expr {$track_origin + $track_pitch * round(($x - $track_origin) / $track_pitch)}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    incr index
  }
}

write_db 2_3_pins.odb
