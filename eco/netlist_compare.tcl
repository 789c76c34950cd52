source $::env(VIREO_ROOT)/flow/common.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl

set release_db [odb::dbDatabase_create]
odb::read_db $release_db netlists/release.odb
set release_block [[$release_db getChip] getBlock]
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db netlists/eco.odb
set eco_block [[$eco_db getChip] getBlock]

# REGISTERS
set release_registers [registers $release_block]
set eco_registers [registers $eco_block]
set added_names {}
set removed_names {}
dict for {name inst} $eco_registers {
  if {![dict exists $release_registers $name]} {
    lappend added_names $name
  }
}
dict for {name inst} $release_registers {
  if {![dict exists $eco_registers $name]} {
    lappend removed_names $name
  }
}

# CONE SIGNATURES
# A net's signature is the structure of its fan-in cone, cut at registers,
# macros and ports, which keep their names in both netlists. Gates and nets
# are named afresh by every synthesis, so a gate is known by its function,
# its output pin and the signatures on its input pins only. Buffers count as
# wires, and drive strength and Vt are left out, because synthesis buffers
# and sizes an unchanged module differently once its source paths or line
# numbers change. Equal shapes share one number across both netlists.
interp recursionlimit {} 20000
array set signatures {}
array set shapes {}
set renamed {}
set unmatched {}

proc register_key {side inst} {
  set name [register_name $inst]
  if {[dict exists $::unmatched $side,$name]} {
    return [dict get $::unmatched $side,$name]
  }
  if {$side eq "eco" && [dict exists $::renamed $name]} {
    return [dict get $::renamed $name]
  }
  return $name
}

proc signature {side net} {
  global signatures shapes
  if {$net eq "NULL"} {
    return open
  }
  set key $side,[$net getName]
  if {[info exists signatures($key)]} {
    return $signatures($key)
  }
  set signatures($key) loop
  set cut [cut_point $side $net]
  if {$cut ne ""} {
    return [set signatures($key) $cut]
  }
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  set function [cell_function [$inst getMaster]]
  if {$function eq "BUF"} {
    return [set signatures($key) [signature $side [[$inst findITerm A] getNet]]]
  }
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs [[$term getMTerm] getName]=[signature $side [$term getNet]]
    }
  }
  set shape $function:$pin:[join [lsort $inputs] ,]
  if {![info exists shapes($shape)]} {
    set shapes($shape) #[array size shapes]
  }
  return [set signatures($key) $shapes($shape)]
}

# A cone ends at a port, at a register or macro pin, or at a net that
# nothing drives.
proc cut_point {side net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port:[$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return undriven
  }
  set inst [$driver getInst]
  if {[sequential [$inst getMaster]]} {
    return reg:[register_key $side $inst]:[[$driver getMTerm] getName]
  }
  return ""
}

proc register_signature {side inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs [[$term getMTerm] getName]=[signature $side [$term getNet]]
    }
  }
  return [[$inst getMaster] getName]:[join [lsort $inputs] ,]
}

# RENAMED REGISTERS
# Yosys names a flop after an output port that it drives alone, so a
# register that gains such a port comes back under the port's name. A
# register that is gone and one that is new are the same register when
# their cones match with every unmatched name held as unknown, and the
# match is unique.
foreach name $added_names { dict set unmatched eco,$name ? }
foreach name $removed_names { dict set unmatched release,$name ? }
set candidates {}
foreach name $added_names {
  dict lappend candidates eco,[register_signature eco [dict get $eco_registers $name]] $name
}
foreach name $removed_names {
  dict lappend candidates release,[register_signature release [dict get $release_registers $name]] $name
}
foreach name $added_names {
  set shape [register_signature eco [dict get $eco_registers $name]]
  if {[llength [dict get $candidates eco,$shape]] == 1 && [dict exists $candidates release,$shape]
      && [llength [dict get $candidates release,$shape]] == 1} {
    dict set renamed $name [lindex [dict get $candidates release,$shape] 0]
  }
}
dict for {name old_name} $renamed {
  puts "ECO compare: register $old_name comes back as $name"
  set added_names [lsearch -all -inline -not -exact $added_names $name]
  set removed_names [lsearch -all -inline -not -exact $removed_names $old_name]
}
# From here on a register of one netlist alone is known by its own name, so
# that no cone that reads it matches a cone of the other netlist.
set unmatched {}
foreach name $added_names { dict set unmatched eco,$name ?eco:$name }
foreach name $removed_names { dict set unmatched release,$name ?release:$name }
array unset signatures
array set signatures {}

