Placement of the block through CI
=================================

Run ``ci-1``: ``make flow-ci`` from an empty build/flow on commit dd8172b
(``FARROW_ORDER`` 2), 8 threads, with the flow and constraints as submitted
beside this record. It ran synthesis, floorplan, macros, pins, grid, taps,
scan swap, global placement, stitching, port buffers, repair at both corners
and detailed placement, then the placed checks, the floorplan and scan check
and sign-off's early run. Timing is at SS with ideal clocks, OCV derates,
27 ps setup uncertainty and placement parasitics.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - ci-1
   * - cells at synthesis
     - 113,222 (17,878 um2 with macros)
   * - placed cells, taps aside
     - 114,988, with 4,626 taps
   * - placed area with macros
     - 19,236 um2, 57% of the core
   * - core
     - 260.280 x 130.140 um
   * - scan flops and chains
     - 11,085; chains 0 to 5 hold 1,815 or 1,816, chain 6 162, chain 7 29
   * - setup WNS and TNS at SS
     - -35.4 ps, -2.32 ns, 305 endpoints
   * - hold WNS at FF, before hold repair
     - +1.8 ps
   * - global route estimate
     - no overflow, 18.6% of the tracks (M2 40%, M3 34%, M4 15%)
   * - setup at SS on the global-route parasitics
     - -72.5 ps, -18.6 ns
   * - SLVT share
     - 29% of the cells (33,746)
   * - time
     - 32 min 44 s in all: synthesis 8, floorplan 1.5, global placement 1,
       repair and detailed placement 21, checks and early sign-off 3

The 305 misses are all on dsp_clk: 268 in the jitter estimator, 25 in the
interpolator and 12 in the two detectors. The worst path is one product of
the estimator, a ripple of 27 gates from one register to the next::

   Startpoint: u_jitter_estimator/ff_amplitude[1][1]$_DFF_P_
   Endpoint: u_jitter_estimator/ff_product[1][23]$_DFF_P_
      ... u_jitter_estimator/_54632_/Y (OA211x2_ASAP7_75t_SL)   875.11
                        895.30   data arrival time
                        859.91   data required time
                        -35.39   slack (VIOLATED)

The checks all passed::

   placed checks pass on placed.odb: endpoints constrained, SDC clean, 10 macros legal, supplies connected, 21 clock gates kept
   floorplan and scan check: 71 passed, 0 failed
   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          24 of 24 items passed

.. image:: ci_1_placed.png

The picture is written by ``make place-report`` (flow/picture.tcl and
flow/picture.py). Cells take their unit's colour: jitter estimator pink,
interpolator violet, look-ahead detector dark blue, loop detector olive,
delay line green, APB registers blue, loop filter cyan. Macros are grey.

SLVT
----

Synthesis alone mapped 31,121 of 113,212 cells to SLVT (27%), over the
limit of 25% before any repair. flow_slvt.rst and flow_vt_recovery.rst
follow this up.

Not checked
-----------

- Hold is unrepaired and the clock tree is not built, so hold and the
  macro offsets of the skew schedule are not judged here.
- The power grid was checked for connection only. The drop at the bump feed
  points waits for sign-off's ir check.
- The macro figures rest on typical-only views and are estimates.
