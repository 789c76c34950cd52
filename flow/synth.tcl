source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# REGISTER ARRAYS
# Arrays that are written become flip-flops before memory_dff, memory_share
# and opt_mem_widen can merge or widen their words, so each flop keeps the
# word and bit of its RTL register. ROMs are left to the memory passes.
yosys proc
memory_collect
memory_map t:\$mem_v2 r:WR_PORTS>0 %i
opt_clean

# COARSE
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# REGISTERS
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# GATES
# ABC maps the adders as they come from the Kogge-Stone map. The stock speed
# script resynthesizes with structural choices, and its area recovery then
# rebuilds every carry chain off the module's longest path as a MAJ ripple
# that has no margin for wires.
set abc_mapping "+&get,-n;&st;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_mapping {*}[lrange $abc_args 2 end]

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
