source $::env(VIREO_ROOT)/flow/common.tcl

read_physical_libraries
read_verilog $::env(ECO_NETLIST)
link_design vireo_tr
write_db $::env(ECO_NETLIST_DB)
