set root [file normalize [file dirname [info script]]/../..]
set database [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "$root/build/flow/final.odb"}]
set out_dir [expr {[info exists ::env(SCAN_BUILD)] ? $::env(SCAN_BUILD) : "$root/build/scan"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

if {![file exists $database]} {
  error "no database at $database"
}
file mkdir $out_dir

# LIBRARIES AND DATABASE
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_db $database
set block [ord::get_db_block]

# CHAIN TRACE
# Each chain is walked back from its scan_out port to a scan_in port. Scan
# flops are counted from QN to SI, and buffers, inverters and lockup latches
# are passed through, so the expected polarity includes any inverter that
# repair put on the chain.
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

set trace [open $out_dir/chain_trace.csv w]
puts $trace "chain,flops,inverters,buffers,latches,first,last"
set chain_flops {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  set flops {}
  set counts [dict create inverters 0 buffers 0 latches 0]
  while {1} {
    if {$net eq "NULL"} {
      error "chain $chain is open after [llength $flops] flops"
    }
    set term [driver $net]
    if {$term eq ""} {
      set source [join [lmap bterm [$net getBTerms] {$bterm getName}]]
      if {$source ne "scan_in\[$chain\]"} {
        error "chain $chain starts at '$source' after [llength $flops] flops"
      }
      break
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      SDFH*   {set flops [linsert $flops 0 $inst]; set input SI}
      INV*    {dict incr counts inverters; set input A}
      BUF*    -
      HB*     {dict incr counts buffers; set input A}
      DLL*    -
      DHL*    {dict incr counts latches; set input D}
      default {error "chain $chain passes through [$inst getName] ($master)"}
    }
    set net [[$inst findITerm $input] getNet]
    if {[llength $flops] > 20000} {
      error "chain $chain does not end"
    }
  }
  dict set chain_flops $chain $flops
  puts $trace [join [list $chain [llength $flops] [dict get $counts inverters] \
    [dict get $counts buffers] [dict get $counts latches] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]] ,]
}
close $trace

# BROKEN CHAIN
# With SCAN_BREAK set, the middle flop of that chain takes its SI from the
# net ahead of its predecessor, so the chain loses one flop.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  set flops [dict get $chain_flops $::env(SCAN_BREAK)]
  set middle [expr {[llength $flops] / 2}]
  set victim [lindex $flops $middle]
  set skipped [lindex $flops [expr {$middle - 1}]]
  set wrong_net [[$skipped findITerm SI] getNet]
  set pin [$victim findITerm SI]
  $pin disconnect
  $pin connect $wrong_net
  puts "chain $::env(SCAN_BREAK) broken: [$victim getName] SI now on [$wrong_net getName], [$skipped getName] skipped"
}

# PHYSICAL-ONLY CELLS
# Tap, filler, decap and antenna cells have no function, so they leave the
# copy in memory before the netlist is written.
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed physical-only cells, [llength [$block getInsts]] left"

write_verilog $out_dir/vireo_tr.v
