source $::env(VIREO_ROOT)/flow/common.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
load_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]

# CORNER SPACING MARKERS
# Sign-off's routing check on the routed database names, for each corner
# spacing marker, two nets whose line ends face each other on neighbouring
# tracks with less than the corner spacing between them, almost always
# beside a patch that the router added to a routed net (run eco1-8: 138 of
# 155). The router does not see these corners, since the other net was held
# as special wiring. Here the end of the routed net is extended along its
# track until it runs past the other end, so the two ends no longer
# face corner to corner but run side by side at the track spacing. An end is
# extended only where nothing else on its layer lies within the end-to-end
# spacing ahead of the new end on its own track, or within the corner
# spacing of its new corners on the far track; other markers are listed
# and left. Sign-off's routing check judges the result.
# The run past the other end: 10 nm, or 1 nm where 10 nm leaves no room.
set overlaps {10 1}
set end_to_end 31
set corner 20
set routable {}
foreach file [string trim $::env(ECO_ROUTABLE)] {
  foreach name [read_names $file] {
    # Names in the lists are the database's, with escaped brackets; the
    # markers name nets plain.
    dict set routable [string map {\\ ""} $name] 1
  }
}
set plain {}
foreach net [$block getNets] {
  dict set plain [string map {\\ ""} [$net getName]] $net
}

set channel [open $::env(ECO_CHECK_DIR)/routing/violations.txt]
set markers {}
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(.+)/(M[0-9]+): (.+) at ([-0-9.]+) ([-0-9.]+) um$} $line -> rule layer names x y]} {
    utl::error FLW 190 "unread marker line: $line"
  }
  lappend markers [list $rule $layer [split [string map {" and " "\n"} $names] \n] \
    [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $line]
}
close $channel

