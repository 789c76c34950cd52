Placement: repeatability, timing mode, lane regions and CI
==========================================================

Runs pl-1 to pl-15 and ci-4, with the flow files of the working tree between
commits 261e3f1 and 0548f0e. Each run copied the synthesized netlist and,
where it started after the floorplan, the scan-swapped database (3_1_scan.odb)
of run fp-4 or run ci-3, and ran our own stages in a build folder of its own.
Setup is read at SS with ideal clocks and placement parasitics after the port
buffers and repair_design of flow/detail_place.tcl, which is the figure that
the first repair_timing of detailed placement starts from (-370.6 ps in fp-4,
-211.5 ps in ci-3). The port slacks are the worst path to the sample outputs
and from the sample inputs. Wire length is the placer's final HPWL.

Why fp-4 placed 160 ps worse than ci-3
--------------------------------------

Global placement repeats exactly. Placing fp-4's scan database on 2 threads
(pl-1) gave the same HPWL at the same iteration as fp-4 on 12 threads, every
instance at the same location, and the same -370.6 ps. Placing ci-3's on 2
threads (pl-2) gave every instance of ci-3's own placement, which ran on 8.
Run ci-4 (below) placed on 1 thread from a new floorplan and again gave fp-4's
HPWL. The placer has no seed, and repair_design gave the same result on 1
thread as on 12. The thread count and the seed are therefore not the cause, and
pinning the thread count would change nothing. Global placement takes 58 s
on 1 thread and 52 s on 2, so the count can be lowered at no cost.

The cause is the placer's density grid. The frozen core (260.334 x 130.410
um) is one row taller and one site wider than ci-3's (260.280 x 130.140 um),
so it is just under 2:1, and the placer chose a grid half as fine across it::

   ci-3    [INFO GPL-0028] Bin count (X, Y):         512 ,    256
           [INFO GPL-0029] Bin size (W * H):       0.508 *  0.508 um
   fp-4    [INFO GPL-0028] Bin count (X, Y):         256 ,    256
           [INFO GPL-0029] Bin size (W * H):       1.017 *  0.509 um

Forcing the coarse grid on ci-3's own netlist and outline (pl-4) cost as much
as the new outline did (pl-3). The rest of the gap, about 50 ps, is the netlist
of the frozen RTL.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - core
     - bins
     - HPWL (um)
     - setup at SS
   * - ci-3 (8 threads)
     - dd8172b
     - 260.280 x 130.140
     - 512 x 256
     - 408,572
     - -211.5 ps (SDC of dd8172b)
   * - pl-2 (2 threads)
     - dd8172b
     - 260.280 x 130.140
     - 512 x 256
     - 408,572
     - -209.7 ps
   * - pl-4, ``-bin_grid_count 256``
     - dd8172b
     - 260.280 x 130.140
     - 256 x 256
     - 435,281
     - -306.1 ps
   * - pl-3
     - dd8172b
     - frozen
     - 256 x 256
     - 434,424
     - -319.2 ps
   * - fp-4 (12 threads)
     - frozen RTL
     - frozen
     - 256 x 256
     - 429,883
     - -370.6 ps
   * - pl-1 (2 threads)
     - frozen RTL
     - frozen
     - 256 x 256
     - 429,883
     - -370.6 ps
   * - pl-5, density 0.61
     - frozen RTL
     - frozen
     - 256 x 256
     - 432,475
     - -357.3 ps

The command takes one bin count for both axes, so the 512 x 256 grid cannot
be given with the frozen outline. With ``-bin_grid_count 512`` (pl-6, bins of
0.508 x 0.255 um) the placer diverged, at overflow 0.42 and 45 times the wire
length after 830 iterations, and was stopped. Counts of 320, 362 and 384
(pl-13 to pl-15) left the overflow above 0.98 after 970 to 1,570 iterations.
The flow keeps the automatic grid, which the frozen outline fixes at
256 x 256.

Timing mode of global placement
-------------------------------

runs/flow_gpl_timing.rst took the rebuffering pass of the timing mode for a
stall, because the stage log showed no progress line for ten minutes. The
stage log is written in blocks, and the standard output of the same stage
shows the pass moving. Run pl-7 was stopped by hand for that reason, 9.5
minutes into its first pass. Run pl-11 (fp-4's scan database,
``-timing_driven -keep_resize_below_overflow 0``, 1 thread) finished both
passes. Each took about 10,500 pins in the first minute and then slowed,
and the last 11,366 pins of each took several minutes::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [INFO GPL-0101]    Iter: 259, overflow: 0.633, keep resizer changes at: 0, HPWL: 402117864
        0 |     +0.0% |       0 |        0 |    105866
    94500 |     +1.4% |    4249 |     7883 |     11366
   [INFO GPL-0106] Timing-driven: worst slack -5e-09
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: true.
   [INFO GPL-0101]    Iter: 385, overflow: 0.194, keep resizer changes at: 0, HPWL: 420196369
   [INFO GPL-1001] Global placement finished at iteration 433

