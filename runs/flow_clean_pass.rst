Full pass from a clean checkout
===============================

Runs ``fp-3`` and ``fp-4`` are ``make signoff`` in a fresh clone of the
repository, with an empty build folder, on 12 threads. Both start from the
RTL fix of the power-up fault that the gate-level bench of run fp-2 found.
fp-3 stopped at the routed extraction. fp-4 is the pass of record.

Power-up reset fault
--------------------

The gate-level bench failed ``reset_min`` on both netlists of fp-2: after
the three resets at their minimum lengths from a random or all-ones state,
TONE1_OMEGA and TONE2_OMEGA read random words. An RTL build of the bench
with Verilator's random initial state (``+verilator+rand+reset+1``, all
ones) gave the same failure and a trace:

- the APB domain runs two edges from its start state before its own reset
  takes hold. From all ones it starts a transfer with a bank that has not
  taken its reset values;
- the dsp domain, out of its four-cycle reset by then, takes that transfer
  as its reload and leaves reset, and the estimator copies the random tone
  words into its frequency words in that last reset edge;
- the transfer at the end of the APB reset brings the reset values to the
  shadows, but nothing copies them into the frequency words before the
  first word after a reset.

Two RTL changes followed (commit 9ef1077):

- the transfer that an APB reset makes by lowering a high request carries a
  reload flag at 0 and no longer ends a dsp reset;
- the estimator's frequency words follow the TONE shadows from a reset until
  the first word after it.

With both, the RTL bench with random initial state passed ``reset_min`` on
all ones and seeds 1 to 5, every other test on all ones and seed 7, and the
gate-level bench passed every test on the synthesized netlist (sign-off's
gatesim, three seeds and all ones). The crossing testbench's new power-up
test (tests/unit) failed on the previous reload logic and passes now. It
counts, and excuses as the specification now allows, the power-ups in which
the APB domain starts a transfer before its reset takes hold (11 to 17 of
33 a seed). A sample word that arrives between that early end of the dsp
reset and the transfer at the end of the APB reset would still leave the
frequency words random. This is open.

Changes for the pass
--------------------

- ref_clk: its 31 registers sat about 130 um west of the port, and the tree
  builder's long wires gave them 122 ps of clock slew at TT in fp-2. A stray
  register (the steer_ack synchronizer's first stage) now joins the others,
  and a chain of BUFx12 from the port, one every 45 um, brings the clock to
  them before the tree is built (flow/cts.tcl). On fp-2's placement the
  estimated register clock slew at SS fell from 120 to 18 ps.
- Port registers: the tree builder left parents of the south-edge port
  leaves up to 145 um away in the middle of the die. flow/port_taps.tcl tries
  each such parent at the centre of its loads and keeps the move only if the
  latest port register comes earlier (on fp-2's placement +79 to +54 ps at
  SS). Moving the leaves or the parents a level up the tree made the latest
  register later on fp-2's placement, because the long wires then carried
  the added loads, so that was dropped.
- Estimator: the amplitude step shifts by 14 first and then by GA, so no
  adder sits between the GA shadow and the update. In fp-2, 362 of the 477
  setup misses started at GA (commit e7ec348).
- Power grid: the bump array now has a row on the die's centre line, which
  puts three rows over the core. On fp-2's layout the drop fell from 6.86%
  and 6.97% to 6.49% and 5.74%.
- ECO: slew is repaired with a 5% margin, since sign-off read five pins 1 to
  2 ps over the limit after fp-2's ECO.
- The die outline is fixed at 264.654 x 134.730 um, the outline that 53% of
  the cells and macros synthesized from commit 9ef1077 gives. The frozen RTL
  starts at 52.6% in it.

Run fp-3 (commit 9ef1077)
-------------------------

fp-3 ran synthesis, placement, the trees, repair, global route (no
overflow) and detailed route (0 violations, 27 minutes, 36.1 GB peak), and
stopped after 109 minutes at the extraction before the ECO::

    FAIL  parasitics   0 of 3 items passed, 165 s
            fail SS: 3 of 121101 loaded nets have no or partial parasitics
            (unrouted or open?): ref_clk_trunk_2, ref_clk_trunk_1, ref_clk_trunk_0

The trunk buffers and their output nets had the same names. With the three
nets renamed on a copy of fp-3's routed database, the extraction passed, and
sign-off's slack, clocks and electrical checks on that database (before any
ECO) read:

.. list-table::
   :header-rows: 1

   * - item
     - fp-2 (after its ECO)
     - fp-3 (routed, no ECO)
   * - setup, func, SS
     - -40.4 ps, 477 endpoints
     - -109.8 ps, 825 endpoints, TNS -28.9 ns
   * - hold, FF
     - +1.1 ps
     - -0.4 ps func (3 endpoints), -2.7 ps shift (45)
   * - port skew, dsp_clk, SS
     - 83.5 ps
     - 47.3 ps, 12 of 299 over 45.5 ps
   * - clock-pin slew at TT
     - 122 ps, ref_clk registers
     - 69 ps, 2 dsp_clk pins
   * - slew at SS
     - 5 pins to 322 ps
     - 23 pins to 467 ps (repaired by the ECO)

