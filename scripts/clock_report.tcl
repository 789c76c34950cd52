source $::env(VIREO_ROOT)/flow/common.tcl
source [file join [file dirname [info script]] shift_constraints.tcl]
source $flow_dir/design_query.tcl
source $flow_dir/clock_query.tcl

# SESSION
# One mode and one corner per session. The SDC reads the mode from
# SIGNOFF_MODE, and CORNER names the corner whose figures are judged.
foreach name {SIGNOFF_MODE CORNER} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $mode"
}
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
set corner_label [dict get {slow SS fast FF} $corner]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build_dir/reports/clock_report.rpt"}]
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
foreach file [list $database $spef_file] {
  if {$file ne "" && ![file exists $file]} {
    error "no file $file"
  }
}

# CLOCK SLEW LIMIT
# set_max_transition -clock_path reaches the timer as one limit per clock,
# which the timer cannot report back, so the limit is noted as the SDC sets it.
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::sdc_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock edge path min_max slew} {
  if {$path eq "clk"} {
    dict set ::clock_slew_limits [sta::get_name $clock] [sta::time_sta_ui $slew]
  }
  ::sta::sdc_set_slew_limit_clk $clock $edge $path $min_max $slew
}

# LOAD
set ::clock_tree_built 1
load_stage $database
if {$spef_file ne ""} {
  read_spef -corner $corner $spef_file
  set parasitics "read_spef -corner $corner $spef_file"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimate_parasitics -placement (no SPEF_FILE given)"
}
puts "Parasitics: $parasitics"

# LIMITS
# A limit may be tightened from the environment, never loosened.
proc limit {name default} {
  if {![info exists ::env($name)]} {
    return $default
  }
  set value $::env($name)
  if {![string is double -strict $value] || $value > $default} {
    error "$name must be a number no larger than $default, not $value"
  }
  return $value
}

