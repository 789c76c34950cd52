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
proc annotate {} {
  estimate_parasitics -placement
  if {$::stage ne "place"} {
    read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
  }
}
load_stage $::env(ECO_INPUT) annotate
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

# RETAP
# The patch joins a new cell's input to the released net that carries its
# signal, which may be a copy at the far end of a chain of buffers: on run
# eco1-9 the dsp-reset loads of the DEPTH registers and of the estimator hung
# on u_ted_loop/_08906_, three buffers and some 300 ps after the copy that
# passes by them, and the DEPTH registers missed setup by 99.5 ps. So each
# data input of a new cell that misses setup, on a net driven by a released
# buffer (BUFx*, which does not invert), moves to the copy of the same
# signal, in the buffer tree from its root, whose driver gives the least
# arrival plus 1 ps for each um from the driver to the cell, when that is
# 20 ps less than its own net's. The inputs moved to one copy share one new
# buffer beside that copy's driver, so the released copy gains a single
# input pin: datapath_reset, the usual copy, also carries released paths to
# the u_farrow clock gates with a few ps of setup slack. The moves are taken
# back if the total negative setup slack grows.
# The nets are estimated again and routed again, and the repair that follows
# sizes the buffer and buffers the new load where it needs it.
set retap_ps_per_um 1.0
set retap_gain_ps 20.0
set retap_master BUFx12f_ASAP7_75t_SL
set retap_cells {}
set retap_moves {}
set retap_taps {}
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}
proc is_buffer_term {term} {
  expr {$term ne "" && [regexp {^BUFx} [[[$term getInst] getMaster] getName]]}
}
proc buffer_input_net {term} {
  [[$term getInst] findITerm A] getNet
}
proc retap_cost {driver inst} {
  set pin [get_pins [$driver getName /]]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set from [[$driver getInst] getBBox]
  set box [$inst getBBox]
  set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set distance [expr {(abs(([$from xMin] + [$from xMax] - [$box xMin] - [$box xMax]) / 2.0) \
    + abs(([$from yMin] + [$from yMax] - [$box yMin] - [$box yMax]) / 2.0)) / $um}]
  expr {$arrival + $::retap_ps_per_um * $distance}
}
set retap_new {}
foreach name [concat [listed reports/eco_cells.csv added] \
    [expr {[file exists reports/eco_place_repair_cells.csv] ? [listed reports/eco_place_repair_cells.csv repaired] : {}}]] {
  dict set retap_new $name 1
}
set retapped 0
set retap_tns [sta::total_negative_slack_cmd max]
foreach name [dict keys $retap_new] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq "CLK"} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {![is_buffer_term $driver] || [dict exists $retap_new [[$driver getInst] getName]]} continue
    if {[get_property [get_pins [$term getName /]] slack_max] >= 0} continue
    # The root of the buffer tree, then every copy in it.
    set root $net
    while {[is_buffer_term [set root_driver [net_driver $root]]]} {
      set root [buffer_input_net $root_driver]
    }
    set copies [list $root]
    for {set i 0} {$i < [llength $copies]} {incr i} {
      foreach load [[lindex $copies $i] getITerms] {
        if {[$load isInputSignal] && [regexp {^BUFx} [[[$load getInst] getMaster] getName]] \
            && ![dict exists $retap_new [[$load getInst] getName]]} {
          set out [[$load getInst] findITerm Y]
          if {[$out getNet] ne "NULL"} { lappend copies [$out getNet] }
        }
      }
    }
    set own_cost [retap_cost $driver $inst]
    set best $net
    set best_cost $own_cost
    foreach copy $copies {
      set copy_driver [net_driver $copy]
      if {$copy eq $net || $copy_driver eq ""} continue
      set cost [retap_cost $copy_driver $inst]
      if {$cost < $best_cost} { set best $copy; set best_cost $cost }
    }
    if {$best eq $net || $own_cost - $best_cost < $retap_gain_ps} continue
    # The copy's buffer, made for its first moved input
    if {[dict exists $retap_taps [$best getName]]} {
      lassign [dict get $retap_taps [$best getName]] buffer tap
    } else {
      set copy_box [[[net_driver $best] getInst] getBBox]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $retap_master] eco_retap_buffer_[dict size $retap_taps]]
      set tap [odb::dbNet_create $block eco_retap_net_[dict size $retap_taps]]
      $buffer setLocation [$copy_box xMin] [$copy_box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $tap
      dict set retap_taps [$best getName] [list $buffer $tap]
      lappend retap_cells $buffer
    }
    $term disconnect
    $term connect $tap
    puts [format "ECO retap: %s from %s (%.1f ps by distance) to %s (%.1f ps) through %s, %d copies in the tree from %s" \
      [$term getName /] [$net getName] $own_cost [$best getName] $best_cost [$buffer getName] [llength $copies] [$root getName]]
    lappend retap_moves [list $term $net]
    dict set changed_nets [$net getName] $net
    dict set changed_nets [$best getName] $best
    dict set changed_nets [$tap getName] $tap
    incr retapped
  }
}
# The moved nets are annotated again as at the start: an estimate of one
# net on top of the extraction (est::estimate_parasitic_net) stopped the
# repair after it with EST-0104. The extraction of a net that gained a
# buffer's input beside its driver, or lost a load, still holds within that
# pin's wire.
if {$retapped} {
  set own_tns $retap_tns
  annotate
  set tns [sta::total_negative_slack_cmd max]
  puts [format "ECO retap: setup TNS %.1f ps before, %.1f ps after" [sta::time_sta_ui $own_tns] [sta::time_sta_ui $tns]]
  if {$tns < $own_tns} {
    puts "ECO retap: all taken back, since setup TNS grew"
    foreach move $retap_moves {
      lassign $move term net
      $term disconnect
      $term connect $net
    }
    foreach {copy entry} $retap_taps {
      lassign $entry buffer tap
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $tap
    }
    set retap_taps {}
    set retap_cells {}
    set changed_nets {}
    set retapped 0
    annotate
  }
}
puts "ECO retap: $retapped inputs of new cells moved to another copy of their signal"
if {$retapped} {
  set before [figures]
  puts [format "ECO repair: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations after the retap" {*}$before]
  lassign $before setup hold slews capacitances
}

