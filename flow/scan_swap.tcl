source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
load_stage 2_5_taps.odb

set db [ord::get_db]
set block [ord::get_db_block]
set reset_syncs [module_instances $build_dir/1_synth.v vtr_reset_sync]

# SCAN FLOPS
# Every flop but the reset synchronizers' becomes an SDFH of the same drive.
# SDFH has QN only, like the DFFHQN it replaces, so the function is kept and
# the chains invert at every stage. SE and SI are joined after global
# placement, so the placer's timing repair never meets the 12,000-load
# scan_en net.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
  set name [$inst getName]
  if {[in_any $name $reset_syncs]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    utl::error FLW 30 "$name is a $master, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
global_connect
puts "scan flops $swapped, reset synchronizer flops kept $kept"
if {$kept != 2 * [llength $reset_syncs]} {
  utl::error FLW 31 "found $kept reset synchronizer flops in [llength $reset_syncs] synchronizers"
}

write_db 3_1_scan.odb
