read_db $::env(ECO_PDN_IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_left [$die xMin]
set die_right [$die xMax]

# STRAP SIZES
# The bump-phase analysis found the worst drop where the M8 straps over a
# corner macro row carry its current along x from a bump column up to 37 um
# away. M8 is widened to the most that the 1.0 um spacing of wide wires
# allows at the 2.778 um strap pitch.
set m8_width [ord::microns_to_dbu 1.76]    ;# from 1.6 um
set wide_spacing [ord::microns_to_dbu 1.0] ;# M8 and M9 wires of 1 um and wider
set outer_width [ord::microns_to_dbu 1.98] ;# widest even width under the 2.0 um of M8
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

# A second run would lay every strap and via again on top of the first.
foreach via [$block getVias] {
  if {[string match via6_7_544_544_* [$via getName]]} {
    utl::error FLW 165 "the grid of $::env(ECO_PDN_IN) is strengthened already"
  }
}

proc layer_boxes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend boxes $box
    }
  }
  return $boxes
}

proc block_via {bottom} {
  foreach via [[ord::get_db_block] getVias] {
    if {[[$via getBottomLayer] getName] eq $bottom} {
      return $via
    }
  }
  utl::error FLW 160 "no via from $bottom in the grid"
}

# EDGE STRIPS
# A bump pad that hangs over a die edge feeds the M9 straps of its rail that
# lie wholly under its part inside the die. Each edge strip gets one strap of
# each rail, laid from the die edge inward, so that a pad reaching 2.5 um
# into the die finds the outer one and a pad reaching 5.1 um finds both. Half
# the wide-wire spacing stays free at the die edge, so that abutted slices
# keep the full spacing between their straps. Mesh straps inside a strip
# make way for it.
#
# Where a pad reaches too little of the die, the corner row is fed from the
# next bump column of the rail, 42 um beyond the outer edge of the rail's
# edge strap. The worst loads of the bump-phase runs lie 12.2 um (VSS) and
# 15.0 um (VDD) from the west edge and 13.1 um (VDD) and 15.9 um (VSS) from
# the east edge, so the outer strap goes to the rail whose load is nearer
# the edge. Both rails are then fed from at most about 32 um at every phase.
set outer_rail {west VSS east VDD}
set other {VDD VSS VSS VDD}

set straps {}
foreach net {VDD VSS} {
  foreach box [layer_boxes $net $m9] {
    lappend straps [list [$box xMin] [$box xMax] $net $box]
  }
}
set straps [lsort -integer -index 0 $straps]
lassign [lindex $straps [expr {[llength $straps] / 2}]] mesh_left mesh_right - mesh_box
set mesh_width [expr {$mesh_right - $mesh_left}]
set strap_bottom [$mesh_box yMin]
set strap_top [$mesh_box yMax]

set keepout [expr {$wide_spacing / 2}]
set strip [expr {$keepout + $outer_width + $wide_spacing + $mesh_width + $wide_spacing}]
set kept {}
set removed {}
foreach strap $straps {
  lassign $strap left right net box
  if {$left < $die_left + $strip || $right > $die_right - $strip} {
    lappend removed [list $net $left $right]
    odb::dbSBox_destroy $box
  } else {
    lappend kept $strap
  }
}
set outer_left [expr {$die_left + $keepout}]
set inner_left [expr {$outer_left + $outer_width + $wide_spacing}]
set outer_right [expr {$die_right - $keepout}]
set inner_right [expr {$outer_right - $outer_width - $wide_spacing}]
set west [dict get $outer_rail west]
set east [dict get $outer_rail east]
set added [list \
  [list $west $outer_left [expr {$outer_left + $outer_width}]] \
  [list [dict get $other $west] $inner_left [expr {$inner_left + $mesh_width}]] \
  [list [dict get $other $east] [expr {$inner_right - $mesh_width}] $inner_right] \
  [list $east [expr {$outer_right - $outer_width}] $outer_right]]
if {[lindex $kept 0 0] - ($inner_left + $mesh_width) < $wide_spacing
    || ($inner_right - $mesh_width) - [lindex $kept end 1] < $wide_spacing} {
  utl::error FLW 163 "the edge strips crowd the mesh straps next to them"
}

