source $::env(VIREO_ROOT)/flow/common.tcl
set ::clock_tree_built 1

# PARASITICS
# Sign-off's extraction of the ECO's routed database, read from files. In run
# fp-5 the ECO extracted with OpenRCX in its own session after the route,
# which had ended without a violation, and the database it wrote failed
# sign-off's routing check (28,829 M2 minimum-area faults) and lost 15 M2
# paths in the GDS. The recovery now runs in a session of its own.
load_stage 5_3_eco.odb {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min

# VT RECOVERY
# SLVT cells with setup slack go to the LVT cell of the same footprint, or to
# RVT where the slack is large, in batches by slack until the SLVT share is
# down to eco_slvt_share. The footprints match, so no wire moves. A cell counts
# the slack of the drivers of its inputs, whose load changes, and of the cells
# it drives, because the timer passes the worst input slew of a cell on to
# every path through it. A cell whose input driver has less than twice the
# hold margin stays SLVT, since the lighter load speeds that driver up, and so
# do flops, latches and clock gates, whose setup and hold times follow the
# flavour. After each batch both corners are timed again, and while setup WNS
# or TNS is worse than before, or hold WNS is below both zero and its value
# before, the swapped cells with the least slack go back and stay SLVT. The
# tolerances are small because the extraction is sign-off's own.

# The worst slack read right after swapMaster can be stale in this OpenROAD
# build (-492 ps read once, -81.1 ps after the pin slacks were read with
# nothing changed). Every stale figure seen was too low and only took more
# cells back, so the timer is asked twice and left at that.
proc timing_figures {} {
  sta::worst_slack_cmd max
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc timing_kept {figures reference} {
  lassign $figures setup tns hold
  lassign $reference setup_before tns_before hold_before
  expr {$setup >= $setup_before - 0.1 && $tns >= $tns_before - 1.0 && $hold >= min($hold_before, 0.0) - 0.1}
}

proc pin_slack {term worst} {
  set slack [get_property [sta::find_pin [$term getName]] slack_max]
  if {[string is double -strict $slack] && $slack < $worst} {
    return $slack
  }
  return $worst
}

proc cell_slack {inst} {
  set worst 1e9
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[$term isInputSignal] && [$net getFirstOutput] ne "NULL"} {
      set driver [sta::find_pin [[$net getFirstOutput] getName]]
      set hold [get_property $driver slack_min]
      if {[string is double -strict $hold] && $hold < 2 * $::hold_margin} {
        return -1e9
      }
      set worst [pin_slack [$net getFirstOutput] $worst]
    }
    if {![$term isOutputSignal]} continue
    set worst [pin_slack $term $worst]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal]} {
          set worst [pin_slack $output $worst]
        }
      }
    }
  }
  return $worst
}

proc on_clock {inst} {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc slvt_candidates {refused} {
  set db [ord::get_db]
  set cells 0
  set slvt 0
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} $name]} continue
    incr cells
    if {![string match *_ASAP7_75t_SL $name]} continue
    incr slvt
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} continue
    if {[$inst isDoNotTouch] || [dict exists $refused [$inst getName]] || [on_clock $inst]} continue
    set slack [cell_slack $inst]
    if {$slack < $::vt_recovery_slack || $slack >= 1e9} continue
    set flavour [expr {$slack >= $::vt_rvt_slack ? "R" : "L"}]
    set target [$db findMaster [regsub {_SL$} $name _$flavour]]
    if {$target ne "NULL"} {
      lappend candidates [list $inst $target $slack]
    }
  }
  return [list $cells $slvt [lsort -real -decreasing -index 2 $candidates]]
}

