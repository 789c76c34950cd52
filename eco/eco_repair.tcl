source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
set ::clock_tree_built 1

# PARASITICS
# As in the flow's ECO stage: sign-off's extraction of the routed database
# goes over placement estimates, so a net that the repair changes is
# estimated again.
load_stage $::env(ECO_INPUT) {
  estimate_parasitics -placement
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
}
set block [ord::get_db_block]

# Fanout is left to sign-off, as in eco_timing.tcl.
proc figures {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
set before [figures]
puts [format "ECO repair: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations before" {*}$before]
lassign $before setup hold slews capacitances

set repaired_cells {}
set added {}
set changed_nets {}
if {$setup >= 0 && $hold >= 0 && $slews + $capacitances == 0} {
  puts "ECO repair: nothing fails, the database is unchanged"
} else {
  # SCOPE
  # Every cell but the ECO's own and every net but the touched ones are
  # dont_touch while the repair runs, so it can only size the new cells and
  # buffer the touched nets.
  set new_cells [listed reports/eco_cells.csv added]
  set scope_nets [concat [read_names reports/eco_patch_nets.txt] [read_names reports/eco_scan_nets.txt]]
  set held {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && [lsearch -exact $new_cells [$inst getName]] < 0} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && [lsearch -exact $scope_nets [$net getName]] < 0} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set before_cells {}
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  repair_design -slew_margin $eco_slew_margin
  if {$setup < 0} {
    repair_timing -setup -sequence $eco_setup_moves -setup_margin $eco_setup_margin -max_utilization 75
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin -max_utilization 75
  }
  foreach inst $held { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }

  # PLACEMENT
  # New buffers get room from the fill cells as the patch's cells did.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    if {![dict exists $before_cells $name]} {
      lappend added $inst
    }
    lappend repaired_cells [list $name [[$inst getMaster] getName]]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  if {[llength $added]} {
    set points {}
    foreach inst $added {
      dict set points [$inst getName] [$inst getLocation]
      $inst setPlacementStatus NONE
    }
    set removed_fill [make_room $added $points]
    legalize $added
    set report [open reports/eco_repair_fill.csv w]
    puts $report "cell,change,master"
    foreach entry $removed_fill {
      puts $report "[lindex $entry 0],removed,[lindex $entry 1]"
    }
    close $report
  }
  global_connect

  puts [format "ECO repair: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations on estimates after" {*}[figures]]
}

set report [open reports/eco_repair_cells.csv w]
puts $report "cell,change,master"
foreach entry $repaired_cells {
  puts $report "[lindex $entry 0],repaired,[lindex $entry 1]"
}
close $report
# The nets whose pins changed are routed again as in the route stage, on
# 6_1_repair.odb.
write_names reports/eco_repair_nets.txt [dict keys $changed_nets]
write_names reports/eco_repair_new_cells.txt [lmap inst $added {$inst getName}]
write_db 6_1_repair.odb