# The vias of every removed strap go with it.
set via89 [block_via M8]
foreach strap $removed {
  lassign $strap net left right
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [$via getBottomLayer] ne $m8} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$centre > $left && $centre < $right} {
        odb::dbSBox_destroy $box
      }
    }
  }
  puts [format "removed %s M9 strap %.3f to %.3f um" $net [ord::dbu_to_microns $left] [ord::dbu_to_microns $right]]
}

# M8 STRAPS
# Each strap is laid again at the new width about its centre, and reaches
# out to the new M9 straps of its rail where they lie beyond its ends.
foreach net {VDD VSS} {
  set reach_left {}
  set reach_right {}
  foreach strap $added {
    lassign $strap strap_net left right
    if {$strap_net ne $net} continue
    lappend reach_left $left
    lappend reach_right $right
  }
  foreach box [layer_boxes $net $m8] {
    set swire [$box getSWire]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set left [::tcl::mathfunc::min [$box xMin] {*}$reach_left]
    set right [::tcl::mathfunc::max [$box xMax] {*}$reach_right]
    set shape [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $m8 $left [expr {$centre - $m8_width / 2}] $right [expr {$centre + $m8_width / 2}] \
      $shape $::odb::dbSBox_HORIZONTAL
  }
}

# The new width must keep the wide-wire spacing to the other rail.
set rows {}
foreach net {VDD VSS} {
  foreach box [layer_boxes $net $m8] {
    lappend rows [list [$box yMin] [$box yMax]]
  }
}
set rows [lsort -integer -index 0 $rows]
for {set index 1} {$index < [llength $rows]} {incr index} {
  set gap [expr {[lindex $rows $index 0] - [lindex $rows [expr {$index - 1}] 1]}]
  if {$gap < $wide_spacing} {
    utl::error FLW 162 [format "M8 straps %.3f um apart at y = %.3f um" [ord::dbu_to_microns $gap] \
      [ord::dbu_to_microns [lindex $rows $index 0]]]
  }
}

# M9 STRAPS AND VIAS
# A strap of the mesh width takes the grid's own M8 to M9 via. Another width
# gets a copy of it with as many cut columns as fit at the same cut pitch.
set params [$via89 getViaParams]
set cut_pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
set enclosure [$params getXTopEnclosure]
foreach strap $added {
  lassign $strap net left right
  set swire [lindex [[$block findNet $net] getSWires] 0]
  odb::dbSBox_create $swire $m9 $left $strap_bottom $right $strap_top STRIPE $::odb::dbSBox_VERTICAL

  set width [expr {$right - $left}]
  if {$width == $mesh_width} {
    set via $via89
  } else {
    set columns [expr {($width - 2 * $enclosure + [$params getXCutSpacing]) / $cut_pitch}]
    set name [format "via8_9_%d_%d_%d_%d" $width [$params getNumCutRows] $columns $cut_pitch]
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $name]
      $via setViaGenerateRule [$via89 getViaGenerateRule]
      $params setNumCutCols $columns
      $via setViaParams $params
      set params [$via89 getViaParams]
    }
  }
  set centre_x [expr {($left + $right) / 2}]
  set vias 0
  foreach box [layer_boxes $net $m8] {
    if {[$box xMin] > $left || [$box xMax] < $right} continue
    odb::dbSBox_create $swire $via $centre_x [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
    incr vias
  }
  puts [format "added %s M9 strap %.3f to %.3f um, %d vias to M8" $net [ord::dbu_to_microns $left] \
    [ord::dbu_to_microns $right] $vias]
}