proc recover_vt {} {
  set reference [timing_figures]
  puts [format "Vt recovery: setup %.2f ps, TNS %.1f ps, hold %.2f ps before" {*}$reference]
  set swapped 0
  set refused {}
  for {set round 1} {$round <= $::vt_recovery_rounds} {incr round} {
    lassign [slvt_candidates $refused] cells slvt candidates
    set excess [expr {$slvt - int($::eco_slvt_share * $cells)}]
    puts [format "Vt recovery: round %d, %d of %d cells SLVT (%.2f%%), %d candidates" \
      $round $slvt $cells [expr {100.0 * $slvt / $cells}] [llength $candidates]]
    if {$excess <= 0 || [llength $candidates] == 0} break

    # Swap and take back
    set batch {}
    foreach candidate [lrange $candidates 0 [expr {min($excess, $::vt_recovery_batch) - 1}]] {
      lassign $candidate inst target
      lappend batch $inst [$inst getMaster]
      $inst swapMaster $target
    }
    set floor 0.0
    while {[llength $batch] && ![timing_kept [set figures [timing_figures]] $reference]} {
      puts [format "Vt recovery: %d cells, setup %.2f ps, TNS %.1f ps, hold %.2f ps" [expr {[llength $batch] / 2}] {*}$figures]
      set kept {}
      foreach {inst master} $batch {
        if {[cell_slack $inst] < $floor || $floor > $::vt_rvt_slack} {
          $inst swapMaster $master
          dict set refused [$inst getName] 1
        } else {
          lappend kept $inst $master
        }
      }
      if {[llength $kept] == [llength $batch]} {
        set floor [expr {$floor + $::vt_recovery_slack}]
      }
      set batch $kept
    }
    incr swapped [expr {[llength $batch] / 2}]
  }
  set figures [timing_figures]
  puts [format "Vt recovery: %d cells swapped, %d refused, setup %.2f ps, TNS %.1f ps, hold %.2f ps after" \
    $swapped [dict size $refused] {*}$figures]
}

# SETUP BY VT SWAP
# The ECO repairs setup on the extraction of the route before its own, and
# its full reroute moves slack by a few ps: one estimator endpoint went from
# met to -4.8 ps in run fp-5b. Here the extraction is of the final wires, so
# the cells of every path under vt_setup_margin that are not SLVT go to the
# SLVT cell of the same footprint, worst path first, and no wire moves. A
# cell whose input driver has less than twice the hold margin stays as it
# is, and a round that makes hold worse than before, below zero, is taken
# back. The recovery below takes back any of its own swaps that lower the
# worst slack again.
proc path_cells {margin} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max [sta::time_ui_sta $margin]] {
    foreach pin [[$path_end path] pins] {
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

proc swap_up_vt {} {
  set db [ord::get_db]
  set reference [timing_figures]
  puts [format "Setup Vt swap: setup %.2f ps, TNS %.1f ps, hold %.2f ps before" {*}$reference]
  set swapped 0
  for {set round 1} {$round <= $::vt_setup_rounds} {incr round} {
    set batch {}
    foreach inst [path_cells $::vt_setup_margin] {
      set name [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name] || [$inst isDoNotTouch] || [on_clock $inst]} continue
      if {![regexp {_ASAP7_75t_[LR]$} $name]} continue
      set held 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set hold [get_property [sta::find_pin [[$net getFirstOutput] getName]] slack_min]
        if {[string is double -strict $hold] && $hold < 2 * $::hold_margin} { set held 1 }
      }
      set target [$db findMaster [regsub {_[LR]$} $name _SL]]
      if {$held || $target eq "NULL"} continue
      lappend batch $inst [$inst getMaster]
      $inst swapMaster $target
    }
    if {![llength $batch]} break
    set figures [timing_figures]
    puts [format "Setup Vt swap: round %d, %d cells, setup %.2f ps, TNS %.1f ps, hold %.2f ps" \
      $round [expr {[llength $batch] / 2}] {*}$figures]
    lassign $figures setup tns hold
    if {$hold < min([lindex $reference 2], 0.0) - 0.1 || $setup < [lindex $reference 0] - 0.1} {
      foreach {inst master} $batch { $inst swapMaster $master }
      puts "Setup Vt swap: round $round taken back"
      break
    }
    incr swapped [expr {[llength $batch] / 2}]
    set reference $figures
    if {$setup >= $::vt_setup_margin} break
  }
  set figures [timing_figures]
  puts [format "Setup Vt swap: %d cells swapped, setup %.2f ps, TNS %.1f ps, hold %.2f ps after" $swapped {*}$figures]
}

swap_up_vt
recover_vt
report_worst_slack -max
report_tns -max
report_worst_slack -min
write_db 5_4_vt.odb
