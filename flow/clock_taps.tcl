source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
source $flow_dir/clock_query.tcl
set ::clock_tree_built 1
load_stage 4_1_tree.odb
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK SLEW
# The tap and the group leaves below are chosen on the tree as it stays.
repair_clock_slew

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
# The buffer at the pin belongs to the port, not to the branch.
set tap [lindex $path end-1]
if {[[net_driver $tap] getName] eq "dsp_clk_pin_buffer"} {
  set tap [lindex $path end-2]
}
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

configure_cts_characterization -max_slew $clock_slew_target
clock_tree_synthesis -clk_nets macro_clock -root_buf $macro_clock_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $macro_cluster_size -sink_clustering_max_diameter $macro_cluster_diameter
detailed_placement
repair_clock_slew

# REGISTER GROUPS
# A scheduled register group (the accumulator loop) gets a leaf of its own,
# fed from the register tree's tap whose arrival puts the leaf nearest to the
# mean register arrival plus the group's offset. The tree builder spreads
# such a group over the leaf of its area, which reached it 14 to 28 ps late
# at SS in run fp-4.
proc group_arrivals {pins} {
  estimate_parasitics -placement
  return [lmap pin $pins {clock_arrival $pin dsp_clk slow}]
}

proc group_error {arrivals target} {
  return [expr {max(abs([tcl::mathfunc::max {*}$arrivals] - $target), abs([tcl::mathfunc::min {*}$arrivals] - $target))}]
}

set register_tree [clock_tree_nets dsp_clk]
foreach row [skew_schedule] {
  lassign $row group kind pattern pin offset_ss offset_ff
  if {$kind ne "instance" || $pattern eq "*"} continue
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm $pin] ne "NULL" && [lindex [scheduled_offset $inst] 0] eq $group} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    utl::error FLW 61 "no register of the group $group"
  }
  set pins [lmap inst $members {string cat [$inst getName] / $pin}]
  foreach inst $members {
    if {[ungated_port [$inst findITerm $pin]] ne "dsp_clk"} {
      utl::error FLW 62 "[$inst getName] of the group $group is not on an ungated dsp_clk branch"
    }
  }
  set old_nets [lsort -unique [lmap inst $members {[$inst findITerm $pin] getNet}]]
  set mean [mean_clock_arrival dsp_clk slow]
  set target [expr {$mean + $offset_ss}]
  set before [group_arrivals $pins]

  # The old leaf's delay from its input to the group stands for the new
  # leaf's until the first trial measures it.
  set old_leaf [net_driver [lindex $old_nets 0]]
  set leaf_delay [expr {[tcl::mathfunc::max {*}$before] - [clock_arrival "[$old_leaf getName]/A" dsp_clk slow]}]

  set x_sum 0
  set y_sum 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set centre_x [expr {$x_sum / [llength $members]}]
  set centre_y [expr {$y_sum / [llength $members]}]

  # Candidate taps
  set candidates {}
  foreach net $register_tree {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[ungated_port [$driver findITerm A]] ne "dsp_clk"} continue
    lassign [$driver getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
    if {$distance > $accumulator_tap_distance} continue
    lappend candidates [list $net [clock_arrival "[$driver getName]/Y" dsp_clk slow] $distance]
  }
  if {![llength $candidates]} {
    utl::error FLW 63 "no dsp_clk tap within $accumulator_tap_distance um of the group $group"
  }

  set leaf [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 1]] ${group}_clock_leaf]
  $leaf setLocation $centre_x $centre_y
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${group}_clock]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  foreach inst $members {
    set term [$inst findITerm $pin]
    $term disconnect
    $term connect $leaf_net
  }
  detailed_placement

  # Each trial measures the new leaf's delay, and the next tap is the one
  # that this delay puts nearest to the target.
  set best ""
  for {set trial 0} {$trial < 5 && [llength $candidates]} {incr trial} {
    set ranked [lsort -real -index 0 [lmap candidate $candidates {
      list [expr {abs([lindex $candidate 1] + $leaf_delay - $target)}] {*}$candidate
    }]]
    lassign [lindex $ranked 0] estimate net tap_arrival distance
    set candidates [lmap item [lrange $ranked 1 end] {lrange $item 1 end}]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
    set arrivals [group_arrivals $pins]
    set error [group_error $arrivals $target]
    set leaf_delay [expr {[tcl::mathfunc::max {*}$arrivals] - $tap_arrival}]
    puts [format "  %s tap %-40s %.1f um away: %+.1f to %+.1f ps from the mean" $group [$net getName] $distance \
      [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $net $error]
    }
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect [lindex $best 0]
  set after [group_arrivals $pins]
  puts [format "%s: %d registers on %s from %s, %+.1f to %+.1f ps from the mean at SS, were %+.1f to %+.1f ps" \
    $group [llength $members] [$leaf getName] [[lindex $best 0] getName] \
    [expr {[tcl::mathfunc::min {*}$after] - $mean}] [expr {[tcl::mathfunc::max {*}$after] - $mean}] \
    [expr {[tcl::mathfunc::min {*}$before] - $mean}] [expr {[tcl::mathfunc::max {*}$before] - $mean}]]
}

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