# CHANGED ENDPOINTS
# Every input of a register or macro and every output port is compared.
proc endpoints {side block_} {
  set found {}
  foreach inst [$block_ getInsts] {
    if {![sequential [$inst getMaster]]} continue
    set name [register_key $side $inst]
    if {[string index $name 0] eq "?"} continue
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        dict set found $name/[[$term getMTerm] getName] [list [$term getNet] [signature $side [$term getNet]]]
      }
    }
  }
  foreach bterm [$block_ getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set found port:[$bterm getName] [list [$bterm getNet] [signature $side [$bterm getNet]]]
    }
  }
  return $found
}

set release_endpoints [endpoints release $release_block]
set eco_endpoints [endpoints eco $eco_block]
set different {}
dict for {key entry} $eco_endpoints {
  if {![dict exists $release_endpoints $key]} {
    utl::error FLW 103 "endpoint $key is new but its register is not"
  }
  if {[lindex [dict get $release_endpoints $key] 1] ne [lindex $entry 1]} {
    lappend different $key
  }
}
puts "ECO compare: [dict size $release_registers] registers in the release netlist, [dict size $eco_registers] in the new one"
puts "ECO compare: [llength $different] endpoints with a cone of another structure"

# FUNCTION CHECK
# A cone that differs in structure can still compute the same function:
# synthesis restructured adders in the unchanged estimator. Both cones are
# simulated on the same random values at their cut points, as bit vectors,
# and only an endpoint whose value differs on some pattern is patched. The
# others keep their released logic, which sign-off's equiv proves.
set patterns 4096
set mask [expr {(1 << $patterns) - 1}]
expr {srand(1)}
array set cut_values {}
array set values {}
array set lambdas {}

proc random_vector {} {
  set digits ""
  for {set index 0} {$index < $::patterns / 4} {incr index} {
    append digits [format %x [expr {int(rand() * 16)}]]
  }
  return [expr 0x$digits]
}

# Liberty functions, (A1*A2)+B for an AO21, become Tcl expressions on the
# pins' bit vectors.
proc parse_or {} {
  set left [parse_xor]
  while {[lindex $::tokens 0] in {+ |}} {
    set ::tokens [lrange $::tokens 1 end]
    set left "($left | [parse_xor])"
  }
  return $left
}

proc parse_xor {} {
  set left [parse_and]
  while {[lindex $::tokens 0] eq "^"} {
    set ::tokens [lrange $::tokens 1 end]
    set left "($left ^ [parse_and])"
  }
  return $left
}

