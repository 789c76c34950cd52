source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
set ::clock_tree_built 1

# PARASITICS
# As in the flow's ECO stage: sign-off's extraction of the routed database
# goes over placement estimates, so a net that the repair changes is
# estimated again.
# At placement (ECO_REPAIR_STAGE=place) there is no extraction, and the
# estimates alone stand; that repair mends slew and setup only, since hold
# is judged on the routed extraction.
set stage [expr {[info exists ::env(ECO_REPAIR_STAGE)] ? $::env(ECO_REPAIR_STAGE) : "route"}]
set prefix [expr {$stage eq "place" ? "eco_place_repair" : "eco_repair"}]
if {$stage eq "place"} {
  load_stage $::env(ECO_INPUT) {
    estimate_parasitics -placement
  }
} else {
  load_stage $::env(ECO_INPUT) {
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
  }
}
set block [ord::get_db_block]

# The nets on a cell's pins: pin name, net name, "" for an open pin.
proc pin_nets {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    dict set pins [[$term getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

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
  # The repair before the route adds cells and nets of its own.
  set new_cells [listed reports/eco_cells.csv added]
  set scope_nets [read_names reports/eco_patch_nets.txt]
  if {$stage ne "place"} {
    set scope_nets [concat $scope_nets [read_names reports/eco_scan_nets.txt]]
  }
  if {$stage ne "place" && [file exists reports/eco_place_repair_cells.csv]} {
    set new_cells [concat $new_cells [listed reports/eco_place_repair_cells.csv repaired]]
    set scope_nets [concat $scope_nets [read_names reports/eco_place_repair_nets.txt]]
  }
  # Old cells stay untouched. Those with a pin on a net in scope are left
  # free for the slew repair, since the buffering of such a net stops on a
  # held load (RSZ-3006); any size that it gives them is taken back after.
  set new_names {}
  foreach name $new_cells { dict set new_names $name 1 }
  set scope_names {}
  foreach name $scope_nets { dict set scope_names $name 1 }
  set free_old {}
  foreach name $scope_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![dict exists $new_names [$inst getName]]} {
        dict set free_old [$inst getName] [[$inst getMaster] getName]
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![$inst isDoNotTouch] && ![dict exists $new_names $name] && ![dict exists $free_old $name]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $scope_names [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set before_cells {}
  set before_pins {}
  set before_footprints {}
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    dict set before_pins [$inst getName] [pin_nets $inst]
    dict set before_footprints [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getWidth] [$inst getOrient]]
  }

  repair_design -slew_margin $eco_slew_margin
  # Old cells get their sizes back before the timing repair sees them, and
  # sizing an old cell on a held net stops that repair (ODB-0372), so the
  # old cells are all held from here on.
  set restored 0
  foreach {name master} $free_old {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  puts "ECO repair: [dict size $free_old] old cells on nets in scope left free for the slew repair, $restored given their size back"
  # The moves of the flow's ECO (Vt swaps and sizing) by default; an ECO
  # whose new nets are long may add buffering (ECO_SETUP_MOVES).
  set setup_moves [expr {[info exists ::env(ECO_SETUP_MOVES)] ? $::env(ECO_SETUP_MOVES) : $eco_setup_moves}]
  if {$setup < 0} {
    repair_timing -setup -sequence $setup_moves -setup_margin $eco_setup_margin -max_utilization 75
  }
  # A hold buffer at a new driver moves its released loads, which a held
  # cell refuses (RSZ-3009), so those loads are free again for the hold
  # repair, and get their sizes back after it.
  if {$hold < 0 && $stage ne "place"} {
    foreach name [dict keys $free_old] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} { $inst setDoNotTouch 0 }
    }
    repair_timing -hold -hold_margin $hold_margin -max_utilization 75
    set restored 0
    foreach {name master} $free_old {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
      }
      $inst setDoNotTouch 1
    }
    puts "ECO repair: $restored released cells given their size back after the hold repair"
  }
  foreach inst $held { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }

  # PLACEMENT
  # New buffers, and new cells that the repair made wider, get room from
  # the fill cells as the patch's cells did.
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    if {![dict exists $before_cells $name]} {
      lappend added $inst
      lappend moved $inst
    } else {
      lappend moved $inst
    }
    lappend repaired_cells [list $name [[$inst getMaster] getName]]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  # A cell whose pins the repair swapped, or whose load pin it moved to a
  # buffer, keeps its place and size, but the wires of the pin's old and
  # new nets no longer end where they should: run eco1-5 left six such nets
  # open after five swaps (RSZ-0043), though the setup moves named no swap.
  # So both nets of every pin that changed net are routed again too.
  set rewired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_pins $name]} continue
    set old_pins [dict get $before_pins $name]
    dict for {pin net_name} [pin_nets $inst] {
      set old_name [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
      if {$old_name eq $net_name} continue
      incr rewired
      foreach changed [list $old_name $net_name] {
        set net [$block findNet $changed]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed_nets $changed $net
        }
      }
    }
  }
  puts "ECO repair: $rewired pins of earlier cells on other nets than before"
  if {[llength $moved]} {
    set points {}
    set freed {}
    foreach inst $moved {
      dict set points [$inst getName] [$inst getLocation]
      if {[dict exists $before_footprints [$inst getName]]} {
        dict set freed [$inst getName] [dict get $before_footprints [$inst getName]]
      }
      $inst setPlacementStatus NONE
    }
    set removed_fill [make_room $moved $points $freed]
    legalize $moved
    set report [open reports/${prefix}_fill.csv w]
    puts $report "cell,change,master"
    foreach entry $removed_fill {
      puts $report "[lindex $entry 0],removed,[lindex $entry 1]"
    }
    close $report
  }
  global_connect

  puts [format "ECO repair: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations on estimates after" {*}[figures]]
}

set report [open reports/${prefix}_cells.csv w]
puts $report "cell,change,master"
foreach entry $repaired_cells {
  puts $report "[lindex $entry 0],repaired,[lindex $entry 1]"
}
close $report
# The nets whose pins changed are routed again as in the route stage, on
# 6_1_repair.odb; at placement they join the route's lists.
write_names reports/${prefix}_nets.txt [dict keys $changed_nets]
write_names reports/${prefix}_new_cells.txt [lmap inst $added {$inst getName}]
write_db [expr {$stage eq "place" ? "3_repair.odb" : "6_1_repair.odb"}]