# LOAD ISOLATION
# A new cell on a released net adds its pin and wire to that net's released
# paths: on r10-2's routed database the steering synchroniser's new inverter
# on u_apb_regs/reload_hold slowed the flop's QN to 133 ps, and released
# paths through datapath_reset to u_farrow's clock-gate enables missed setup
# at SS by 1.3 ps (+20.4 ps on release 1.0). So where a released driver's
# pin has less than 20 ps of setup slack and a new input on its net more
# than 70 ps, the new inputs of that net move behind one small buffer beside
# the driver. The moves are taken back if the worst setup slack falls. This
# runs on the routed extraction only, where the released paths' slack can be
# trusted.
set isolate_slack_ps 20.0
set isolate_room_ps 70.0
set isolate_master BUFx2_ASAP7_75t_SL
set isolate_taps {}
set isolate_moves {}
set isolated 0
set isolate_wns [sta::worst_slack_cmd max]
foreach name [expr {$stage eq "place" ? {} : [concat [dict keys $retap_new] [lmap inst $retap_cells {$inst getName}]]}] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SE SI}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $retap_new [[$driver getInst] getName]]} continue
    if {[lsearch -exact $retap_cells [$driver getInst]] >= 0} continue
    set driver_slack [get_property [get_pins [$driver getName /]] slack_max]
    set load_slack [get_property [get_pins [$term getName /]] slack_max]
    if {$driver_slack >= $isolate_slack_ps || $load_slack <= $isolate_room_ps} continue
    if {[dict exists $isolate_taps [$net getName]]} {
      lassign [dict get $isolate_taps [$net getName]] buffer tap
    } else {
      set box [[$driver getInst] getBBox]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $isolate_master] eco_isolate_buffer_[dict size $isolate_taps]]
      set tap [odb::dbNet_create $block eco_isolate_net_[dict size $isolate_taps]]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $tap
      dict set isolate_taps [$net getName] [list $buffer $tap]
    }
    $term disconnect
    $term connect $tap
    lappend isolate_moves [list $term $net]
    puts [format "ECO isolate: %s off %s (driver %.1f ps, load %.1f ps) behind %s" \
      [$term getName /] [$net getName] $driver_slack $load_slack [$buffer getName]]
    incr isolated
  }
}
if {$isolated} {
  annotate
  set wns [sta::worst_slack_cmd max]
  puts [format "ECO isolate: worst setup slack %.1f ps before, %.1f ps after" [sta::time_sta_ui $isolate_wns] [sta::time_sta_ui $wns]]
  if {$wns < $isolate_wns} {
    puts "ECO isolate: all taken back, since the worst setup slack fell"
    foreach move $isolate_moves {
      lassign $move term net
      $term disconnect
      $term connect $net
    }
    foreach {name entry} $isolate_taps {
      lassign $entry buffer tap
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $tap
    }
    set isolated 0
    annotate
  } else {
    foreach {name entry} $isolate_taps {
      lassign $entry buffer tap
      lappend retap_cells $buffer
      dict set changed_nets $name [$block findNet $name]
      dict set changed_nets [$tap getName] $tap
    }
  }
}
puts "ECO isolate: $isolated inputs of new cells moved behind a buffer at their released driver"
if {$isolated} {
  set before [figures]
  puts [format "ECO repair: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations after the isolation" {*}$before]
  lassign $before setup hold slews capacitances
}

