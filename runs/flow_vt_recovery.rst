Vt recovery after placement
===========================

Runs ``vt-1`` and ``vt-2`` worked on the placed database of run ci-1 (RTL of
dd8172b, SLVT in synthesis, 33,746 of 114,988 cells SLVT, setup -35.4 ps and
-2.32 ns at SS). Each swapped SLVT cells to the RVT cell of the same
footprint, and then ran repair_timing at both corners as the flow does. Run
``ci-3`` is the whole flow with the step that vt-2 chose.

vt-1 swapped every SLVT cell whose output had 50 ps of setup slack or more,
12,226 cells. Paths that hold many such cells lost more than their slack::

   swapped 12226 of 33746 SLVT in 242 s
   worst slack max -113.66

The repair after it stopped with ``[ERROR EST-0104] inconsistent parasitics
state``, because the swap went past the parasitics estimate. The step now
estimates the parasitics again after swapping.

vt-2 sorted the SLVT cells by slack and swapped from the top until 22% of
the cells were SLVT, which took 8,449 cells down to 119.6 ps of slack. That
first left -263.9 ps, and the second repair_timing gave SLVT back to the
paths that needed it::

   swapped 8449 of 33746 SLVT, last slack 119.638008, in 16 s
   worst slack max -263.88
       final | 34 | 726 | 122 | 2 | 140 | +0.1% | -3.231 | -50003.2 | -3.2 | 1 | u_jitter_estimator/ff_amplitude\[1\]\[3\]$_DFF_P_/D
   worst slack max -3.23
   slvt 25731 of 115078

The second repair also took the 305 endpoints of ci-1 to one, so its gain
is not only the recovered SLVT. vt-2 was not legalized afterwards, so its
122 new buffers sit where repair put them.

Fix: flow/detail_place.tcl runs this Vt recovery between two
repair_timing passes, with the share in ``slvt_share`` (0.22) in
flow/settings.tcl, and synthesis keeps SLVT.

ci-3
----

``make flow-ci`` from an empty build/flow on dd8172b with the step in place,
8 threads, 39 min 10 s in all (synthesis 8.5, floorplan to taps 1.2, scan
swap, global placement and stitching 1.5, repair, Vt recovery and detailed
placement 24, checks and early sign-off 4)::

   Vt recovery: 8449 of 33746 SLVT cells to RVT, down to 121.144485 ps of slack
       final | 25 | 684 | 76 | 2 | 89 | +0.0% | -3.749 | -50003.8 | -3.7 | 1 | u_jitter_estimator/ff_amplitude\[1\]\[3\]$_DFF_P_/D
   worst slack max -5.71
   tns max -156.69
   worst slack min 1.83

Legalization after the second repair cost 2 ps. 84 endpoints miss by up to
5.7 ps: 54 in the jitter estimator, 18 in the loop filter's status and
steering words, 8 in the interpolator and 4 in the detectors. The worst is
``u_jitter_estimator/frequency_low[0][24]`` to
``frequency_sum_high[0][15]``. A global route of the placed design had no
overflow (18.6% of the tracks, M2 40%, M3 34%), and setup on its parasitics
read -53.0 ps and -14.6 ns. The placed checks, the floorplan and scan check
(71 items) and sign-off's early run (lock, placement, constrained,
exceptions, sdc) passed.

.. image:: ci_3_placed.png

.. list-table::
   :header-rows: 1

   * - run
     - SLVT share
     - WNS at SS (ps)
     - TNS at SS (ns)
   * - ci-1
     - 29.3%
     - -35.4
     - -2.32
   * - vt-1, before repair
     - not counted
     - -113.7
     - -1.93
   * - vt-2
     - 22.4%
     - -3.2
     - -0.003
   * - ci-3
     - 22.4% (25,758 of 115,041)
     - -5.7
     - -0.157
