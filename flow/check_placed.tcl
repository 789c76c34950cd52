source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "placed.odb"}]

# The SDC is read with warnings fatal by load_stage.
load_stage $database
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# CONSTRAINED ENDPOINTS
# check_setup prints nothing on a clean design, so any line it prints fails.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [string trim [utl::teeStringEnd]]
if {$log ne ""} {
  lappend failures "check_setup: [join [lrange [split $log \n] 0 5] {; }]"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {[llength $macros] != 10} {
  lappend failures "found [llength $macros] macros, expected 10"
}

# SUPPLIES
# A database with cells off the rows is only globally placed, and their rails
# touch no strap. Its movable cells are then taken out of this session's
# placement, which is never written, so that the grid is checked with the
# macros and taps alone.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set off_grid 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getOrigin] x y
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    incr off_grid
  }
}
if {$off_grid} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus NONE
    }
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set failed [catch {check_power_grid -net $net} message]
  set log [utl::teeStringEnd]
  if {$failed || [regexp {\[(WARNING|ERROR) PSM} $log]} {
    lappend failures "check_power_grid -net $net: $message [lindex [regexp -inline {\[(WARNING|ERROR) PSM[^\n]*} $log] 0]"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "[$inst getName]/[[$term getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend failures "[expr {$unconnected - 5}] more supply pins are not on their net"
}

# CLOCK GATES
# The gates are instantiated in the RTL and must all survive the flow.
set gates [llength [module_instances $build_dir/1_synth.v vtr_clock_gate]]
set icgs 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr icgs
  }
}
if {$gates == 0 || $icgs != $gates} {
  lappend failures "$icgs ICG cells for $gates vtr_clock_gate instances"
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 60 "[llength $failures] placed checks failed on $database"
}
set grid_note [expr {$off_grid ? " (grid, macros and taps only, $off_grid cells not legalized)" : ""}]
puts "placed checks pass on $database: endpoints constrained, SDC clean, [llength $macros] macros legal, supplies connected$grid_note, $icgs clock gates kept"
