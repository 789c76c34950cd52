source $::env(VIREO_ROOT)/flow/settings.tcl
set build_dir $::env(FLOW_BUILD)
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
set report_file [expr {[info exists ::env(CELL_MIX_REPORT)] ? $::env(CELL_MIX_REPORT) : "$build_dir/reports/cell_mix.rpt"}]
if {![file exists $database]} {
  error "no database $database"
}
read_db $database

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
set slvt_limit [limit SLVT_LIMIT_PERCENT 25.0]
set hold_limit [limit HOLD_BUFFER_LIMIT_PERCENT 8.0]

# CELLS
# Taps, fillers, decaps and the macros are left out of both the count and
# the area.
proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
proc physical {master_name} {
  foreach pattern $::physical_cells {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}
set cells 0
set area 0.0
set slvt 0
set flavours {L 0 R 0 SL 0}
set hold_buffers 0
set hold_area 0.0
set strays {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} continue
  if {[physical $master_name]} continue
  incr cells
  set area [expr {$area + [um2 $master]}]
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    dict incr flavours $flavour
  }

  # repair_timing -hold names its buffers hold1, hold2 and so on in this
  # OpenROAD build, under the module of the driver (u_input_stage/hold2725).
  # A name of that form on any other cell means the names no longer identify
  # hold buffers.
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    if {[string match BUF* $master_name] || [string match HB* $master_name]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + [um2 $master]}]
    } else {
      lappend strays "[$inst getName] ($master_name)"
    }
  }
}
if {$cells == 0} {
  error "no standard cells in $database"
}

# VERDICT
set lines {}
set failures 0
proc row {figure value limit ok} {
  if {!$ok} {
    incr ::failures
  }
  lappend ::lines [format "%-32s %-36s %-10s %s" $figure $value $limit [expr {$ok ? "pass" : "FAIL"}]]
}
lappend lines "Cell mix, $database"
lappend lines [format "standard cells %d, area %.1f um2 (taps, fillers, decaps and macros aside)" $cells $area]
lappend lines [format "LVT %d, RVT %d, SLVT %d cells" [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
lappend lines ""
lappend lines [format "%-32s %-36s %-10s %s" figure value limit result]

set slvt_share [expr {100.0 * $slvt / $cells}]
row "SLVT share of cells" [format "%.2f%% (%d cells)" $slvt_share $slvt] [format "%g%%" $slvt_limit] \
  [expr {$slvt_share <= $slvt_limit}]

set hold_label [format "under %g%%" $hold_limit]
if {[llength $strays]} {
  row "hold buffer area" "not identified" $hold_label 0
  lappend lines "Cells named like hold buffers that are not buffers: [lrange $strays 0 9]"
} elseif {$hold_buffers == 0} {
  row "hold buffer area" "not identified" $hold_label 0
  lappend lines "No instance is named hold<N>, so hold buffers cannot be told apart on this database."
} else {
  set hold_share [expr {100.0 * $hold_area / $area}]
  row "hold buffer area of cell area" [format "%.2f%% (%d buffers, %.1f um2)" $hold_share $hold_buffers $hold_area] \
    $hold_label [expr {$hold_share < $hold_limit}]
}
lappend lines ""
lappend lines "CELL MIX [expr {$failures ? "FAIL" : "PASS"}]"

file mkdir [file dirname $report_file]
set channel [open $report_file w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
if {$failures} {
  exit 1
}
