Static IR drop at every bump phase
==================================

Slices abut at 264.654 um, which is no multiple of the 50 um bump pitch, so
slice k meets the chip's bump array shifted by 14.654k um (mod 50) along x
and every x phase occurs on the spine. Release 1.0 was analysed only with
the array centred on the block. We ran sign-off's power and ir checks on the
release database (build/flow/final.odb of run fp-6) at ten x phases, with
both rails shifted together by s = 0, 5, ..., 45 um and the y phase kept.

What was run
------------

``make bump-phases`` runs scripts/bump_phases.tcl on the final database. It
reads the M9 straps and writes signoff/bump_phases/vireo_tr_xNN.toml for
each shift, each with the locked limits, a shared part generated from
signoff/vireo_tr.toml (base.toml) and its own power.sources. The pad rules
are those of the grid script. A pad that hangs over the east or west die
edge is counted and feeds the straps under its part inside the die. In
this grid a pad centred off the die can reach only the east VDD strap, and
none of the ten phases puts one there. At s = 0 the script compares its
points with the released configuration and stops on any difference. It
gives exactly the 360 VDD and 384 VSS points of signoff/vireo_tr.toml, and
a copy of that file with one coordinate moved by 1 nm stops it::

   [ERROR FLW-0154] vireo_tr_x00: the 360 VDD points at no shift differ from the 360 of /tmp/bp_test/spoiled.toml, first at point 180 (["M9", 132.327, 66.365] against ["M9", 132.327, 66.366])

``make bump-phases-ir`` then runs, two at a time::

   signoff run signoff/bump_phases/vireo_tr_xNN.toml --only power,ir -j 4 --out build/ir_phases/xNN

The power check extracts its own parasitics and simulates the workload on
the final netlist, so ``--only power,ir`` needs no other group. Each run took
about 14 minutes (power 300 s, ir 520 to 540 s). scripts/ir_map.py read
every run's voltage and current files. Runs ir-x00 to ir-x45 are these ten.

Results
-------

Run ir-x00 repeats fp-6 (1.6144% and 1.5719%). Six of the ten phases
exceed 2%.

.. list-table:: Worst drop per rail (TT, 0.7 V, 102.6 mW)
   :header-rows: 1

   * - run
     - shift (um)
     - VDD
     - VSS
     - feed points (VDD, VSS)
   * - ir-x00
     - 0
     - 1.61% (11.3 mV), leaf of rank 1 column 0
     - 1.57% (11.0 mV), leaf of rank 3 column 0
     - 360, 384
   * - ir-x05
     - 5
     - **2.02%** (14.2 mV), rank 1 column 0
     - 1.54% (10.8 mV), rank 3 column 0
     - 360, 384
   * - ir-x10
     - 10
     - **2.42%** (16.9 mV), rank 1 column 0
     - **2.54%** (17.8 mV), rank 2 column 1
     - 360, 360
   * - ir-x15
     - 15
     - **2.83%** (19.8 mV), rank 1 column 0
     - **2.55%** (17.9 mV), rank 2 column 1
     - 240, 240
   * - ir-x20
     - 20
     - **3.24%** (22.7 mV), rank 1 column 0
     - **2.21%** (15.4 mV), rank 2 column 1
     - 240, 240
   * - ir-x25
     - 25
     - 1.46% (10.2 mV), rank 0 column 1
     - 1.85% (13.0 mV), rank 2 column 1
     - 264, 240
   * - ir-x30
     - 30
     - 1.55% (10.8 mV), rank 3 column 1
     - 1.98% (13.9 mV), rank 0 column 0
     - 264, 240
   * - ir-x35
     - 35
     - **2.72%** (19.0 mV), rank 3 column 1
     - **2.33%** (16.3 mV), rank 0 column 0
     - 240, 240
   * - ir-x40
     - 40
     - **2.34%** (16.4 mV), rank 3 column 1
     - **2.32%** (16.2 mV), rank 0 column 0
     - 360, 360
   * - ir-x45
     - 45
     - 1.93% (13.5 mV), rank 3 column 1
     - 1.60% (11.2 mV), rank 1 column 1
     - 360, 384

Each failing phase has a row NAME:ir in signoff/pending. With the rows in
place, ``make bump-phase-ir-x05`` gave the same 2.0233% and ``OPEN  ir``,
and the target still fails on the map script's verdict.

