source $::env(VIREO_ROOT)/flow/common.tcl
load_stage 2_4_pdn.odb

# TAPS
# Every row gets a tap at each end, so the short channel rows beside the
# macros are tapped as well as the long ones.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y \
  -row_min_width $row_min_width
global_connect

write_db 2_5_taps.odb
