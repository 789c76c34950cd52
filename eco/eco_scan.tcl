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

# SYNCHRONIZER ORDER
# In shift mode a first stage's QN drives the SI of the flop after it as
# well as its own second stage, and sign-off's crossings check wants a first
# stage to feed one flop and nothing else. Release 1.0's stitch put
# u_apb_regs/u_status_acknowledge_sync's first stage ahead of another
# synchronizer's first stage, so that check fails on release 1.0 in shift
# mode. A first stage that is not followed by its own second stage gets
# that second stage moved behind it. Only direct links, with no buffer or
# latch between the flops, are moved; any other stops the stage.
proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  set next {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
      lappend next [$term getInst]
    }
  }
  if {[llength $next] > 1} {
    utl::error FLW 134 "[$flop getName] feeds the SI of [llength $next] flops"
  }
  return [lindex $next 0]
}
proc second_stage {first syncs} {
  set name [string map {\\ ""} [$first getName]]
  foreach sync $syncs {
    if {[string first "$sync/" $name] != 0} continue
    set others {}
    foreach term [[[$first findITerm QN] getNet] getITerms] {
      if {[$term isOutputSignal]} continue
      set load [$term getInst]
      foreach out [$load getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach sink [[$out getNet] getITerms] {
          set flop [$sink getInst]
          if {[[$sink getMTerm] getName] eq "D" && [string match SDFH* [[$flop getMaster] getName]]
              && [string first "$sync/" [string map {\\ ""} [$flop getName]]] == 0} {
            lappend others $flop
          }
        }
      }
    }
    set others [lsort -unique $others]
    if {[llength $others] != 1} {
      utl::error FLW 135 "[$first getName] reaches [llength $others] second stages"
    }
    return [lindex $others 0]
  }
  utl::error FLW 136 "[$first getName] is in no synchronizer"
}
set moved_stages 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach first [chain_flops $chain] {
    if {![first_stage $first $syncs]} continue
    set second [second_stage $first $syncs]
    set after [scan_successor $first]
    if {$after eq $second} continue
    set in_term [$second findITerm SI]
    set in_net [$in_term getNet]
    set out_net [[$second findITerm QN] getNet]
    set following [scan_successor $second]
    set driver [$in_net getFirstOutput]
    set direct [expr {$driver eq "NULL" ? [llength [$in_net getBTerms]] > 0
      : [string match SDFH* [[[$driver getInst] getMaster] getName]]}]
    if {$following eq "" || $after eq "" || !$direct} {
      utl::error FLW 137 "[$second getName] is not linked directly to the flops beside it"
    }
    # The second stage leaves its place, and goes between the first stage
    # and the flop after it.
    set first_net [[$first findITerm QN] getNet]
    set following_term [$following findITerm SI]
    $following_term disconnect
    $following_term connect $in_net
    set after_term [$after findITerm SI]
    $after_term disconnect
    $after_term connect $out_net
    $in_term disconnect
    $in_term connect $first_net
    foreach net [list $in_net $out_net $first_net] {
      dict set touched [$net getName] 1
    }
    incr moved_stages
    puts "ECO scan: [$second getName] moved behind [$first getName], ahead of [$after getName]"
  }
}
puts "ECO scan: $moved_stages second stages moved behind their first stages"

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
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set flop [lindex $members $index]
    if {[first_stage $flop $syncs] && [lindex $members [expr {$index + 1}]] ne [second_stage $flop $syncs]} {
      utl::error FLW 138 "chain $chain has [[lindex $members [expr {$index + 1}]] getName] after the first stage [$flop getName]"
    }
  }
  puts $report "$chain,$clocks,[llength $members],[[lindex $members 0] getName],[[lindex $members end] getName]"
  puts "ECO scan: chain $chain on $clocks, [llength $members] flops, ends on [[lindex $members end] getName]"
}
close $report

write_names reports/eco_scan_nets.txt [dict keys $touched]
write_db 4_scan.odb
