# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and gets
# the functional clocks with scan_en and test_mode free, so shift paths are
# repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
  set vireo_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set vireo_mode $::env(SIGNOFF_MODE)
} else {
  set vireo_mode flow
}
if {$vireo_mode ni {func shift flow}} {
  error "unknown mode $vireo_mode"
}

# CLOCKS
if {$vireo_mode eq "shift"} {
  set dsp_period 10000
  set apb_period 10000
  set ref_period 10000
} else {
  set dsp_period 909
  set apb_period 10000
  set ref_period 6400
}
create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
if {$vireo_mode eq "func"} {
  # Functional mode runs with the scan muxes on their data inputs.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode keeps the reset synchronizers in the reset path.
  set_case_analysis 0 [get_ports test_mode]
}
if {$vireo_mode eq "shift"} {
  # Shift mode runs with the scan muxes on their scan inputs.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode bypasses the reset synchronizers for the tester.
  set_case_analysis 1 [get_ports test_mode]
  # The tester holds every domain out of reset while it shifts.
  set_case_analysis 1 [get_ports {dsp_rst_n apb_rst_n ref_rst_n}]
  # The timer stops a clock gate's arc once SE is a constant 1, although the
  # gate then passes every edge. SE is held at 0 at the gates, so that the
  # registers behind them keep their clock and their shift paths are timed.
  set_case_analysis 0 [get_pins -hierarchical */u_icg/SE]
}

# LOADS AND DRIVERS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have typical views only, so their delays are widened by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, so they hold
# before and after the clock tree.
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set apb_outside [at_mean_arrival apb_clk]
set ref_outside [at_mean_arrival ref_clk]
set shift_budget [expr {0.4 * 10000}]

# SAMPLE INTERFACE
set sample_inputs [get_ports {in_data[*] in_valid}]
set sample_outputs [get_ports {out_data[*] out_valid out_start}]
if {$vireo_mode eq "shift"} {
  set_input_delay {*}$dsp_outside -max $shift_budget $sample_inputs
  set_input_delay {*}$dsp_outside -min 0 $sample_inputs
  set_output_delay {*}$dsp_outside -max $shift_budget $sample_outputs
  set_output_delay {*}$dsp_outside -min 0 $sample_outputs
} else {
  # The flow repairs hold once for both modes, so it takes shift's minimum.
  set sample_min_input [expr {$vireo_mode eq "flow" ? 0 : 25}]
  set_input_delay {*}$dsp_outside -max 320 $sample_inputs
  set_input_delay {*}$dsp_outside -min $sample_min_input $sample_inputs
  set_output_delay {*}$dsp_outside -max 360 $sample_outputs
  set_output_delay {*}$dsp_outside -min 0 $sample_outputs
}

# APB INTERFACE
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
if {$vireo_mode eq "shift"} {
  set apb_budget $shift_budget
} else {
  set apb_budget 5000
}
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# STEERING INTERFACE
if {$vireo_mode eq "shift"} {
  set steer_budget $shift_budget
} else {
  set steer_budget 3500
}
set_input_delay {*}$ref_outside -max $steer_budget [get_ports steer_ack]
set_input_delay {*}$ref_outside -min 0 [get_ports steer_ack]
set_output_delay {*}$ref_outside -max $steer_budget [get_ports {steer_word[*] steer_req}]
set_output_delay {*}$ref_outside -min 0 [get_ports {steer_word[*] steer_req}]

# TEST INTERFACE
# Chains 0 to 5 shift on dsp_clk, chain 6 on apb_clk and chain 7 on ref_clk.
set dsp_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set dsp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$dsp_outside -max [expr {0.4 * $dsp_period}] $dsp_scan_ports
set_input_delay {*}$dsp_outside -min 0 $dsp_scan_ports
set_output_delay {*}$dsp_outside -max [expr {0.4 * $dsp_period}] $dsp_scan_outputs
set_output_delay {*}$dsp_outside -min 0 $dsp_scan_outputs
set_input_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_in[6]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_out[6]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$ref_outside -max [expr {0.4 * $ref_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ref_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ref_outside -max [expr {0.4 * $ref_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ref_outside -min 0 [get_ports {scan_out[7]}]

# scan_en and test_mode reach every domain. They are timed against dsp_clk,
# and their paths into the other domains fall under the crossing bounds.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$dsp_outside -max [expr {0.4 * $dsp_period}] $test_controls
set_input_delay {*}$dsp_outside -min 0 $test_controls
if {$vireo_mode eq "flow"} {
  # The flow leaves scan_en free for hold repair only. Its setup is a 10 ns
  # path in shift mode and it is a constant in func, so the flow does not
  # buffer it for a dsp_clk period.
  set_false_path -setup -from [get_ports scan_en]
  # The reset bypass is off in func and the resets are held in shift, so the
  # flow does not time the reset pins through it.
  set_case_analysis 0 [get_ports test_mode]
}

# RESETS
# A reset pin starts its paths at the mean clock arrival of its own domain.
set reset_ports [get_ports {dsp_rst_n apb_rst_n ref_rst_n}]
if {$vireo_mode eq "shift"} {
  set reset_budget $shift_budget
} else {
  set reset_budget 0
}
set_input_delay {*}$dsp_outside -max $reset_budget [get_ports dsp_rst_n]
set_input_delay {*}$dsp_outside -min 0 [get_ports dsp_rst_n]
set_input_delay {*}$apb_outside -max $reset_budget [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]
set_input_delay {*}$ref_outside -max $reset_budget [get_ports ref_rst_n]
set_input_delay {*}$ref_outside -min 0 [get_ports ref_rst_n]
# The reset pins are asynchronous and enter only through their reset
# synchronizers, so the wire to the synchronizer is bounded instead of timed.
set_max_delay 909 -ignore_clock_latency -from $reset_ports
# A reset synchronizer has no hold relation to the outside pin.
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# Configuration words are held while a synchronized toggle loads them into
# dsp_clk, so the crossing is bounded to one dsp_clk period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks dsp_clk]
# A held configuration word has no hold relation across the crossing.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks dsp_clk]
# Status returns to apb_clk as a held word behind a synchronized toggle.
set_max_delay 909 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks apb_clk]
# A held status word has no hold relation across the crossing.
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks apb_clk]
# The frequency word is held while its request toggle crosses to ref_clk.
set_max_delay 909 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks ref_clk]
# A held frequency word has no hold relation across the crossing.
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks ref_clk]
# The acknowledge toggle returns to dsp_clk through a synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks dsp_clk]
# A synchronized toggle has no hold relation across the crossing.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks dsp_clk]
