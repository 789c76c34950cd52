source $::env(VIREO_ROOT)/flow/common.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
set label $::env(ECO_ROUTE_LABEL)
load_stage $::env(ECO_ROUTE_OUT)
set block [ord::get_db_block]

# CHECKED AREA
# The router checks no corner spacing against the held nets, which are
# special wiring while it runs. A fresh checker sees every net as a wire,
# so it runs over the routed nets with a margin of 2 um.
set margin [ord::microns_to_dbu 2.0]
set box {}
foreach name [read_names reports/${label}_routable.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set shapes [wire_shapes [$net getWire]]
  if {![llength $shapes]} continue
  set net_box [list [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]] \
    [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 3}]] \
    [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]] \
    [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 5}]]]
  if {![llength $box]} {
    set box $net_box
  } else {
    lassign $box x0 y0 x1 y1
    lassign $net_box a0 b0 a1 b1
    set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
}
if {![llength $box]} {
  utl::error FLW 150 "no routed net of reports/${label}_routable.txt has a wire"
}
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "ECO route check: box [lmap value $area {ord::dbu_to_microns $value}] um"

# CHECK
# The checker takes its box in database units.
set report reports/${label}_check.rpt
drt::check_drc -box $area -output_file $report

# MARKERS
# Each marker names its sources as net:NAME, among others. The nets of
# every marker are routed again in the next pass.
set channel [open $report]
set markers 0
set nets {}
set types {}
while {[gets $channel line] >= 0} {
  if {[regexp {violation type:\s*(.*)$} $line -> type]} {
    incr markers
    dict incr types [string trim $type]
    continue
  }
  if {[regexp {srcs:\s*(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $name
        }
      }
    }
  }
}
close $channel
write_names reports/${label}_check_nets.txt $nets
puts "ECO route check: $markers markers ([join [lmap {type count} $types {string cat $type " " $count}] {, }]),\
  [llength [lsort -unique $nets]] signal nets to route again"
if {$markers && ![llength $nets]} {
  utl::error FLW 151 "$markers markers in $report name no signal net"
}
