source $::env(VIREO_ROOT)/flow/common.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set label $::env(ECO_KEEPOUT_LABEL)

# KEEP-OUTS
# Two kinds of signal wire break rules that the router does not see, since
# the shapes beside them are special wiring:
# - The supply grid's via stacks leave small pads on M3 (90 x 34 nm) and M4
#   (104 x 24 nm). A routed M3 wire that passes a pad's 34 nm end closer
#   than 25 nm breaks M3.S.2 (tip to side), and a routed M4 line end less
#   than 40 nm along the track from a pad's end, on a track less than
#   48 nm across from it, breaks M4.S.3 or M4.S.4 (design rule manual,
#   Tables 3.12.1 and 3.14.1). The technology LEF allows both.
# - The clock tree's root nets have a non-default rule of wider spacing,
#   and a net that the ECO routes beside such a net, held as special
#   wiring, keeps only the default spacing. The coupling adds to the
#   trunk's load: on run eco1-10 three ECO nets beside clknet_1_0_0 raised
#   its capacitance from 5.6 to 6.5 fF and every register below it by
#   about 1.8 ps at SS.
# This stage writes each zone that a signal wire must keep out of as an
# obstruction box (reports/LABEL_boxes.txt, layer and box in database
# units), and the signal nets that have a shape in a zone
# (reports/LABEL_nets.txt), for a route with those obstructions
# (ECO_KEEPOUTS in eco/eco_route.tcl). A wire keeps the layer's spacing
# from an obstruction, so each zone ends where a wire may begin.
set tip_to_side 25
set tip_along 40
set tip_across 48
set pad_size 200
set trunk_layers [expr {[info exists ::env(ECO_TRUNK_LAYERS)] ? $::env(ECO_TRUNK_LAYERS) : "M3 M4 M5 M6 M7"}]

