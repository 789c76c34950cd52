set flow_dir $::env(VIREO_ROOT)/flow
set build_dir $::env(FLOW_BUILD)
source $flow_dir/settings.tcl
source $flow_dir/design_query.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/placed.odb"}]
set pins_file [expr {[info exists ::env(CHECK_PINS)] ? $::env(CHECK_PINS) : "$flow_dir/pins.csv"}]
read_db $database

set block [ord::get_db_block]
set failures {}
set passes {}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc judge {ok text} {
  if {$ok} {
    lappend ::passes $text
  } else {
    lappend ::failures $text
  }
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die [$block getDieArea]

# UTILIZATION
# The die was sized at RTL freeze for 53% starting utilization and is fixed
# since, so the check holds the outline and never lets the start fall below
# 53%. The start is the synthesized cells and macros over the core, as the
# floorplan stage recorded them. Placement adds scan, taps, port buffers and
# repair, which may raise it by up to 17 points over 53%.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
lassign $die_outline frozen_width frozen_height
judge [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}] [format "die %.3f x %.3f um, the frozen outline" $die_width $die_height]
set synth_cells [[odb::dbDoubleProperty_find $block synth_cell_area] getValue]
set synth_macros [[odb::dbDoubleProperty_find $block synth_macro_area] getValue]
set start [expr {($synth_cells + $synth_macros) / $core_area}]
judge [expr {$start >= $core_utilization - 0.005}] [format "starting utilization %.1f%% in the outline sized for %.0f%%" [expr {100 * $start}] [expr {100 * $core_utilization}]]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$placed_area / $core_area}]
judge [expr {$placed >= $core_utilization && $placed <= $core_utilization + 0.17}] [format "placed utilization %.1f%%" [expr {100 * $placed}]]

# OUTLINE
set aspect [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($aspect - $core_aspect) <= 0.01 * $core_aspect}] [format "core %.2f x %.2f um, aspect %.3f, long edge south" [um [$core dx]] [um [$core dy]] $aspect]

# MACROS
# Pin edges: R0 has its pins on the west edge, MY on the east edge. A flush
# macro may sit less than one M4 pitch below the core edge, where
# place_macro puts its pins on track.
set track_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set regfiles [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}}]
set banks [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}}]
judge [expr {[llength $regfiles] == 8 && [llength $banks] == 2}] "8 delay-line and 2 estimator macros"

proc facing {inst macros} {
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] eq "R0"}]
  set edge [expr {$west ? [$box xMin] : [$box xMax]}]
  set best ""
  set gap ""
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    set distance [expr {$west ? $edge - [$other_box xMax] : [$other_box xMin] - $edge}]
    if {$distance < 0} continue
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
      set best $other
    }
  }
  return [list $best [expr {$gap eq "" ? "" : [um $gap]}]]
}

set channels 0
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  judge [expr {$orient in {R0 MY}}] "$name orientation $orient"
  set box [$inst getBBox]
  if {$inst in $regfiles} {
    set gap [expr {[$core yMax] - [$box yMax]}]
    judge [expr {$gap >= 0 && $gap < $track_pitch}] "$name flush with the north core edge ([um $gap] um below)"
  } else {
    judge [expr {[$box yMin] >= [$core yMin] + [$core dy] / 2}] "$name north of the middle"
  }
  lassign [facing $inst $macros] other gap
  if {$inst in $regfiles} {
    set faces_back [expr {$other ne "" && [lindex [facing $other $macros] 0] eq $inst}]
    judge [expr {$faces_back && $gap >= 6.0 && $gap <= 8.0}] "$name pin edge faces a [format %.2f [expr {$gap eq "" ? 0 : $gap}]] um channel"
    if {$faces_back} {
      incr channels
    }
  } else {
    judge [expr {$other ne "" && $other in $banks}] "$name pin edge faces the other estimator bank"
  }
}

# KEEP-OUTS
# Rows stop a halo short of each macro, and a soft blockage lies across the
# mouth of each channel.
set halo_x [ord::microns_to_dbu $macro_halo_x]
set halo_y [ord::microns_to_dbu $macro_halo_y]
set intruding 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
      incr intruding
    }
  }
}
judge [expr {$intruding == 0}] "no row inside a macro halo ($intruding found)"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
judge [expr {$soft == $channels / 2 + 1}] "$soft soft blockages for [expr {$channels / 2}] delay-line channels and the estimator channel"

