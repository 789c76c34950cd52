Closure pass
============

Run ``fp-6`` is ``make signoff`` in a fresh clone of commit 322873e placed
beside the checkout, with an empty build folder and 12 threads. It ran
uninterrupted from synthesis to the last of our own checks in 2 h 23 min
(09:10 to 11:34 UTC) and ended with exit status 0. It carries the three
fixes below (reference register, ECO slew margin, setup Vt swap) on top of
fp-5's flow.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 371 s
   PASS  electrical   13 of 13 items passed, 368 s
   PASS  routing      6 of 6 items passed, 866 s
   PASS  drc          3 of 3 items passed, 753 s
   PASS  lvs          7 of 7 items passed, 391 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS vireo_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks all passed in the same run: the IR map (VDD 1.61%, VSS
1.57%), the clock report at SS and FF in both modes, the cell mix, the scan
flush of all 8 chains and the setup histogram (no failing endpoint).
Excerpts are in runs/fp_6_reports.txt.

.. list-table:: fp-5b against fp-6 (sign-off figures)
   :header-rows: 1

   * - figure
     - fp-5b
     - fp-6
   * - setup at SS, func
     - -4.8 ps (1 endpoint)
     - +7.7 ps (u_ted_loop/error[12] to u_loop_filter/integral_step[21])
   * - hold at FF, func and shift
     - -7.2 ps and -13.0 ps
     - +1.7 ps (u_input_stage/write_data[97] to an estimator SI)
   * - hold at TT, func and shift
     - -1.3 ps and -12.8 ps
     - +6.8 ps
   * - hold at SS
     - -8.5 ps in shift
     - +11.9 ps
   * - slew at SS
     - 15 pins at 371.9 ps
     - no pin over, worst 277.3 ps
   * - clock-pin slew at TT
     - 53.1 ps
     - 53.2 ps
   * - port skew, dsp_clk at SS
     - 27.2 ps
     - 27.7 ps
   * - dsp_clk mean arrival, SS and FF
     - 327.0 and 199.8 ps
     - 327.3 and 200.0 ps
   * - placed cells
     - 127,301
     - 127,617
   * - wire length
     - 631,780 um
     - 632,143 um
   * - power at the workload, TT
     - 102.5 mW
     - 102.6 mW
   * - IR drop, VDD and VSS
     - 1.61% and 1.57%
     - 1.61% and 1.57%
   * - SLVT share after the Vt recovery
     - 22.10%
     - 21.99%

Stage slacks of fp-6 (flow's own figures, both corners): 10.7 ps setup and
2.4 ps hold after the tree's repair, -18.1 ps and 0.6 ps at global route,
+5.5 ps and -6.1 ps on sign-off's extraction of the route before the ECO,
+7.7 ps and +1.7 ps on the extraction of the ECO's reroute, where the setup
Vt swap found no path under its 5 ps margin. The ECO's repair found 102
slew nets under its 20% margin (132 buffers) and 146 hold endpoints (119
hold buffers). The reroute took the hold margin of 5 ps down to 1.7 ps at FF.

Record and views of fp-6
------------------------

Run fp-6-record is sign-off from the checkout at commit 9d48aab, whose bench
adds ``test=reload``, on fp-6's database (``-D flow`` to fp-6's build,
``--record``, 10 threads). It ended in SIGNOFF PASS with 28 checks passing
and the record written, and its figures equal fp-6's. The new bench passed
on the RTL (16 of 16) and on fp-6's netlists (gatesim 22 of 22), and the
mutants check caught 20 of 20 control mutants.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 922 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vireo_tr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make views`` and ``make handoff`` then ran on fp-6's final database and
sign-off's extraction (3 threads): the four timing models, each in a
session of its own, the abstract, the netlist, both SPEF files and the SDC
of each mode, and the views check ended in VIEWS CHECK PASS.

Release run
-----------

