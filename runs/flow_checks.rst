The floorplan and scan check on a bad input
===========================================

Run check-bad-pins: scripts/check_floorplan.tcl on the placed database of run
ci-2 (build/flow/placed.odb), with ``CHECK_PINS`` pointing at a copy of
flow/pins.csv in which the row of ``in_data[0:7]`` names the north edge
instead of the south edge. The database is unchanged, so the check must find
those eight pins on the wrong edge and the north order broken.

::

   FAIL: in_data[0] is not on the north edge
   ...
   FAIL: in_data[7] is not on the north edge
   FAIL: apb_clk on the north edge is out of table order
   FAIL: 133 north pins in table order
   floorplan and scan check: 70 passed, 10 failed

OpenROAD exited with status 1, so ``make ci-flow`` fails on it. On the real
table the same database passes all 71 items (run ci-2). The placed checks
(flow/check_placed.tcl) were not fed a bad input in this run.