if {$setup >= 0 && $hold >= 0 && $slews + $capacitances == 0 && $retapped + $isolated == 0} {
  puts "ECO repair: nothing fails, the database is unchanged"
} else {
  # SCOPE
  # Every cell but the ECO's own and every net but the touched ones are
  # dont_touch while the repair runs, so it can only size the new cells and
  # buffer the touched nets.
  # The repair before the route adds cells and nets of its own.
  set new_cells [concat [listed reports/eco_cells.csv added] [lmap inst $retap_cells {$inst getName}]]
  set scope_nets [concat [read_names reports/eco_patch_nets.txt] \
    [lmap inst $retap_cells {[[$inst findITerm Y] getNet] getName}]]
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
    # RELEASED ENDPOINTS
    # Hold misses left after that end at released registers whose data
    # pin's net is held: on run eco1-9 five scan-in pins of gated estimator
    # and status registers, at -9.3 ps and better, whose leaves the new flops
    # joined. Those registers and nets are freed, the hold repair runs again,
    # and the registers get their sizes back.
    set released_hold {}
    if {[sta::worst_slack_cmd min] < 0} {
      set hold_paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
      puts "ECO repair: [llength $hold_paths] endpoints still miss hold"
      foreach path $hold_paths {
        set pin [get_property $path endpoint]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "" || $inst eq "NULL"} continue
        set term [$inst findITerm [get_property $pin lib_pin_name]]
        if {$term eq "NULL"} continue
        set inst [$term getInst]
        set net [$term getNet]
        if {$net eq "NULL" || [dict exists $new_names [$inst getName]]} continue
        dict set released_hold [$inst getName] [[$inst getMaster] getName]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        set driver [net_driver $net]
        if {$driver ne "" && ![dict exists $new_names [[$driver getInst] getName]]} {
          dict set released_hold [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]
          [$driver getInst] setDoNotTouch 0
        }
      }
      puts "ECO repair: [dict size $released_hold] released registers with hold misses and their drivers freed for a second hold repair"
      if {[dict size $released_hold]} {
        repair_timing -hold -hold_margin $hold_margin -max_utilization 75
        foreach {name master} $released_hold {
          set inst [$block findInst $name]
          if {$inst eq "NULL"} continue
          if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
          }
        }
      }
    }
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
  # The retap's buffers are new, wherever the repair left them.
  foreach inst $retap_cells {
    if {$inst ni $moved} {
      lappend added $inst
      lappend moved $inst
      lappend repaired_cells [list [$inst getName] [[$inst getMaster] getName]]
    } elseif {$inst ni $added} {
      lappend added $inst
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