# PINS
# Each port sits on the edge that the pin table names, in table order from
# west to east.
set order {}
foreach pin [pin_table $pins_file] {
  lassign $pin edge from to name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    judge 0 "pin table names $name, which is no port"
    continue
  }
  set box [$bterm getBBox]
  if {$edge eq "north"} {
    set on_edge [expr {[$box yMax] == [$die yMax]}]
  } else {
    set on_edge [expr {[$box yMin] == [$die yMin]}]
  }
  if {!$on_edge} {
    judge 0 "$name is not on the $edge edge"
  }
  dict lappend order $edge [list $name [$box xMin]]
}
dict for {edge pins} $order {
  set previous ""
  set sorted 1
  foreach pin $pins {
    lassign $pin name x
    if {$previous ne "" && $x <= $previous} {
      set sorted 0
      judge 0 "$name on the $edge edge is out of table order"
    }
    set previous $x
  }
  judge $sorted "[llength $pins] $edge pins in table order"
}

# SCAN CHAINS
# Each chain is traced from scan_in through QN to SI connections, across any
# buffers that repair added, to scan_out.
set syncs [module_instances $build_dir/1_synth.v vtr_sync_cell]
set reset_syncs [module_instances $build_dir/1_synth.v vtr_reset_sync]
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

set on_chain {}
set dsp_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set expected [expr {$chain < $dsp_chains ? "dsp_clk" : ($chain == $dsp_chains ? "apb_clk" : "ref_clk")}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set wrong_clock 0
  set last ""
  set ended ""
  while {$net ne "NULL"} {
    set next [reached $net]
    if {[llength $next] != 1} {
      set ended "a fork or an open after [expr {$last eq "" ? "scan_in" : [$last getName]}] ($next)"
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set ended $next
      break
    }
    if {[dict exists $on_chain $next]} {
      set ended "a loop at [$next getName]"
      break
    }
    dict set on_chain $next $chain
    if {[clock_port [$next findITerm CLK]] ne $expected} {
      incr wrong_clock
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  judge [expr {$ended eq "scan_out\[$chain\]"}] "chain $chain ends at $ended"
  judge [expr {$wrong_clock == 0 && $length > 0}] "chain $chain holds $length flops on $expected ($wrong_clock on other clocks)"
  if {$last ne ""} {
    judge [expr {![first_stage $last $syncs]}] "chain $chain does not end on a synchronizer first stage"
  }
  if {$chain < $dsp_chains} {
    lappend dsp_lengths $length
  }
}
set spread [expr {[tcl::mathfunc::max {*}$dsp_lengths] - [tcl::mathfunc::min {*}$dsp_lengths]}]
judge [expr {$spread <= 1}] "dsp_clk chain lengths $dsp_lengths"

set unchained 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain $inst]} {
    incr unchained
  }
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![in_any [$inst getName] $reset_syncs]} {
    incr plain
  }
}
judge [expr {$unchained == 0}] "every scan flop on a chain ($unchained left out)"
judge [expr {$plain == 0}] "every flop but the reset synchronizers is a scan flop ($plain plain flops)"

# ROUTING LAYERS
# Signals and clocks stay within M1 to M7, and M8 and M9 carry only the
# supply straps of both rails.
set tech [[ord::get_db] getTech]
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
set top_level [[$tech findLayer M7] getRoutingLevel]
judge [expr {[[$tech findLayer $top_signal] getRoutingLevel] <= $top_level && [[$tech findLayer $top_clock] getRoutingLevel] <= $top_level}] \
  "signal layers $signal_layers and clock layers $clock_layers end at or below M7"
foreach layer $supply_only_layers {
  foreach net {VDD VSS} {
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          incr straps
        }
      }
    }
    judge [expr {$straps > 0}] "$net has $straps straps on $layer"
  }
}
set intruders 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} {
    incr intruders
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr intruders
        }
      }
    }
  }
}
judge [expr {$intruders == 0}] "no signal shape above M7 ($intruders found)"

# VERDICT
foreach line $passes {
  puts "pass: $line"
}
foreach line $failures {
  puts "FAIL: $line"
}
if {[llength $failures]} {
  puts "floorplan and scan check: [llength $passes] passed, [llength $failures] failed"
  exit 1
}
puts "floorplan and scan check: [llength $passes] passed, 0 failed"
