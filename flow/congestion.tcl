source $::env(VIREO_ROOT)/flow/common.tcl
load_stage placed.odb

# GLOBAL ROUTE
# The same adjustment as the placed report, so the map and its congestion
# report describe one route.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -verbose

# SIGNAL LAYERS
set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom_name top_name
set bottom [[$tech findLayer $bottom_name] getRoutingLevel]
set top [[$tech findLayer $top_name] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $bottom && $level <= $top} {
    lappend layers $layer
  }
}

# GCELL USAGE
# The router keeps its capacity and usage in the block's gcell grid, in tracks
# per layer and gcell. Its usage also counts the tracks lost to blockages and
# to the layer adjustment, so a second route with every signal net taken
# apart but one short net measures that loss alone. Each macro pin keeps a net
# of its own, because the router gives back tracks for access to connected
# macro pins only. One short net stays whole, so that the router has a net to
# route. The second route must come last, since the netlist stays taken apart
# in this session.
set block [ord::get_db_block]
set die [$block getDieArea]

proc read_gcells {block layers} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 70 "global route left no gcell grid"
  }
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set values {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      foreach layer $layers {
        lappend values [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]
      }
    }
  }
  return [list [$grid getGridX] [$grid getGridY] $values]
}

lassign [read_gcells $block $layers] grid_x grid_y routed

set kept 0
set spare 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {!$kept && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    lassign [[lindex [$net getITerms] 0] getAvgXY] found_a xa ya
    lassign [[lindex [$net getITerms] 1] getAvgXY] found_b xb yb
    if {$found_a && $found_b && abs($xa - $xb) + abs($ya - $yb) < [ord::microns_to_dbu 0.5]} {
      set kept 1
      continue
    }
  }
  set owner $net
  foreach term [$net getITerms] {
    $term disconnect
    if {[[[$term getInst] getMaster] isBlock]} {
      if {$owner eq ""} {
        set owner [odb::dbNet_create $block congestion_spare_[incr spare]]
      }
      $term connect $owner
      set owner ""
    }
  }
}
global_route -allow_congestion
lassign [read_gcells $block $layers] empty_x empty_y empty
if {$empty_x ne $grid_x || $empty_y ne $grid_y} {
  utl::error FLW 72 "the second global route has another gcell grid"
}

# GCELL TABLE
# Capacity is in tracks before any loss, blocked is the loss alone and usage
# is the loss plus the routed demand.
set grid_x [concat $grid_x [$die xMax]]
set grid_y [concat $grid_y [$die yMax]]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
set usage [open reports/placed_congestion.csv w]
set header {x0 y0 x1 y1}
foreach layer $layers {
  set name [$layer getName]
  lappend header ${name}_capacity ${name}_blocked ${name}_usage
}
puts $usage [join $header ,]
set index 0
for {set row 0} {$row < $rows} {incr row} {
  set y0 [ord::dbu_to_microns [lindex $grid_y $row]]
  set y1 [ord::dbu_to_microns [lindex $grid_y $row+1]]
  for {set column 0} {$column < $columns} {incr column} {
    set line [list [ord::dbu_to_microns [lindex $grid_x $column]] $y0 [ord::dbu_to_microns [lindex $grid_x $column+1]] $y1]
    foreach layer $layers {
      lappend line [lindex $routed $index] [lindex $empty $index+1] [lindex $routed $index+1]
      incr index 2
    }
    puts $usage [join $line ,]
  }
}
close $usage

# OUTLINES
proc box_line {kind name box} {
  return "$kind,$name,[ord::dbu_to_microns [$box xMin]],[ord::dbu_to_microns [$box yMin]],[ord::dbu_to_microns [$box xMax]],[ord::dbu_to_microns [$box yMax]]"
}

set boxes [open reports/placed_congestion_boxes.csv w]
puts $boxes "kind,name,x0,y0,x1,y1"
puts $boxes [box_line die die $die]
puts $boxes [box_line core core [$block getCoreArea]]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  puts $boxes [box_line macro [$inst getName] [$inst getBBox]]
  incr count
}
close $boxes
utl::info FLW 71 "congestion of $columns x $rows gcells on [llength $layers] layers and $count macros written"