# CORNER ROWS
# Where a corner row is fed from far along x, about a third of its drop lies
# in M8 and a sixth in M5 to M7 and their vias. Over the delay-line rows M7
# is almost free of signal wires and M6 mostly so. Three straps go between
# every two M7 straps and two between every two M6 straps, all 0.544 um
# wide (the widest of the M6 and M7 width tables), each over the stretches
# where it keeps the wide-wire spacing from every signal shape and from the
# other rail. Each is tied to the straps of its rail that it crosses on M6,
# M7 and M8. The M6 straps of the grid keep their width, since the deck
# takes the step where a wider piece would join one for a bend.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set fine_width [ord::microns_to_dbu 0.544]
set fine_spacing [ord::microns_to_dbu 0.072] ;# M6 and M7 wires wider than 0.032 um
set end_grid [ord::microns_to_dbu 0.032]     ;# M6 ends along x and M7 ends along y, as the deck asks
set core [$block getCoreArea]
set middle [expr {($die_left + $die_right) / 2}]

set regions {}
foreach side {west east} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    if {([$box xMin] < $middle) == ($side eq "west")} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$boxes eq {}} {
    utl::error FLW 164 "no delay-line macros in the $side half"
  }
  set bottom [::tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  if {$side eq "west"} {
    lappend regions [list [$core xMin] $bottom [::tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [$core yMax]]
  } else {
    lappend regions [list [::tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] $bottom [$core xMax] [$core yMax]]
  }
}

proc near_rows {box} {
  global regions wide_spacing
  lassign $box x0 y0 x1 y1
  foreach region $regions {
    lassign $region rx0 ry0 rx1 ry1
    if {$x1 > $rx0 - $wide_spacing && $x0 < $rx1 + $wide_spacing && $y1 > $ry0 - 4 * $wide_spacing
        && $y0 < $ry1 + $wide_spacing} {
      return 1
    }
  }
  return 0
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Shapes on M6 and M7 near the rows: signal wires, vias and pins, and each
# rail's own.
foreach layer {M6 M7} {
  set taken(signal,$layer) {}
  set taken(VDD,$layer) {}
  set taken(VSS,$layer) {}
}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach signal [$block getNets] {
  if {[$signal getSigType] in {POWER GROUND}} continue
  set wire [$signal getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set items [via_boxes $via {*}[$shape getViaXY]]
        } else {
          set items [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        foreach item $items {
          set layer [lindex $item 0]
          if {$layer in {M6 M7} && [near_rows [lrange $item 1 4]]} {
            lappend taken(signal,$layer) [lrange $item 1 4]
          }
        }
      }
    }
  }
  foreach port [$signal getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M6 M7}} {
          lappend taken(signal,$layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set items [via_boxes $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        set items [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      foreach item $items {
        set layer [lindex $item 0]
        if {$layer in {M6 M7} && [near_rows [lrange $item 1 4]]} {
          lappend taken($net,$layer) [lrange $item 1 4]
        }
      }
    }
  }
}
puts "[llength $taken(signal,M6)] signal shapes on M6 and [llength $taken(signal,M7)] on M7 near the corner rows"

# Stretches of [low, high] along a strap that keep the spacing from every
# obstacle reaching into the band [band_low, band_high] across it.
proc free_spans {obstacles axis low high band_low band_high spacing} {
  set cuts {}
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$axis eq "x"} {
      lassign [list $x0 $x1 $y0 $y1] along0 along1 across0 across1
    } else {
      lassign [list $y0 $y1 $x0 $x1] along0 along1 across0 across1
    }
    if {$across1 + $spacing <= $band_low || $across0 - $spacing >= $band_high} continue
    if {$along1 + $spacing <= $low || $along0 - $spacing >= $high} continue
    lappend cuts [list [expr {$along0 - $spacing}] [expr {$along1 + $spacing}]]
  }
  set spans {}
  set start $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut0 cut1
    if {$cut0 > $start} {
      lappend spans [list $start $cut0]
    }
    set start [expr {max($start, $cut1)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

proc snap_in {low high grid} {
  return [list [expr {(($low + $grid - 1) / $grid) * $grid}] [expr {($high / $grid) * $grid}]]
}

# A copy of the grid's M6 to M7 via with as many cut rows as a 0.544 um M6
# strap holds.
set via67 [block_via M6]
set via78 [block_via M7]
set params [$via67 getViaParams]
set rows [expr {($fine_width - 2 * [$params getYBottomEnclosure] + [$params getYCutSpacing]) \
  / ([$params getYCutSize] + [$params getYCutSpacing])}]
set name [format "via6_7_%d_%d_%d_%d_78_78" $fine_width $fine_width $rows [$params getNumCutCols]]
set via67_wide [$block findVia $name]
if {$via67_wide eq "NULL"} {
  set via67_wide [odb::dbVia_create $block $name]
  $via67_wide setViaGenerateRule [$via67 getViaGenerateRule]
  $params setNumCutRows $rows
  $via67_wide setViaParams $params
}

set m7_per_gap 3                     ;# new M7 straps between every two
set m6_per_gap 2                     ;# new M6 straps between every two
set min_m6 [ord::microns_to_dbu 2.5] ;# spans two M7 straps of each rail at the least
set min_m7 [ord::microns_to_dbu 5.6] ;# spans two M8 straps of its rail at the least
set laid(M6) 0
set laid(M7) 0
set laid(V6) 0
set laid(V7) 0
foreach region $regions {
  lassign $region rx0 ry0 rx1 ry1

  # M6 STRAPS
  set m6_straps {}
  foreach net {VDD VSS} {
    foreach box [layer_boxes $net $m6] {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$centre < $ry0 || $centre > $ry1 || [$box xMax] < $rx0 || [$box xMin] > $rx1} continue
      lappend m6_straps [list $centre $net]
    }
  }
  set m6_straps [lsort -integer -index 0 $m6_straps]
  set planned {}
  for {set index 1} {$index < [llength $m6_straps]} {incr index} {
    lassign [lindex $m6_straps [expr {$index - 1}]] low net
    lassign [lindex $m6_straps $index] high high_net
    for {set k 1} {$k <= $m6_per_gap} {incr k} {
      lappend planned [list [expr {$low + $k * ($high - $low) / ($m6_per_gap + 1)}] \
        [expr {2 * $k <= $m6_per_gap ? $net : $high_net}] $rx0 $rx1]
    }
  }
  set new_m6 {}
  foreach strap $planned {
    lassign $strap centre net left right
    set band0 [expr {$centre - $fine_width / 2}]
    set band1 [expr {$centre + $fine_width / 2}]
    set obstacles [concat $taken(signal,M6) $taken([dict get $other $net],M6)]
    foreach span [free_spans $obstacles x $left $right $band0 $band1 $fine_spacing] {
      lassign [snap_in {*}$span $end_grid] x0 x1
      if {$x1 - $x0 < $min_m6} continue
      set swire [lindex [[$block findNet $net] getSWires] 0]
      set piece [odb::dbSBox_create $swire $m6 $x0 $band0 $x1 $band1 STRIPE $::odb::dbSBox_HORIZONTAL]
      lappend taken($net,M6) [list $x0 $band0 $x1 $band1]
      lappend new_m6 [list $net $x0 $band0 $x1 $band1 $piece]
      incr laid(M6)
    }
  }

  # M7 STRAPS
  # Each runs from the last M8 strap of its rail below the rows to the top
  # one.
  set m7_straps {}
  foreach net {VDD VSS} {
    foreach box [layer_boxes $net $m7] {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$centre < $rx0 || $centre > $rx1 || [$box yMax] < $ry0} continue
      lappend m7_straps [list $centre $net]
    }
  }
  set m7_straps [lsort -integer -index 0 $m7_straps]
  set new_m7 {}
  set m7_planned {}
  for {set index 1} {$index < [llength $m7_straps]} {incr index} {
    lassign [lindex $m7_straps [expr {$index - 1}]] low net
    lassign [lindex $m7_straps $index] high high_net
    for {set k 1} {$k <= $m7_per_gap} {incr k} {
      lappend m7_planned [list [expr {$low + $k * ($high - $low) / ($m7_per_gap + 1)}] \
        [expr {2 * $k <= $m7_per_gap ? $net : $high_net}]]
    }
  }
  foreach planned_m7 $m7_planned {
    lassign $planned_m7 centre net
    set m8_rows {}
    foreach box [layer_boxes $net $m8] {
      if {[$box yMax] > $ry0 - 2 * $wide_spacing - $m8_width} {
        lappend m8_rows [list [$box yMin] [$box yMax]]
      }
    }
    set m8_rows [lsort -integer -index 0 $m8_rows]
    set bottom [expr {([lindex $m8_rows 0 0] / $end_grid) * $end_grid}]
    set top [expr {(([lindex $m8_rows end 1] + $end_grid - 1) / $end_grid) * $end_grid}]
    set band0 [expr {$centre - $fine_width / 2}]
    set band1 [expr {$centre + $fine_width / 2}]
    set obstacles [concat $taken(signal,M7) $taken([dict get $other $net],M7)]
    foreach span [free_spans $obstacles y $bottom $top $band0 $band1 $fine_spacing] {
      lassign [snap_in {*}$span $end_grid] y0 y1
      if {$y1 - $y0 < $min_m7} continue
      set swire [lindex [[$block findNet $net] getSWires] 0]
      odb::dbSBox_create $swire $m7 $band0 $y0 $band1 $y1 STRIPE $::odb::dbSBox_VERTICAL
      lappend taken($net,M7) [list $band0 $y0 $band1 $y1]
      lappend new_m7 [list $net $band0 $y0 $band1 $y1]
      incr laid(M7)
    }
  }

  # VIAS
  # Each new M7 strap to the M8 straps of its rail that it crosses, and to
  # every M6 strap of its rail, with the widest via that the M6 there holds.
  # Each new M6 strap to the older M7 straps of its rail. A new M6 strap
  # that reaches fewer than two M7 straps carries nothing along the row, so
  # it goes again.
  set ties [dict create]
  foreach strap $new_m7 {
    lassign $strap net x0 y0 x1 y1
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set cx [expr {($x0 + $x1) / 2}]
    foreach box [layer_boxes $net $m8] {
      if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMin] > $x0 || [$box xMax] < $x1} continue
      odb::dbSBox_create $swire $via78 $cx [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
      incr laid(V7)
    }
    set crossings [dict create]
    foreach box [layer_boxes $net $m6] {
      if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMin] > $x0 || [$box xMax] < $x1} continue
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {![dict exists $crossings $cy] || [dict get $crossings $cy] < $height} {
        dict set crossings $cy $height
      }
    }
    dict for {cy height} $crossings {
      dict lappend ties $net,$cy [odb::dbSBox_create $swire [expr {$height >= $fine_width ? $via67_wide : $via67}] \
        $cx $cy STRIPE]
      incr laid(V6)
    }
  }
  foreach strap $new_m6 {
    lassign $strap net x0 y0 x1 y1 piece
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set vias {}
    foreach via [expr {[dict exists $ties $net,[expr {($y0 + $y1) / 2}]] ? [dict get $ties $net,[expr {($y0 + $y1) / 2}]] : {}}] {
      set vx [expr {([$via xMin] + [$via xMax]) / 2}]
      if {$vx > $x0 && $vx < $x1} {
        lappend vias $via
      }
    }
    foreach box [layer_boxes $net $m7] {
      if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] > $y0 || [$box yMax] < $y1} continue
      set fresh 0
      foreach item $new_m7 {
        if {[lindex $item 1] == [$box xMin] && [lindex $item 2] == [$box yMin]} {
          set fresh 1
        }
      }
      if {$fresh} continue
      lappend vias [odb::dbSBox_create $swire $via67_wide [expr {([$box xMin] + [$box xMax]) / 2}] [expr {($y0 + $y1) / 2}] \
        STRIPE]
      incr laid(V6)
    }
    if {[llength $vias] < 2} {
      foreach via $vias {
        odb::dbSBox_destroy $via
        incr laid(V6) -1
      }
      odb::dbSBox_destroy $piece
      incr laid(M6) -1
    }
  }
}
puts "corner rows: $laid(M6) M6 and $laid(M7) M7 pieces, $laid(V6) vias to M6 and $laid(V7) to M8"

# SUPPLY PINS
# The pins of each rail are its M9 straps, as the grid made them.
foreach net {VDD VSS} {
  set port [lindex [[$block findNet $net] getBTerms] 0]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  foreach box [layer_boxes $net $m9] {
    odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  $pin setPlacementStatus FIRM
}

write_db $::env(ECO_PDN_OUT)
