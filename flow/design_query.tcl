# HIERARCHY
# Placement reads the netlist flat, so module membership comes from the
# synthesized netlist: every instance path of a module type such as
# vtr_sync_cell, whose uniquified names look like vtr_sync_cell$vireo_tr.u_x.
proc module_instances {netlist type} {
  set channel [open $netlist]
  set lines [split [read $channel] \n]
  close $channel

  set modules {}
  foreach line $lines {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> name]} {
      dict set modules $name {}
    }
  }
  set module ""
  foreach line $lines {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> module]} continue
    if {[regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> child_module child_name]} {
      if {[dict exists $modules $child_module]} {
        dict lappend modules $module [list $child_module $child_name]
      }
    }
  }

  set found {}
  set stack [list [list vireo_tr ""]]
  while {[llength $stack]} {
    lassign [lindex $stack end] module prefix
    set stack [lrange $stack 0 end-1]
    foreach child [dict get $modules $module] {
      lassign $child child_module child_name
      set path [expr {$prefix eq "" ? $child_name : "$prefix/$child_name"}]
      if {[lindex [split $child_module \$] 0] eq $type} {
        lappend found $path
      }
      lappend stack [list $child_module $path]
    }
  }
  return [lsort $found]
}

# Database names escape the brackets of generate blocks, netlist paths don't.
proc in_any {name prefixes} {
  set name [string map {\\ ""} $name]
  foreach prefix $prefixes {
    if {[string first "$prefix/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# CLOCK DOMAINS
# A register's clock is found by walking back from its clock pin through
# buffers, inverters and clock gates to a port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set iterm $clock_input
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# SKEW SCHEDULE
# Rows of flow/skew_schedule.csv: group, kind (master or instance), a glob
# on the master or on the instance name without escapes, the clock pins,
# offset at SS and at FF in ps, and the reason. The first matching row wins.
proc skew_schedule {} {
  set channel [open $::flow_dir/skew_schedule.csv]
  gets $channel
  set rows {}
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [split $line ,]
    lappend rows [lrange $fields 0 5]
  }
  close $channel
  return $rows
}

proc scheduled_offset {inst} {
  foreach row [skew_schedule] {
    lassign $row group kind pattern pin offset_ss offset_ff
    if {$kind eq "master"} {
      set subject [[$inst getMaster] getName]
    } else {
      set subject [string map {\\ ""} [$inst getName]]
    }
    if {[string match $pattern $subject]} {
      return [list $group $offset_ss $offset_ff]
    }
  }
  return [list none 0 0]
}

# SYNCHRONIZER STAGES
# The first stage of a vtr_sync_cell is the flop whose D comes from outside
# the cell.
proc first_stage {inst syncs} {
  set name [string map {\\ ""} [$inst getName]]
  foreach sync $syncs {
    if {[string first "$sync/" $name] != 0} continue
    foreach term [[[$inst findITerm D] getNet] getITerms] {
      if {[$term isOutputSignal] && [string first "$sync/" [string map {\\ ""} [[$term getInst] getName]]] == 0} {
        return 0
      }
    }
    return 1
  }
  return 0
}

# PIN TABLE
# Rows of flow/pins.csv: edge, span start and end as fractions of the edge,
# and a port or a bus slice whose bits run from the first index to the second,
# west to east. Returns {edge from to name} per pin in table order.
proc pin_table {{file ""}} {
  if {$file eq ""} {
    set file $::flow_dir/pins.csv
  }
  set channel [open $file]
  gets $channel
  set pins {}
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line ,] edge from to entry
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins [list $edge $from $to "$bus\[$bit\]"]
      }
    } else {
      lappend pins [list $edge $from $to $entry]
    }
  }
  close $channel
  return $pins
}
