# Test case of eco/eco_corner_fix.tcl on a placed database without signal
# wires (CI's build/flow/3_3_stitch.odb): four line ends on M2 and M3 are
# drawn as patches of otherwise unrouted nets, so that six pairs face
# each other corner to corner (18.7 nm), and the routing check's marker
# lines for them are written. Blockers leave three of them no room: a wire
# ahead on each track, a wire that begins just ahead of the new end on the
# far track, and a short piece beside the extension. A long wire beside the
# extension at the track spacing leaves room, and an end that faces two
# others, one on each side, is mended by one extension.
# Writes CASE_OUT (database), CASE_DIR/routing/violations.txt,
# CASE_DIR/routable.txt and CASE_DIR/expected.txt.
source $::env(VIREO_ROOT)/flow/common.tcl
source $::env(VIREO_ROOT)/eco/eco_query.tcl
load_stage $::env(CASE_IN)
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set dir $::env(CASE_DIR)
file mkdir $dir/routing

# Signal nets without a wire, one with escaped brackets first.
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength $nets] == 0 && ![string match {*\\\[*} [$net getName]]} continue
  lappend nets $net
  if {[llength $nets] == 25} break
}
if {[llength $nets] < 25} {
  utl::error FLW 193 "the case needs 25 signal nets without a wire"
}

