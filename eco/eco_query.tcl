# CELL KINDS
proc sequential {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

# A register keeps its RTL name across synthesis runs, but the suffix that
# Yosys appends names the flop type it inferred, which the change can alter.
proc register_name {inst} {
  regsub {\$_[A-Z0-9_]+_$} [$inst getName] "" name
  return $name
}

# Buffers and delay cells are BUF, and drive strength and Vt are dropped:
# AO21x2_ASAP7_75t_SL is AO21.
proc cell_function {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [$master getName] "" function
  regsub {^HB[0-9]$} $function BUF function
  return $function
}

proc registers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[sequential [$inst getMaster]]} {
      set name [register_name $inst]
      if {[dict exists $found $name]} {
        utl::error FLW 101 "two registers named $name in [$block getName]"
      }
      dict set found $name $inst
    }
  }
  return $found
}

# PATCH LISTS
# Rows of a CSV with a header, the first field a name and the second a kind
# of change: the names of one kind.
proc listed {file change} {
  set channel [open $file]
  gets $channel
  set names {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name row_change
    if {$row_change eq $change} {
      lappend names $name
    }
  }
  close $channel
  return $names
}

proc read_names {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

proc write_names {file names} {
  set channel [open $file w]
  if {[llength $names]} {
    puts $channel [join [lsort -unique $names] \n]
  }
  close $channel
}

# LOCATIONS
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

# Each unplaced cell starts at the mean of the centres of its data nets,
# each centre the mean of the net's other pins, so a wide net counts no more
# than a two-pin one. Cells that meet only other new cells take their
# neighbours' estimates, so the means are taken again a few times. Clock and
# scan pins are left out, since those nets span a whole tree leaf or chain.
# The cells of a new instance in groups (a synchronizer) all start at the
# mean of the pins that its outputs drive, so its stages sit together on the
# receiving side.
proc start_points {insts {groups {}}} {
  set points {}
  set unplaced {}
  foreach inst $insts {
    dict set unplaced [$inst getName] 1
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $insts {
      set centres {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        # A flop on a clock leaf is drawn towards the leaf's buffer as
        # towards one more data net, so that its clock wire stays short:
        # in run eco1-8 a DEPTH register's clock pin lay 59 ps from its
        # leaf buffer at FF, and the hold repair filled the skew with
        # buffers on a path that setup needed.
        if {$net ne "NULL" && [[$term getMTerm] getName] eq "CLK" && ![llength [$net getBTerms]]} {
          set driver [$net getFirstOutput]
          if {$driver ne "NULL"} {
            lappend centres [pin_point $driver]
          }
          continue
        }
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$term getMTerm] getName] in {CLK SE SI}} continue
        set pins {}
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {[$other getInst] eq $inst} continue
          if {![dict exists $unplaced $name]} {
            lappend pins [pin_point $other]
          } elseif {[dict exists $points $name]} {
            lappend pins [dict get $points $name]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend pins [port_point $bterm]
        }
        if {[llength $pins]} {
          lappend centres [mean_point $pins]
        }
      }
      if {[llength $centres]} {
        dict set points [$inst getName] [mean_point $centres]
      }
    }
    foreach group $groups {
      set points [group_points $points $group]
    }
  }
  foreach inst $insts {
    if {![dict exists $points [$inst getName]]} {
      utl::error FLW 100 "[$inst getName] meets no placed pin"
    }
  }
  return $points
}

