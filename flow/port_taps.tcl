source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/clock_query.tcl
set ::clock_tree_built 1
load_stage 4_2_macro_taps.odb
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# PORT REGISTERS
# The dsp_clk registers behind the data ports sit in dense rows along the
# south edge, and their leaves reached them up to 84 ps after the mean of all
# registers in run fp-2, against 45 ps for the port budgets.
proc single_stage {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# An input reaches its register through at most a few gates (the enable
# multiplexer among them).
proc fanout_registers {net {depth 0}} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    } elseif {$depth < 4} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [fanout_registers [$output getNet] [expr {$depth + 1}]]]
        }
      }
    }
  }
  return $found
}

proc driving_register {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[single_stage $inst]} {
      return [driving_register [[$inst findITerm A] getNet]]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
  }
  return ""
}

set registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match in_* $name]} {
    set registers [concat $registers [fanout_registers [$bterm getNet]]]
  } elseif {[string match out_* $name]} {
    set register [driving_register [$bterm getNet]]
    if {$register eq ""} {
      utl::error FLW 70 "no register drives $name"
    }
    lappend registers $register
  }
}
set registers [lsort -unique $registers]

proc port_report {registers label} {
  set lines {}
  foreach corner {slow fast} {
    set mean [mean_clock_arrival dsp_clk $corner]
    set offsets [lmap inst $registers {expr {[clock_arrival "[$inst getName]/CLK" dsp_clk $corner] - $mean}}]
    lappend lines [format "%s, %s: %d port registers at %+.1f to %+.1f ps from the mean of all registers (%.1f ps)" \
      $label $corner [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
  }
  return $lines
}
set report [port_report $registers "before"]

# PARENTS
# The tree builder can leave the parents of the south-edge port leaves in the
# middle of the die, up to 145 um from their leaves. Each parent is tried at
# the centre of its loads, so that the long wire carries one load instead of
# all, and the move is kept only if the latest port register comes earlier:
# on fp-2's placement that took it from +79 to +54 ps, and on fp-4's it made
# it 11 ps later.
proc worst_port_offset {registers} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival dsp_clk slow]
  return [tcl::mathfunc::max {*}[lmap inst $registers {expr {[clock_arrival "[$inst getName]/CLK" dsp_clk slow] - $mean}}]]
}

set parents {}
foreach inst $registers {
  set leaf [net_driver [[$inst findITerm CLK] getNet]]
  if {$leaf ne ""} {
    set parent [net_driver [[$leaf findITerm A] getNet]]
    if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
      dict set parents [$parent getName] $parent
    }
  }
}
set worst [worst_port_offset $registers]
dict for {name parent} $parents {
  set x_sum 0
  set y_sum 0
  set loads [lmap term [[[$parent findITerm Y] getNet] getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}]
  foreach load $loads {
    lassign [$load getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr {$x_sum / [llength $loads]}]
  set y [expr {$y_sum / [llength $loads]}]
  lassign [$parent getLocation] old_x old_y
  set distance [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
  if {$distance < $port_parent_distance} continue
  $parent setLocation $x $y
  detailed_placement
  set trial [worst_port_offset $registers]
  if {$trial < $worst} {
    puts [format "  %-36s moved %.1f um to the centre of its %d loads: latest port register %+.1f ps, was %+.1f ps" \
      $name $distance [llength $loads] $trial $worst]
    set worst $trial
  } else {
    $parent setLocation $old_x $old_y
    detailed_placement
    puts [format "  %-36s left in place: at the centre of its loads the latest port register is %+.1f ps, against %+.1f ps" \
      $name $trial $worst]
  }
}

# CLOCK SLEW
# The port parents and the macro tree can leave a net over the target.
repair_clock_slew
write_db 4_3_port_taps.odb

# REPORT
estimate_parasitics -placement
set report [concat $report [port_report $registers "after"]]
set channel [open reports/port_taps.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