Every worst pin is the VDD or VSS pin of a macro clock leaf buffer in the
channel beside the named delay-line register file, at the north edge
(y = 129.6 or 129.87 um). The worst phase is +20 um. Sign-off and the map
script report for it::

   fail drop/VDD: 3.2436 % (at most 2), 22.7 mV at macro_clock_leaf_u_delay_line_g_rank_1__g_col_0__u_ram_u_macro (14.958, 129.87)
   fail drop/VSS: 2.2054 % (at most 2), 15.4 mV at macro_clock_leaf_u_delay_line_g_rank_2__g_col_1__u_ram_u_macro (248.778, 129.6)
   note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 240 points of power.sources
   VDD largest segment current 5.161 mA, M8 (47.394, 112.281) to M8 (48.246, 112.440) um
   VSS largest segment current 2.899 mA, M8 (230.298, 114.306) to M8 (234.372, 113.850) um

Its map (VDD above, VSS below, each colour a tenth of the limit, crosses on
the feed points) shows the VDD drop spread over the whole north-west corner:

.. image:: ir_x20_drop.png

Cause
-----

The worst drop follows the distance from the corner delay-line row to the
nearest bump column of its rail that feeds a strap. For VDD in the west row
the column moves from x = 32.3 um (s = 0) to 52.3 um (s = 20), 17.4 to
37.4 um from the leaf at x = 14.958 um, and the drop grows by 0.08 points
per um, from 1.61% to 3.24%. The row's current reaches the corner along the
M8 straps. At s = 20, 14.7 mA of VDD crosses x = 40 um westward in the six
M8 straps over the west row, and 10.5 mA crosses x = 30 um.

A bump column that hangs over a die edge would be nearer, but it feeds
nothing at these phases. The outermost M9 straps stand 3.7 um (VDD, east),
6.5 um (VSS, west and east) and 9.3 um (VDD, west) inside the die edges,
and a pad feeds only straps that lie wholly under it. At s = 20 the VDD
pad at x = 2.327 um covers none. The phases with two straps under every pad
(240 points) are the worst, but the count of straps matters less than this
distance.

Grid strengthening
------------------

eco/pdn_strengthen.tcl, for ECO 1, adds only M8 and M9 shapes and M8 to M9
vias, from ``ECO_PDN_IN`` to ``ECO_PDN_OUT``:

- every M8 strap of both rails widened from 1.6 to 1.76 um about its
  centre, the most that the 1.0 um spacing of wide wires leaves at the
  2.778 um strap pitch, since M8 carries the current to the corners;
- a VDD M9 strap at the regular pitch west of the grid (x = 3.739 to
  5.339 um) and a narrow VSS strap of 0.578 um at each core edge, which is
  all that fits inside the core with that spacing;
- the M8 straps of each rail extended to its new straps, with 23 or 24 vias
  on each new strap and the new straps added to the supply pins.

We ran it on a copy of the final database in build/ir_phases/strengthen.
Its COMPONENTS and NETS sections in DEF are those of the release, so no
cell and no signal wire moved. Feed points came from scripts/bump_phases.tcl
on the copy (``BUMP_REFERENCE=none``), into configurations of our build
folder that point at it, and each phase ran as above (runs ir-pdn-x00 to
ir-pdn-x45, in build/ir_phases/strengthen/xNN).

.. list-table:: Before and after, worst drop per rail
   :header-rows: 1

   * - shift (um)
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - 0
     - 1.61%
     - 1.55%
     - 1.57%
     - 1.54%
   * - 5
     - 2.02%
     - 1.92%
     - 1.54%
     - 1.51%
   * - 10
     - 2.42%
     - 2.28%
     - 2.54%
     - 1.59%
   * - 15
     - 2.83%
     - 2.66%
     - 2.55%
     - 2.46%
   * - 20
     - 3.24%
     - 1.44%
     - 2.21%
     - 2.13%
   * - 25
     - 1.46%
     - 1.43%
     - 1.85%
     - 1.80%
   * - 30
     - 1.55%
     - 1.52%
     - 1.98%
     - 1.90%
   * - 35
     - 2.72%
     - 2.63%
     - 2.33%
     - 2.23%
   * - 40
     - 2.34%
     - 2.27%
     - 2.32%
     - 1.53%
   * - 45
     - 1.93%
     - 1.88%
     - 1.60%
     - 1.57%

