read_db $::env(ECO_PDN_IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]

# STRAP SIZES
# The bump-phase analysis found the worst drop where the M8 straps over a
# corner macro row carry its current along x from a bump column up to 37 um
# away. M8 is widened to the most that the 1.0 um spacing of wide wires
# allows at the 2.778 um strap pitch, and the strips between the outermost
# M9 straps and the core edges get a strap each, so that more bumps that
# hang over a die edge find a strap of their rail under them.
set m8_width [ord::microns_to_dbu 1.76]    ;# from 1.6 um
set wide_spacing [ord::microns_to_dbu 1.0] ;# M8 and M9 wires of 1 um and wider
set narrow_least [ord::microns_to_dbu 0.4]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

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

# EDGE STRAPS
# West of the first M9 strap there is room for the VDD strap of the regular
# pitch and a narrow VSS strap, east of the last only for a narrow VSS strap.
# Every new strap keeps the wide-wire spacing and stays inside the core.
set straps {}
foreach net {VDD VSS} {
  foreach box [layer_boxes $net $m9] {
    lappend straps [list [$box xMin] [$box xMax] $net [$box yMin] [$box yMax]]
  }
}
set straps [lsort -integer -index 0 $straps]
lassign [lindex $straps 0] first_left - first_net strap_bottom strap_top
lassign [lindex $straps 1] second_left
lassign [lindex $straps end] - last_right last_net
set other {VDD VSS VSS VDD}
set pitch [expr {2 * ($second_left - $first_left)}]
set mesh_width [expr {[lindex $straps 0 1] - $first_left}]

set regular_left [expr {$first_left - $pitch / 2}]
set west_net [dict get $other $first_net]
set added [list [list $west_net $regular_left [expr {$regular_left + $mesh_width}]]]
if {$regular_left < $core_left} {
  utl::error FLW 161 "the regular $west_net strap west of the grid leaves the core"
}
# A narrow strap has an even width in dbu, so that the DEF writes it as a
# vertical path on the grid.
set narrow_right [expr {$regular_left - $wide_spacing}]
set narrow_right [expr {$narrow_right - ($narrow_right - $core_left) % 2}]
if {$narrow_right - $core_left >= $narrow_least} {
  lappend added [list $first_net $core_left $narrow_right]
}
set narrow_left [expr {$last_right + $wide_spacing}]
set narrow_left [expr {$narrow_left + ($core_right - $narrow_left) % 2}]
if {$core_right - $narrow_left >= $narrow_least} {
  lappend added [list [dict get $other $last_net] $narrow_left $core_right]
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
# The regular strap takes the grid's own M8 to M9 via. A narrow strap gets a
# copy of it with fewer cut columns and the same cut pitch.
set via89 [block_via M8]
set params [$via89 getViaParams]
set cut_pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
set enclosure [$params getXTopEnclosure]
set vias 0
foreach strap $added {
  lassign $strap net left right
  set swire [lindex [[$block findNet $net] getSWires] 0]
  odb::dbSBox_create $swire $m9 $left $strap_bottom $right $strap_top STRIPE $::odb::dbSBox_VERTICAL
  set pin [lindex [[lindex [[$block findNet $net] getBTerms] 0] getBPins] 0]
  odb::dbBox_create $pin $m9 $left $strap_bottom $right $strap_top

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
  foreach box [layer_boxes $net $m8] {
    if {[$box xMin] > $left || [$box xMax] < $right} continue
    odb::dbSBox_create $swire $via $centre_x [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
    incr vias
  }
  puts [format "added %s M9 strap %.3f to %.3f um, %d vias to M8" $net [ord::dbu_to_microns $left] \
    [ord::dbu_to_microns $right] $vias]
  set vias 0
}

write_db $::env(ECO_PDN_OUT)
