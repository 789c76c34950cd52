source $::env(VIREO_ROOT)/flow/common.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
set ::clock_tree_built 1
set label $::env(ECO_ROUTE_LABEL)
load_stage $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set cells [lsearch -all -inline -not -exact [read_names $::env(ECO_ROUTE_CELLS)] ""]
set freed_file reports/${label}_freed.txt
set freed [expr {[file exists $freed_file] ? [read_names $freed_file] : {}}]
# Pins that an earlier round's router named in its log with DRT-1231: their
# nets are freed too.
set pins_file reports/${label}_blocked_pins.txt
if {[file exists $pins_file]} {
  foreach pin [read_names $pins_file] {
    set term [$block findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      utl::error FLW 204 "$pins_file: $pin is no connected pin"
    }
    lappend freed [[$term getNet] getName]
  }
  set freed [lsort -unique $freed]
}

# TOUCHED NETS
# The listed nets and those that DRT-1231 freed in an earlier round are
# routed anew. A signal net that has pins to join but no wire must be among
# them.
set names {}
foreach name [concat [read_names $::env(ECO_ROUTE_NETS)] $freed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend names $name
  }
}
set names [lsort -unique $names]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[lsearch -exact $names [$net getName]] < 0} {
    utl::error FLW 140 "[$net getName] has no wire and is not on the list of nets to route"
  }
}

# KEEP-OUTS
# ECO_KEEPOUTS names a file of obstruction boxes (layer and box in database
# units, from eco/eco_keepout.tcl) that the router keeps the routed nets
# out of. They are removed again before the database is written.
set keepouts {}
if {[info exists ::env(ECO_KEEPOUTS)] && $::env(ECO_KEEPOUTS) ne ""} {
  set channel [open $::env(ECO_KEEPOUTS)]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} {
      utl::error FLW 201 "unread keep-out line: $line"
    }
    lassign $line layer x0 y0 x1 y1
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  close $channel
  puts "ECO route: [llength $keepouts] keep-out obstructions from $::env(ECO_KEEPOUTS)"
}

set routable [route_nets $names $cells reports/${label}_drc.rpt $freed_file]
write_names reports/${label}_routable.txt $routable
puts "ECO route: [llength $routable] nets routable, freed after DRT-1231: $freed"
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
write_db $::env(ECO_ROUTE_OUT)

# ROUTER VIOLATIONS
# Violations that the router left after its last iteration (run eco1-5 left
# four M2 shorts) are mended by a route in a session of its own: the nets
# that they name, and every signal net with a wire or via on a violation's
# layer within ECO_MARKER_HALO um of its box, go to
# reports/LABEL_drc_nets.txt, and the session ends with exit code 4. A
# violation that names no net, or a line that is not read, stops the stage.
lassign [drc_report_violations reports/${label}_drc.rpt] drc_nets drc_boxes
if {[llength $drc_nets]} {
  set halo [ord::microns_to_dbu [expr {[info exists ::env(ECO_MARKER_HALO)] ? $::env(ECO_MARKER_HALO) : 0.3}]]
  set bins {}
  foreach box $drc_boxes {
    lassign $box layer x0 y0 x1 y1
    add_box bins $layer [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
  }
  set mend $drc_nets
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[meets_on_layer $bins [wire_shapes [$net getWire]]]} {
      lappend mend [$net getName]
    }
  }
  write_names reports/${label}_drc_nets.txt $mend
  puts "ECO route: the router left [llength $drc_boxes] violations on [llength $drc_nets] nets,\
    [llength [lsort -unique $mend]] with the neighbours to route again: $drc_nets"
  exit 4
}
