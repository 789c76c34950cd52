# IR map test input

The files here are hand-written test input for scripts/ir_map.py and describe no layout. case/ir/ stands for the ir folder of a sign-off out folder, with the columns that OpenROAD's analyze_power_grid writes with -voltage_file and -em_outfile, and sources.toml gives the feed points of the case.

`make -f tests/ir/ir_map.mk ir-map-test` runs the script on the case, which must pass, and on spoiled copies under build/ir/test, which must fail: one drop over the limit, one line that does not parse, one file missing, and a supply below the case's VDD.