Run fp-6-release is ``signoff run signoff/vireo_tr.toml --release`` from
the checkout at commit 0e5bcbf on fp-6's database (10 threads, 18 min). The
release bars allow nothing open, and the run passed with the record
compared against the file that fp-6-record wrote:

.. code-block:: text

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS vireo_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives release true and no check left out. Release 1.0 is tagged
on the commit that records this run.

Run fp-7
--------

Run fp-7 is ``make signoff`` in a fresh clone of commit 65fa2b8, which has
the flow of 322873e and the bench of 9d48aab, with 12 threads from 11:56
UTC. Its routed, ECO, Vt recovery and final databases are byte for byte
those of fp-6 (final.odb md5 b56869d2a144...), so the flow repeats exactly
from a clean checkout. Its GDS has the same size and differs in 1,344 bytes,
which we take to be the dates that the stream writes (not checked).
It ran uninterrupted to the last of our own checks in 2 h 34 min (to 14:30
UTC) with exit status 0. Sign-off ended in SIGNOFF PASS with 29 checks
passing, the record compared (29 of 29) and the new bench passing on the
RTL and the netlists (bench 16 of 16, gatesim 22 of 22), and every check of
our own passed (IR map, clock report, cell mix, scan flush, setup histogram
with a worst slack of 7.7 ps).

Run fp-5
--------

Run ``fp-5`` is ``make signoff`` in a fresh clone of commit b0a4fcb placed
beside the checkout, so that sign-off compared the lock, with an empty build
folder and 12 threads. It ran uninterrupted from synthesis to the last of our
own checks in 2 h 28 min (04:39 to 07:07 UTC). It carries every change of the closure: the RTL
batch, the synthesis script, the centred bump array and denser grid, the
clock trees built to a slew target, the repair sequences and the flow's
minimum input delay for shift.

Verdict of fp-5
~~~~~~~~~~~~~~~

Sign-off ended in SIGNOFF FAIL with 23 checks passing. Of the items that
fp-4 missed, ir, clocks, rtl, setup at the placement and tree stages, the
accumulator arrival and the SLVT share now pass. Six checks failed:

.. code-block:: text

   FAIL  routing      5 of 17 items passed
   FAIL  drc          2 of 7 items passed
   FAIL  lvs          6 of 7 items passed
   FAIL  slack        30 of 36 items passed
   FAIL  electrical   11 of 13 items passed
   FAIL  record       16 of 25 items passed
   SIGNOFF FAIL vireo_tr (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical, record

Our own checks all passed: the IR map (VDD 1.61%, VSS 1.57%), the clock
report at SS and FF in both modes, the cell mix (SLVT 22.10%, hold buffers
1.19% of cell area) and the scan flush.

Routed database damaged after the ECO's route
---------------------------------------------

The ECO's detailed route ended clean (``Number of violations = 0``), but the
database it wrote failed sign-off's routing check with 42,710 router
violations (28,829 of them M2 minimum area, 9,754 M3 corner spacing), and
the GDS lost 15 M2 paths:

.. code-block:: text

   fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 8.757 um, ...
   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), ...

KLayout's deck then found 26,533 V1.M2.EN.2 markers, 2,161 M3.S.6 and 208
M2.S.6, which fp-4 did not have. The markers are spread over the die and
over every common cell master, so no cell or region causes them. The only
new step between the route and the write was the Vt recovery's OpenRCX
extraction in the ECO's own session. The same finishing and GDS steps on
fp-5's database before the ECO (5_2_route.odb, run fp-5-route) stream
without a single joined path. The extraction now runs nowhere in the flow:
the ECO writes its database straight after the route, and the Vt recovery
is a stage of its own on sign-off's extraction (commit 72b4f67). The ECO was
run again on fp-5's 5_2_route.odb with that change (run fp-5b).

Figures
-------