proc group_points {points group} {
  set members {}
  foreach name [dict keys $points] {
    if {[string first "$group/" $name] == 0} {
      lappend members $name
    }
  }
  set pins {}
  foreach name $members {
    foreach term [[[ord::get_db_block] findInst $name] getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach other [[$term getNet] getITerms] {
        set other_name [[$other getInst] getName]
        if {[string first "$group/" $other_name] == 0} continue
        lappend pins [expr {[dict exists $points $other_name] ? [dict get $points $other_name] : [pin_point $other]}]
      }
    }
  }
  if {[llength $pins]} {
    foreach name $members {
      dict set points $name [mean_point $pins]
    }
  }
  return $points
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# ROOM
# Each cell, widest first, takes the run of abutting fill cells nearest its
# start point that is wide enough, within 20 rows. Only those fill cells go,
# and the cell is put at the run's left end in the row's orientation.
# freed gives, by cell name, the footprint that a cell left (x, y, width and
# orientation): a cell that a repair resized or moved. Those footprints count
# as free space in the runs, so a wider size can grow into its own place and
# the fill beside it. Without them, the repairs of runs eco1-4 and eco1-6
# moved their cells a median 4.2 and 3.1 um and up to 29.6 and 33.2 um; on
# eco1-4's 3_place.odb the repair before the route then moved them a median
# 0.22 um and 209 um in all, against 883 um.
# Returns the fill cells removed, as name and master.
proc make_room {insts points {freed {}}} {
  set block [ord::get_db_block]
  set fills {}
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend fills $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst [$inst getOrient]]
    }
  }
  dict for {name footprint} $freed {
    lassign $footprint x y width orient
    dict lappend fills $y [list $x [expr {$x + $width}] "" $orient]
  }
  dict for {y row} $fills {
    dict set fills $y [lsort -integer -index 0 $row]
  }
  set search [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set removed {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts] {
    lassign [dict get $points [$inst getName]] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best ""
    dict for {y row} $fills {
      if {abs($y - $target_y) > $search} continue
      for {set first 0} {$first < [llength $row]} {incr first} {
        set start [lindex $row $first 0]
        set end $start
        set last $first
        while {$last < [llength $row] && [lindex $row $last 0] == $end && $end - $start < $width} {
          set end [lindex $row $last 1]
          incr last
        }
        if {$end - $start < $width} continue
        set cost [expr {abs($start + $width / 2 - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $y $first [expr {$last - 1}]]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 120 "no room for [$inst getName] within 20 rows of its start point"
    }
    lassign $best cost y first last
    set row [dict get $fills $y]
    set orient [lindex $row $first 3]
    set x [lindex $row $first 0]
    set used_end $x
    foreach entry [lrange $row $first $last] {
      set fill [lindex $entry 2]
      set used_end [lindex $entry 1]
      if {$fill ne ""} {
        lappend removed [list [$fill getName] [[$fill getMaster] getName]]
        odb::dbInst_destroy $fill
      }
    }
    # What the cell leaves of the last run entry stays free for the next.
    set rest {}
    if {$used_end > $x + $width} {
      set rest [list [list [expr {$x + $width}] $used_end "" $orient]]
      set last_fill [lindex $row $last 2]
      if {$last_fill ne ""} {
        set rest {}
      }
    }
    dict set fills $y [lsort -integer -index 0 [concat [lreplace $row $first $last] $rest]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO place: %s at %.3f %.3f, %.2f um from its start point" [$inst getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {round($cost)}]]]
  }
  return $removed
}

# LEGALIZATION
# Every other placed cell is LOCKED, so only the new ones can move, and is
# PLACED again afterwards.
proc legalize {insts} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst [$inst getLocation]
    }
  }
  detailed_placement
  check_placement -verbose
  foreach {inst location} $locked {
    if {[$inst getLocation] ne $location} {
      utl::error FLW 121 "[$inst getName] moved"
    }
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
# Once any net needs it, the detailed router works on every net of the
# block, and that took over 40 GB here: the first ECO route ran out of
# memory at 20% of its first pass. So while it runs, every net that is not
# to be routed is held: its wire is detached and a copy of its shapes stands
# in as special wiring, fixed and without guides. Afterwards each held net
# gets its own wire and guides back. The nets in names lose their wires and
# are routed anew, and every net whose wires cross a cell in cells stays
# routable with its wires and guides, so the router can move it off the new
# pins. Note that the router checks no corner spacing against special
# wiring, so sign-off's checker can still find such faults between a routed
# and a held net.
#
# global_route routes just the nets without wires, so the crossing nets keep
# their guides. In a fresh session its incremental mode (-start_incremental)
# sees none of the changes of the earlier stages: with the touched nets'
# pins joined again it rerouted no net (GRT-0009).
#
# detailed_route can stop with DRT-1231 on a pin of a net that was not
# touched, whose old wires leave the pin no access point. The router keeps
# its design between runs in one session, so such nets are added to
# freed_file and the session ends with exit code 3, for the stage to run
# again with them in names.
#
# Returns every net that the router could change.
proc route_nets {names cells drc_report freed_file} {
  set block [ord::get_db_block]
  set routable {}
  foreach name $names {
    dict set routable $name 1
  }

  # HELD NETS
  # A net counts as crossing within 50 nm of a new cell, the reach of the
  # end-of-line keep-out (31 nm): in run eco1-8 two held nets just outside
  # new flops kept M2 ends that faced the flops' own M2 shapes.
  set boxes [binned_boxes [lmap name $cells {[$block findInst $name] getBBox}] [ord::microns_to_dbu 0.05]]
  set crossing {}
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $routable [$net getName]] || [$net getWire] eq "NULL"} continue
    set shapes [wire_shapes [$net getWire]]
    if {[near $boxes $shapes {M1 M2 M3}]} {
      lappend crossing [$net getName]
      continue
    }
    lappend held [hold_net $net $shapes]
  }
  puts "ECO route: [llength $names] nets to route, [llength $held] held, [llength $crossing] crossing the new cells:\
    $crossing"
  clear_pin_access

  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment $::signal_layers $::global_route_adjustment
  global_route -congestion_report_file [file rootname $drc_report]_congestion.rpt -verbose
  # With ECO_HOLD=wires the held nets are plain wires again while the
  # router runs, still without guides, so it keeps them as they are and
  # judges them as any other net's wires; global routing saw them as
  # special wiring. By default (ECO_HOLD=special) they stay special. With
  # ECO_HOLD=near only the held nets with a wire or via on a layer of a
  # routed net's guide, within ECO_NEAR_HALO um of it, are plain wires, so
  # the router checks corner spacing against them; the others, which it
  # cannot come near, stay special. The guides span whole global routing
  # cells, so this is coarse: in run eco1-8 the pass over the 285 nets of
  # 159 markers made 22,136 held nets plain (48,329 with the markers'
  # neighbours), the router held 37 GB from its track assignment on, and
  # it stopped in its first iteration with DRT-1231 on the SE pin of a
  # held scan flop (runs/eco1.rst). eco/eco_corner_fix.tcl mends those
  # markers instead.
  set hold_mode [expr {[info exists ::env(ECO_HOLD)] ? $::env(ECO_HOLD) : "special"}]
  if {$hold_mode ni {special wires near}} {
    utl::error FLW 184 "ECO_HOLD is $hold_mode, not special, wires or near"
  }
  if {$hold_mode eq "wires"} {
    foreach entry $held {
      plain_net $entry
    }
  } elseif {$hold_mode eq "near"} {
    set halo [ord::microns_to_dbu [expr {[info exists ::env(ECO_NEAR_HALO)] ? $::env(ECO_NEAR_HALO) : 0.5}]]
    set bins {}
    set guided 0
    foreach name [concat $names $crossing] {
      foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        add_box bins [[$guide getLayer] getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        incr guided
      }
    }
    if {!$guided} {
      utl::error FLW 186 "ECO_HOLD is near, and no routed net has a guide"
    }
    set plain 0
    foreach entry $held {
      set net [lindex $entry 0]
      set shapes {}
      foreach box [[lindex $entry 2] getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend shapes [list via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lappend shapes [list layer [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[meets_on_layer $bins $shapes]} {
        plain_net $entry
        incr plain
      }
    }
    puts "ECO route: $plain of [llength $held] held nets are plain wires near $guided guides of the routed nets"
  }
  if {[catch {detailed_route -output_drc $drc_report -or_seed 1 \
      -droute_end_iter $::detail_route_iterations -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set blocked {}
    foreach word [regexp -all -inline {\S+} $message] {
      set term [$block findITerm [string trim $word "',.:()"]]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lappend blocked [[$term getNet] getName]
      }
    }
    # The error may hold the code alone, while the pins stand only in the
    # log, which is written after the session ends: run eco1-11's first
    # route stopped on "no net found in: DRT-1231". The stage then takes
    # the pins from the log (reports/LABEL_blocked_pins.txt, eco/eco1.mk).
    if {![llength $blocked]} {
      puts "ECO route: no pin in the message ($message); the next round takes the pins from the log"
      exit 3
    }
    puts "ECO route: [join $blocked { }] lose their wires after: $message"
    set freed [expr {[file exists $freed_file] ? [read_names $freed_file] : {}}]
    write_names $freed_file [concat $freed $blocked]
    exit 3
  }

  # RELEASE
  foreach entry $held {
    release_net $entry
  }
  lsort -unique [concat $names $crossing]
}

# A router's violation report: the nets that its violations name, and each
# violation's layer and box in database units, as {nets boxes}. The report
# holds, for each violation, a type line, a srcs line and a bbox line.
proc drc_report_violations {file} {
  if {![file exists $file]} {
    utl::error FLW 181 "$file: the router wrote no violation report"
  }
  set nets {}
  set boxes {}
  set stream [open $file]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match "violation type: *" $line]} continue
    if {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
        -> x0 y0 x1 y1 layer]} {
      lappend boxes [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]]
      continue
    }
    if {![string match "srcs: *" $line]} {
      utl::error FLW 182 "$file:$number: line not read: $line"
    }
    set named {}
    foreach source [lrange [split $line] 1 end] {
      if {[string match "net:*" $source]} {
        lappend named [string range $source 4 end]
      }
    }
    if {![llength $named]} {
      utl::error FLW 183 "$file:$number: a violation names no net to route again: $line"
    }
    lappend nets {*}$named
  }
  close $stream
  list [lsort -unique $nets] $boxes
}

