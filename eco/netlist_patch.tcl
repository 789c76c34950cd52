source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db netlists/eco.odb
set eco_block [[$eco_db getChip] getBlock]

# REGISTERS
# The comparison's list names each register as the release does, with its
# name in the new netlist where that differs.
set changed_names {}
set added_names {}
set removed_names {}
set renamed {}
set channel [open reports/eco_registers.csv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name change new_name
  switch $change {
    changed { lappend changed_names $name }
    added { lappend added_names $name }
    removed { lappend removed_names $name }
    renamed { dict set renamed $new_name $name }
  }
}
close $channel
set final_registers [registers $block]
set eco_registers {}
dict for {name inst} [registers $eco_block] {
  dict set eco_registers [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}] $inst
}
foreach name [concat $changed_names $removed_names] {
  if {![dict exists $final_registers $name]} {
    utl::error FLW 102 "register $name is not in the released database"
  }
}

# Nets of the new cones that the released logic already computes.
set reuse {}
set channel [open reports/eco_reuse.csv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] net cell pin
  dict set reuse $net [list $cell $pin]
}
close $channel

# NAMES
# New cells and nets keep the new netlist's hierarchy, with an eco1_ leaf.
set added_cells {}
set removed_cells {}
set touched {}

proc eco_name {name kind} {
  regexp {^(.*/)?([^/]*)$} $name -> prefix leaf
  if {[regexp {^_(\d+)_$} $leaf -> number]} {
    set leaf $kind$number
  }
  return ${prefix}eco1_$leaf
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc connect {term net} {
  if {[$term getNet] ne "NULL"} {
    touch [$term getNet]
    $term disconnect
  }
  $term connect $net
  touch $net
}

proc create_cell {master name} {
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 105 "cannot create $name"
  }
  lappend ::added_cells [list $name [$master getName]]
  return $inst
}

proc create_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 106 "cannot create net $name"
  }
  return $net
}

# NEW REGISTERS
# Each new flop is the scan twin of the flop that synthesis mapped, as in
# the flow's scan swap: SDFH has QN only, like DFFHQN, so D and QN keep
# their function. SE and SI are joined by the scan stage.
set new_flops {}
foreach name $added_names {
  set eco_inst [dict get $eco_registers $name]
  set master [[$eco_inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    utl::error FLW 107 "new register $name is a $master, which has no scan twin"
  }
  set flop [create_cell [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [$eco_inst getName]]
  dict set final_registers $name $flop
  lappend new_flops $flop
}

# CONE COPY
# A net of the new netlist maps to the net of the same port or register pin
# in the released database, to the released net that computes it, or to a
# copy of the gate that drives it.
array set copied_nets {}
array set copied_cells {}

proc copy_net {net} {
  global copied_nets copied_cells
  set name [$net getName]
  if {[info exists copied_nets($name)]} {
    return $copied_nets($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set copied_nets($name) [[$::block findBTerm [$bterm getName]] getNet]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 108 "net $name of the new netlist has no driver"
  }
  set eco_inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[sequential [$eco_inst getMaster]]} {
    set register [register_name $eco_inst]
    if {[dict exists $::renamed $register]} {
      set register [dict get $::renamed $register]
    }
    set inst [dict get $::final_registers $register]
    set term [$inst findITerm $pin]
    if {[$term getNet] eq "NULL"} {
      $term connect [create_net [eco_name $name net]]
    }
    return [set copied_nets($name) [$term getNet]]
  }

  if {[dict exists $::reuse $name]} {
    lassign [dict get $::reuse $name] cell reused_pin
    set inst [$::block findInst $cell]
    if {$inst ne "NULL" && [[$inst findITerm $reused_pin] getNet] ne "NULL"} {
      return [set copied_nets($name) [[$inst findITerm $reused_pin] getNet]]
    }
  }

  set leaf [lindex [split $name /] end]
  if {[regexp {^_\d+_$} $leaf] || [$::block findNet $name] ne "NULL"} {
    set copy [create_net [eco_name $name net]]
  } else {
    set copy [create_net $name]
  }
  set copied_nets($name) $copy
  set cell_name [$eco_inst getName]
  if {![info exists copied_cells($cell_name)]} {
    set copied_cells($cell_name) [create_cell [$::db findMaster [[$eco_inst getMaster] getName]] [eco_name $cell_name ""]]
    foreach term [$eco_inst getITerms] {
      if {[$term isInputSignal]} {
        connect [$copied_cells($cell_name) findITerm [[$term getMTerm] getName]] [copy_net [$term getNet]]
      }
    }
  }
  connect [$copied_cells($cell_name) findITerm $pin] $copy
  return $copy
}

# REWIRING
# The new cone drives D, and what the old one left without loads is swept.
set loose_nets {}
foreach name [concat $changed_names $added_names] {
  set net [copy_net [[[dict get $eco_registers $name] findITerm D] getNet]]
  set term [[dict get $final_registers $name] findITerm D]
  if {[$term getNet] ne "NULL"} {
    lappend loose_nets [[$term getNet] getName]
  }
  connect $term $net
}

proc dead {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# The sweep works on names, since a net can come up twice after its driver
# has gone.
proc sweep {names} {
  while {[llength $names]} {
    set net [$::block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {[sequential [$inst getMaster]] || ![dead $inst]} continue
    set outputs {}
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL"} continue
      if {[$term isInputSignal]} {
        touch [$term getNet]
        lappend names [[$term getNet] getName]
      } elseif {[$term isOutputSignal]} {
        lappend outputs [$term getNet]
      }
    }
    lappend ::removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
  }
}

sweep $loose_nets

# REGISTERS GONE
# A register that the new netlist lost gives up its D cone first, which can
# hold its own QN. What its QN feeds then, only the next SI or the buffers
# before it, moves to the net on its own SI, so the chain closes.
set loose_nets {}
foreach name $removed_names {
  set term [[dict get $final_registers $name] findITerm D]
  touch [$term getNet]
  lappend loose_nets [[$term getNet] getName]
  $term disconnect
}
sweep $loose_nets

foreach name $removed_names {
  set inst [dict get $final_registers $name]
  set output [[$inst findITerm QN] getNet]
  set scan_in [[$inst findITerm SI] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] eq $inst} continue
    set master [[[$term getInst] getMaster] getName]
    if {[[$term getMTerm] getName] ne "SI" && ![regexp {^(BUF|HB)} $master]} {
      utl::error FLW 109 "$name is gone but still drives [[$term getInst] getName]"
    }
    connect $term $scan_in
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      touch [$term getNet]
    }
  }
  lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# CLOCKS
# A new flop joins the leaf of the nearest register of its unit with the
# same clock source, the port or the clock gate that the new netlist gives
# it, measured from where its data pins are. The source is found through
# buffers and inverters, which the tree adds.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "gate [$inst getName]"
    }
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

