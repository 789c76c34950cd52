# Views check test input

The files here are hand-written test input for scripts/check_views.py and describe no layout. good/ is a block of two cells, `views_case`, with its pin table in the form of doc/pin_order.csv, a pin table in the form of flow/pins.csv, an abstract, a timing model and an SDC. bad/ holds spoiled copies of the pin table, the abstract, the model and the SDC, and is read with good/'s netlist and pin order.

`make -f scripts/handoff.mk views-check-test` runs the check on good/, which must pass, and on bad/, which must fail on each of its faults: `data_out` moved by 0.5 um, an extra pin `spare_in`, `data_in` without a timing group, an input delay on the port `data_inn`, which does not exist, and the two south pins in swapped order. A run with the abstract missing must fail as well.