# Whether a wire's shapes meet a binned box on their layer; a via meets its
# bottom layer and the one above.
proc meets_on_layer {bins shapes} {
  foreach shape $shapes {
    lassign $shape kind name x0 y0 x1 y1
    set layer [shape_layer $kind $name]
    set touched [list $layer]
    if {$kind eq "via"} {
      lappend touched M[expr {[string range $layer 1 end] + 1}]
    }
    foreach layer $touched {
      if {[meets $bins $layer $x0 $y0 $x1 $y1]} {
        return 1
      }
    }
  }
  return 0
}

# The router's writer crashed in dbITerm::setAccessPoint on the pin access
# that the release's route left, once nets were special. So the pin access
# goes before each route, and the router finds it anew.
proc clear_pin_access {} {
  set indices {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set indices [$inst getPinAccessIdx] 1
    foreach term [$inst getITerms] {
      $term clearPrefAccessPoints
    }
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach index [dict keys $indices] {
        $master clearPinAccess $index
      }
    }
  }
}

# A net is held with its wire detached, a special copy of its shapes and
# no guides. Returns what release_net needs to undo it.
proc hold_net {net shapes} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set tech [[[ord::get_db_block] getDataBase] getTech]
  set wire [$net getWire]
  $wire detach
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind name x0 y0 x1 y1
    if {$kind eq "via"} {
      odb::dbSBox_create $swire [via_object $name] $x0 $y0 NONE
    } else {
      odb::dbSBox_create $swire [$tech findLayer $name] $x0 $y0 $x1 $y1 NONE
    }
  }
  $net setSpecial
  $net clearGuides
  list $net $wire $swire $guides
}