set sources {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  dict lappend sources [clock_source [$inst findITerm CLK]] $inst
}
set new_cells [lmap entry $added_cells {$block findInst [lindex $entry 0]}]
set points [start_points $new_cells [module_instances $build_dir/1_synth.v vtr_sync_cell]]
foreach flop $new_flops {
  set name [$flop getName]
  set source [clock_source [[dict get $eco_registers [register_name $flop]] findITerm CLK]]
  if {$source eq "" || ![dict exists $sources $source]} {
    utl::error FLW 110 "new register $name has a clock source ($source) that no released register has"
  }
  set unit [lindex [split $name /] 0]
  set nearest ""
  foreach other [dict get $sources $source] {
    if {[lindex [split [$other getName] /] 0] ne $unit} continue
    set gap [distance [dict get $points $name] [pin_point [$other findITerm CLK]]]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $other
      set nearest_gap $gap
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 111 "no register of $unit on $source for $name"
  }
  connect [$flop findITerm CLK] [[$nearest findITerm CLK] getNet]
  puts "ECO patch: $name clocked by [[[$nearest findITerm CLK] getNet] getName] ($source), as [$nearest getName] is"
}

# HIERARCHY
# The database keeps the netlist's modules, and the timer finds a name such
# as u_steer_sync/u_request_sync/_0_ through them: without a module for its
# path, no parasitics were read for a new net such as
# u_steer_sync/u_dsp_reset_sync/eco1_net0 (STA-1650). So each new cell
# joins the module of its path, and a new path gets the module instance
# that the new netlist has.
proc path_module {levels} {
  set module [$::block getTopModule]
  set path ""
  foreach level $levels {
    set path [string trimleft $path/$level /]
    set child [$module findModInst $level]
    if {$child eq "NULL"} {
      set master_name [[[$::eco_block findModInst $path] getMaster] getName]
      set child [odb::dbModInst_create $module [odb::dbModule_create $::block $master_name] $level]
      puts "ECO patch: module instance $path of $master_name"
    }
    set module [$child getMaster]
  }
  return $module
}

foreach entry $added_cells {
  set name [lindex $entry 0]
  set levels [lrange [split $name /] 0 end-1]
  if {[llength $levels]} {
    [path_module $levels] addInst [$block findInst $name]
  }
}
global_connect

# LISTS
set report [open reports/eco_cells.csv w]
puts $report "cell,change,master"
foreach entry $added_cells {
  lassign $entry name master
  puts $report "$name,added,$master"
}
foreach entry $removed_cells {
  lassign $entry name master
  puts $report "$name,removed,$master"
}
close $report
set touched_nets {}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    lappend touched_nets $name
  }
}
write_names reports/eco_patch_nets.txt $touched_nets
foreach entry $added_cells {
  puts "ECO patch: added [join $entry { }]"
}
foreach entry $removed_cells {
  puts "ECO patch: removed [join $entry { }]"
}
puts "ECO patch: nets touched [join $touched_nets { }]"
puts "ECO patch: [llength $added_cells] cells added, [llength $removed_cells] removed, [llength $touched_nets] nets touched"

write_db 2_patch.odb
