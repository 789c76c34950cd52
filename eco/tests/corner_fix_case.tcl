# Test case of eco/eco_corner_fix.tcl on a placed database without signal
# wires (CI's build/flow/3_3_stitch.odb): four line ends on M2 and M3 are
# drawn as patches of otherwise unrouted nets, so that two pairs face
# each other corner to corner (18.7 nm) and blockers leave one of them no
# room, and the routing check's marker lines for both pairs are written.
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
  if {[llength $nets] == 8} break
}
if {[llength $nets] < 8} {
  utl::error FLW 193 "the case needs eight signal nets without a wire"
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
lassign $nets a b a2 b2 d e m3a m3b
set plain [lmap net $nets {string map {\\ ""} [$net getName]}]
lassign $plain pa pb pa2 pb2 pd pe pm3a pm3b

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

proc um {value} { format %.4f [expr {$value / 1000.0}] }
set channel [open $dir/routing/violations.txt w]
puts $channel "Corner Spacing/M2: $pb and $pa at [um [expr {$x + 202}]] [um [expr {$y + 27}]] um"
puts $channel "Corner Spacing/M2: $pa2 and $pb2 at [um [expr {$x2 + 202}]] [um [expr {$y + 27}]] um"
puts $channel "Corner Spacing/M3: $pm3a and $pm3b at [um [expr {$x3 + 27}]] [um [expr {$y + 202}]] um"
close $channel
write_names $dir/routable.txt [list [$a getName] [$a2 getName]]
set channel [open $dir/expected.txt w]
puts $channel "extended $pa on M2 by [expr {$x + 200}] $y [expr {$x + 215}] [expr {$y + 18}]"
puts $channel "left $pa2"
puts $channel "extended $pm3a on M3 by $x3 [expr {$y + 200}] [expr {$x3 + 18}] [expr {$y + 215}]"
puts $channel "left_nets [$a2 getName]"
close $channel
write_db $::env(CASE_OUT)
