source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
load_stage placed.odb
set block [ord::get_db_block]

# CLOCK WIRES
# The tree is routed on M4 to M7, so its wires are estimated on M5 rather
# than with the platform's default clock resistance.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder ignores set_clock_latency, so the scheduled macro clock
# pins leave the tree here and join an earlier tap after it is built.
set scheduled {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [scheduled_offset $inst] group offset_ss offset_ff
  if {$offset_ss == 0} continue
  foreach row [skew_schedule] {
    if {[lindex $row 0] eq $group} {
      set pins [lindex $row 3]
    }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    lappend scheduled [list $inst $pin [$net getName] $offset_ss $offset_ff]
    $iterm disconnect
  }
}
puts "Macro clock pins off the tree: [llength $scheduled]"

# REF_CLK TRUNK
# The ref_clk registers sit together about 130 um west of their port, and
# the tree builder leaves that distance in long wires with 120 ps of slew
# (run fp-2). A stray register joins the others, and a chain of buffers from
# the port brings the clock to them. The tree builder follows the chain and
# builds their tree from its last net.
set ref_sinks {}
foreach iterm [[$block findNet ref_clk] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ref_sinks $iterm
  }
}
set ref_x [lsort -integer [lmap iterm $ref_sinks {lindex [[$iterm getInst] getLocation] 0}]]
set ref_y [lsort -integer [lmap iterm $ref_sinks {lindex [[$iterm getInst] getLocation] 1}]]
set centre_x [lindex $ref_x [expr {[llength $ref_x] / 2}]]
set centre_y [lindex $ref_y [expr {[llength $ref_y] / 2}]]
foreach iterm $ref_sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {hypot($x - $centre_x, $y - $centre_y) > [ord::microns_to_dbu $ref_stray_distance]} {
    puts "ref_clk register moved to the others: [$inst getName]"
    $inst setLocation $centre_x $centre_y
  }
}

set pin_box [[lindex [[$block findBTerm ref_clk] getBPins] 0] getBBox]
set start_x [$pin_box xMin]
set start_y [expr {[$pin_box yMin] - [ord::microns_to_dbu 3.0]}]
set length [expr {hypot($centre_x - $start_x, $centre_y - $start_y)}]
set stages [expr {max(1, int(ceil($length / [ord::microns_to_dbu $ref_trunk_spacing])))}]
set net [$block findNet ref_clk]
for {set stage 0} {$stage <= $stages} {incr stage} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ref_clk_trunk_buffer_$stage]
  set fraction [expr {double($stage) / $stages}]
  $buffer setLocation [expr {int($start_x + $fraction * ($centre_x - $start_x))}] \
    [expr {int($start_y + $fraction * ($centre_y - $start_y))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block ref_clk_trunk_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
foreach iterm $ref_sinks {
  $iterm disconnect
  $iterm connect $net
}
puts "ref_clk trunk: [expr {$stages + 1}] buffers over [format %.1f [ord::dbu_to_microns [expr {int($length)}]]] um"
detailed_placement

# TREE
# Every segment is sized for the SS slew target, not for the Liberty limit
# of 320 ps. Levels are balanced so that the branches behind the clock gates
# carry as many buffers as the register tree.
configure_cts_characterization -max_slew $clock_slew_target
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement

# CLOCK PORTS
# The outside driver is a BUFx2, which left 100 ps of slew on the wire from
# the dsp_clk pin to the tree's root and 119 ps on apb_clk's. A buffer 3 um
# inside each pin drives that wire instead. ref_clk has its trunk. The
# buffers go in after the tree, because with them in place the tree builder
# left every clock gate where placement put it, up to 100 um from its branch.
lassign [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]] \
  die_left die_bottom die_right die_top
set inset [ord::microns_to_dbu 3.0]
foreach port {dsp_clk apb_clk} {
  set net [$block findNet $port]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [lindex [lsort -integer -index 1 [list [list west [expr {$x - $die_left}]] [list east [expr {$die_right - $x}]] \
    [list south [expr {$y - $die_bottom}]] [list north [expr {$die_top - $y}]]]] 0 0]
  switch $side {
    west {set x [expr {$die_left + $inset}]}
    east {set x [expr {$die_right - $inset}]}
    south {set y [expr {$die_bottom + $inset}]}
    north {set y [expr {$die_top - $inset}]}
  }
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${port}_pin_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set pin_net [odb::dbNet_create $block ${port}_pin_net]
  $pin_net setSigType CLOCK
  [$buffer findITerm Y] connect $pin_net
  foreach term $loads {
    $term disconnect
    $term connect $pin_net
  }
  puts "$port: pin buffer on the $side edge for [llength $loads] loads"
}
detailed_placement
write_db 4_1_tree.odb

set channel [open reports/macro_clock_pins.csv w]
puts $channel "instance,pin,net,offset_ss_ps,offset_ff_ps"
foreach entry $scheduled {
  lassign $entry inst pin net offset_ss offset_ff
  puts $channel "[$inst getName],$pin,$net,$offset_ss,$offset_ff"
}
close $channel
