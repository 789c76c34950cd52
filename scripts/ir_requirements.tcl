set database $::env(IR_ODB)
set config $::env(IR_CONFIG)
set power_table $::env(IR_POWER)
set net_name $::env(IR_NET)
set out_dir $::env(IR_OUT)
set macro_mw [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : "fakeregfile_128x64 1.5 fakeram_256x64 0.6"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
  utl::error FLW 170 "$database has no supply net $net_name"
}
file mkdir $out_dir

# WIRE RESISTANCES
# The OpenRCX rules give each metal's resistance per um at one width, in
# kohm, which becomes ohms per square for the solver. The grid stops at M9,
# and the rules give the pad layer none.
set stream [open $platform_dir/rcx_patterns.rules]
set rules [read $stream]
close $stream
set metals 0
foreach {- level width per_um} [regexp -all -inline \
    {Metal (\d+) RESOVER 0\nDIST count \d+ width ([0-9.]+)\n[0-9.]+ [0-9.]+ [0-9.]+ ([0-9.eE+-]+)} $rules] {
  if {$level > 9} continue
  set layer [$tech findRoutingLayer $level]
  set ohms [expr {$per_um * 1000.0 * $width}]
  $layer setResistance $ohms
  puts [format "%s %.4f ohm per square" [$layer getName] $ohms]
  incr metals
}
if {$metals != 9} {
  utl::error FLW 171 "rcx_patterns.rules gave resistances for $metals metals, not M1 to M9"
}

# CUT RESISTANCES
# The rules file has no vias, so the cuts take the platform's per-cut
# values from setRC.tcl, which stop at V8. The grid uses no V9.
set stream [open $platform_dir/setRC.tcl]
set values [regexp -all -inline {set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} [read $stream]]
close $stream
foreach {- cut kohms} $values {
  [$tech findLayer $cut] setResistance [expr {$kohms * 1000.0}]
  puts [format "%s %.1f ohm per cut" $cut [expr {$kohms * 1000.0}]]
}
foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[[$tech findLayer $cut] getResistance] <= 0} {
    utl::error FLW 172 "setRC.tcl gives no resistance for $cut"
  }
}

# IR_OHMS replaces the figure of any layer by its own, in ohms per square or
# per cut, to compare with a solver that uses another table.
if {[info exists ::env(IR_OHMS)]} {
  foreach {name ohms} $::env(IR_OHMS) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 178 "IR_OHMS names no layer $name"
    }
    $layer setResistance $ohms
    puts "$name $ohms ohm from IR_OHMS"
  }
}

# INSTANCE POWER
# Every instance takes its total from the power run's table, except the
# macros named in IR_MACRO_MW, which take that figure in mW.
set stream [open $power_table]
if {[gets $stream] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  utl::error FLW 173 "$power_table is not a power/instances.tsv of sign-off"
}
set watts [dict create]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name cell - - - total
  dict set watts $name $total
}
close $stream

set total_w 0.0
set macro_w 0.0
set unmatched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set power [expr {[dict get $macro_mw $master] / 1000.0}]
    set macro_w [expr {$macro_w + $power}]
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } else {
    incr unmatched
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total_w [expr {$total_w + $power}]
  dict unset watts $name
}
if {[dict size $watts] > 0} {
  utl::error FLW 174 "[dict size $watts] instances of $power_table are not in $database, first [lindex [dict keys $watts] 0]"
}
puts [format "power %.2f mW, of which %.2f mW macros (%s); %d instances without a figure" \
  [expr {$total_w * 1e3}] [expr {$macro_w * 1e3}] $macro_mw $unmatched]

# FEED POINTS
# Each point of the configuration must lie on an M9 wire of the net. It
# becomes a pin box as wide as that wire and as long, and the net's own
# pins, which cover whole straps, are removed.
set stream [open $config]
set text [read $stream]
close $stream
set start [string first "\nsources.$net_name = \[" $text]
set end [string first "\n\]" $text $start]
if {$start < 0 || $end < 0} {
  utl::error FLW 175 "$config has no sources.$net_name"
}
set list [string range $text $start $end]
set points [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $list]

set m9 [$tech findLayer M9]
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
foreach {- x y} $points {
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  set found 0
  foreach strap $straps {
    lassign $strap left bottom right top
    if {$px < $left || $px > $right || $py < $bottom || $py > $top} continue
    set half [expr {($right - $left) / 2}]
    odb::dbBox_create $pin $m9 $left [expr {max($bottom, $py - $half)}] $right [expr {min($top, $py + $half)}]
    set found 1
    break
  }
  if {!$found} {
    utl::error FLW 176 [format "%s: the %s point (%.3f, %.3f) um is on no M9 wire of the net" $config $net_name $x $y]
  }
}
$pin setPlacementStatus FIRM
puts "[expr {[llength $points] / 3}] feed points from $config"

# SOLVE
set supply 0.7 ;# V, the typical corner at which sign-off's ir check solves
foreach supply_net [$block getNets] {
  switch [$supply_net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$supply_net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$supply_net getName] -voltage 0.0 }
  }
}
analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv

# WORST PIN
set stream [open $out_dir/$net_name.voltage.csv]
gets $stream
set worst -1.0
set pins 0
while {[gets $stream line] >= 0} {
  lassign [split $line ,] inst terminal - x y volts
  set drop [expr {[$net getSigType] eq "POWER" ? $supply - $volts : $volts}]
  incr pins
  if {$drop > $worst} {
    set worst $drop
    set worst_at [list $inst $x $y]
  }
}
close $stream
if {$pins == 0} {
  utl::error FLW 177 "the solver wrote no pin voltages for $net_name"
}
set result [format "%s %.4f %.2f %s %s %s %d %.2f" $net_name [expr {100.0 * $worst / $supply}] \
  [expr {1e3 * $worst}] {*}$worst_at [expr {[llength $points] / 3}] [expr {$total_w * 1e3}]]
set stream [open $out_dir/$net_name.result w]
puts $stream $result
close $stream
puts "result: $result"
