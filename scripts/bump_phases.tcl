set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set database [expr {[info exists ::env(BUMP_ODB)] ? $::env(BUMP_ODB) : "build/flow/final.odb"}]
set reference [expr {[info exists ::env(BUMP_REFERENCE)] ? $::env(BUMP_REFERENCE) : "signoff/vireo_tr.toml"}]
set out_dir [expr {[info exists ::env(BUMP_OUT)] ? $::env(BUMP_OUT) : "signoff/bump_phases"}]
set base_config [expr {[info exists ::env(BUMP_BASE)] ? $::env(BUMP_BASE) : "signoff/vireo_tr.toml"}]
set prefix [expr {[info exists ::env(BUMP_NAME)] ? $::env(BUMP_NAME) : "vireo_tr"}]
set shifts [expr {[info exists ::env(BUMP_SHIFTS)] ? $::env(BUMP_SHIFTS) : {0 5 10 15 20 25 30 35 40 45}}] ;# um, both rails, along x

foreach shift $shifts {
  if {![string is integer -strict $shift] || $shift < 0 || $shift >= $bump_pitch} {
    utl::error FLW 156 "bump shift $shift is not a whole number of um within one bump pitch"
  }
}

cd $root
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 150 "the die of $database does not start at the origin"
}
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set grid_step [ord::dbu_to_microns [[ord::get_db_tech] getManufacturingGrid]]

# STRAPS
# The reading of the M9 straps of flow/pdn.tcl, with each strap's own width,
# since a strengthened grid has straps narrower than the mesh.
proc strap_spans {net layer} {
  set spans {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend spans [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] \
        [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]]
    }
  }
  return [lsort -real -index 0 -unique $spans]
}

set spans(VDD) [strap_spans VDD M9]
set spans(VSS) [strap_spans VSS M9]

# FEED POINTS
# The pad and strap rules are those of flow/pdn.tcl, with the array moved by
# shift along x. A pad feeds every M9 strap of its rail that lies wholly
# under it, judged by the strap's own width. A pad that hangs over the east
# or west die edge is the bump of the neighbouring slice, and it still feeds
# the straps of this slice that lie under its part inside the die.
# flow/pdn.tcl skips every pad whose centre is off the die, so it would drop
# those straps.
proc feed_points {net phase shift} {
  global die_width die_height bump_pitch bump_pad feed_step mesh_width grid_step spans
  set columns [expr {int($die_width / $bump_pitch) + 1}]
  set rows [expr {int($die_height / $bump_pitch) + 1}]
  set feed_count [expr {int(round($bump_pad / $feed_step))}]
  set first [lindex $spans($net) 0 0]
  set last [lindex $spans($net) end 0]
  set lines {}
  set pads {}
  for {set column -$columns} {$column <= $columns} {incr column} {
    set x [expr {$die_width / 2 + $shift + ($column + $phase) * $bump_pitch}]
    if {$x + $bump_pad / 2 <= 0 || $x - $bump_pad / 2 >= $die_width} continue
    set edge [expr {$x - $bump_pad / 2 < 0 || $x + $bump_pad / 2 > $die_width}]
    for {set row -$rows} {$row <= $rows} {incr row} {
      set y [expr {$die_height / 2 + $row * $bump_pitch}]
      if {$y < 0 || $y > $die_height} continue
      set straps 0
      foreach span $spans($net) {
        lassign $span strap bottom top width
        if {abs($strap - $x) > $bump_pad / 2 - $width / 2 + $grid_step} continue
        set points {}
        for {set index 0} {$index < $feed_count} {incr index} {
          set feed_y [expr {$y - $bump_pad / 2 + ($index + 0.5) * $feed_step}]
          if {$feed_y - $mesh_width / 2 < $bottom || $feed_y + $mesh_width / 2 > $top} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap $feed_y]
        }
        if {$points ne {}} {
          lappend lines "  [join $points {, }]"
          incr straps
        }
      }
      # A pad 16 um wide always covers two straps of a 5.556 um pitch, so
      # fewer means the grid was misread. Near the die edges a pad can still
      # cover none, where the rail's outermost strap stops short of it.
      if {$straps < 2 && $x - $bump_pad / 2 >= $first && $x + $bump_pad / 2 <= $last} {
        utl::error FLW 151 [format "%d %s straps under the bump at (%.3f, %.3f) um" $straps $net $x $y]
      }
      lappend pads [format "%.3f/%d%s" $x $straps [expr {$edge ? " edge" : ""}]]
    }
  }
  return [list $lines $pads]
}

