source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
source $flow_dir/clock_query.tcl
set ::clock_tree_built 1
load_stage 4_1_tree.odb
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]
set mean_ss [mean_clock_arrival dsp_clk slow]
set mean_ff [mean_clock_arrival dsp_clk fast]
puts [format "dsp_clk mean register arrival: %.1f ps at SS, %.1f ps at FF" $mean_ss $mean_ff]

# TAP
# The macros take their clock from the net after the first buffer of the
# register branch, so their offset scales with the corner as the tree does.
# The path is walked back from an ungated register to the port.
set path {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set nets {}
  set term [$inst findITerm CLK]
  while {1} {
    set net [$term getNet]
    lappend nets $net
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      set nets {}
      break
    }
    set term [$driver findITerm A]
  }
  if {[llength $nets] > 2 && [[lindex $nets end] getName] eq "dsp_clk"} {
    set path $nets
    break
  }
}
if {![llength $path]} {
  utl::error FLW 60 "no ungated dsp_clk register found"
}
set tap [lindex $path end-1]
puts "Macro clock tap: [$tap getName]"

# MACRO CLOCK TREE
# Each macro gets a leaf buffer beside its clock pins, which load a net with
# 25 fF each, and the tree builder joins the leaves to the tap.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set buffer [$db findMaster $macro_clock_buffer]
set root [odb::dbInst_create $block $buffer macro_clock_root]
set driver [lindex [lmap term [$tap getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
lassign [$driver getLocation] x y
$root setLocation $x $y
$root setPlacementStatus PLACED
[$root findITerm A] connect $tap
set macro_clock [odb::dbNet_create $block macro_clock]
$macro_clock setSigType CLOCK
[$root findITerm Y] connect $macro_clock

set scheduled {}
set channel [open reports/macro_clock_pins.csv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name pin net offset_ss offset_ff
  set inst [$block findInst $name]
  set leaf_name "macro_clock_leaf_[string map {/ _ \\ "" [ _ ] _ . _} $name]"
  set leaf [$block findInst $leaf_name]
  if {$leaf eq "NULL"} {
    lassign [pin_centre [$inst findITerm $pin]] x y
    set leaf [odb::dbInst_create $block $buffer $leaf_name]
    $leaf setLocation [expr {$x - [ord::microns_to_dbu 3.0]}] [expr {$y - [ord::microns_to_dbu 1.0]}]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "${leaf_name}_clk"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    [$leaf findITerm A] connect $macro_clock
  }
  [$inst findITerm $pin] connect [[$leaf findITerm Y] getNet]
  lappend scheduled [list $inst $pin $offset_ss $offset_ff]
}
close $channel
detailed_placement

clock_tree_synthesis -clk_nets macro_clock -root_buf $macro_clock_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $macro_cluster_size -sink_clustering_max_diameter $macro_cluster_diameter
detailed_placement
global_connect
write_db 4_2_macro_taps.odb

# REPORT
estimate_parasitics -placement
set report [open reports/macro_taps.csv w]
puts $report "instance,pin,target_ss_ps,arrival_ss_ps,target_ff_ps,arrival_ff_ps"
foreach entry $scheduled {
  lassign $entry inst pin offset_ss offset_ff
  set pin_name "[$inst getName]/$pin"
  puts $report [format "%s,%s,%.1f,%.1f,%.1f,%.1f" [$inst getName] $pin [expr {$mean_ss + $offset_ss}] \
    [clock_arrival $pin_name dsp_clk slow] [expr {$mean_ff + $offset_ff}] [clock_arrival $pin_name dsp_clk fast]]
}
close $report
puts [format "dsp_clk mean register arrival after the macro tree: %.1f ps at SS, %.1f ps at FF" \
  [mean_clock_arrival dsp_clk slow] [mean_clock_arrival dsp_clk fast]]