Run pl-12 did the same with only BUFx2, BUFx4 and BUFx8 (LVT) left to the
resizer. Its first 94,500 pins took 8 minutes instead of 10, and it then sat
at 11,367 pins left until its 20-minute limit ended it.

.. list-table::
   :header-rows: 1

   * - figure
     - pl-1, routability only
     - pl-11, timing mode
   * - global placement stage, 1 thread
     - 58 s
     - 38 min 54 s
   * - HPWL (um)
     - 429,883
     - 429,699
   * - setup at SS
     - -370.6 ps
     - -352.6 ps
   * - output and input port slack
     - 189.0 and 25.2 ps
     - 188.1 and 25.2 ps

The timing mode works but gains 18 ps, no more than a change of 0.01 in
density gave (pl-5, 13 ps), for 38 more minutes. Its worst slack of -5 ns
is not the block's and suggests that the virtual repair's estimate is far
off. ``place_timing_driven`` stays 0, and CI could not afford the mode in
any case.

Lane regions
------------

Without guides the interpolator lies east of its pins. In pl-1, the cells of
each lane (its four interpolator outputs, its 40 output port registers and
its 32 input port registers, 7,976 cells and 1,052 um2 a lane) have their
centre here:

.. list-table::
   :header-rows: 1

   * - lane
     - pins, x (um)
     - centre without regions (pl-1)
     - centre in regions (pl-9)
   * - 0
     - 5.7 to 67.3
     - 142.5, 45.8
     - 44.7, 30.9
   * - 1
     - 68.2 to 129.7
     - 144.4, 32.3
     - 96.6, 32.0
   * - 2
     - 134.9 to 196.5
     - 219.3, 25.8
     - 164.2, 32.2
   * - 3
     - 197.3 to 258.9
     - 235.5, 53.6
     - 219.8, 30.3

Runs pl-8 to pl-10 put each lane's cells in a group (odb dbGroup) with a
region from the core's south edge, as wide as the lane's pins and as high as
its cells need at a fill of 0.5 (pl-8, 34 um) or 0.35 (pl-9 and pl-10, 49 um).
The placer treats every region as a fence, whatever its type: it keeps all
other cells out of the regions, and INCLUSIVE (pl-9) and SUGGESTED (pl-10)
placed every cell alike. The rest of the block then sits at 67.9% instead of
55.6% of its free area::

   [INFO GPL-0302] Target density 0.6200 is too low for the available free area.
   [INFO GPL-0019] Utilization:                    67.921 %

At a fill of 0.5 the placer diverged and went back to a snapshot at overflow
0.225::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0656036, HPWL increase: 49.8754%.
   [WARNING GPL-0999] Revert to iter:  377 overflow: 0.225 HPWL: 460145786

In pl-9 detailed placement then failed on 137 cells that belong to no group:
port buffers of buffer_ports, slew buffers of repair_design and interpolator
cells outside the lanes' own names::

   [INFO DPL-0034] Detailed placement failed on the following 137 instances:
   [ERROR DPL-0036] Detailed placement failed.

.. list-table::
   :header-rows: 1

   * - figure
     - pl-1, no regions
     - pl-8, fill 0.5
     - pl-9, fill 0.35
   * - HPWL (um)
     - 429,883
     - 460,146 (diverged)
     - 466,950
   * - setup at SS
     - -370.6 ps
     - -471.1 ps
     - -496.5 ps
   * - output port slack
     - 189.0 ps
     - 295.5 ps
     - 246.8 ps
   * - input port slack
     - 25.2 ps
     - 87.1 ps
     - 17.1 ps
   * - detailed placement
     - legal, -377.4 ps
     - not run
     - failed on 137 cells

The regions bring each lane over its pins and gain 58 to 106 ps at the
output ports, which already had 189 ps to spare, and cost 100 to 126 ps on
the worst path, which is the estimator's amplitude update and the block's
open miss. The flow therefore has no lane regions. The placer could hold the
lanes only with regions that leave the rest of the block its area, which
needs a larger core than the frozen outline, and with the port and repair
buffers added to their lane's group before each legalization.

CI stops after global placement
-------------------------------