.. list-table:: fp-4 against fp-5, sign-off's figures (extracted, SS unless named)
   :header-rows: 1

   * - figure
     - fp-4
     - fp-5
   * - setup, func
     - -81.1 ps, 605 endpoints
     - -4.8 ps, 1 endpoint
   * - hold, func FF
     - +2.7 ps
     - -7.2 ps (4 scan_in to SI endpoints)
   * - hold, shift FF
     - -4.1 ps (11 in_data inputs)
     - -13.0 ps (124 in_data inputs)
   * - slew at SS
     - no pin over
     - 15 pins at 372 ps in u_ted_loop
   * - clock-pin slew at TT
     - 64.3 ps
     - 53.1 ps
   * - dsp_clk insertion
     - 324.2 ps
     - 327.0 ps
   * - port skew (sign-off)
     - 43.8 ps
     - 27.2 ps
   * - accumulator loop arrival
     - +13.9 to +27.6 ps
     - +9.8 to +12.0 ps
   * - IR drop VDD, VSS
     - 6.64%, 5.76%
     - 1.61%, 1.57%
   * - SLVT share
     - 25.14%
     - 22.10%
   * - hold buffers
     - 1.76%
     - 1.19%
   * - cells (logic, placed)
     - 105,247, 120,437
     - 115,769, 127,301
   * - wire length
     - 580,098 um
     - 631,780 um
   * - power at the workload
     - 113.9 mW (with the limits' old macro figure)
     - 102.5 mW, 54.5 mW of it in the macros

Stage by stage, on the flow's own parasitics: placement -6.2 ps (fp-4
-61.3 ps), after the trees and repair +10.7 ps with a 10 ps margin, at
global route -13.8 ps (TNS -69 ps), on sign-off's extraction of the route
+9.2 ps before the ECO's repair.

Shift hold at the sample inputs
-------------------------------

The flow's constraints now give the sample inputs shift's 0 ps minimum input
delay, and the flow's repair saw hold met at FF with its 5 ps margin after
the ECO. Sign-off still reads -13.0 ps at FF in shift on 124 in_data inputs,
and -12.8 ps at TT, while func passes on the same paths with its 25 ps.

A plain sta session on fp-5's final netlist and sign-off's FF extraction
(run hold-q) reads the same -13.0 ps on in_data[86] in the flow's own mode.
The port budget counts from a reference register that the constraints pick
near the mean clock arrival, and here that register sits behind an
interpolator clock gate and arrives at 186.0 ps at FF, while the port
register on the ungated tree arrives at 215.0 ps:

.. code-block:: text

   183.58 ^ clkbuf_leaf_10_u_farrow/stage_clk[2]/Y (BUFx8_ASAP7_75t_L)
   186.04 ^ u_farrow/g_output[10].u_horner/g_horner[3].acc[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.00  186.04 v input external delay
   ...
   215.01 ^ u_input_stage/port_data[86]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
          -13.02   slack (VIOLATED)

A register that lies at the mean at SS need not lie at the mean at FF, so
the hold that the flow repairs depends on which register the session picks.
The ECO's repair, whose session picked its reference before the full
reroute, saw the inputs met. The next step is a hold margin at the sample
inputs that covers the spread of the reference at FF, or a repair that
reads each corner's own reference.

Run fp-5b
---------

fp-5b is fp-5 resumed at its ECO: fp-5's 5_2_route.odb with commit 72b4f67,
whose ECO writes its database straight after the route and whose Vt
recovery reads sign-off's extraction in a stage of its own. Sign-off ran on
its database from the checkout at commit 678b696 with ``--record``. The
route ended clean as before, the stream joined no path, and the database
that fp-5 lost now passes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vireo_tr (not signed off): 26 passed; open: slack, electrical

Setup, hold and slew equal fp-5's, so the extraction had not changed timing.
The Vt recovery found SLVT at 22.10%, under its 22.5% target, and swapped
nothing. Our own checks pass on fp-5b: the IR map (1.61% and 1.57%), the
clock report at both corners in both modes, the cell mix and the scan flush
of all 8 chains.

Reference register and the order of a stage
---------------------------------------------

The hold of the shift section above followed the order in which a stage read
its files. Every stage after the tree read the SDC right after the database,
before any parasitics, so the port budgets chose their reference register
from clock arrivals without wires. Run ref-order read fp-5b's final
database and sign-off's SS and FF extraction in the flow's mode, twice, in
plain OpenROAD sessions of 4 threads (build folder refdiag):

.. code-block:: text

   order                        reference (dsp_clk)                              in_data[86] hold at FF   first scan_in hold at FF
   SDC, then SPEF (the flow's)  u_farrow/out_data[0]$_SDFFE_PP0P_/CLK             +4.43 ps                 +10.21 ps
   SPEF, SDC, SPEF again        u_jitter_estimator/frequency_sum_low[1][6]/CLK    -11.66 ps                -5.87 ps

With the extraction read first, the flow's mode reads what sign-off reads at
FF in shift (-13.0 ps) and in func (-7.2 ps at scan_in) to within 1.4 ps;
the rest is the one reference that serves both corners of the session. The
mean arrival is 327.0 ps at SS and 199.8 ps at FF in both orders. So
load_stage now takes the script that annotates a stage's parasitics, runs it
before the SDC and again after it (for set_load), and the tree's repair,
global route, the ECO and the Vt recovery pass theirs.

Run eco-test read fp-5's routed database with that ECO script up to its
reroute (8 threads): the repair found 278 hold endpoints, inserted 66 hold
buffers and ended with in_data[56] at +5.08 ps at FF in the flow's mode, the
hold margin.

Slew at interp_data[97]
-----------------------

The 15 slew pins lie on one net, interp_data[97]: an INVx1 in
u_farrow/g_output[9] at (176, 4) um that drives an AND2 beside it and three
u_ted_loop gates at (81, 3) um, 95 um along the south edge. On the route's
extraction, which the ECO repairs on, its far pin read 288.5 ps at SS, under
the ECO's 5% margin (304 ps); the ECO's full reroute took its wire from 15.6
to 20.6 fF and the pin to 371.9 ps. The ECO's slew margin is now 20%. In run
eco-test that repair found 107 nets under the margin, resized 39 cells and
inserted 142 buffers on 77 nets, and no pin was over the limit after it.

Setup after the reroute
-----------------------

The one setup miss of fp-5b (-4.8 ps) came from the ECO's reroute, after
its repair. The Vt recovery stage reads the extraction of the final wires,
so it now first swaps the cells of each path under 5 ps that are not SLVT to
the SLVT cell of the same footprint, which moves no wire. Run vt-up ran that
stage on fp-5b's ECO database and sign-off's extraction of it (4 threads):

.. code-block:: text

   Setup Vt swap: setup -4.75 ps, TNS -4.8 ps, hold -11.66 ps before
   Setup Vt swap: round 1, 2 cells, setup 9.30 ps, TNS 0.0 ps, hold -11.66 ps
   Vt recovery: round 1, 28133 of 127301 cells SLVT (22.10%), 27600 candidates

The hold figure of that session is fp-5b's own shift miss, now read with the
reference that sign-off uses.

Not checked
-----------

- fp-5's routed database before the ECO was not given to sign-off's routing
  check (24 minutes a run).
- Run fp-5-route gave sign-off's drc check the fill and GDS of fp-5's
  database before the ECO, and it passed; its routing check was not read.
- fp-6 signs off with 1.7 ps of hold at FF and 7.7 ps of setup at SS. The
  ECO repairs hold to 5 ps on the route's extraction, and its reroute took
  3.3 ps of that, so a change that moves the reroute more could reopen hold
  at FF. No run with a larger ECO hold margin was made.
- The flow's two-corner session picks one reference register for SS and FF
  together, where sign-off picks one a corner. In run ref-order the two
  differed by 1.4 ps of hold; fp-6 was not measured for it.