proc parse_and {} {
  set left [parse_not]
  while {[regexp {^[*&(!A-Za-z01]} [lindex $::tokens 0]]} {
    if {[lindex $::tokens 0] in {* &}} {
      set ::tokens [lrange $::tokens 1 end]
    }
    set left "($left & [parse_not])"
  }
  return $left
}

proc parse_not {} {
  if {[lindex $::tokens 0] eq "!"} {
    set ::tokens [lrange $::tokens 1 end]
    return "(\$mask ^ [parse_not])"
  }
  set token [lindex $::tokens 0]
  set ::tokens [lrange $::tokens 1 end]
  if {$token eq "("} {
    set factor [parse_or]
    set ::tokens [lrange $::tokens 1 end]
  } elseif {$token eq "1"} {
    set factor "\$mask"
  } elseif {$token eq "0"} {
    set factor 0
  } else {
    set factor "\$$token"
  }
  while {[lindex $::tokens 0] eq "'"} {
    set ::tokens [lrange $::tokens 1 end]
    set factor "(\$mask ^ $factor)"
  }
  return $factor
}

proc cell_lambda {master pin} {
  global lambdas
  set key [$master getName]/$pin
  if {![info exists lambdas($key)]} {
    set port [lindex [get_lib_pins */$key] 0]
    set text [$port function]
    if {$text eq ""} {
      utl::error FLW 112 "$key has no function in the Liberty"
    }
    set ::tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']} $text]
    set body [parse_or]
    set inputs [lmap term [$master getMTerms] {expr {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" ? [$term getName] : [continue]}}]
    set lambdas($key) [list [list mask {*}$inputs] "expr {$body}"]
  }
  return $lambdas($key)
}

proc value {side net} {
  global values cut_values
  if {$net eq "NULL"} {
    return 0
  }
  set key $side,[$net getName]
  if {[info exists values($key)]} {
    return $values($key)
  }
  set cut [cut_point $side $net]
  if {$cut ne ""} {
    if {![info exists cut_values($cut)]} {
      set cut_values($cut) [random_vector]
    }
    return [set values($key) $cut_values($cut)]
  }
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set master [$inst getMaster]
  set arguments [list $::mask]
  foreach term [$master getMTerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} {
      lappend arguments [value $side [[$inst findITerm [$term getName]] getNet]]
    }
  }
  return [set values($key) [apply [cell_lambda $master [[$driver getMTerm] getName]] {*}$arguments]]
}

set changed {}
set kept {}
foreach key $different {
  set release_value [value release [lindex [dict get $release_endpoints $key] 0]]
  set eco_value [value eco [lindex [dict get $eco_endpoints $key] 0]]
  if {$release_value == $eco_value} {
    lappend kept $key
  } else {
    lappend changed $key
  }
}
puts "ECO compare: [llength $kept] of them equal on $patterns random patterns, kept: [join $kept {, }]"
foreach key $changed {
  if {![regexp {^(.*)/D$} $key -> name] || [string match port:* $key]} {
    utl::error FLW 104 "endpoint $key changed, and only register data inputs are patched"
  }
}
set changed_names [lmap key $changed {string range $key 0 end-2}]
puts "ECO compare: [llength $changed_names] registers with a new next state: [join $changed_names {, }]"
puts "ECO compare: [llength $added_names] new registers: [join $added_names {, }]"
puts "ECO compare: [llength $removed_names] registers gone: [join $removed_names {, }]"

# NAMES IN THE NEW NETLIST
proc new_name {name} {
  dict for {new_name old_name} $::renamed {
    if {$old_name eq $name} {
      return $new_name
    }
  }
  return $name
}

# REUSE
# Where a net in the new cones has the structure of a released net, the
# patch joins the released net rather than copying its cone again: the ref
# reset and the request synchronizer's output stay as they are. A row names
# the new net and the released driver's cell and pin.
array set release_nets {}
foreach {key shape} [array get signatures release,*] {
  if {[string match #* $shape]} {
    set release_nets($shape) [string range $key 8 end]
  }
}
set reuse {}
set visited {}
set stack [lmap name [concat $changed_names $added_names] {[[dict get $eco_registers [new_name $name]] findITerm D] getNet}]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $visited [$net getName]] || [cut_point eco $net] ne ""} continue
  dict set visited [$net getName] 1
  set shape [signature eco $net]
  if {[info exists release_nets($shape)]} {
    set driver [[$release_block findNet $release_nets($shape)] getFirstOutput]
    dict set reuse [$net getName] [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
    continue
  }
  set inst [[$net getFirstOutput] getInst]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend stack [$term getNet]
    }
  }
}
set report [open reports/eco_reuse.csv w]
puts $report "net,cell,pin"
dict for {net entry} $reuse {
  puts $report "$net,[join $entry ,]"
}
close $report
puts "ECO compare: [dict size $reuse] nets of the new cones reuse released logic"

# REGISTER LIST
# Rows: register by its released name, change, name in the new netlist.
set report [open reports/eco_registers.csv w]
puts $report "register,change,new_name"
foreach name $changed_names {
  puts $report "$name,changed,[new_name $name]"
}
foreach name $added_names {
  puts $report "$name,added,$name"
}
foreach name $removed_names {
  puts $report "$name,removed,"
}
dict for {name old_name} $renamed {
  puts $report "$old_name,renamed,$name"
}
foreach key $kept {
  puts $report "$key,restructured,"
}
close $report
