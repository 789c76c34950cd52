source $::env(VIREO_ROOT)/flow/common.tcl
source $flow_dir/design_query.tcl
load_stage placed.odb
set block [ord::get_db_block]

# CLOCK WIRES
# The tree is routed on M4 to M7, so its wires are estimated on M5 rather
# than with the platform's default clock resistance.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder ignores set_clock_latency, so the scheduled macro clock
# pins leave the tree here and join an earlier tap after it is built.
set scheduled {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [scheduled_offset $inst] group offset_ss offset_ff
  if {$offset_ss == 0} continue
  foreach row [skew_schedule] {
    if {[lindex $row 0] eq $group} {
      set pins [lindex $row 3]
    }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    lappend scheduled [list $inst $pin [$net getName] $offset_ss $offset_ff]
    $iterm disconnect
  }
}
puts "Macro clock pins off the tree: [llength $scheduled]"

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement
write_db 4_1_tree.odb

set channel [open reports/macro_clock_pins.csv w]
puts $channel "instance,pin,net,offset_ss_ps,offset_ff_ps"
foreach entry $scheduled {
  lassign $entry inst pin net offset_ss offset_ff
  puts $channel "[$inst getName],$pin,$net,$offset_ss,$offset_ff"
}
close $channel
