source $::env(VIREO_ROOT)/flow/common.tcl
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# place_macro snaps a macro so that its pins sit on the routing tracks, which
# can lift it above the core edge. It then moves one M4 pitch lower, which
# keeps the pins on track and the top edge within that pitch of the core edge.
set track_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
proc place_north {inst x top orientation} {
  set height [[$inst getMaster] getHeight]
  set y [expr {$top - [ord::dbu_to_microns $height]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set core_top [[[ord::get_db_block] getCoreArea] yMax]
  if {[[$inst getBBox] yMax] > $core_top} {
    lassign [$inst getLocation] x_placed y_placed
    $inst setPlacementStatus PLACED
    $inst setLocation $x_placed [expr {$y_placed - $::track_pitch}]
  }
}

# MACROS BY MASTER
# Delay-line macros are ordered by column and rank, estimator banks by bank.
set delay_line {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeregfile_128x64"} {
    if {![regexp {g_rank\[(\d+)\].*g_col\[(\d+)\]} $name -> rank column]} {
      utl::error FLW 10 "$name has no rank and column in its name"
    }
    dict set delay_line $column $rank $inst
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp {g_bank\[(\d+)\]} $name -> bank]} {
      utl::error FLW 11 "$name has no bank in its name"
    }
    dict set banks $bank $inst
  }
}
if {[dict size $delay_line] != 2 || [dict size $banks] != 2} {
  utl::error FLW 12 "expected 2 delay-line columns and 2 estimator banks"
}

# DELAY-LINE COLUMNS
# Each column is one row flush with the north core edge: MY, channel, R0,
# MY, channel, R0. Each channel is faced by two pin edges and holds their
# write and read-capture registers; the backs of ranks 1 and 2 abut.
set regfile_master [[dict get $delay_line 0 0] getMaster]
set regfile_width [ord::dbu_to_microns [$regfile_master getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile_master getHeight]]
set column_width [expr {4 * $regfile_width + 2 * $macro_channel}]
set regfile_bottom [expr {$core_top - $regfile_height}]
set channels {}

foreach column {0 1} {
  if {$column == 0} {
    set left $core_left
  } else {
    set left [expr {$core_right - $column_width}]
  }
  set offsets [list 0.0 \
    [expr {$regfile_width + $macro_channel}] \
    [expr {2 * $regfile_width + $macro_channel}] \
    [expr {3 * $regfile_width + 2 * $macro_channel}]]
  foreach rank {0 1 2 3} orientation {MY R0 MY R0} {
    set inst [dict get $delay_line $column $rank]
    set x [expr {$left + [lindex $offsets $rank]}]
    place_north $inst $x $core_top $orientation
  }
  lappend channels [list [expr {$left + $regfile_width}] $regfile_bottom \
                         [expr {$left + $regfile_width + $macro_channel}] $core_top]
  lappend channels [list [expr {$left + 3 * $regfile_width + $macro_channel}] $regfile_bottom \
                         [expr {$left + 3 * $regfile_width + 2 * $macro_channel}] $core_top]
}

# ESTIMATOR BANKS
# The two banks straddle the middle of the north edge with their pins facing
# each other across the estimator's own channel.
set bank_master [[dict get $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_bottom [expr {$core_top - $bank_height}]
set middle [expr {($core_left + $core_right) / 2}]
set bank_gap [expr {2 * $macro_channel}]
place_north [dict get $banks 0] [expr {$middle - $bank_gap / 2 - $bank_width}] $core_top MY
place_north [dict get $banks 1] [expr {$middle + $bank_gap / 2}] $core_top R0
lappend channels [list [expr {$middle - $bank_gap / 2}] $bank_bottom [expr {$middle + $bank_gap / 2}] $core_top]

foreach inst [concat [dict values [dict get $delay_line 0]] [dict values [dict get $delay_line 1]] [dict values $banks]] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows end a halo short of every macro edge. Channel rows stay, however
# short, because they hold the macros' own registers.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# A soft blockage across the south mouth of each channel keeps unrelated
# logic out of the wires that leave it.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  create_blockage -soft -region [list $x0 [expr {$y0 - $channel_mouth / 2}] $x1 [expr {$y0 + $channel_mouth / 2}]]
}

write_db 2_2_macros.odb