# RELEASED POINTS
# With no shift the points must be exactly those that the released
# configuration was signed off with, in the same order. A database with
# another grid is read with BUMP_REFERENCE=none.
proc released_points {path net} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set start [string first "\nsources.$net = \[" $text]
  set end [string first "\n\]" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 152 "$path has no sources.$net"
  }
  return [regexp -all -inline {\["M9", [-0-9.]+, [-0-9.]+\]} [string range $text $start $end]]
}

# PHASES
# Every phase is worked out and the unshifted one compared before any file
# is written, so a failed comparison leaves the committed files as they were.
set configs {}
foreach shift $shifts {
  set name [format "%s_x%02d" $prefix $shift]
  set text [format "# Generated by scripts/bump_phases.tcl from the M9 straps of %s, bump array moved +%d um along x.\n" \
    $database $shift]
  append text "include = \[\"signoff/vireo_tr.limits.toml\", \"$out_dir/base.toml\"\]\n\n\[power\]\n"
  foreach net {VDD VSS} phase {0.0 0.5} {
    lassign [feed_points $net $phase $shift] lines pads
    set points [regexp -all -inline {\["M9", [-0-9.]+, [-0-9.]+\]} [join $lines " "]]
    puts [format "%s %s: %d points from %d pads (x/straps): %s" $name $net [llength $points] [llength $pads] [join $pads ", "]]
    if {$shift == 0 && $reference eq "none"} {
      puts "$name $net: not compared, since BUMP_REFERENCE is none"
    } elseif {$shift == 0} {
      set expected [released_points $reference $net]
      if {$points ne $expected} {
        set index 0
        while {[lindex $points $index] eq [lindex $expected $index]} {
          incr index
        }
        utl::error FLW 154 [format "%s: the %d %s points at no shift differ from the %d of %s, first at point %d (%s against %s)" \
          $name [llength $points] $net [llength $expected] $reference [expr {$index + 1}] \
          [lindex $points $index] [lindex $expected $index]]
      }
      puts "$name $net: equal to the [llength $expected] points of $reference"
    }
    append text "sources.$net = \[\n[join $lines ",\n"],\n\]\n"
  }
  lappend configs $name $text
}

# SHARED PART
# Everything of the base configuration but its include line and its feed
# points, so that each phase differs from it only in power.sources.
set stream [open $base_config]
set released [split [read $stream] "\n"]
close $stream
set kept {}
set skipping 0
foreach line $released {
  if {$skipping} {
    if {$line eq "\]"} {
      set skipping 0
    }
    continue
  }
  if {[string match "sources.*" $line]} {
    set skipping 1
    if {[string match "#*" [lindex $kept end]]} {
      set kept [lrange $kept 0 end-1]
    }
    continue
  }
  if {[string match "include = *" $line]} {
    if {$line ne {include = "signoff/vireo_tr.limits.toml"}} {
      utl::error FLW 155 "$base_config includes more than the locked limits: $line"
    }
    continue
  }
  lappend kept $line
}
if {[lsearch -glob $kept "*sources*"] >= 0} {
  utl::error FLW 153 "$base_config holds power.sources in a form this script does not strip"
}
while {[lindex $kept end] eq ""} {
  set kept [lrange $kept 0 end-1]
}

# FILES
file mkdir $out_dir
set stream [open $out_dir/base.toml w]
puts $stream "# Generated by scripts/bump_phases.tcl from $base_config, without its include and power.sources."
puts $stream [join $kept "\n"]
close $stream
foreach {name text} $configs {
  set stream [open $out_dir/$name.toml w]
  puts -nonewline $stream $text
  close $stream
}
