source $::env(VIREO_ROOT)/flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $::env(FLOW_BUILD)/views
if {$corner ni {SS FF} || $mode ni {func shift}} {
  error "VIEW_CORNER must be SS or FF and VIEW_MODE func or shift, not $corner and $mode"
}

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
set ::SIGNOFF_MODE $mode
read_spef $::env(VIEW_SPEF_DIR)/$corner.spef

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model counts an input's driving cell into every arc, and a
# later set_input_transition does not remove it. The model is therefore
# written from the constraints with their set_driving_cell lines taken out,
# which leaves every input an ideal edge. The lines go back in before the
# SDC is written, so the hand-off SDC is the one that sign-off reads.
set channel [open $::env(VIREO_ROOT)/constraints/vireo_tr.sdc]
set constraints [read $channel]
close $channel
set drivers [regexp -all -inline -line {^\s*set_driving_cell\s.*$} $constraints]
if {![llength $drivers]} {
  error "constraints/vireo_tr.sdc sets no driving cell, so the model would not match sign-off"
}
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints
file mkdir $view_dir
set stripped_sdc $view_dir/no_drivers_${mode}_${corner}.sdc
set channel [open $stripped_sdc w]
puts $channel $constraints
close $channel
read_sdc $stripped_sdc
file delete $stripped_sdc

# Once the SDC has asked for an arrival, the timer keeps each net's reduced
# model, which the SDC's later set_load does not reach. The parasitics are
# read again so that the outputs see their load, as sign-off does.
read_spef $::env(VIEW_SPEF_DIR)/$corner.spef

# TIMING MODEL
# The timer stops a clock gate's arc once SE is a constant 1, although the
# gate then passes every edge, so in shift the registers behind the gates
# would lose their clock and their ports their arcs. The model is written
# with SE held at 0 at the gates instead, which keeps the arc and its delay,
# and the SDC is written without that.
set gate_enables [get_pins -hierarchical */u_icg/SE]
if {$mode eq "shift"} {
  set_case_analysis 0 $gate_enables
}
write_timing_model -library_name vireo_tr_${mode}_${corner} -cell_name vireo_tr $view_dir/vireo_tr_${mode}_${corner}.lib
if {$mode eq "shift"} {
  unset_case_analysis $gate_enables
}

# SDC
foreach driver $drivers {
  eval $driver
}
if {$corner eq "SS"} {
  write_sdc $view_dir/vireo_tr_${mode}.sdc
}

# ABSTRACT, NETLIST AND PARASITICS
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/vireo_tr.lef
  write_verilog -remove_cells $physical_cells $view_dir/vireo_tr.v
  foreach spef_corner {SS FF} {
    file copy -force $::env(VIEW_SPEF_DIR)/$spef_corner.spef $view_dir/vireo_tr_$spef_corner.spef
  }
}
