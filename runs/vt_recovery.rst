Vt recovery in the routed ECO
=============================

The ECO (flow/eco.tcl) ends with a Vt recovery on the routed database.
After its detailed route it extracts the new wires with the platform's
OpenRCX rules, as sign-off does, and swaps SLVT cells with setup slack to
the LVT cell of the same footprint, or to RVT above ``vt_rvt_slack``
(100 ps). The swaps go in batches of ``vt_recovery_batch`` (2,000) cells,
most slack first, until SLVT is down to ``eco_slvt_share`` (22.5%) of the
cells. Both corners are timed again after each batch, and while setup WNS
or TNS is worse than before the step, or hold WNS is below both zero and
its value before, the swapped cells with the least slack go back and stay
SLVT. swapMaster between flavours moves no pin, so the route stands.

We could not run the ECO's detailed route here. Runs ``vt-3`` and ``vt-4``
therefore take fp-4's own routed ECO database (5_3_eco.odb, the final
database without fill) and run the step's extraction and recovery on it, on
one thread, and sign-off's timing judges the result. vt-4 is the committed
step, in a session that estimates every net from placement first, as the
ECO does.

What did not work
-----------------

- Halving each batch that failed, with the slack of a cell's own outputs,
  took 4.5 and 3.3 minutes for the first two rounds and swapped 563 and 437
  cells. With the slack of its input drivers as well, 687 and 437 cells in
  2.5 and 3.3 minutes.
- Taking back the swapped cells with negative slack instead: the first
  batch of 2,000 put setup at -151.9 ps, and with every such cell back
  setup stood at -81.16 ps and TNS 18 ps worse than before, so every batch
  was refused. The timer gives a cell's output the worst slew of its inputs,
  so a slower cell on a side input slows the critical path through the cell
  it drives. A cell now also counts the setup slack of the outputs of the
  cells it drives. The driver of each input sees a lighter load (SLVT
  NAND2x1 pin A is 1.177 fF at FF, LVT 1.134 fF), so a cell also stays SLVT
  where an input driver has less than twice the hold margin of hold slack.
  Flops, latches and clock gates stay SLVT, since their setup and hold times
  follow the flavour.
- The worst slack read right after a swap can be stale in this OpenROAD
  build: -492 ps once, then -81.1 ps after the pin slacks had been read,
  with no change made. Every stale figure we saw was too low, so it only
  took more cells back. Recomputing every delay (sta::delays_invalid) before
  each query gave the figures of the incremental update at 32 s a query, so
  the step keeps the incremental update.

Runs vt-3 and vt-4
------------------

vt-3 on fp-4's 5_3_eco.odb::

   Vt recovery: setup -81.11 ps, TNS -19002.8 ps, hold -10.19 ps before
   Vt recovery: round 1, 30272 of 120437 cells SLVT (25.14%), 14142 candidates
   Vt recovery: 2000 cells, setup -101.15 ps, TNS -20801.9 ps, hold -10.19 ps
   Vt recovery: round 2, 28444 of 120437 cells SLVT (23.62%), 12081 candidates
   Vt recovery: round 3, 27174 of 120437 cells SLVT (22.56%), 10513 candidates
   Vt recovery: round 5, 27098 of 120437 cells SLVT (22.50%), 10422 candidates
   Vt recovery: 3174 cells swapped, 263 refused, setup -81.11 ps, TNS -19003.0 ps, hold -10.19 ps after

The hold figure is the flow's constraints, which time shift-mode port hold
in the same session as func. vt-3 ran before flops, latches and clock gates
were left out and before the hold filter on input drivers was added. vt-4,
with both, ended the same way in 3.6 minutes::

   Vt recovery: 3174 cells swapped, 246 refused, setup -81.11 ps, TNS -19003.0 ps, hold -10.19 ps after

On the ECO's repaired database before its route (run rp-6 of
runs/setup_closure.rst) the step swapped nothing in four rounds: TNS stayed
3 to 8 ps worse than before even with one cell left in a batch, so each
swap and its return left the timing changed, and hold fell from +5.03 to
+2.88 ps after the first batch with or without the filters. That database times its
2,720 touched nets on placement estimates, which we take to be the cause,
since vt-4 with the extraction on every net did not show it. rp-6's repair
added 337 SLVT cells (30,269 to 30,606), fewer than the 10,221 candidates
that vt-4 had left, so the routed ECO is expected to end at 22.5% as well.
This is not checked.

Sign-off's timing run on the recovered databases (``signoff run --only
timing -D flow=... -D stage=...``) against fp-4's record. Fill cells, which
fp-4's final database adds, do not change timing.

.. list-table::
   :header-rows: 1

   * - figure at sign-off
     - fp-4 final
     - vt-3
     - vt-4
   * - setup, func SS
     - -81.1 ps, -19.00 ns over 605
     - -81.1 ps, -19.00 ns over 605
     - -81.1 ps, -19.00 ns over 605
   * - setup, func FF
     - +260.5 ps
     - +247.8 ps
     - +247.4 ps
   * - hold, func FF
     - +2.72 ps
     - +2.65 ps
     - +2.72 ps
   * - hold, func SS and TT
     - +8.09 and +8.44 ps
     - +8.09 and +8.44 ps
     - +8.09 and +8.44 ps
   * - hold, shift FF
     - -4.12 ps on 11 inputs
     - -4.12 ps on 11 inputs
     - -4.12 ps on 11 inputs
   * - SLVT share (scripts/cell_mix.tcl)
     - 25.14% (30,272 of 120,437)
     - 22.50% (27,098), pass
     - 22.50% (27,098), pass
   * - LVT and RVT cells
     - not counted
     - 20,099 and 73,240
     - 20,099 and 73,240
   * - runtime on one thread
     -
     - 1.6 min extraction, 2.0 min recovery
     - 1.5 min extraction, 2.1 min recovery

Sign-off's verdict on vt-3 was the same as on fp-4 for these checks: slack
and clocks open on their pending items, the rest of the timing group
passing. vt-3 lost 0.07 ps of hold at func FF and vt-4, with the filters,
none. Leakage was not measured.
