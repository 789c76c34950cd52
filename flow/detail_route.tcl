source $::env(VIREO_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 5_1_grt.odb

detailed_route -output_drc reports/route_drc.rpt \
  -or_seed 1 -droute_end_iter $detail_route_iterations -verbose 1
write_db 5_2_route.odb
