# FLOORPLAN
set core_utilization 0.53      ;# synthesized cells and macros over the core
set core_aspect 2.0            ;# core width over core height
set core_margin 2.16           ;# die edge to core edge, 8 rows
set die_outline {264.654 134.730} ;# um, fixed at RTL freeze: 53% of the cells and macros of commit 9ef1077
set macro_channel 7.02         ;# pin edge to pin edge between facing macros
set macro_halo_x 1.08
set macro_halo_y 0.54
set channel_mouth 4.05         ;# soft blockage depth at the south end of a channel
set row_min_width 2.16

# PINS
set pin_layer_vertical M5      ;# north and south edges
set pin_layer_horizontal M4    ;# east and west edges

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set supply_only_layers {M8 M9}

# POWER GRID
set bump_pitch 50.0            ;# um, each rail, in both directions
set bump_pad 16.0              ;# um, square
set feed_step 2.0              ;# um between feed points along a strap under a pad
set mesh_width 1.6             ;# M8 and M9
set mesh_pitch [expr {$bump_pitch / 9}] ;# each rail, nine to a bump pitch

# PLACEMENT
set place_density 0.62
set place_timing_driven 0      ;# 39 min for 18 ps on this design, see global_place.tcl
set tap_distance 25
set slvt_share 0.22            ;# SLVT cells after Vt recovery, the limit is 25%

# SCAN
set scan_chains 8
set dsp_chains 6               ;# chains 0 to 5, then apb_clk and ref_clk

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 24  ;# um, a leaf wire of about 12 um each way
set clock_slew_target 58       ;# ps at SS, for 54 ps at TT
set clock_slew_ss_over_tt 1.119 ;# least SS to TT clock-pin slew ratio, sign-off of run fp-4
set clock_slew_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_cluster_size 2
set macro_cluster_diameter 40
set port_parent_distance 30.0  ;# um from its loads' centre that moves a port leaf's parent
set ref_stray_distance 40.0    ;# um from the ref_clk registers' median
set ref_trunk_spacing 45.0     ;# um between ref_clk trunk buffers
set accumulator_tap_distance 60.0 ;# um from the accumulator registers to a candidate tap
set hold_margin 5              ;# ps at FF
set hold_buffer_percent 8
set setup_moves unbuffer,vt_swap,sizeup,swap,buffer ;# sizing and Vt first, no cloning or load splitting
set cts_setup_margin 10        ;# ps, for part of the 33 ps that setup lost at global route in run fp-4

# ROUTING
set global_route_adjustment 0.25
set detail_route_iterations 64
set grt_setup_moves vt_swap,sizeup
set grt_setup_endpoints 30     ;# percent of the failing endpoints, worst first

# ECO
set eco_setup_moves vt_swap,sizeup
set eco_setup_margin 0
set eco_setup_passes 3000
set eco_slew_margin 20        ;# percent below the slew limit, for the reroute (runs/flow_closure.rst)
set eco_slvt_share 0.225       ;# SLVT cells after the ECO's Vt recovery, the limit is 25%
set vt_recovery_slack 5        ;# ps a cell and its neighbours need before it leaves SLVT
set vt_rvt_slack 100           ;# ps above which a cell goes to RVT rather than LVT
set vt_recovery_batch 2000
set vt_recovery_rounds 12
set vt_setup_margin 5         ;# ps at SS, on the final wires, for the swap to SLVT before the recovery
set vt_setup_rounds 6

# FILL
# Each threshold has its own implant, so every flavour needs its own fillers.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set physical_cells {TAPCELL* DECAP* FILLER*}
