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
# spacing ahead of the new end on its own track, no shape on a neighbouring
# track begins ahead of the new end within the corner spacing of its
# corners, and no short shape (36 nm or less along the track) lies beside
# the extension closer than the tip-to-side spacing; a long wire that runs
# beside the extension at the track spacing is no corner. Other markers are
# listed and left. Sign-off's routing check judges the result.
# The run past the other end: 10 nm, or 1 nm where 10 nm leaves no room.
set overlaps {10 1}
set end_to_end 31
set corner 20
set tip_to_side 25
set short_edge 36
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

# A shape of another net than own or other on a neighbouring track of an
# extension that would break a rule with it: one that begins ahead of the
# new end within the corner spacing of its corners, or a short one beside
# the extension within the tip-to-side spacing. The extension runs along
# the track from e0 to e1 over a0 to a1 across it, and its new end is e1
# (forward) or e0. A shape's length along the track is that of the same
# net's boxes on its track joined to it.
proc side_blocker {layer vertical own other a0 a1 e0 e1 forward} {
  global corner tip_to_side short_edge near_shapes
  set spans {}
  foreach shape $near_shapes {
    lassign $shape slayer name sx0 sy0 sx1 sy1
    if {$slayer ne $layer || $name eq $own || $name eq $other} continue
    lassign [expr {$vertical ? [list $sx0 $sx1 $sy0 $sy1] : [list $sy0 $sy1 $sx0 $sx1]}] s0 s1 t0 t1
    if {$s1 <= $a0} {
      set gap [expr {$a0 - $s1}]
    } elseif {$s0 >= $a1} {
      set gap [expr {$s0 - $a1}]
    } else {
      continue
    }
    if {$gap >= $tip_to_side} continue
    lappend spans [list $name $s0 $s1 $t0 $t1 $gap]
  }
  foreach span $spans {
    lassign $span name s0 s1 t0 t1 gap
    # The shape's run along its track with the same net's touching boxes.
    set changed 1
    while {$changed} {
      set changed 0
      foreach same $spans {
        lassign $same sname ss0 ss1 st0 st1
        if {$sname ne $name || $ss0 != $s0 || $ss1 != $s1} continue
        if {$st0 <= $t1 && $t0 <= $st1 && ($st0 < $t0 || $st1 > $t1)} {
          set t0 [expr {min($t0, $st0)}]
          set t1 [expr {max($t1, $st1)}]
          set changed 1
        }
      }
    }
    set ahead [expr {$forward ? $t0 - $e1 : $e0 - $t1}]
    if {$ahead >= 0 && hypot($gap, $ahead) < $corner} {
      return $name
    }
    if {$t1 - $t0 <= $short_edge && $t0 < $e1 && $e0 < $t1} {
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
set extended_nets {}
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
  set across [expr {[lindex $first 2] < [lindex $second 3] && [lindex $second 2] < [lindex $first 3]}]
  set along [expr {[lindex $first 4] < [lindex $second 5] && [lindex $second 4] < [lindex $first 5]}]
  # An end that this stage extended for another marker may already run
  # past the other end, where one end faced two others on both sides.
  if {!$across && $along && ([dict exists $extended_nets [lindex $first 0]] \
      || [dict exists $extended_nets [lindex $second 0]])} {
    puts $report "side by side after an extension for another marker: $line"
    incr fixed
    continue
  }
  if {$across || $along} {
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
    lassign $ahead c2 c3
    set box [expr {$vertical ? [list $a0 $c2 $a1 $c3] : [list $c2 $a0 $c3 $a1]}]
    set blocker [crowded $layer [$net getName] {*}$box]
    if {$blocker eq ""} {
      set blocker [side_blocker $layer $vertical [$net getName] [$onet getName] $a0 $a1 $e0 $e1 [expr {$l1 <= $ol0}]]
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
  dict set extended_nets $name 1
  incr fixed
}
close $report
write_names reports/${label}_left_nets.txt [lsort -unique $left_nets]
puts "ECO corner fix: [llength $markers] markers, $fixed mended by extended ends, $left left (reports/$label.txt),\
  [llength [lsort -unique $left_nets]] nets of them in reports/${label}_left_nets.txt"
write_db $::env(ECO_OUTPUT)
