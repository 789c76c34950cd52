source $::env(VIREO_ROOT)/flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)

# LIBERTY
# One corner a session: with two loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# DESIGN
read_db $::env(FLOW_BUILD)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIREO_ROOT)/constraints/vireo_tr.sdc
read_spef $::env(VIEW_SPEF_DIR)/$corner.spef

# The SDC's driving cells would count into every arc of the model, so the
# inputs take an ideal edge here and the top supplies its own drivers.
set_input_transition 0 [all_inputs]

file mkdir $::env(FLOW_BUILD)/views
write_timing_model -library_name vireo_tr_$corner -cell_name vireo_tr $::env(FLOW_BUILD)/views/vireo_tr_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_BUILD)/views/vireo_tr.lef
  write_verilog $::env(FLOW_BUILD)/views/vireo_tr.v
  file copy -force $::env(VIEW_SPEF_DIR)/SS.spef $::env(FLOW_BUILD)/views/vireo_tr_SS.spef
  file copy -force $::env(VIEW_SPEF_DIR)/FF.spef $::env(FLOW_BUILD)/views/vireo_tr_FF.spef
  write_sdc $::env(FLOW_BUILD)/views/vireo_tr.sdc
}
