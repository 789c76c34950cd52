set flow_dir $::env(VIREO_ROOT)/flow
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$::env(VIREO_ROOT)/constraints/vireo_tr.sdc"}]
source $flow_dir/settings.tcl

# LIBERTY
# The macros have typical views only. Both corners read them and the SDC
# derates them.
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib*]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
}

proc read_physical_libraries {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef $platform_dir/lef/fakeram_256x64.lef
}

# Any warning while the SDC is read means a name that matches nothing or a
# command that did not apply, so it stops the stage.
proc read_constraints {} {
  global sdc_file
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "SDC failed: $message"
  }
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $log line]} {
    utl::error FLW 2 "SDC read with a warning: $line"
  }
}

# Once the tree is built, the port budgets take as their reference the
# register nearest the mean clock arrival, chosen from the arrivals at the
# moment the SDC is read. A stage that times ports after the tree passes the script
# that annotates its parasitics: it runs before the SDC, so that the clock
# nets carry their wires when the reference is chosen, and again after it,
# so that the SDC's set_load reaches the reduced nets. Read before any
# parasitics, the SDC of run fp-5's final database chose
# u_farrow/out_data[0], whose FF arrival put shift hold at in_data[86] at
# +4.4 ps where sign-off reads -13.0; annotated first, it reads -11.7 ps
# (run ref-order in runs/flow_closure.rst).
proc load_stage {database {parasitics {}}} {
  read_db $database
  select_cells
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  }
  read_constraints
  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  }
}

# CELL SELECTION
# DFFHQx4 has no scan twin, and lockup latches are placed by hand only.
proc select_cells {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDFL* ICG* DLL* DHL*}]
}
