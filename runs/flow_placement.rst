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

Congestion map
--------------

The map comes from a global route of the placed database of run ``ci-3``,
with the same 0.25 layer adjustment as the placed report (flow/congestion.tcl,
then flow/congestion_map.py, 4 threads). Its congestion report matches that
of the placed report of ci-3 line for line (M2 40.17%, M3 33.55%, M4 14.59%,
no overflow).

The router keeps a capacity and a usage for every gcell and layer, and its
usage also counts the tracks lost to blockages and to the adjustment. We
therefore route the same placement a second time with the signal nets taken
apart, which measures that loss alone. Demand is the difference of the two,
taken as a share of the tracks left. Summed over the die it equals the
router's own demand on M2, M3, M6 and M7, and falls short by 11 tracks on M4
and 231 on M5. The 175 gcells that came out below zero (one M5 column at
x = 133.4 um and one M4 gcell) count as empty.

A gcell is 0.57 um square, and the median gcell has 6 to 12 free tracks per
layer, so a single wire moves it by 8% or more. The picture therefore shows
tiles of 4 x 4 gcells, each coloured by its worst layer in steps of 10%: dark
blue below 10%, pale green 40 to 50%, yellow 50 to 60% and dark red 90 to
100%. Magenta would mark an overflow and grey a tile without a free track,
and neither occurs. Macros are outlined in black.

.. image:: ci_3_congestion.png

The summary that flow/congestion_map.py prints is below. Mean, max and the
99th percentile are taken over the gcells with free tracks on a layer, the
next two columns count gcells above 90% and above 100%, and clipped counts
the gcells that came out below zero. The last two rows take the worst layer
of each gcell and of each tile.

::

   layer      mean      max      p99     >90%    >100%  clipped
   M2        40.0%   100.0%   100.0%     5219        0        0
   M3        33.3%   100.0%    91.7%     1614        0        0
   M4        14.5%   100.0%    77.8%      203        0        1
   M5         3.6%   100.0%    55.6%       94        0      174
   M6         6.9%   100.0%    66.7%      118        0        0
   M7         0.1%   100.0%     0.0%       30        0        0
   gcell         -   100.0%   100.0%     7010        0        -
   tile          -   100.0%    81.4%        9        0        -
   464 x 235 gcells of 0.57 um, tiles of 4 x 4 gcells, layers M2 M3 M4 M5 M6 M7

No gcell overflows, as the router reported. M2 carries the load, and one
gcell in a hundred has every M2 track in use. Set beside the ci-3 placement
picture (Vt recovery after placement), the warmest tiles lie in the APB
registers, the delay-line logic and the jitter estimator, and the
interpolator is the coolest of the large units. Of the 9 tiles above 90%, 5
sit on a macro edge or in a macro channel, where as few as 8 M3 tracks are
left in the tile (beside the east delay-line column at x = 221 um, and beside
the west estimator macro at x = 123 um).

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
