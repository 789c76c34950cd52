# CLOCK ARRIVALS
# The arrival of a clock's rising edge at a pin in one corner, midway between
# the early and late paths, in ps. Path iterators read stale arrivals after
# an edit, so the search is brought up to date first.
proc clock_arrival {pin_name clock corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $pin_name"
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} continue
      if {$path_corner ne $corner || $path_clock ne $clock} continue
      lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no propagated $clock arrival at $pin_name in corner $corner"
  }
  return [expr {[sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]}]
}

# CLOCK TREE NETS
# The nets below a clock port, through buffers, inverters and clock gates.
# Registers and macros end the walk.
proc clock_tree_nets {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set nets {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc iterm_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# The worst rise or fall slew at a pin in one corner, in ps.
proc pin_slew {pin corner} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
      if {![string is double -strict $slew]} {
        error "slew at [get_full_name $pin] does not parse: $slew"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# The port whose clock reaches a pin through buffers and inverters alone,
# or an empty string behind a clock gate or any other cell.
proc ungated_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# CLOCK SLEW REPAIR
# Every net of the three trees is held to the SS slew target. A net over it
# gets the next larger buffer, and a leaf net whose buffer is already the
# largest is split in two along its longer side. A clock gate is never resized,
# because it stands for the RTL's own wrapper, so a buffer takes its load.
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [pin_slew [iterm_pin $iterm] slow])}]
    }
  }
  return $worst
}

proc place_at_loads {inst net} {
  set x_sum 0
  set y_sum 0
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}]
  foreach load $loads {
    lassign [$load getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  $inst setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
  $inst setPlacementStatus PLACED
}

proc repair_clock_slew {} {
  global clock_slew_target clock_slew_buffers clock_root_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changes 0
  set added 0
  set index 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set over {}
    foreach port {dsp_clk apb_clk ref_clk} {
      foreach net [clock_tree_nets $port] {
        set slew [net_slew $net]
        if {$slew > $clock_slew_target} {
          lappend over [list $net $slew]
        }
      }
    }
    puts [format "clock slew pass %d: %d nets over %.1f ps at SS" $pass [llength $over] $clock_slew_target]
    set pass_changes $changes
    foreach entry $over {
      lassign $entry net slew
      set driver [net_driver $net]
      set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
      set size [lsearch $clock_slew_buffers $master]
      if {[string match BUF* $master] && $size < [llength $clock_slew_buffers] - 1} {
        set larger [lindex $clock_slew_buffers [expr {$size + 1}]]
        $driver swapMaster [$db findMaster $larger]
        puts [format "  %-40s %.1f ps, %s becomes %s" [$net getName] $slew [$driver getName] $larger]
        incr changes
        continue
      }

      set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      # A trunk net with few loads is left to its largest buffer, because a
      # second one doubles the load on the net above it.
      if {[string match BUF* $master] && [llength $loads] < 4} {
        puts [format "  %-40s %.1f ps on %d loads, left as it is" [$net getName] $slew [llength $loads]]
        continue
      }
      while {[$block findInst clock_slew_buffer_$index] ne "NULL"} {
        incr index
      }
      set name clock_slew_buffer_$index
      set buffer_master [expr {[string match BUF* $master] ? [$driver getMaster] : [$db findMaster $clock_root_buffer]}]
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set new_net [odb::dbNet_create $block clock_slew_net_$index]
      $new_net setSigType CLOCK
      if {[string match BUF* $master]} {
        set xs [lmap term $loads {lindex [[$term getInst] getLocation] 0}]
        set ys [lmap term $loads {lindex [[$term getInst] getLocation] 1}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$wide ? 0 : 1}]
        set sorted [lsort -integer -index 1 [lmap term $loads {list $term [lindex [[$term getInst] getLocation] $axis]}]]
        set moved [lmap item [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $item 0}]
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        puts [format "  %-40s %.1f ps, %d of %d loads move to %s" [$net getName] $slew [llength $moved] [llength $loads] $name]
      } else {
        set moved $loads
        [$buffer findITerm A] connect $net
        puts [format "  %-40s %.1f ps, %s takes its %d loads" [$net getName] $slew $name [llength $loads]]
      }
      [$buffer findITerm Y] connect $new_net
      foreach term $moved {
        $term disconnect
        $term connect $new_net
      }
      place_at_loads $buffer $new_net
      if {[string match BUF* $master]} {
        place_at_loads $driver $net
      } elseif {$driver eq ""} {
        # A port's own net is driven from outside, so its buffer sits at the pin.
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      incr changes
      incr added
    }
    if {$changes == $pass_changes} break
    detailed_placement
  }
  puts "clock slew: $changes changes, $added buffers added"
}