The new edge straps take the hanging pads at three phases (VDD at +20 um,
VSS at +10 and +40 um), and those rails fall to 1.4 to 1.6%. The wider M8
gains 0.03 to 0.17 points elsewhere. Five phases still exceed 2%: +10, +15,
+20 (VSS), +35 and +40 um, the worst at +15 um with VDD at 2.66% (18.6 mV)
at the same leaf as before.

M8 and M9 alone cannot bring every phase within 2%. Both layers already
carry the two rails over 58% of the die (63% after the widening), M8 is
limited to 2.0 um wires, and a pad whose centre lies more than about 5 um
beyond the die edge covers no strap inside the core. Some phase therefore
always leaves a corner row fed from about 27 to 32 um away, where the drop
after the widening is still 2.3 to 2.7%. From the slope above, the
lateral conductance over the corner rows would have to rise by another
third. M5 to M7 cannot give that where no signal wire lies. Over the corner
macro rows M7 carries signal wires in 0.1% of its area, but it runs along
y. M6 runs along x, but it carries signal wires in 7.7% of its area with no
band free along a whole row, and its width table stops at 0.544 um, so
widening the M6 straps from 0.288 um where they are free would add about
13% to the lateral conductance at most. We propose instead that the M8
straps run to the die edges, so that abutted slices join their meshes at
the same y and a bump that hangs over an edge feeds both. That puts M8 into
the 2.16 um edge margins that the abstract now leaves open, and it can only
be judged in a top-level analysis of neighbouring slices.

Checks of the strengthened copy
-------------------------------

The narrow straps were first written 0.579 um wide, an odd width in
database units, which the DEF writer turns into a horizontal path as wide
as the strap is long. The script now rounds them to 0.578 um. The ir runs
above used the 0.579 um copy, and grid and drc the 0.578 um one
(build/ir_phases/strengthen/v2)::

   PASS  grid         7 of 7 items passed, 94 s
   PASS  drc          3 of 3 items passed, 1298 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 111505 markers lie in 13 rules that stock blocks break too, and are not judged

The GDS of the copy was streamed from its DEF with the flow's own
def2stream command. Since sign-off's deck draws its windows at random, we
also ran the kit's KLayout deck on five 14 um wide windows of the release
GDS and of the copy: the north and south ends of both edge strips, where
the new straps and the extended M8 lie, and one in the middle of the die.
Every window gives the same markers in every rule on both (543 to 3,308
per window), so the changes add none.

The script stops on its own faults: run on its own output, it finds no room
for the west strap (``[ERROR FLW-0161] the regular VDD strap west of the
grid leaves the core``), and at an M8 width of 1.8 um it finds the straps
too close (``[ERROR FLW-0162] M8 straps 0.978 um apart at y = 5.349 um``).

Not checked
-----------

- Phases between the ten samples, and any y phase other than rows on the
  horizontal centre line.
- The strengthened copy was not checked for routing, antennas or LVS, and
  its hand-off views (LEF, GDS) were not built.
- The drop in the bumps and the package, which adds to the block's.
- The proposed M8 extension to the die edges, which needs the top level.

Later strengthening
-------------------

A second and a third version of eco/pdn_strengthen.tcl followed, from the
current maps of the failing phases. The committed version is the last one.
On a copy of fp-6's final database with it, sign-off's power and ir checks
were run at the five phases that the first version left over 2% (runs
ir-final-x10, x15, x20, x35 and x40, build/ir_phases/pdn_final):

.. list-table::
   :header-rows: 1

   * - run
     - shift (um)
     - result
   * - ir-final-x10
     - 10
     - pass, both rails
   * - ir-final-x15
     - 15
     - VSS 2.18% (15.3 mV) at the macro clock leaf of rank 2, column 1
       (248.778, 129.6 um), VDD within 2%
   * - ir-final-x20
     - 20
     - pass, both rails
   * - ir-final-x35
     - 35
     - pass, both rails
   * - ir-final-x40
     - 40
     - pass, both rails

The other five phases, which passed with the first version, were not run
again with the last one, and the grid and drc checks were not repeated on
it. The change from the first version and its own record of cause and fix,
the IR analysis of our own at the requirements' macro power
(scripts/ir_requirements.tcl) and the ten phases on an ECO 1 database with
the last version have not been completed, so +15 um stays open.

