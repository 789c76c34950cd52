source $::env(VIREO_ROOT)/flow/common.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
set ::clock_tree_built 1

load_stage 6_fix.odb {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

proc figures {} {
  sta::worst_slack_cmd max
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# A cell's slack is the worst on its own pins and on the outputs that drive
# its inputs, whose load changes with it.
proc cell_slack {inst} {
  set worst 1e9
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal] && $other ne $term} continue
      set slack [get_property [sta::find_pin [$other getName]] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# VT RECOVERY
# Only the ECO's own cells leave SLVT, as the release's recovery does it:
# to LVT of the same footprint, or to RVT where the slack is large. Flops
# and cells on the clock keep their flavour. The swaps are taken back if
# setup or hold ends worse than before.
set reference [figures]
puts [format "ECO Vt: setup %.2f ps, TNS %.1f ps, hold %.2f ps before" {*}$reference]
set new_cells [concat [listed reports/eco_cells.csv added] [listed reports/eco_repair_cells.csv repaired] \
  [expr {[file exists reports/eco_place_repair_cells.csv] ? [listed reports/eco_place_repair_cells.csv repaired] : {}}]]
set swapped {}
set slvt 0
foreach name [lsort -unique $new_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master]} continue
  incr slvt
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} continue
  set on_clock 0
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { set on_clock 1 }
  }
  if {$on_clock} continue
  set slack [cell_slack $inst]
  if {$slack < $vt_recovery_slack || $slack >= 1e9} continue
  set flavour [expr {$slack >= $vt_rvt_slack ? "R" : "L"}]
  set target [$db findMaster [regsub {_SL$} $master _$flavour]]
  if {$target eq "NULL"} continue
  lappend swapped $inst [$inst getMaster]
  $inst swapMaster $target
}
set figures [figures]
lassign $figures setup tns hold
lassign $reference setup_before tns_before hold_before
if {$setup < $setup_before - 0.1 || $tns < $tns_before - 1.0 || $hold < min($hold_before, 0.0) - 0.1} {
  foreach {inst master} $swapped { $inst swapMaster $master }
  puts [format "ECO Vt: setup %.2f ps, TNS %.1f ps, hold %.2f ps with the swaps, so all are taken back" {*}$figures]
  set swapped {}
}
puts "ECO Vt: [expr {[llength $swapped] / 2}] of $slvt SLVT cells of the ECO swapped"
foreach {inst master} $swapped {
  puts "ECO Vt: [$inst getName] [$master getName] to [[$inst getMaster] getName]"
}
puts [format "ECO Vt: setup %.2f ps, TNS %.1f ps, hold %.2f ps after" {*}[figures]]

# CLOCK LEAF BUFFERS
# A new leaf buffer of the ECO (reports/eco_clock_cells.txt) whose latest
# register arrives later than the architecture's dsp_clk insertion limit
# of 350 ps at SS takes the SLVT flavour of its master: its registers then
# arrive earlier, and its input, the same footprint's, loads the released
# parent net as before. The swaps are taken back if setup or hold ends
# worse than before and below zero.
set insertion_limit 350.0
# A register's clock arrival at SS is the middle of its early and late
# arrivals, as the clock report takes it, less the clock's edge.
proc latest_clock_arrival {net} {
  sta::worst_slack_cmd max
  set latest ""
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || ![sequential [[$term getInst] getMaster]]} continue
    set vertex [lindex [[sta::find_pin [$term getName]] vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      }
      $paths finish
    }
    if {![llength $times]} continue
    set arrival [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}
set leaf_buffers [expr {[file exists reports/eco_clock_cells.txt] ? [read_names reports/eco_clock_cells.txt] : {}}]
set reference [figures]
set leaf_swaps {}
foreach name $leaf_buffers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 202 "new clock leaf buffer $name is not in the database"
  }
  set latest [latest_clock_arrival [[$inst findITerm Y] getNet]]
  if {$latest eq ""} {
    utl::error FLW 203 "$name: no register of its leaf has a propagated arrival at SS"
  }
  set master [[$inst getMaster] getName]
  set target [$db findMaster [regsub {_(L|R)$} $master _SL]]
  if {$latest <= $insertion_limit || $target eq "NULL" || $target eq [$inst getMaster]} {
    puts [format "ECO Vt: %s (%s) latest register %.1f ps, kept" $name $master $latest]
    continue
  }
  lappend leaf_swaps $inst [$inst getMaster] $latest
  $inst swapMaster $target
}
foreach {inst master before} $leaf_swaps {
  puts [format "ECO Vt: %s %s to %s, latest register %.1f ps before, %.1f ps after" [$inst getName] [$master getName] \
    [[$inst getMaster] getName] $before [latest_clock_arrival [[$inst findITerm Y] getNet]]]
}
lassign [figures] setup tns hold
lassign $reference setup_before tns_before hold_before
if {[llength $leaf_swaps] && ($setup < min($setup_before, 0.0) - 0.1 || $hold < min($hold_before, 0.0) - 0.1)} {
  foreach {inst master before} $leaf_swaps { $inst swapMaster $master }
  puts [format "ECO Vt: setup %.2f ps, hold %.2f ps with the leaf buffers' swaps, so they are taken back" $setup $hold]
}
puts [format "ECO Vt: setup %.2f ps, TNS %.1f ps, hold %.2f ps with the clock leaf buffers" {*}[figures]]

write_db 7_vt.odb