# Track centres across a layer's direction, from the block's track grid.
proc track_centres {layer} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$grid eq "NULL"} {
    utl::error FLW 200 "$layer has no track grid"
  }
  set vertical [expr {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"}]
  lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
}

# The centres among sorted ones that lie between low and high.
proc centres_between {centres low high} {
  set found {}
  foreach centre $centres {
    if {$centre > $high} break
    if {$centre >= $low} {
      lappend found $centre
    }
  }
  return $found
}

# SUPPLY PADS
# Small special shapes on M3 and M4 (each side at most pad_size), joined by
# their centre: a stack's vias and the patch between them share it.
set pads {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] vx vy
        foreach vbox [$via getBoxes] {
          if {[$vbox getTechLayer] eq "NULL"} continue
          lappend shapes [list [[$vbox getTechLayer] getName] [expr {$vx + [$vbox xMin]}] [expr {$vy + [$vbox yMin]}] \
            [expr {$vx + [$vbox xMax]}] [expr {$vy + [$vbox yMax]}]]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni {M3 M4} || $x1 - $x0 > $pad_size || $y1 - $y0 > $pad_size} continue
        set key $layer,[expr {($x0 + $x1) / 2}],[expr {($y0 + $y1) / 2}]
        if {[dict exists $pads $key]} {
          lassign [dict get $pads $key] px0 py0 px1 py1
          dict set pads $key [list [expr {min($x0, $px0)}] [expr {min($y0, $py0)}] [expr {max($x1, $px1)}] [expr {max($y1, $py1)}]]
        } else {
          dict set pads $key [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
}

# Zones: {layer x0 y0 x1 y1 kind}. A victim box is a zone grown by what a
# signal shape must keep from it; for pads, a shape is a victim if it meets
# the zone (M3) or ends within it (M4, where wires may pass a pad's ends).
set zones {}
set m3_centres [track_centres M3]
set m4_centres [track_centres M4]
set m3_half [expr {[[$tech findLayer M3] getWidth] / 2}]
set m4_half [expr {[[$tech findLayer M4] getWidth] / 2}]
set pad_counts {M3 0 M4 0}
dict for {key box} $pads {
  set layer [lindex [split $key ,] 0]
  lassign $box x0 y0 x1 y1
  dict incr pad_counts $layer
  if {$layer eq "M3"} {
    # M3 runs upright: the pad's ends are its left and right edges, and a
    # wire on a track whose edge lies under tip_to_side from them passes
    # an end.
    if {$y1 - $y0 > 36} continue
    foreach centre [centres_between $m3_centres [expr {$x0 - $tip_to_side - $m3_half}] \
        [expr {$x1 + $tip_to_side + $m3_half}]] {
      set w0 [expr {$centre - $m3_half}]
      set w1 [expr {$centre + $m3_half}]
      if {$w1 <= $x0 && $x0 - $w1 < $tip_to_side || $w0 >= $x1 && $w0 - $x1 < $tip_to_side} {
        lappend zones [list M3 $w0 $y0 $w1 $y1 pass]
      }
    }
  } else {
    # M4 runs across: a wire on a track within tip_across of the pad, but
    # not on the pad's own tracks, may not end within tip_along of either
    # end of the pad, nor run past it there.
    foreach centre [centres_between $m4_centres [expr {$y0 - $tip_across - $m4_half}] \
        [expr {$y1 + $tip_across + $m4_half}]] {
      set w0 [expr {$centre - $m4_half}]
      set w1 [expr {$centre + $m4_half}]
      if {$w1 <= $y0 && $y0 - $w1 < $tip_across || $w0 >= $y1 && $w0 - $y1 < $tip_across} {
        lappend zones [list M4 [expr {$x0 - $tip_along}] $w0 [expr {$x1 + $tip_along}] $w1 tip [list $x0 $x1]]
      }
    }
  }
}

# A zone that comes within 50 nm of a macro's pin on its layer is dropped,
# so that the router keeps its way to the pin.
set pin_bins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    foreach box [[$term getMTerm] getMPins] {
      foreach geometry [$box getGeometry] {
        if {[$geometry getTechLayer] eq "NULL"} continue
        lassign [placed_box $inst $geometry] x0 y0 x1 y1
        add_box pin_bins [[$geometry getTechLayer] getName] [expr {$x0 - 50}] [expr {$y0 - 50}] [expr {$x1 + 50}] [expr {$y1 + 50}]
      }
    }
  }
}
set kept {}
set dropped 0
foreach zone $zones {
  if {[meets $pin_bins {*}[lrange $zone 0 4]]} {
    incr dropped
  } else {
    lappend kept $zone
  }
}
set zones $kept
set pad_zones [llength $zones]
puts "ECO keep-out: $dropped pad zones near macro pins dropped"

# CLOCK TRUNKS
# Each wire and via shape of a clock net with a non-default rule, on the
# trunk layers, grown by the rule's spacing beyond the layer's own.
set trunk_nets {}
set trunk_zone_count 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  dict set trunk_nets [$net getName] 1
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind name x0 y0 x1 y1
    set boxes {}
    if {$kind eq "via"} {
      foreach vbox [[via_object $name] getBoxes] {
        if {[$vbox getTechLayer] eq "NULL"} continue
        lappend boxes [list [[$vbox getTechLayer] getName] [expr {$x0 + [$vbox xMin]}] [expr {$y0 + [$vbox yMin]}] \
          [expr {$x0 + [$vbox xMax]}] [expr {$y0 + [$vbox yMax]}]]
      }
    } else {
      lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    foreach box $boxes {
      lassign $box layer bx0 by0 bx1 by1
      if {$layer ni $trunk_layers} continue
      set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
      if {$layer_rule eq "NULL"} continue
      set extra [expr {[$layer_rule getSpacing] - [[$tech findLayer $layer] getSpacing]}]
      if {$extra <= 0} continue
      lappend zones [list $layer [expr {$bx0 - $extra}] [expr {$by0 - $extra}] [expr {$bx1 + $extra}] [expr {$by1 + $extra}] \
        trunk [$net getName]]
      incr trunk_zone_count
    }
  }
}