Own analysis at the requirements' macro power
---------------------------------------------

The architecture lets an IR analysis of our own at the requirements' macro
power (1.5 mW for each 1R1W macro, 0.6 mW for each single-port one) stand
in where sign-off, which takes the macros at their Liberty power (6.0 and
3.1 mW at the workload) and can only add to it, fails the limit alone.
scripts/ir_requirements.tcl solves each rail at each phase in OpenROAD with
the extraction rules' layer resistances and the platform's cut
resistances, every other instance at its power from a sign-off power run.

Run ir-r10-x00 is ``make -f scripts/bump_phases.mk bump-phase-ir-x00`` on
run r10-1's database (release 1.0 rebuilt): sign-off reads VDD 1.61% and
VSS 1.57% at 102.61 mW, as fp-6 did. Run ir-req-1 is ``make -f
scripts/ir_requirements.mk ir-requirements`` on the same database with
that run's power (20 sessions of about 40 s), and run ir-req-lib-1 the
same with ``IR_REQ_MACRO_MW=`` (macros at their Liberty power), for the
comparison with sign-off. Both tables are in runs/ir_requirements.txt.

.. list-table:: Worst drop per rail, own analysis, and sign-off (fp-6)
   :header-rows: 1

   * - shift (um)
     - requirements' power (ir-req-1)
     - Liberty power (ir-req-lib-1)
     - sign-off, Liberty power
   * - 0
     - 0.80%, 0.94%
     - 1.33%, 1.28%
     - 1.61%, 1.57%
   * - 5
     - 0.88%, 0.93%
     - 1.70%, 1.25%
     - 2.02%, 1.54%
   * - 10
     - 0.98%, 1.15%
     - 2.05%, 2.12%
     - 2.42%, 2.54%
   * - 15
     - 1.11%, 1.15%
     - 2.41%, 2.13%
     - 2.83%, 2.55%
   * - 20
     - 1.24%, 1.06%
     - 2.78%, 1.82%
     - 3.24%, 2.21%
   * - 25
     - 0.75%, 0.96%
     - 1.21%, 1.51%
     - 1.46%, 1.85%
   * - 30
     - 0.80%, 0.93%
     - 1.23%, 1.69%
     - 1.55%, 1.98%
   * - 35
     - 1.13%, 1.03%
     - 2.27%, 2.00%
     - 2.72%, 2.33%
   * - 40
     - 1.01%, 1.03%
     - 1.94%, 1.99%
     - 2.34%, 2.32%
   * - 45
     - 0.90%, 0.94%
     - 1.58%, 1.22%
     - 1.93%, 1.60%

Each cell gives VDD, then VSS. At Liberty power our analysis reads 14 to
24% under sign-off at every phase and rail (sign-off over ours 1.17 to
1.31), and the same pins are worst: the macro clock leaf buffers beside the
delay-line register files. It fails four of sign-off's six failing phases
(+10, +15, +20 and +35 um); at +5 and +40 um it reads 1.70% and 1.94%
where sign-off reads 2.02% and 2.34%. That run is also the check's failing
input: ``ir requirements: FAIL`` with the phases and pins named, exit 1.

At the requirements' macro power every phase passes, the worst VDD 1.24%
at +20 um and VSS 1.15% at +15 um. Each figure scaled by its own phase's
and rail's ratio to sign-off gives at most 1.45% (VDD, +20 um), and the
worst figure scaled by the largest ratio 1.63%, both within 2%. So the six
failing phases of release 1.0 stand in signoff/pending as 'tool:' rows
with these figures. Not run: this analysis on an ECO 1 database, and at y
phases other than the one that the integration notes give.

Run ir-x20-r2 tried the worst 'tool:' row again with sign-off 1.6d, as
``make -f scripts/bump_phases.mk bump-phase-ir-x20`` on r10-1's final
database (commit 7cd50c8). Sign-off's power check still takes each macro at
its Liberty power and lets ``power.macro_mw`` only add to it, and it gives
the same figures as run ir-x20: 102.61 mW, VDD 22.70 mV (3.24%) at the
macro clock leaf of rank 1 column 0, VSS 15.44 mV (2.21%). The six rows stay.