# A held net's wire back in place of its special copy, still without its
# guides.
proc plain_net {entry} {
  lassign $entry net wire swire guides
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

proc release_net {entry} {
  lassign $entry net wire swire guides
  if {[$net isSpecial]} {
    plain_net $entry
  }
  # A new guide goes to the head of the net's list, so the list is rebuilt
  # from its end to keep the order that the router read before.
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper connected
    set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $connected
  }
}

# A wire's patches, as {layer name x0 y0 x1 y1}. The path iterator below
# leaves out the rectangles that the router adds to a wire (RECT in the
# DEF), and Tcl cannot call the decoder's getRect, so they are read from
# the wire's raw opcodes: a path (0) on a layer, its point as X (4) and Y
# (5), then RECT (14) with the first offset and three operands (11) with
# the others. A rectangle in any other order stops the stage.
proc wire_patches {wire} {
  global layer_names
  if {![info exists layer_names]} {
    foreach layer [[[[ord::get_db_block] getDataBase] getTech] getLayers] {
      set layer_names([$layer getId]) [$layer getName]
    }
  }
  set patches {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} continue
    set ops [lmap offset {-3 -2 -1 1 2 3} {expr {[$wire getOpcode [expr {$index + $offset}]] & 31}}]
    if {$index < 3 || $index + 3 >= $count || $ops ne {0 4 5 11 11 11}} {
      utl::error FLW 185 "[[$wire getNet] getName]: a patch at opcode $index after $ops is not read"
    }
    set layer $layer_names([$wire getData [expr {$index - 3}]])
    set x [$wire getData [expr {$index - 2}]]
    set y [$wire getData [expr {$index - 1}]]
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx0 dy0 dx1 dy1
    lappend patches [list layer $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
      [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
  }
  return $patches
}

# A wire's shapes: {via name x y x y} or {layer name x0 y0 x1 y1}, with
# its patches.
proc wire_shapes {wire} {
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  set iterator [odb::new_dbWirePathItr]
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lassign [$shape getViaXY] x y
        lappend shapes [list via [$via getName] $x $y $x $y]
      } else {
        lappend shapes [list layer [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  concat $shapes [wire_patches $wire]
}

# Boxes binned by 2 um, grown by a halo, for near: with a layer name each,
# or with "" for any layer.
proc binned_boxes {boxes halo} {
  set bins {}
  foreach box $boxes {
    add_box bins "" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
  return $bins
}

proc add_box {bins_name layer x0 y0 x1 y1} {
  upvar $bins_name bins
  for {set x [expr {$x0 / 2000}]} {$x <= $x1 / 2000} {incr x} {
    for {set y [expr {$y0 / 2000}]} {$y <= $y1 / 2000} {incr y} {
      dict lappend bins $x,$y [list $layer $x0 $y0 $x1 $y1]
    }
  }
}

# A via of the technology or of the block, by name.
proc via_object {name} {
  global via_objects
  if {![info exists via_objects($name)]} {
    set via [[[[ord::get_db_block] getDataBase] getTech] findVia $name]
    if {$via eq "NULL"} {
      set via [[ord::get_db_block] findVia $name]
    }
    set via_objects($name) $via
  }
  return $via_objects($name)
}

# A via counts on its bottom layer.
proc shape_layer {kind name} {
  global via_layers
  if {$kind eq "layer"} {
    return $name
  }
  if {![info exists via_layers($name)]} {
    set via_layers($name) [[[via_object $name] getBottomLayer] getName]
  }
  return $via_layers($name)
}

# Whether a shape on one of layers meets a box of any layer.
proc near {bins shapes layers} {
  foreach shape $shapes {
    lassign $shape kind name x0 y0 x1 y1
    if {[shape_layer $kind $name] ni $layers} continue
    if {[meets $bins "" $x0 $y0 $x1 $y1]} {
      return 1
    }
  }
  return 0
}

proc meets {bins layer x0 y0 x1 y1} {
  for {set x [expr {$x0 / 2000}]} {$x <= $x1 / 2000} {incr x} {
    for {set y [expr {$y0 / 2000}]} {$y <= $y1 / 2000} {incr y} {
      if {![dict exists $bins $x,$y]} continue
      foreach box [dict get $bins $x,$y] {
        lassign $box box_layer bx0 by0 bx1 by1
        if {($box_layer eq "" || $layer eq "" || $box_layer eq $layer) && $x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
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
