source $::env(VIREO_ROOT)/flow/common.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
set label $::env(ECO_ROUTE_LABEL)
load_stage $::env(ECO_ROUTE_OUT)
set block [ord::get_db_block]

# MARKERS
# Sign-off's routing check, run on the routed database, lists each marker
# as 'RULE/LAYER: NET and NET at X Y um'. A line that does not read so stops
# the stage. The check's verdict comes from its report: a routing check
# that did not pass and lists no marker stops the stage too.
set check_dir $::env(ECO_CHECK_DIR)
set channel [open $check_dir/report.json]
set report [read $channel]
close $channel
if {![regexp {"routing":\s*\{\s*"status":\s*"([a-z]+)"} $report -> status]} {
  utl::error FLW 160 "$check_dir/report.json has no routing check"
}
set markers {}
if {$status ne "pass"} {
  set channel [open $check_dir/routing/violations.txt]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(.+)/(M[0-9]+): (.+) at ([-0-9.]+) ([-0-9.]+) um$} $line -> rule layer names x y]} {
      utl::error FLW 161 "unread marker line: $line"
    }
    lappend markers [list $rule $layer [split [string map {" and " "\n"} $names] \n] $x $y]
  }
  close $channel
  if {![llength $markers]} {
    utl::error FLW 162 "the routing check's status is $status, and it lists no marker"
  }
}

# NETS TO ROUTE AGAIN
# The router checks no corner against the held nets' special copies, so
# the nets of each marker and every signal net with a wire or via on its
# layer within ECO_MARKER_HALO um of it are routed again together.
set halo [ord::microns_to_dbu [expr {[info exists ::env(ECO_MARKER_HALO)] ? $::env(ECO_MARKER_HALO) : 0.3}]]
# The report prints names plain; the database escapes brackets and some
# slashes.
set plain {}
foreach net [$block getNets] {
  dict set plain [string map {\\ ""} [$net getName]] $net
}
set nets {}
set bins {}
foreach marker $markers {
  lassign $marker rule layer names x y
  foreach name $names {
    # A cell's own shapes (inst:NAME) stay where they are; the net beside
    # them is routed again.
    if {[string match "inst:*" $name]} {
      if {![info exists plain_insts]} {
        set plain_insts {}
        foreach inst [$block getInsts] {
          dict set plain_insts [string map {\\ ""} [$inst getName]] 1
        }
      }
      if {![dict exists $plain_insts [string range $name 5 end]]} {
        utl::error FLW 164 "marker cell [string range $name 5 end] is not in the database"
      }
      continue
    }
    if {![dict exists $plain $name]} {
      utl::error FLW 163 "marker net $name is not in the database"
    }
    set net [dict get $plain $name]
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $name
    }
  }
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  add_box bins $layer [expr {$px - $halo}] [expr {$py - $halo}] [expr {$px + $halo}] [expr {$py + $halo}]
}
set marked [llength [lsort -unique $nets]]
if {[llength $markers]} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[meets_on_layer $bins [wire_shapes [$net getWire]]]} {
      lappend nets [$net getName]
    }
  }
}
write_names reports/${label}_check_nets.txt $nets
puts "ECO route check: routing $status, [llength $markers] markers, $marked signal nets named,\
  [llength [lsort -unique $nets]] with the neighbours to route again"