The ref_clk registers no longer appear in the clock-slew list. fp-3's
placement came out worse than ci-3's, which fp-1 and fp-2 used: the first
repair in detailed placement started at -361 ps against -211 ps, and the
placed database ended at -63 ps against -5.7 ps. The worst paths are the
estimator's GA update and its multipliers, 0.85 to 0.9 ns of logic at SS.
The names were fixed in commit e09623e.

Run fp-4 (commits 08649d2, e09623e and 1b038ff)
-----------------------------------------------

fp-4 started as ``make signoff`` in a clean clone at commit 08649d2 and
synthesized and placed the frozen RTL in the fixed outline. When fp-3
stopped, fp-4 was in global routing with the same trunk names. The clone
was brought to commit e09623e, and ``make signoff`` rebuilt from the clock
tree on. Between the two commits only the clock stages, the views target and
the documents changed, so synthesis and placement are what e09623e builds.
The ECO's incremental detailed route then stopped::

    [ERROR DRT-1231] Pin u_ted_loop/history\[3\]\[61\]$_SDFF_PP0_/SI does not have access point
    Error: eco.tcl, 49 DRT-1231

The ECO of commit 1b038ff destroys every signal wire after the incremental
global route and routes the block again on its guides. The clone was brought
to it and ``make signoff`` went on from the ECO. The detailed routes ran on
12 and 13 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - setup TNS
     - hold at FF
     - notes
   * - detailed placement (placement parasitics)
     - -61.3 ps
     - -18.5 ns
     - -13.1 ps
     - first repair from -370.6 ps, second from -284.0 ps; 57% utilization
   * - trees and repair (placement parasitics)
     - -69.9 ps
     - -15.8 ns
     - -8.1 ps
     - 3,384 hold buffers; 58%
   * - global route (its parasitics)
     - -103.0 ps
     - -44.6 ns
     - +0.2 ps
     - no overflow; 321 hold buffers
   * - detailed route (sign-off's extraction)
     - -85.9 ps
     -
     - -1.3 ps
     - 0 violations; the ECO then added 12 slew and 155 hold buffers

The port-tree stage left its one candidate in place: at the centre of its
loads the latest port register read +62.7 ps against +52.0 ps
(reports/port_taps.txt). The ref_clk trunk took three buffers over 77 um.

fp-4 took 60 minutes from the ECO to the end of the own checks, and the
clock stages before it about 70. Its sign-off run (excerpts in
runs/fp_4_reports.txt)::

    SIGNOFF FAIL vireo_tr (not signed off): 22 passed; failed: slack, clocks,
    electrical, record; open: rtl, ir; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

The lock check was not applicable there, because the clone has no lock
folder beside it. The failures were rows of signoff/pending that this run
made stale or left out:

- slew at SS and port skew passed, so their pending rows had to go;
- hold in shift mode at FF missed by 4.1 ps on 11 in_data inputs, which had
  no row. The flow repairs hold with the func minimum input delay of 25 ps,
  and shift's is 0 ps;
- the record check compared with fp-2's figures (setup slack, wire length,
  excepted endpoints).

signoff/pending now has fp-4's figures, runs/signoff.csv was written by a
second sign-off run of fp-4's database with ``--record``, and the own checks'
misses stand in signoff/pending under keys of their own. A third sign-off
run of the same database, from the repository with the lock folder beside
it, then read::

    SIGNOFF OPEN vireo_tr (not signed off): 25 passed; open: rtl, ir, slack,
    clocks; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - item
     - fp-2
     - fp-4
   * - setup, func, SS
     - -40.4 ps, 477 endpoints, TNS -7.3 ns
     - -81.1 ps, 605 endpoints, TNS -19.0 ns
   * - hold, FF
     - +1.1 ps
     - +2.7 ps func, -4.1 ps shift
   * - slew at SS
     - 5 pins to 322 ps
     - none over
   * - port skew, dsp_clk (sign-off)
     - 83.5 ps
     - 43.8 ps (limit 45.5 ps)
   * - clock-pin slew at TT
     - 122 ps, ref_clk registers
     - 64.3 ps, 3 delay-line registers
   * - IR drop, VDD and VSS
     - 6.86% and 6.97%
     - 6.64% and 5.76%
   * - gate-level bench
     - 18 of 20
     - 20 of 20
   * - SLVT share, hold-buffer area
     - 22.85%, 1.97%
     - 25.14%, 1.76%
   * - accumulator loop arrival at SS
     - +17.8 to +24.6 ps
     - +13.9 to +27.6 ps
   * - wire length, vias
     - 552,680 um
     - 580,098 um, 1,181,452 vias

The worst setup path runs from the GA shadow through the amplitude update
into ff_amplitude. Its 19-bit sum is a chain of 14 MAJx2 cells, a ripple
carry of about 0.4 ns at SS, although ORFS maps the carry chains of its
adders as Kogge-Stone. Finding where the ripple comes from is the next step
for setup; the shift without an adder (commit e7ec348) removed only a small
part of the path. The scan flush passed on all 8 chains of the final
netlist, and the clock report passed every row but the accumulator loop's
arrival at SS.

Not run: setup repair on the routed database, and a `make signoff` that
goes from the clean clone to the end in one go with commit 1b038ff.
