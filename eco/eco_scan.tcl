source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
read_db [expr {[info exists ::env(ECO_SCAN_IN)] ? $::env(ECO_SCAN_IN) : "3_place.odb"}]
set block [ord::get_db_block]
set syncs [module_instances $build_dir/1_synth.v vtr_sync_cell]
set ref_chain [expr {$dsp_chains + 1}]

# CHAINS
# A chain is walked back from its scan_out port to its scan_in port, through
# the buffers, inverters and lockup latches that repair put on it.
proc chain_flops {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      SDFH* { set flops [linsert $flops 0 $inst]; set input SI }
      DLL* - DHL* { set input D }
      default { set input A }
    }
    set net [[$inst findITerm $input] getNet]
  }
  if {[join [lmap bterm [$net getBTerms] {$bterm getName}]] ne "scan_in\[$chain\]"} {
    utl::error FLW 130 "chain $chain does not start at scan_in\[$chain\]"
  }
  return $flops
}

proc location {inst} {
  pin_point [$inst findITerm CLK]
}

# INSERTION
# Each new flop goes into a chain of its clock where it lengthens the chain
# least: between two flops, or between scan_in and the first. It never goes
# last, so the chain keeps an end that is no synchronizer's first stage. It
# takes SE from the flop that it now feeds.
set clock_chains [dict create apb_clk [list $dsp_chains] ref_clk [list $ref_chain]]
for {set chain 0} {$chain < $dsp_chains} {incr chain} {
  dict lappend clock_chains dsp_clk $chain
}
set touched {}
set new_flops {}
foreach name [listed reports/eco_cells.csv added] {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
foreach flop $new_flops {
  set clock [clock_port [$flop findITerm CLK]]
  if {![dict exists $clock_chains $clock]} {
    utl::error FLW 131 "[$flop getName] is on no chained clock ($clock)"
  }
  set point [location $flop]
  set best ""
  foreach chain [dict get $clock_chains $clock] {
    set members [chain_flops $chain]
    set scan_in_point [port_point [$block findBTerm "scan_in\[$chain\]"]]
    for {set index 0} {$index < [llength $members]} {incr index} {
      set previous [expr {$index == 0 ? $scan_in_point : [location [lindex $members [expr {$index - 1}]]]}]
      set next [location [lindex $members $index]]
      set cost [expr {[distance $previous $point] + [distance $point $next] - [distance $previous $next]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain [lindex $members $index]]
      }
    }
  }
  lassign $best cost chain successor
  set scan_input [$successor findITerm SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $link
  $scan_input connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$successor findITerm SE] getNet]
  foreach net [list $link [[$flop findITerm QN] getNet] [[$successor findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  puts [format "ECO scan: %s into chain %d ahead of %s, %.2f um longer" [$flop getName] $chain \
    [$successor getName] [ord::dbu_to_microns [expr {round($cost)}]]]
}

# CHAIN LIST
# Every chain is walked again for the list that the scan flush reads, and
# each must hold flops of one clock and end on no synchronizer's first stage.
set report [open reports/scan_chains.csv w]
puts $report "chain,clock,length,first,last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [chain_flops $chain]
  set clocks [lsort -unique [lmap flop $members {clock_port [$flop findITerm CLK]}]]
  if {[llength $clocks] != 1} {
    utl::error FLW 132 "chain $chain holds flops of $clocks"
  }
  if {[first_stage [lindex $members end] $syncs]} {
    utl::error FLW 133 "chain $chain ends on [[lindex $members end] getName], a synchronizer's first stage"
  }
  puts $report "$chain,$clocks,[llength $members],[[lindex $members 0] getName],[[lindex $members end] getName]"
  puts "ECO scan: chain $chain on $clocks, [llength $members] flops, ends on [[lindex $members end] getName]"
}
close $report

write_names reports/eco_scan_nets.txt [dict keys $touched]
write_db 4_scan.odb