# A net's boxes on a layer: wires, patches and the via enclosures there.
proc layer_boxes {net layer} {
  set boxes {}
  if {[$net getWire] eq "NULL"} {
    return $boxes
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind name x0 y0 x1 y1
    if {$kind eq "via"} {
      foreach box [[via_object $name] getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
            [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
        }
      }
    } elseif {$name eq $layer} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  return $boxes
}

# Every other shape on the marker layers near the markers, for the room
# checks: signal and power wiring, pins and obstructions.
set layers [lsort -unique [lmap marker $markers {lindex $marker 1}]]
set others {}
set reach 400
foreach marker $markers {
  lassign $marker rule layer names px py
  add_box others $layer [expr {$px - $reach}] [expr {$py - $reach}] [expr {$px + $reach}] [expr {$py + $reach}]
}
set near_shapes {}
foreach net [$block getNets] {
  foreach layer $layers {
    foreach box [layer_boxes $net $layer] {
      lassign $box x0 y0 x1 y1
      if {[meets $others $layer $x0 $y0 $x1 $y1]} {
        lappend near_shapes [list $layer [$net getName] $x0 $y0 $x1 $y1]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set boxlayers {}
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        foreach vbox [$via getBoxes] {
          if {[$vbox getTechLayer] ne "NULL" && [[$vbox getTechLayer] getName] in $layers} {
            lassign [$box getViaXY] vx vy
            lappend near_shapes [list [[$vbox getTechLayer] getName] [$net getName] [expr {$vx + [$vbox xMin]}] \
              [expr {$vy + [$vbox yMin]}] [expr {$vx + [$vbox xMax]}] [expr {$vy + [$vbox yMax]}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] in $layers} {
        lappend near_shapes [list [[$box getTechLayer] getName] [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
# A master's box placed as an instance is: the placed box's lower left is
# the location, and the flips of MX, MY and R180 mirror within the
# master's outline. Other orientations stop the stage.
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bbox [$inst getBBox]
  set ox [$bbox xMin]
  set oy [$bbox yMin]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 {}
    MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    R180 {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    default { utl::error FLW 191 "[$inst getName]: orientation [$inst getOrient] is not read" }
  }
  list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]
}
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {![meets $others "" [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} continue
  set boxes [[$inst getMaster] getObstructions]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni $layers} continue
    lappend near_shapes [list [[$box getTechLayer] getName] "inst:[$inst getName]" {*}[placed_box $inst $box]]
  }
}

# Whether a shape of another net than own meets a box on a layer.
proc crowded {layer own x0 y0 x1 y1} {
  foreach shape $::near_shapes {
    lassign $shape slayer name sx0 sy0 sx1 sy1
    if {$slayer ne $layer || $name eq $own} continue
    if {$sx0 < $x1 && $x0 < $sx1 && $sy0 < $y1 && $y0 < $sy1} {
      return $name
    }
  }
  return ""
}

# A marker left: its nets go to reports/LABEL_left_nets.txt for a route
# that sees the nets around them (eco/eco1.mk): the routed nets of the
# marker, or all of its nets where none was routed. Supply nets and cells'
# own shapes stay.
set label [expr {[info exists ::env(ECO_FIX_LABEL)] ? $::env(ECO_FIX_LABEL) : "eco_corner_fix"}]
set left_nets {}
proc leave {names} {
  global left left_nets routable plain
  incr left
  set nets {}
  foreach name $names {
    if {[string match inst:* $name]} continue
    if {![dict exists $plain $name]} {
      utl::error FLW 192 "marker net $name is not in the database"
    }
    set net [dict get $plain $name]
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend nets [list $name [$net getName]]
  }
  set routed {}
  foreach entry $nets {
    if {[dict exists $routable [lindex $entry 0]]} {
      lappend routed $entry
    }
  }
  foreach entry [expr {[llength $routed] ? $routed : $nets}] {
    lappend left_nets [lindex $entry 1]
  }
}

set report [open reports/$label.txt w]
set fixed 0
set left 0
foreach marker $markers {
  lassign $marker rule layer names px py line
  if {$rule ne "Corner Spacing" || [llength $names] != 2 || [lsearch -glob $names inst:*] >= 0} {
    puts $report "left (not a corner between two nets): $line"
    leave $names
    continue
  }
  set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
  # Each net's boxes within the corner spacing of the marker, as
  # {across0 across1 along0 along1}: across the track, then along it.
  set ends {}
  foreach name $names {
    set net [dict get $plain $name]
    set near {}
    foreach box [layer_boxes $net $layer] {
      lassign $box x0 y0 x1 y1
      if {$x0 - $corner <= $px && $px <= $x1 + $corner && $y0 - $corner <= $py && $py <= $y1 + $corner} {
        lappend near [expr {$vertical ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}]
      }
    }
    if {![llength $near]} {
      break
    }
    set a0 [tcl::mathfunc::min {*}[lmap b $near {lindex $b 0}]]
    set a1 [tcl::mathfunc::max {*}[lmap b $near {lindex $b 1}]]
    set l0 [tcl::mathfunc::min {*}[lmap b $near {lindex $b 2}]]
    set l1 [tcl::mathfunc::max {*}[lmap b $near {lindex $b 3}]]
    lappend ends [list $name $net $a0 $a1 $l0 $l1]
  }
  if {[llength $ends] != 2} {
    puts $report "left (a net has no shape at the marker): $line"
    leave $names
    continue
  }
  # The net to extend: a routed one first, the other where the routed one
  # has no room or neither was routed.
  lassign $ends first second
  if {[lindex $first 2] < [lindex $second 3] && [lindex $second 2] < [lindex $first 3] \
      || ([lindex $first 4] < [lindex $second 5] && [lindex $second 4] < [lindex $first 5])} {
    puts $report "left (the shapes are not two ends on neighbouring tracks): $line"
    leave $names
    continue
  }
  set order [expr {[dict exists $routable [lindex $second 0]] && ![dict exists $routable [lindex $first 0]] \
    ? [list $second $first] : [list $first $second]}]
  set done 0
  set blockers {}
  set tries {}
  foreach own $order {
    foreach run $overlaps {
      lappend tries [list $own $run]
    }
  }
  foreach try $tries {
    lassign $try own overlap
    set other [expr {$own eq $first ? $second : $first}]
    lassign $own name net a0 a1 l0 l1
    lassign $other oname onet oa0 oa1 ol0 ol1
    # The extension, along the track from the own end past the other end.
    if {$l1 <= $ol0} {
      set e0 $l1
      set e1 [expr {$ol0 + $overlap}]
      set ahead [list $e1 [expr {$e1 + $end_to_end}]]
    } else {
      set e0 [expr {$ol1 - $overlap}]
      set e1 $l0
      set ahead [list [expr {$e0 - $end_to_end}] $e0]
    }
    set far [expr {$oa0 > $a1 ? [list [expr {$a0 - $corner}] $a0] : [list $a1 [expr {$a1 + $corner}]]}]
    set checks [list [list $a0 $a1 {*}$ahead] [list {*}$far [expr {$e0 - $corner}] [expr {$e1 + $corner}]]]
    set blocker ""
    foreach check $checks {
      lassign $check c0 c1 c2 c3
      set box [expr {$vertical ? [list $c0 $c2 $c1 $c3] : [list $c2 $c0 $c3 $c1]}]
      set blocker [crowded $layer [$net getName] {*}$box]
      if {$blocker ne ""} break
    }
    if {$blocker ne ""} {
      lappend blockers "$name by $blocker at $overlap nm"
      continue
    }
    set done 1
    break
  }
  if {!$done} {
    puts $report "left (no room: [join $blockers {, }]): $line"
    leave $names
    continue
  }
  set box [expr {$vertical ? [list $a0 $e0 $a1 $e1] : [list $e0 $a0 $e1 $a1]}]
  lassign $box x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set encoder [odb::new_dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $cx $cy
  $encoder addRect [expr {$x0 - $cx}] [expr {$y0 - $cy}] [expr {$x1 - $cx}] [expr {$y1 - $cy}]
  $encoder end
  lappend near_shapes [list $layer [$net getName] $x0 $y0 $x1 $y1]
  puts $report "extended $name on $layer by $x0 $y0 $x1 $y1, $overlap nm past $oname: $line"
  incr fixed
}
close $report
write_names reports/${label}_left_nets.txt [lsort -unique $left_nets]
puts "ECO corner fix: [llength $markers] markers, $fixed ends extended, $left left (reports/$label.txt),\
  [llength [lsort -unique $left_nets]] nets of them in reports/${label}_left_nets.txt"
write_db $::env(ECO_OUTPUT)
