source $::env(VIREO_ROOT)/flow/common.tcl
source $::env(VIREO_ROOT)/scripts/shift_constraints.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
set label $::env(ECO_TIMING_LABEL)

# Sign-off's extraction, one file a corner.
load_stage $::env(ECO_TIMING_DB) {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
}
set block [ord::get_db_block]

# SUMMARY
# Slack in ps, by corner, for the whole block and for the pins of the ECO's
# own cells when the database has them.
proc worst_slack {delay scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "none" : [format %.1f $worst]}
}

set eco_pins {}
if {[file exists reports/eco_cells.csv]} {
  foreach name [listed reports/eco_cells.csv added] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term getSigType] eq "SIGNAL"} {
        lappend eco_pins [sta::find_pin [$term getName]]
      }
    }
  }
}

utl::redirectFileBegin reports/timing_${label}_$mode.rpt
puts "database $::env(ECO_TIMING_DB), parasitics $::env(ECO_SPEF_DIR), mode $mode"
puts "mode,corner,setup_ps,hold_ps"
foreach {scene corner} {slow SS fast FF} {
  puts "$mode,$corner,[worst_slack max $scene],[worst_slack min $scene]"
}
report_tns -max
report_tns -min
# Fanout is left to sign-off: sta::max_fanout_violation_count crashes in
# CheckFanouts::check on the released database as well.
puts "max slew violations [sta::max_slew_violation_count]"
puts "max capacitance violations [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators
if {[llength $eco_pins]} {
  set setup 1e9
  set hold 1e9
  foreach pin $eco_pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $setup} { set setup $slack }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold} { set hold $slack }
  }
  puts [format "ECO cells: %d pins, worst setup slack %.1f ps, worst hold slack %.1f ps" [llength $eco_pins] $setup $hold]
  report_checks -path_delay max -through $eco_pins -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -through $eco_pins -group_path_count 3 -format full_clock_expanded
}
utl::redirectFileEnd
