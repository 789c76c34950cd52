# REGISTER ARRAYS
# Every inferred memory is mapped to flip-flops here, before the coarse passes
# merge read ports into wide words. After that merge, u_ted_loop.history holds 4
# words of 192 bits where the RTL has 8 words of 96, so a flip-flop named
# history[1][5] would hold a different bit than the RTL register of that name.
# The SRAMs are macros behind wrappers, so each memory here is a register array
# or a constant table.
memory_collect
memory_map
opt_clean
