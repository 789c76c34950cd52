source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
load_stage 3_2_global.odb

set block [ord::get_db_block]
set syncs [module_instances $build_dir/1_synth.v vtr_sync_cell]

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni {dsp_clk apb_clk ref_clk}} {
    utl::error FLW 50 "[$inst getName] is clocked from '$clock'"
  }
  lassign [scheduled_offset $inst] group offset_ss offset_ff
  if {$offset_ss != 0 || $offset_ff != 0} {
    utl::error FLW 51 "[$inst getName] has a scheduled offset in $group and cannot shift"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# ORDER
# Chains follow the placement in a serpentine of row bands, north to south.
# The dsp_clk flops are cut into six strips of equal count by x first.
set band [ord::microns_to_dbu 5.4]
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {-($y / $band)}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

set chains {}
set dsp_flops [lsort -integer -index 1 [dict get $flops dsp_clk]]
set total [llength $dsp_flops]
for {set chain 0} {$chain < $dsp_chains} {incr chain} {
  set first [expr {$chain * $total / $dsp_chains}]
  set last [expr {($chain + 1) * $total / $dsp_chains - 1}]
  dict set chains $chain [list dsp_clk [serpentine [lrange $dsp_flops $first $last] $band]]
}
dict set chains $dsp_chains [list apb_clk [serpentine [dict get $flops apb_clk] $band]]
dict set chains [expr {$dsp_chains + 1}] [list ref_clk [serpentine [dict get $flops ref_clk] $band]]

# SYNCHRONIZER ENDS
# A chain never ends on the first stage of a synchronizer, so scan_out is
# not timed from a register that samples another clock.
dict for {chain entry} $chains {
  lassign $entry clock members
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $members $index] $syncs]} break
  }
  if {$index < 0} {
    utl::error FLW 52 "chain $chain holds only synchronizer first stages"
  }
  set tail [lindex $members $index]
  set members [linsert [lreplace $members $index $index] end $tail]
  dict set chains $chain [list $clock $members]
}

# STITCH
# scan_en reaches every SE, scan_in feeds the first SI, each QN feeds the
# next SI, and the last QN takes over scan_out from the tie cell that the RTL
# left on it.
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {clock entries} $flops {
  foreach entry $entries {
    [[lindex $entry 0] findITerm SE] connect $scan_enable
  }
}
set report [open reports/scan_chains.csv w]
puts $report "chain,clock,length,first,last"
dict for {chain entry} $chains {
  lassign $entry clock members
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set index 0
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $net
    }
    incr index
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  set driver ""
  foreach term [$old getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $driver_master]} {
    $scan_out disconnect
    $scan_out connect $net
  } elseif {[string match BUF* $driver_master]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    utl::error FLW 53 "scan_out\[$chain\] is driven by a $driver_master"
  }
  puts $report "$chain,$clock,[llength $members],[[lindex $members 0] getName],[[lindex $members end] getName]"
}
close $report

# Tie cells left without loads go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set net [$term getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

global_connect
write_db 3_3_stitch.odb