``make ci-flow`` now builds 3_3_stitch.odb and runs the placed checks, the
floorplan and scan check and ``signoff run --early`` on it. The scan flush
steps of .ci/run read the same database. Port buffers, repair and detailed
placement, 28 minutes of fp-4's stage on 12 threads and 21 minutes of ci-1's
on 8, run only in ``make signoff``. Run ci-4 ran the stages of ``make
ci-flow`` through stitching on fp-4's netlist, with NUM_CORES=1 because 2
more threads served the timing-mode runs at the same time. Its three checks
were then run by their own command lines, since the RTL had changed in the
checkout and make would have synthesized it again.

The first try failed the placed checks on the stitched database::

   FAIL: check_power_grid -net VDD: PSM-0069 [WARNING PSM-0038] Unconnected shape on net VDD at (2.238um, 71.308um) - (3.588um, 71.326um), layer: M1.

Before legalization the cells sit off the rows, so their rails touch no strap.
``check_power_grid -floorplanning`` leaves every instance out and passed a
database with a macro moved into the middle of the core, so it is not used.
flow/check_placed.tcl now counts the cells off the site grid and, where there
are any, takes every movable cell out of its own session's placement before
the grid check, which then judges the straps, the macros and the taps. The
check of every supply pin's net is unchanged. Then::

   placed checks pass on .../ci4/3_3_stitch.odb: endpoints constrained, SDC clean, 10 macros legal,
   supplies connected (grid, macros and taps only, 112712 cells not legalized), 21 clock gates kept
   floorplan and scan check: 71 passed, 0 failed
   PASS  placement    2 of 2 items passed, 12 s
   PASS  exceptions   3 of 3 items passed, 240 s
   PASS  constrained  19 of 19 items passed, 241 s
   PASS  sdc          24 of 24 items passed, 241 s

Global placement from a new floorplan gave fp-4's HPWL at fp-4's iteration
(429,883 um at 433), so the stitched database is the one fp-4 placed.

.. list-table::
   :header-rows: 1

   * - step of ``make ci-flow``
     - before (ci-1, 8 threads)
     - ci-4 (1 thread)
   * - synthesis
     - 8 min
     - not run
   * - floorplan, macros, pins, grid, taps, scan swap
     - 1.5 min
     - 1 min 21 s
   * - global placement and stitching
     - 1 min
     - 1 min 24 s
   * - port buffers, repair, detailed placement
     - 21 min (28 in fp-4, 12 threads)
     - not run
   * - placed checks, floorplan and scan check
     - 3 min with the early run
     - 2 min 12 s
   * - ``signoff run --early``
     -
     - 4 min 2 s
   * - flow step without synthesis
     - about 25 min (32 min 44 s with synthesis)
     - 8 min 59 s

The supply check was seen to fail on a copy of ci-4's stitched database with
one tap cell moved 0.135 um north::

   FAIL: check_power_grid -net VDD: PSM-0069 [WARNING PSM-0038] Unconnected shape on net VDD at (229.176um, 98.676um) - (229.284um, 98.694um), layer: M1.
   [ERROR FLW-0060] 2 placed checks failed on .../bad/moved_tap.odb

The placed checks take 2 minutes on the stitched database (122 s) as on
fp-4's placed one (118 s), which still passes.

The scan flush works on the stitched database, whose chains are complete
before any port buffer is added, so .ci/run flushes 3_3_stitch.odb::

   scan flush: .../scan/vireo_tr.v, 2072 dsp_clk cycles, compile 11 s, simulation 140 s
   chain 0 dsp_clk  expected 1815 inverted   measured 1815 inverted   2072 bits, 0 inverters: PASS
   chain 7 ref_clk  expected 29 inverted     measured 29 inverted     1480 bits, 0 inverters: PASS
   8 passed, 0 failed
   scan-flush-broken: chain 3 alone failed, as it must

Each flush takes about 3 minutes, as on the placed database. With synthesis
(8 minutes in ci-1) the flow step of CI comes to about 17 minutes, our stages
on 1 thread, against 32 min 44 s in ci-1.

Not checked
-----------

- Whether repair_timing, detailed placement and the later stages give the
  same result on another thread count. Only global placement, stitching and
  repair_design were compared.
- Synthesis was not run again. ci-1 took 8 minutes for it on 8 threads.
- ci-4 ran on 1 thread, and CI runs on 8. The early run's time on 8 was not
  measured.
- Lane regions that leave the rest of the block its density, and groups that
  take in the port and repair buffers, were not tried.
- The timing mode's effect after repair, legalization and routing.