# TABLE
set rows {}
set failures 0
proc judge {figure value limit ok} {
  lappend ::rows [list $figure $value $limit [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    incr ::failures
  }
}
proc inform {figure value} {
  lappend ::rows [list $figure $value "" info]
}
proc ps {value} {
  return [format "%.1f ps" $value]
}

# ARRIVALS
# The rising edge of every clock that reaches the pin, midway between its
# early and late arrival at the judged corner, in ps.
proc rising_arrivals {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} continue
      if {$path_corner ne $corner} continue
      dict lappend times $clock [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
    $paths finish
  }
  return [dict map {clock values} $times {
    sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# REGISTERS
# Macro clock pins are judged by the schedule alone and stay out of the
# register figures, as they stay out of the mean.
sta::worst_slack_cmd max
set registers {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set arrivals [rising_arrivals $pin $corner]
  if {[dict size $arrivals] != 1} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set registers [get_full_name [$pin instance]] [list $pin {*}$arrivals]
}
set register_count [expr {[dict size $registers] + [llength $unclocked]}]
judge "registers with one propagated clock" "[dict size $registers] of $register_count" "every register" \
  [expr {[llength $unclocked] == 0}]
set notes {}
if {[llength $unclocked]} {
  lappend notes "[llength $unclocked] registers have no single propagated clock, among them:"
  lappend notes {*}[lrange $unclocked 0 9]
}

set clock_arrivals {}
dict for {name entry} $registers {
  lassign $entry pin clock arrival
  dict lappend clock_arrivals $clock $arrival
}

# INSERTION
set means {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  if {![dict exists $clock_arrivals $clock]} {
    judge "$clock propagated arrivals" "none" "at every register" 0
    continue
  }
  dict set means $clock [mean_clock_arrival $clock $corner]
  set count [llength [dict get $clock_arrivals $clock]]
  inform "$clock insertion, mean of $count registers" [ps [dict get $means $clock]]
}

# The schedule offsets macro clock pins alone, so every register counts
# against the insertion limit.
set insertion_limit [limit CLOCK_INSERTION_LIMIT_PS 350.0]
if {[dict exists $clock_arrivals dsp_clk]} {
  set latest {}
  dict for {name entry} $registers {
    lassign $entry pin clock arrival
    if {$clock eq "dsp_clk"} {
      lappend latest [list $arrival $name]
    }
  }
  set latest [lsort -real -decreasing -index 0 $latest]
  set over 0
  foreach entry $latest {
    if {[lindex $entry 0] > $insertion_limit} {
      incr over
    }
  }
  judge "dsp_clk insertion, latest of [llength $latest] registers" [ps [lindex $latest 0 0]] [ps $insertion_limit] \
    [expr {$over == 0}]
  if {$over} {
    lappend notes "$over dsp_clk registers arrive later than [ps $insertion_limit], the latest:"
    foreach entry [lrange $latest 0 4] {
      lappend notes "  [ps [lindex $entry 0]] [lindex $entry 1]"
    }
  }
}

# ARRIVAL SPREAD
# Every register of each clock, gated branches included, in 10 ps bins.
set histogram_lines {}
foreach clock [dict keys $means] {
  set values [dict get $clock_arrivals $clock]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  inform "$clock register arrivals, [llength $values] registers" \
    [format "%.1f / %.1f / %.1f ps" $low [dict get $means $clock] $high]
  inform "$clock register arrival spread" [ps [expr {$high - $low}]]
  set bins {}
  foreach value $values {
    dict incr bins [expr {int(floor($value / 10.0))}]
  }
  lappend histogram_lines "$clock, [llength $values] registers (min / mean / max [format "%.1f / %.1f / %.1f ps" \
    $low [dict get $means $clock] $high])"
  set largest [tcl::mathfunc::max {*}[dict values $bins]]
  for {set bin [expr {int(floor($low / 10.0))}]} {$bin <= int(floor($high / 10.0))} {incr bin} {
    set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
    lappend histogram_lines [format "  %4d to %4d ps %6d %s" [expr {10 * $bin}] [expr {10 * $bin + 10}] $count \
      [string repeat # [expr {int(ceil(50.0 * $count / $largest))}]]]
  }
}

# PORT REGISTERS
# Registers whose D is reached from an input, or which reach an output,
# through combinational logic alone. Enabled arcs only, so the constants of
# the mode (scan_en, test_mode, and the resets in shift) reach no register.
set skew_limit 80.0
set port_cells [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -trace_arcs enabled] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -trace_arcs enabled]]
set port_registers {}
foreach cell $port_cells {
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [dict get $registers $name]
  }
}
set port_arrivals {}
dict for {name entry} $port_registers {
  lassign $entry pin clock arrival
  dict lappend port_arrivals $clock [list $arrival $name]
}
foreach clock [dict keys $means] {
  if {![dict exists $port_arrivals $clock]} {
    judge "$clock port register skew" "no port registers" [ps $skew_limit] 0
    continue
  }
  set entries [lsort -real -index 0 [dict get $port_arrivals $clock]]
  set skew [expr {[lindex $entries end 0] - [lindex $entries 0 0]}]
  judge "$clock port register skew, [llength $entries] registers" [ps $skew] [ps $skew_limit] [expr {$skew <= $skew_limit}]
  dict set port_extremes $clock [concat [lrange $entries 0 2] [lrange $entries end-2 end]]
}
foreach clock {apb_clk ref_clk} {
  if {![dict exists $clock_arrivals $clock]} continue
  set values [dict get $clock_arrivals $clock]
  set skew [spread $values]
  judge "$clock register skew, [llength $values] registers" [ps $skew] [ps $skew_limit] [expr {$skew <= $skew_limit}]
}

# SKEW SCHEDULE
# Every group but the catch-all row is held to its offset at this corner,
# taken as the arrival minus the mean register arrival of its clock.
set offset_limit 150.0
set schedule_tolerance 25.0
set schedule [skew_schedule]
if {![llength $schedule]} {
  judge "skew schedule rows" 0 "at least one" 0
}
set groups {}
foreach row $schedule {
  lassign $row group kind pattern pins offset_ss offset_ff
  if {$kind ni {master instance} || $pins eq "" || ![string is double -strict $offset_ss] || ![string is double -strict $offset_ff]} {
    judge "skew schedule row $group" "does not parse" "" 0
    continue
  }
  set offset [expr {$corner eq "slow" ? $offset_ss : $offset_ff}]
  judge "$group offset at $corner_label" [ps $offset] "[ps $offset_limit] either way" [expr {abs($offset) <= $offset_limit}]
  if {$pattern ne "*"} {
    dict set groups $group [list $pins $offset]
  }
}

set block [ord::get_db_block]
set candidates [lmap entry [dict values $registers] {sta::sta_to_db_inst [[lindex $entry 0] instance]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend candidates $inst
  }
}
set scheduled {}
set missing {}
foreach inst $candidates {
  set group [lindex [scheduled_offset $inst] 0]
  if {![dict exists $groups $group]} continue
  lassign [dict get $groups $group] pins offset
  foreach pin_name $pins {
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if {$pin eq "NULL" || $pin eq ""} {
      dict lappend missing $group "[$inst getName]/$pin_name"
      continue
    }
    set arrivals [rising_arrivals $pin $corner]
    if {[dict size $arrivals] != 1 || ![dict exists $means [lindex $arrivals 0]]} {
      dict lappend missing $group [get_full_name $pin]
      continue
    }
    lassign $arrivals clock arrival
    set relative [expr {$arrival - [dict get $means $clock]}]
    dict lappend scheduled $group [list [get_full_name $pin] $clock $arrival $relative $offset]
  }
}
dict for {group entry} $groups {
  lassign $entry pins offset
  set limit "[ps $offset] +/- [ps $schedule_tolerance]"
  if {[dict exists $missing $group]} {
    set names [dict get $missing $group]
    judge "$group arrivals" "[llength $names] pins without arrival" $limit 0
    foreach name [lrange $names 0 9] {
      lappend notes "no propagated clock arrival at $name"
    }
    continue
  }
  if {![dict exists $scheduled $group]} {
    judge "$group arrivals" "no clock pin matches" $limit 0
    continue
  }
  set relatives [lmap item [dict get $scheduled $group] {lindex $item 3}]
  set low [tcl::mathfunc::min {*}$relatives]
  set high [tcl::mathfunc::max {*}$relatives]
  set ok [expr {abs($low - $offset) <= $schedule_tolerance && abs($high - $offset) <= $schedule_tolerance}]
  judge "$group arrivals, [llength $relatives] pins" [format "%.1f to %.1f ps" $low $high] $limit $ok
}

# CLOCK PIN SLEW
# Register and macro clock pins, as sign-off reads them at TT.
set scene [sta::find_scene $corner]
set worst_slew 0.0
set worst_slew_pin ""
set slew_pins [lmap entry [dict values $registers] {lindex $entry 0}]
dict for {group items} $scheduled {
  foreach item $items {
    lappend slew_pins [sta::find_pin [lindex $item 0]]
  }
}
foreach pin $slew_pins {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
    if {![string is double -strict $slew]} {
      error "slew at [get_full_name $pin] does not parse: $slew"
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
}
inform "worst clock-pin slew, [llength $slew_pins] pins" [ps $worst_slew]

# CLOCK TREE SLEW
# Every pin of each tree: buffer, inverter and clock gate pins, and the clock
# pins of registers and macros. At SS the TT slew is estimated with the least
# SS to TT ratio that sign-off measured on run fp-4.
set tree_worst {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set port [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
  set pins {}
  foreach net [clock_tree_nets $port] {
    foreach iterm [$net getITerms] {
      lappend pins [iterm_pin $iterm]
    }
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set limit [expr {[dict exists $clock_slew_limits $clock] ? [dict get $clock_slew_limits $clock] : ""}]
  foreach pin $pins {
    set slew [pin_slew $pin $corner]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
    }
  }
  dict set tree_worst $clock [list $worst $worst_pin]
  if {$limit ne ""} {
    judge "$clock tree slew, $over of [llength $pins] pins over" [ps $worst] "[ps $limit] (SDC)" [expr {$over == 0}]
  } else {
    inform "$clock tree slew, [llength $pins] pins" [ps $worst]
  }
  if {$corner eq "slow"} {
    inform "$clock tree slew at TT, estimate" [ps [expr {$worst / $clock_slew_ss_over_tt}]]
  }
}

# REPORT
file mkdir [file dirname $report_file]
set channel [open $report_file w]
set lines {}
lappend lines "Clock report, $mode mode, $corner corner ($corner_label)"
lappend lines "Database: $database"
lappend lines "Parasitics: $parasitics"
lappend lines ""
lappend lines [format "%-46s %-26s %-24s %s" figure value limit result]
foreach row $rows {
  lappend lines [format "%-46s %-26s %-24s %s" {*}$row]
}
if {[llength $notes]} {
  lappend lines ""
  lappend lines {*}$notes
}

lappend lines ""
lappend lines "Scheduled clock pins (arrival minus the mean register arrival of the clock)"
lappend lines [format "%-64s %-18s %10s %10s %10s" pin group arrival relative scheduled]
dict for {group items} $scheduled {
  foreach item [lsort -dictionary -index 0 $items] {
    lassign $item name clock arrival relative offset
    lappend lines [format "%-64s %-18s %10.1f %10.1f %10.1f" $name $group $arrival $relative $offset]
  }
}

lappend lines ""
lappend lines "Earliest and latest three port registers of each clock"
if {[info exists port_extremes]} {
  dict for {clock pair} $port_extremes {
    foreach item $pair {
      lassign $item arrival name
      lappend lines [format "%-8s %8.1f ps  %s" $clock $arrival $name]
    }
  }
}
lappend lines ""
lappend lines "Register arrivals at $corner_label"
lappend lines {*}$histogram_lines

lappend lines ""
lappend lines "Worst clock-pin slew at $corner_label: [ps $worst_slew] at $worst_slew_pin"
dict for {clock entry} $tree_worst {
  lappend lines "Worst $clock tree slew at $corner_label: [ps [lindex $entry 0]] at [lindex $entry 1]"
}
lappend lines "Sign-off holds clock-pin slew to 60 ps at the typical corner."
lappend lines ""
lappend lines "$mode $corner: [expr {[llength $rows] - $failures}] rows pass or inform, $failures fail"
lappend lines "CLOCK REPORT [expr {$failures ? "FAIL" : "PASS"}]"
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
if {$failures} {
  exit 1
}
