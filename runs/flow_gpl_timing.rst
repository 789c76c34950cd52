Timing-driven global placement stalls in rebuffering
====================================================

Runs ``gpl-td-kept`` and ``gpl-td-virtual``: ``make place`` on uncommitted
RTL from before commit ffd9d7d (``FARROW_ORDER`` 2), 8 threads. The virtual
run's netlist had 132,465 cells and 20,258 um2 with macros at synthesis, the
kept run's an earlier one of 10,905 scan flops. Both were stopped by hand.

The placer's timing mode calls the resizer at overflow 0.63 and 0.2. With
resizer changes kept (the default), its repair_design step finished and the
full rebuffering pass that follows printed no progress line for the first
of its pins in more than ten minutes, at 120% CPU::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 265, overflow: 0.634, keep resizer changes at: 1, HPWL: 485917827
   [INFO RSZ-0038] Inserted 1934 buffers in 497 nets.
      Iter   |    Area   | Removed | Inserted |   Pins
             |           | Buffers | Buffers  | Remaining
           0 |     +0.0% |

Moving the scan enable off the 11,580 SE pins until stitching, so that the
placer never sees the widest net, changed nothing; the widest remaining
signal net has 95 loads. With ``-keep_resize_below_overflow 0`` the pass is
virtual and started, but stopped again after one block of pins::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
           0 |     +0.0% |       0 |        0 |    124849
       12400 |     +0.3% |     386 |     125

It printed nothing more in ten minutes, with the run 22 minutes into the
stage.

Fix: ``place_timing_driven`` is 0 in flow/settings.tcl, so global placement
is routability-driven only, and repair_design and repair_timing run at both
corners after stitching. The scan enable stays off the SE pins until
stitching. A stage that ran for 25 minutes or more does not fit the CI
budget, so timing mode stays off until a later OpenROAD finishes the pass.

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - stage time
   * - gpl-td-kept
     - stalled in rebuffering
     - stopped after 25 min
   * - gpl-td-virtual
     - stalled in rebuffering
     - stopped after 22 min
   * - place-1 (timing mode off)
     - done
     - 4 min, whole floorplan and placement 11 min 47 s
