source $::env(VIREO_ROOT)/flow/common.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
set ::clock_tree_built 1
set pass $::env(ECO_ROUTE_PASS)
set label $::env(ECO_ROUTE_LABEL)
load_stage $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set cells [read_names $::env(ECO_ROUTE_CELLS)]
set freed_file reports/${label}_freed_$pass.txt
set freed [expr {[file exists $freed_file] ? [read_names $freed_file] : {}}]

# FIRST PASS
# The touched nets are routed anew, with every other net held but those
# that cross the new cells. A signal net that has pins to join but no wire
# must be among the touched ones.
#
# SECOND PASS
# The router checks no corner spacing against special wiring, and sign-off's
# checker found 7 such faults on M3 after the first pass alone. So the nets
# of the first pass and every net within 0.2 um of their wires are routable
# in a second session, which sees the first pass's wires as ordinary ones.
if {$pass == 1} {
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
  set keep {}
} else {
  set first [read_names reports/${label}_routable_1.txt]
  set keep [concat $first [nets_near $first [expr {round(0.2 * [$block getDbUnitsPerMicron])}]]]
  set names $freed
  set keep [lsort -unique [lmap name $keep {expr {$name in $names ? [continue] : $name}}]]
}

set routable [route_nets $names $keep $cells reports/${label}_drc_$pass.rpt $freed_file]
write_names reports/${label}_routable_$pass.txt $routable
puts "ECO route: pass $pass, [llength $routable] nets routable, freed after DRT-1231: $freed"
write_db $::env(ECO_ROUTE_OUT)
