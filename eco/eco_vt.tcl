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

write_db 7_vt.odb