# VICTIMS
# Zones binned by 2 um, with 100 nm of reach for the trunks' spacing.
set zone_bins {}
foreach zone $zones {
  lassign $zone layer x0 y0 x1 y1
  for {set x [expr {($x0 - 100) / 2000}]} {$x <= ($x1 + 100) / 2000} {incr x} {
    for {set y [expr {($y0 - 100) / 2000}]} {$y <= ($y1 + 100) / 2000} {incr y} {
      dict lappend zone_bins $x,$y $zone
    }
  }
}
# Whether a signal box breaks a zone: meets a pass zone, comes nearer to a
# trunk zone than the layer's spacing, or ends inside a tip zone short of
# the pad or beyond it.
proc breaks {zone layer x0 y0 x1 y1} {
  lassign $zone zlayer zx0 zy0 zx1 zy1 kind extra
  if {$zlayer ne $layer} {
    return 0
  }
  set space [expr {$kind eq "trunk" ? [[$::tech findLayer $layer] getSpacing] : 0}]
  if {!($x0 < $zx1 + $space && $zx0 - $space < $x1 && $y0 < $zy1 + $space && $zy0 - $space < $y1)} {
    return 0
  }
  if {$kind ne "tip"} {
    return 1
  }
  lassign $extra px0 px1
  expr {($x1 > $zx0 && $x1 <= $px0) || ($x0 >= $px1 && $x0 < $zx1)}
}
# A shape's boxes on their layers: a wire's own, or a via's on each layer.
proc shape_boxes {shape} {
  lassign $shape kind name x0 y0 x1 y1
  if {$kind ne "via"} {
    return [list [list $name $x0 $y0 $x1 $y1]]
  }
  set boxes {}
  foreach vbox [[via_object $name] getBoxes] {
    if {[$vbox getTechLayer] eq "NULL"} continue
    lappend boxes [list [[$vbox getTechLayer] getName] [expr {$x0 + [$vbox xMin]}] [expr {$y0 + [$vbox yMin]}] \
      [expr {$x0 + [$vbox xMax]}] [expr {$y0 + [$vbox yMax]}]]
  }
  return $boxes
}
proc first_break {net} {
  foreach shape [wire_shapes [$net getWire]] {
    foreach box [shape_boxes $shape] {
      lassign $box layer bx0 by0 bx1 by1
      for {set x [expr {$bx0 / 2000}]} {$x <= $bx1 / 2000} {incr x} {
        for {set y [expr {$by0 / 2000}]} {$y <= $by1 / 2000} {incr y} {
          if {![dict exists $::zone_bins $x,$y]} continue
          foreach zone [dict get $::zone_bins $x,$y] {
            if {[breaks $zone $layer $bx0 $by0 $bx1 $by1]} {
              return [list [lindex $zone 5] $layer $bx0 $by0 $bx1 $by1]
            }
          }
        }
      }
    }
  }
  return {}
}
set victims {}
set counts {pass 0 tip 0 trunk 0}
set report [open reports/${label}.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $trunk_nets [$net getName]]} continue
  set hit [first_break $net]
  if {![llength $hit]} continue
  lappend victims [$net getName]
  dict incr counts [lindex $hit 0]
  puts $report "[lindex $hit 0] [lindex $hit 1] [lrange $hit 2 end] [$net getName]"
}
close $report

# The obstruction boxes: pass and tip zones as they are, trunk zones grown
# by nothing more, since a wire keeps the layer's spacing from them.
set channel [open reports/${label}_boxes.txt w]
foreach zone $zones {
  puts $channel [lrange $zone 0 4]
}
close $channel
write_names reports/${label}_nets.txt $victims
puts "ECO keep-out: [dict get $pad_counts M3] M3 and [dict get $pad_counts M4] M4 supply pads, $pad_zones pad zones,\
  [dict size $trunk_nets] clock nets with a non-default rule and $trunk_zone_count trunk zones on $trunk_layers"
puts "ECO keep-out: [llength $victims] signal nets to route again: [dict get $counts pass] pass an M3 pad's end,\
  [dict get $counts tip] end beside an M4 pad's end, [dict get $counts trunk] run within a trunk's spacing\
  (reports/${label}.txt, reports/${label}_nets.txt, reports/${label}_boxes.txt)"
