source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
read_db 2_patch.odb
set block [ord::get_db_block]

set new_cells [lmap name [listed reports/eco_cells.csv added] {$block findInst $name}]
set points [start_points $new_cells [module_instances $build_dir/1_synth.v vtr_sync_cell]]

set removed_fill [make_room $new_cells $points]
puts "ECO place: [llength $removed_fill] fill cells removed for [llength $new_cells] new cells"
legalize $new_cells
global_connect

# CLOCK LEAVES
# The patch hangs each new flop on the leaf of its nearest released
# register, which left one dsp_clk leaf with 59 sinks and 109.7 ps of clock
# slew at TT in run eco1-9. Where a leaf ends up with more sinks than the
# released tree's largest leaf, its new flops move to new buffers beside it,
# in groups of no more than the tree's cluster size. Each new buffer is a
# sibling of the leaf's buffer on the same parent net, so the new flops keep
# the leaf's insertion delay. A group of up to half a cluster gets a buffer
# of half the drive, to match the leaf's delay at its lighter load.
# Each new buffer starts beside the leaf's buffer, no more than
# ECO_LEAF_REACH um from it towards its group's centre, so the parent net,
# whose wire already reaches the leaf's buffer, grows by that much at most,
# and the new buffer's own net spans its group. Run eco1-10 started them at
# their groups' centres: the parent net clknet_5_13_0 grew from 66 to 99 um
# for three new buffers, and every register under it arrived 8.4 ps later.
set leaf_reach [ord::microns_to_dbu [expr {[info exists ::env(ECO_LEAF_REACH)] ? $::env(ECO_LEAF_REACH) : 4.0}]]
proc leaf_start_point {driver group reach} {
  lassign [pin_point $driver] driver_x driver_y
  lassign [mean_point [lmap term $group {pin_point $term}]] centre_x centre_y
  set distance [expr {hypot($centre_x - $driver_x, $centre_y - $driver_y)}]
  if {$distance <= $reach} {
    return [list $centre_x $centre_y]
  }
  set scale [expr {$reach / $distance}]
  list [expr {round($driver_x + ($centre_x - $driver_x) * $scale)}] [expr {round($driver_y + ($centre_y - $driver_y) * $scale)}]
}
proc register_sinks {net} {
  lmap term [$net getITerms] {expr {[$term isInputSignal] && [sequential [[$term getInst] getMaster]] ? $term : [continue]}}
}
set new_flop_names {}
foreach inst $new_cells {
  if {[sequential [$inst getMaster]]} {
    dict set new_flop_names [$inst getName] 1
  }
}
set largest_leaf 0
set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} continue
  set sinks [register_sinks $net]
  set new_sinks [lmap term $sinks {expr {[dict exists $new_flop_names [[$term getInst] getName]] ? $term : [continue]}}]
  if {[llength $new_sinks]} {
    lappend crowded [list $net $driver $new_sinks [llength $sinks]]
  } elseif {[llength $sinks]} {
    set largest_leaf [expr {max($largest_leaf, [llength $sinks])}]
  }
}
puts "ECO place: the released tree's largest leaf has $largest_leaf registers, its clusters $clock_cluster_size"

set leaf_cells {}
set leaf_nets {}
set leaf_points {}
foreach entry $crowded {
  lassign $entry net driver new_sinks count
  if {$count <= $largest_leaf} {
    puts "ECO place: [$net getName] keeps its [llength $new_sinks] new flops, $count registers in all"
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set master [[$driver getInst] getMaster]
  set groups [expr {int(ceil([llength $new_sinks] / double($clock_cluster_size)))}]
  set size [expr {int(ceil([llength $new_sinks] / double($groups)))}]
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [pin_point $a] 0] - [lindex [pin_point $b] 0]}
  }}} $new_sinks]
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set group [lrange $ordered $first [expr {$first + $size - 1}]]
    set number [llength $leaf_cells]
    set group_master $master
    if {[llength $group] <= $clock_cluster_size / 2 && [regexp {^BUFx([0-9]+)(_.*)$} [$master getName] -> drive rest]} {
      set half_master [[ord::get_db] findMaster BUFx[expr {$drive / 2}]$rest]
      if {$half_master ne "NULL"} {
        set group_master $half_master
      }
    }
    set buffer [odb::dbInst_create $block $group_master eco1_clock_leaf_buffer_$number]
    set leaf [odb::dbNet_create $block eco1_clock_leaf_$number]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    foreach term $group {
      $term disconnect
      $term connect $leaf
    }
    dict set leaf_points [$buffer getName] [leaf_start_point $driver $group $leaf_reach]
    lappend leaf_cells $buffer
    lappend leaf_nets [$leaf getName] [$net getName] [$parent getName]
    puts "ECO place: [$buffer getName] ([$group_master getName]) on [$parent getName] takes [llength $group] new flops of [$net getName]"
  }
}
if {[llength $leaf_cells]} {
  set removed_fill [concat $removed_fill [make_room $leaf_cells $leaf_points]]
  legalize $leaf_cells
  global_connect
}
write_names reports/eco_clock_cells.txt [lmap inst $leaf_cells {$inst getName}]
write_names reports/eco_clock_nets.txt $leaf_nets

# The fill cells removed, for the frozen check's exceptions.
set report [open reports/eco_fill.csv w]
puts $report "cell,change,master"
foreach entry $removed_fill {
  lassign $entry name master
  puts $report "$name,removed,$master"
}
close $report
write_db 3_place.odb
