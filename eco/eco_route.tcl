source $::env(VIREO_ROOT)/flow/common.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
set ::clock_tree_built 1
set label $::env(ECO_ROUTE_LABEL)
load_stage $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set cells [lsearch -all -inline -not -exact [read_names $::env(ECO_ROUTE_CELLS)] ""]
set freed_file reports/${label}_freed.txt
set freed [expr {[file exists $freed_file] ? [read_names $freed_file] : {}}]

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

set routable [route_nets $names $cells reports/${label}_drc.rpt $freed_file]
write_names reports/${label}_routable.txt $routable
puts "ECO route: [llength $routable] nets routable, freed after DRT-1231: $freed"
write_db $::env(ECO_ROUTE_OUT)