# A patch on a layer, as the router draws one.
proc patch {net layer x0 y0 x1 y1} {
  set encoder [odb::new_dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  $encoder newPath [$::tech findLayer $layer] ROUTED
  $encoder addPoint $cx $cy
  $encoder addRect [expr {$x0 - $cx}] [expr {$y0 - $cy}] [expr {$x1 - $cx}] [expr {$y1 - $cy}]
  $encoder end
}

# The middle of the core's lower left row, in a row's height above its
# supply rail, clear of the rails (database units of 1 nm).
set row [lindex [$block getRows] 0]
set box [$row getBBox]
set x [expr {[$box xMin] + 20000}]
set y [expr {[$box yMin] + 81}]
lassign $nets a b a2 b2 d e m3a m3b a4 b4 d4 f4 a5 b5 d5 g5 e5 a6 b6 d6 h6 e6 a7 b7 c7
set plain [lmap net $nets {string map {\\ ""} [$net getName]}]
lassign $plain pa pb pa2 pb2 pd pe pm3a pm3b pa4 pb4 pd4 pf4 pa5 pb5 pd5 pg5 pe5 pa6 pb6 pd6 ph6 pe6 pa7 pb7 pc7

# Case 1, room: A ends at x + 200 on one track, B starts 5 nm further on
# the next. Expected: A, the routed net, extended 10 nm past B's start,
# though the marker names B first.
patch $a M2 [expr {$x - 400}] $y [expr {$x + 200}] [expr {$y + 18}]
patch $b M2 [expr {$x + 205}] [expr {$y + 36}] [expr {$x + 800}] [expr {$y + 54}]
# Case 2, no room: the same pair 3 um on, with D on A2's track 30 nm past
# its end and E on B2's track ending 30 nm before B2's start.
set x2 [expr {$x + 3000}]
patch $a2 M2 [expr {$x2 - 400}] $y [expr {$x2 + 200}] [expr {$y + 18}]
patch $b2 M2 [expr {$x2 + 205}] [expr {$y + 36}] [expr {$x2 + 800}] [expr {$y + 54}]
patch $d M2 [expr {$x2 + 230}] $y [expr {$x2 + 800}] [expr {$y + 18}]
patch $e M2 [expr {$x2 - 400}] [expr {$y + 36}] [expr {$x2 + 170}] [expr {$y + 54}]
# Case 3, M3 along y with room: neither net routed, so the first named is
# extended.
set x3 [expr {$x + 6000}]
patch $m3a M3 $x3 [expr {$y - 400}] [expr {$x3 + 18}] [expr {$y + 200}]
patch $m3b M3 [expr {$x3 + 36}] [expr {$y + 205}] [expr {$x3 + 54}] [expr {$y + 800}]

# Cases 4 to 6 on M2, each as case 1 with D on A's track 39 nm past its
# end, so that 10 nm past B leaves too little end-to-end spacing and 1 nm
# is tried. Case 4, room: a long wire F on the far track below A runs
# beside the extension. Expected: A4 extended 1 nm past B4's start.
set x4 [expr {$x + 9000}]
patch $a4 M2 [expr {$x4 - 400}] $y [expr {$x4 + 200}] [expr {$y + 18}]
patch $b4 M2 [expr {$x4 + 205}] [expr {$y + 36}] [expr {$x4 + 800}] [expr {$y + 54}]
patch $d4 M2 [expr {$x4 + 239}] $y [expr {$x4 + 800}] [expr {$y + 18}]
patch $f4 M2 [expr {$x4 - 400}] [expr {$y - 36}] [expr {$x4 + 800}] [expr {$y - 18}]
# Case 5, no room: G on the far track begins 4 nm past A5's new end (a
# corner 18.4 nm away), and E on B5's track ends 30 nm before its start.
set x5 [expr {$x + 12000}]
patch $a5 M2 [expr {$x5 - 400}] $y [expr {$x5 + 200}] [expr {$y + 18}]
patch $b5 M2 [expr {$x5 + 205}] [expr {$y + 36}] [expr {$x5 + 800}] [expr {$y + 54}]
patch $d5 M2 [expr {$x5 + 239}] $y [expr {$x5 + 800}] [expr {$y + 18}]
patch $g5 M2 [expr {$x5 + 210}] [expr {$y - 36}] [expr {$x5 + 800}] [expr {$y - 18}]
patch $e5 M2 [expr {$x5 - 400}] [expr {$y + 36}] [expr {$x5 + 170}] [expr {$y + 54}]
# Case 6, no room: a 30 nm piece H on the far track beside the extension,
# and E on B6's track as in case 5.
set x6 [expr {$x + 15000}]
patch $a6 M2 [expr {$x6 - 400}] $y [expr {$x6 + 200}] [expr {$y + 18}]
patch $b6 M2 [expr {$x6 + 205}] [expr {$y + 36}] [expr {$x6 + 800}] [expr {$y + 54}]
patch $d6 M2 [expr {$x6 + 239}] $y [expr {$x6 + 800}] [expr {$y + 18}]
patch $h6 M2 [expr {$x6 + 195}] [expr {$y - 36}] [expr {$x6 + 225}] [expr {$y - 18}]
patch $e6 M2 [expr {$x6 - 400}] [expr {$y + 36}] [expr {$x6 + 170}] [expr {$y + 54}]
# Case 7, room: B7 starts 5 nm past A7's end on the track above and C7 3 nm
# past it on the track below. Expected: A7 extended 10 nm past B7, which
# runs past C7 as well, and C7's marker left as mended.
set x7 [expr {$x + 18000}]
patch $a7 M2 [expr {$x7 - 400}] $y [expr {$x7 + 200}] [expr {$y + 18}]
patch $b7 M2 [expr {$x7 + 205}] [expr {$y + 36}] [expr {$x7 + 800}] [expr {$y + 54}]
patch $c7 M2 [expr {$x7 + 203}] [expr {$y - 36}] [expr {$x7 + 800}] [expr {$y - 18}]

proc um {value} { format %.4f [expr {$value / 1000.0}] }
set channel [open $dir/routing/violations.txt w]
puts $channel "Corner Spacing/M2: $pb and $pa at [um [expr {$x + 202}]] [um [expr {$y + 27}]] um"
puts $channel "Corner Spacing/M2: $pa2 and $pb2 at [um [expr {$x2 + 202}]] [um [expr {$y + 27}]] um"
puts $channel "Corner Spacing/M3: $pm3a and $pm3b at [um [expr {$x3 + 27}]] [um [expr {$y + 202}]] um"
foreach {xc pl pr} [list $x4 $pa4 $pb4 $x5 $pa5 $pb5 $x6 $pa6 $pb6] {
  puts $channel "Corner Spacing/M2: $pl and $pr at [um [expr {$xc + 202}]] [um [expr {$y + 27}]] um"
}
puts $channel "Corner Spacing/M2: $pa7 and $pb7 at [um [expr {$x7 + 202}]] [um [expr {$y + 27}]] um"
puts $channel "Corner Spacing/M2: $pa7 and $pc7 at [um [expr {$x7 + 201}]] [um [expr {$y - 9}]] um"
close $channel
write_names $dir/routable.txt [list [$a getName] [$a2 getName] [$a4 getName] [$a5 getName] [$a6 getName] [$a7 getName]]
set channel [open $dir/expected.txt w]
puts $channel "extended $pa on M2 by [expr {$x + 200}] $y [expr {$x + 215}] [expr {$y + 18}]"
puts $channel "left $pa2"
puts $channel "extended $pm3a on M3 by $x3 [expr {$y + 200}] [expr {$x3 + 18}] [expr {$y + 215}]"
puts $channel "extended $pa4 on M2 by [expr {$x4 + 200}] $y [expr {$x4 + 206}] [expr {$y + 18}]"
puts $channel "extended $pa7 on M2 by [expr {$x7 + 200}] $y [expr {$x7 + 215}] [expr {$y + 18}]"
puts $channel "side $pa7 $pc7"
puts $channel "left $pa5"
puts $channel "left $pa6"
puts $channel "left_nets [join [lsort [list [$a2 getName] [$a5 getName] [$a6 getName]]] " "]"
close $channel
write_db $::env(CASE_OUT)
