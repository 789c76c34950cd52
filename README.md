# Vireo-TR

Vireo-TR is the timing recovery of one 2.2 GBd subcarrier of a subsea coherent
DSP. Each 1.1 GHz cycle it takes 8 complex samples, holds them in SRAM for a
programmed depth, and returns 8 samples interpolated by a Farrow filter at a
delay that a slow feedback loop and a two-tone jitter feedforward set
together. It is one flat block, `vireo_tr`, in ASAP7 at SS, 0.63 V, 100 C,
with ten SRAM macros, three clocks (dsp_clk, apb_clk and ref_clk) and two
modes (func and shift).

![Routed vireo_tr, run fp-6](runs/fp_6_final.png)

Routed block of run fp-6 (release 1.0): estimator pink, interpolator violet,
look-ahead detector dark blue, loop detector olive, delay line green, APB
registers blue, loop filter cyan, macros grey.

**Release 1.1 (ECO 1) is not signed off, and its present RTL has no
finished layout.** Release 1.1 is one ECO on release 1.0's database with
every repair since 1.0, as patches in eco/ that `make eco-src` applies to a
copy of the locked sources:

- eco/steer_handshake.patch: a steering word that release 1.0 acknowledges
  without sending after a dsp reset (review rows R23 to R28).
- eco/estimator.patch: the estimator's C0 starts from the mean vector of
  live records 8 to 263 after a dsp reset (R33). Release 1.0 took a
  one-word record, and the earlier patch the eighth record's angle, which
  in 27 of 96 model draws lay 0.42 turn or more from the mean vector's
  angle; the fit then settled about half a turn off, in 5 of them with
  tone 1's amplitude at the 16-bit limit (2.06 times the uncorrected jitter
  on the bench's `ff_start_far`, 0.101 after the mend).
- eco/loop_wrap.patch: the loop's delay wraps by one unit interval within
  1 to 5 samples instead of clamping at the window's ends, and the steering
  filter first updates 16 windows after a dsp reset (R32). With the clamp,
  the pull-in from DELAY_INIT could run to an end of the window, where the
  feedforward lost half its term and the steering integral ran away (9 of
  24 model draws at FARROW_ORDER 4 with a steered synthesizer; none of 80
  with the mend, specification, Steering).
- eco/depth_lag.patch: the delay line's read address takes DEPTH through
  seven registers, so after a DEPTH write the read pointer jumps at the
  eighth dsp_clk edge after the shadow loads, with the feedforward index.
- eco/pdn_strengthen.tcl: M8 and M9 straps and vias for the bump phases
  that other slices of the spine meet.

The bench tests of the wrap, the hold-off and the start vector fail on the
RTL before those mends and pass on the patched copy (doc/verification.rst,
Release 1.1: delay wrap, steering hold-off and start vector). One weakness
stays: the bench replays a stimulus that the model made in a loop with its
own steering words, so it cannot close the loop around another RTL. On the
RTL before the mend the `pullin` case fails by its steering words, not by the
clamp that the model's own loop shows for that draw.

`make eco` builds release 1.1 on the released database (runs/eco1.rst).
Run eco1-12 lays the present patches out on release 1.0 rebuilt as run
r10-4, with the corner fix, the keep-out stage and the leaf buffers'
placement and Vt of the earlier runs. Its patch adds 4,803 cells and
removes 2,541, twelve times eco1-10's, mostly cones that the RTL change does
not touch: the new synthesis merged a register of the estimator's update
(``commit_window[1]``) into an equal one, and the netlist compare does not
yet follow such a merge (runs/eco1.rst, Run eco1-12). The ECO's goals do not
hold for that patch. Run eco1-12 was not finished when this was written,
so run eco1-10 (commits d8b9edb to a710fc6, on run r10-2's
database) is the last finished layout. It is a layout of release 1.1's
earlier patches, without the wrap, the hold-off and the start vector, and
every release 1.1 layout figure below is eco1-10's. Its sign-off run
(eco1-10-signoff) ends in **SIGNOFF FAIL**, and these items stay open
(signoff/pending):

- routing: 24 corner-spacing markers (2 on M2, 22 on M3) that the corner
  fix had no room to mend, of 147 after the repair's route.
- our metal gap check (`make metal-gaps`) finds 78 faults in eco1-10's GDS:
  the same 24 corner gaps, 9 M3.S.2 gaps of 21 nm and 45 M4.S.3 and S.4
  tip gaps of 17 or 19 nm, beside the pads of the VDD grid's via stacks.
  Sign-off's DRC passes, but it judges a sample of the die's windows.
- dsp_clk insertion (our clock report): the latest register arrives at
  356.0 ps at SS against 350 ps, 69 registers over (release 1.0 352.0 ps).
- record: no passing run to record.

The ECO flow holds a mend for each of the first three, tried on run
eco1-10's own databases (runs/eco1.rst, Mends tried on eco1-10's
databases) but not yet checked in a finished layout:

- the corner fix judges the neighbouring track by what would break a rule:
  on eco1-10's repair route it extends the ends of 145 of the 147 markers,
  and the two others are already carried past each other (run
  eco1-10-fix-trial).
- a keep-out stage (6_keepout, eco/eco_keepout.tcl) routes again every
  signal net that passes an M3 via pad's end of the VDD grid, ends beside
  an M4 pad's end or runs within a clock trunk's wider spacing, with those
  zones as obstructions: 140 nets on eco1-10's repair route, routed with
  no router violation (run eco1-10-keepout-trial).
- the new clock leaf buffers start within 4 um of the crowded leaf's
  buffer, and the Vt recovery swaps a new leaf buffer to SLVT where its
  latest register is over 350 ps (356.0 to 348.8 ps on eco1-10's database,
  run eco1-10-leafvt-trial).

Run eco1-11, the same layout mends with the earlier patches, was stopped
unfinished when the machine was replaced, and eco1-12 takes its place. On
eco1-10 the scan flush passes on all 8 chains. Report excerpts are in
runs/eco1_10_reports.txt and the layout in runs/eco1_10_final.png. The
earlier runs eco1-4 to eco1-9 are in runs/eco1.rst.

**Release 1.0** is tag `v1.0`: the RTL, constraints and flow of commit
322873e, which run fp-6 built and signed off (`make signoff` in a clean
clone, SIGNOFF PASS, 29 checks), with the testbench of commit 9d48aab and
the hand-off documents from fp-6. Sign-off's release bars (run fp-6-release)
end in SIGNOFF PASS with none open. Run fp-7 repeated fp-6's databases byte
for byte. Since then the bump array was analysed at ten x phases on fp-6's
database (runs ir-x00 to ir-x45, runs/ir_phases.rst). Six of the ten exceed
the 2% per rail, the worst VDD 3.24% at +20 um, so release 1.0 meets the IR
limit only at the centred phase, and each failing phase stands in
signoff/pending. Two checks were made stricter later, and run on release
1.0 rebuilt in this checkout (run r10-1): sign-off's shift timing now clocks
the registers behind the clock gates and meets hold at FF by 3.7 ps, and
the clock report judges the latest dsp_clk register, which arrives at
352.0 ps at SS against 350 ps (signoff/pending). With the sign-off now on
this machine (1.6d), release 1.0's crossings check fails in shift mode on
r10-1's database (run r10-crossings): the scan stitch put the first stage
of `u_status_acknowledge_sync` ahead of another synchronizer's first
stage, so in shift mode it drives two flops; signoff/pending lists it, and
release 1.1's scan stage mends it. Its structure, placement, macros and
grid checks pass with 1.6d (run r10-layout).

## Targets and results

Release 1.0's figures are those of run fp-6 (commit 322873e), from its
sign-off run and our own checks, except where a row names run r10-1, the
rebuild of release 1.0 in this checkout at commit 8ce3fb9 with the lock's
shift constraints, or run r10-2, its rebuild on a new machine at commit
83938b9 (the same flow). Release 1.1's bench figures come from its bench on the
patched copy (run eco1-bench-12 at commit 31bf69a), its tracking figures
from model/study_tracking.py (runs/study_tracking.txt, and runs/study_tracking_seed11.txt for seed 11), its functional
checks from run eco1-function, and its layout figures from run eco1-10
(commits d8b9edb to a710fc6, on run r10-2's database) and its sign-off run
eco1-10-signoff (runs/eco1.rst, runs/eco1_10_reports.txt), except where a row
names run eco1-9. The tracking study, run eco1-function and run eco1-10
are of release 1.1's earlier patches, before the wrap, the hold-off and the
start vector, and were not run again. Where release 1.1 has no figure, the
check was not run on it.

| target | limit | release 1.0 | release 1.1 |
|---|---|---|---|
| throughput | 8 samples per cycle | 8 | 8 |
| sample latency beyond the depth | 16 cycles | 15 | 15 |
| loop latency | 22 cycles | 18 (at the pins) | 19 (the bench's `loop_step` measure; no stage was added, and the first reacting word depends on the delay at the step) |
| lock from any static offset | bench bound 0.05 UI | worst phase 0.023 UI from the lock point | bench `lock` passes |
| feedforward residual, tones of 0.15 UI at 3.7 MHz and 0.08 UI at 8.9 MHz, no static offset, 30 dB | bench bound 0.2 of uncorrected | 0.048 at D 279 and 511, 0.119 at D 262 | 0.087 at D 279 and 511, 0.174 at D 262 (the fit starts a window later, and the measure covers windows 3 to 7); after a dsp reset with a steered synthesizer (`pullin`, draw 1142) 0.168, delay within 0.039 sample of the middle and word within 2 LSB from window 64; far start (`ff_start_far`, draw 1636) 0.101, 2.057 before the mend |
| feedforward residual after a dsp reset, tones of 0.1 UI at 5 and 6 MHz, or 3.7 and 8.9 MHz, with a static offset of 0.3 UI | bench bound 0.2 of uncorrected | not met: 2.550 and 2.333 (the fit settles on a wrong solution) | not met in every draw: the bench's cases read 0.173 and 0.131 (`ff_start_5mhz`, `ff_start_3mhz`), and other model draws read 0.210 at 5 and 6 MHz and D 511 (seed 8), and at D 279 0.203 and 0.221 at 5 and 6 MHz and 0.201 and 0.205 at 3.7 and 8.9 MHz (FARROW_ORDER 2 and 4); most draws read 0.11 to 0.19. Those model draws were of the eighth-record start and were not run again with the start vector |
| feedforward term after a DEPTH jump | exact from the first window start reached (specification, Feedforward synthesis) | not met: the pointer jumps at the shadow load, and 255 of 256 words of window 11 are off in `ff_jump_282` | exact from the first window start reached: 0 of 256 words off in all 15 DEPTH cases, landings 1 to 7 words before a start included, with the jump 7 cycles after the load (scratch run of the ECO bench, doc/verification.rst) |
| frequency tracking | specification, Tracking bounds | 2 steps held, 2 steps after a step (`tone_step`) | over 64 model draws: held within 8 steps, first change 2 to 5 windows after the step, toward it in all 64 (seed 7) and in 63 of 64 with seed 11, within 4 steps from s + 36 in 61 draws; 3 draws not pulled in by s + 47 |
| steering delivery after resets | 7 ref_clk edges (interface, Steering handshake) | not met: a word is lost behind a slow synthesizer (R23) | 6 edges at most in `test=steer_resets` |
| RTL coverage | 90% lines and branches | 97.9% and 96.8% | 97.90% and 96.78% (CI of 99c9aa4) |
| mutants | 85% of 30, 70% of 20 control | 96.7% and 100% (run fp-6-record) | 96.7% and 100% (CI of 99c9aa4; none drawn in the wrap or the start vector) |
| gate-level bench | every run from random starts | 22 of 22 (run fp-6-record) | 24 of 24 items pass (run eco1-10-signoff) |
| size | about 50,000 cells | 115,769 logic cells, 127,617 placed | 1.2086e5 cells at synthesis (sign-off's figure); 470 cells added and 223 removed, within the goals of 600 and 223 (run eco1-10-signoff) |
| setup at SS, extracted | 0 | +7.7 ps (fp-6); +10.8 ps (r10-1) | +7.7 ps (run eco1-10-signoff) |
| hold, extracted, both modes | 0 at SS, TT and FF | +11.9 ps SS, +6.8 ps TT, +1.7 ps FF (fp-6, shift without the gated registers); r10-1 with them: +12.5 ps SS and +3.7 ps FF in func and in shift | +12.5 ps SS, +8.7 ps TT, +3.1 ps FF in func and in shift (run eco1-10-signoff) |
| slew at SS | 320 ps | no pin over, worst 277.3 ps | electrical passes (run eco1-10-signoff) |
| port skew (sign-off) | 45.5 ps from the mean | 27.7 ps | not run |
| clock-pin slew at TT | 60 ps | 53.2 ps | 52.6 ps (run eco1-10-signoff) |
| dsp_clk insertion, offsets aside, latest register | 350 ps | not met: 352.0 ps at SS, 15 registers over (r10-1; fp-6 353.1 ps); 223.1 ps at FF; the mean 325.9 ps | not met: 356.0 ps at SS, 69 registers over, the latest five new DEPTH registers; 223.0 ps at FF; the mean 326.8 ps (clock report on run eco1-10-signoff's extraction) |
| macro offsets | -80 ps at SS, -50 ps at FF, within 25 ps | delay line -84.8 to -76.9 ps, estimator -101.6 to -100.9 ps at SS; -46.4 to -38.8 and -57.7 to -56.4 ps at FF | delay line -82.0 to -74.2 ps, estimator -99.4 to -99.2 ps at SS (clock report, eco1-10) |
| accumulator loop arrival | 0 within 25 ps | +9.6 to +12.6 ps at SS | +12.9 to +16.1 ps at SS (clock report, eco1-10) |
| skew, own count | 80 ps | dsp_clk port registers 49.9 ps, apb_clk 22.7 ps, ref_clk 4.7 ps at SS | dsp_clk port registers 49.2 ps, apb_clk 21.9 ps, ref_clk 5.0 ps at SS (clock report, eco1-10) |
| hold-buffer area | under 8% of cell area | 1.29% (3,022 buffers) | not run |
| SLVT share | 25% of cells | 21.99% | not run |
| static IR drop per rail, centred bumps | 2% | VDD 1.61%, VSS 1.57% at 102.6 mW | ir passes, 1.47% at 102.8 mW (run eco1-10-signoff) |
| static IR drop per rail, every x phase | 2% | six of ten phases over at the macros' Liberty power, worst VDD 3.24% at +20 um; our own analysis at the requirements' macro power passes all ten, worst VDD 1.24% at +20 um (run ir-req-1, 'tool:' rows) | not run on the release 1.1 database; with the last strengthening on a copy of fp-6's database, +15 um reads VSS 2.18% and +10, +20, +35 and +40 um pass (runs ir-final-*, runs/ir_phases.rst) |
| routing | no violation, no overflow | 0 router violations, no overflow | not met: 24 corner-spacing markers (2 on M2, 22 on M3), no open or short; 147 after the repair's route, 123 mended by the corner fix (run eco1-10-signoff, runs/eco1.rst) |
| DRC and LVS | clean | DRC and LVS pass; not met by our metal gap check over the whole die: 49 faults, 9 M3.S.2 and 40 M4.S.3 and S.4, beside the VDD grid's via pads (run r10-2) | not met: sign-off's DRC and LVS pass on its sample of windows (run eco1-10-signoff); our metal gap check finds 78 faults, the 24 corner gaps of the routing row, 9 M3.S.2 and 45 M4.S.3 and S.4 (run eco1-10) |
| frozen design | [frozen] of signoff/vireo_tr_eco1.toml | n/a | passes: ports, pins, pin order, outline, placement and clock tree; cells_added 470, cells_removed 223, nets_rerouted 1,444 within the goals of 600, 223 and 2,740 (run eco1-10-signoff); no metal layer is frozen |
| die area | 35,657 um2 | 35,656.8 um2 | same outline |
| starting utilization | 53% at sizing | 56.4% of the fixed core | same outline |
| scan | 8 chains, flush through every chain | 8 of 8 | 8 of 8 (make scan-flush on run eco1-10's final database) |
| RTL against the final netlist | sign-off rtl, equiv | passes | equiv and rtl pass; rtl with 166 of 36,426 compare points by 20,000 random cycles (run eco1-10-signoff) |

The run records in runs/ give the settings and the reports behind each
figure: runs/flow_closure.rst (runs fp-5, fp-5b and fp-6), one record for
each class of the closure (runs/synth_adders.rst, runs/synth_registers.rst,
runs/clock_closure.rst, runs/setup_closure.rst, runs/vt_recovery.rst,
runs/ir_closure.rst, runs/placement_closure.rst), and the earlier passes
(runs/flow_clean_pass.rst, runs/flow_first_pass.rst). runs/runs.csv is the
run table, and runs/signoff.csv holds sign-off's recorded figures.

## RTL freeze and die outline

The RTL is frozen at commit e7ec348. Its last changes came from the
gate-level bench's power-up failure (the reload flag of the configuration
transfer, and the estimator's frequency words following the shadows until
the first word after a reset) and from the setup report of run fp-2 (the
estimator's gain shift without an adder). Later RTL changes need a reason
from a report, a review or a failing test.

Changes after the freeze (doc/design_review.rst, R20 to R22):

- The estimator reads its shadows from local copies and splits the
  amplitude update over two edges, because fp-4's worst setup paths at SS
  run from the GA shadow through that update. L_EST is 23 and D_MIN 279.
- The read pass measures the tone's turn against the previous window's
  estimate, with a dead band scaled by the tone's magnitude, because the
  frequency words drifted at the programmed frequency and missed a 269 kHz
  step in the model's tone_step case.
- A reload ends a dsp reset only once the APB domain has been seen out of
  reset for 24 edges in a row, because a transfer from the APB domain's
  random state at power-up could end the dsp reset with random shadows.

The outline is fixed in flow/settings.tcl and stands in the limits as the
die_area_um2 goal: a die of 264.654 x 134.730 um, 35,657 um2, with a core of
260.334 x 130.410 um inside 2.16 um margins. It is what 53% starting
utilization gave for the cells and macros synthesized from commit 9ef1077.
The closure's synthesis script (prefix adders kept through ABC, register
arrays mapped before their words merge) and the estimator's new registers
raise the start in it to 56.4%, and the floorplan check holds the outline
rather than the 53%. It is 2.3 times the plan's area, since the block has
2.3 times the planned cells.

## Closed and open

Closed:
- Specification, interface and review table (doc/), with the review's
  findings R1 to R28 and the test or run that covers each.
- Review of release 1.0: a plain `make signoff` runs at the release's 12
  threads, `make handoff` takes its run from scripts/handoff_run.mk and
  passes on fp-6's database, the report excerpts no longer name the lock's
  folder, and the model studies hold only the RTL's own detector.
- ECO 1's specification, review and tests: the steering handshake after a
  dsp reset, a ref reset and both (interface, Requests that meet and
  Steering handshake), `test=steer_resets` failing on the 1.0 RTL and
  passing on the patched copy, the unit bench of `vtr_steer_sync` and the
  four-state run on the patched copy (doc/verification.rst).
- Release 1.1's estimator repairs (eco/estimator.patch): C0 starts from
  full look-ahead sums after every dsp reset, gaps included, and
  (eco/depth_lag.patch) the read pointer takes a new DEPTH with the
  feedforward index, seven cycles after the shadow load. The model follows
  both, release 1.1's cases are in
  tests/cases_1_1, and the new `test=feedforward` phases fail on the 1.0
  RTL and pass on the patched copy. The unit benches run on the patched
  copy. The tracking bounds come from 64 model draws (specification,
  Tracking bounds).
- Shift timing clocks the registers behind the clock gates: the locked SDC
  holds SE at 0 at every gate in shift. Sign-off's timing on release 1.0's
  rebuilt database (run r10-1) meets hold at FF in shift by 3.7 ps.
- The clock report judges the latest arrival of every dsp_clk register at
  each corner against 350 ps, and the ECO configuration bounds the cells
  added and removed and the nets rerouted ([[goal]], runs/eco1.rst).
- Release 1.1's layout (run eco1-10, commits d8b9edb to a710fc6): a final
  database and GDS on which every sign-off check but routing and record
  passes (run eco1-10-signoff), setup and hold among them, and the scan
  flush passes on all 8 chains. Its routing, metal gaps and dsp_clk
  insertion stay open (below).
- RTL of every unit at `FARROW_ORDER` 2, bit-exact with the reference model
  (model/vtr/), unit benches for each unit, and the independent top-level
  testbench with eleven runs (tb/), cases from the model (tests/cases/).
- A four-state Icarus run in which no control output is unknown after reset
  (tests/xprop/).
- Constraints for func and shift (constraints/) and our own stages from the
  floorplan to the GDS (flow/).
- Setup at SS: the synthesis script keeps Yosys's Kogge-Stone adders through
  ABC, where the stock ABC script rebuilt 97 carry chains as MAJ ripples
  (runs/synth_adders.rst). Placement now starts at -6.2 ps (fp-4 -61.3 ps),
  and fp-6 signs off at +7.7 ps.
- Sign-off's rtl check: register arrays are mapped before their words merge
  (runs/synth_registers.rst).
- IR at the requirements' macro power: our own analysis
  (scripts/ir_requirements.tcl) passes all ten bump phases of release 1.0,
  worst VDD 1.24% at +20 um (run ir-req-1), and was seen to fail at the
  macros' Liberty power (run ir-req-lib-1). It stands in for the 'tool:'
  rows of the six phases that sign-off fails at Liberty power.
- IR drop: the bump array is centred on the block, each bump feeds the M9
  straps under its 16 um pad, and the grid is denser (runs/ir_closure.rst).
  fp-6 reads 1.61% and 1.57%.
- Clock trees built to a slew target at SS with a slew repair of every tree
  pin, and the accumulator loop on its own leaf (runs/clock_closure.rst).
  fp-6 reads 53.2 ps at TT, and the accumulator loop +9.6 to +12.6 ps.
- SLVT share: sizing and Vt first in every repair, and a Vt recovery stage
  after the ECO (runs/setup_closure.rst, runs/vt_recovery.rst). 21.99%.
- The frequency tracking of the estimator meets the specification's bound
  (2 steps against 4), and the bench's check of it fails on the previous RTL.
- The power-up window: a reload ends a dsp reset only once the APB reset has
  stayed released, and the bench powers up from random states with sample
  words in flight.
- Three of fp-4's four surviving mutants are killed by new bench checks, and
  so is the reload wait inverted, which came with the closure's RTL. It
  fails `test=reset_dsp` and the new `test=reload`, which hold the end of a
  dsp reset to the specification's bounds from below and above.
- Hold at the sample and scan inputs: every stage after the tree annotates
  its parasitics before it reads the SDC, so the port budgets take the same
  reference register as sign-off (runs/flow_closure.rst). fp-6 meets hold in
  both modes at every corner.
- Slew: the ECO repairs slew to 20% under the limit, which covers what its
  reroute adds to a long net (interp_data[97], 288.5 to 371.9 ps in fp-5b).
- Setup after the reroute: the Vt recovery stage first swaps any path under
  5 ps to SLVT on the final extraction, with no wire moved.
- `make signoff` uninterrupted at commit 322873e, SIGNOFF PASS (run fp-6).
- CI stops after global placement and scan stitching, with the placed checks
  and sign-off's early run on that database (runs/placement_closure.rst).
- Checks of our own for what sign-off does not measure: the clock report
  against the schedule with the arrival spread and the slew at every tree
  pin (scripts/clock_report.tcl), hold-buffer area and SLVT share
  (scripts/cell_mix.tcl), the IR drop map (scripts/ir_map.py), the scan
  flush, the failing-endpoint histogram (scripts/setup_histogram.py) and the
  views check (scripts/check_views.py). Each was seen to fail on a bad
  input.
- Hand-off: `make views` and `make handoff`, the integration notes
  (doc/integration.rst) with the generated pin order and arrival tables,
  all from run fp-6. The views of fp-6 pass the views check.

Open:
- The reload flag held at 1 still survives the mutant check. It differs
  from the RTL only while a configuration transfer is pending as an APB
  reset ends, which the specified minimum APB reset rules out, and no bench
  run can reach it without breaking a rule of the specification
  (doc/verification.rst).
- Hold at FF is met by 1.7 ps in fp-6 and 3.7 ps in r10-1. The ECO repairs
  it to 5 ps, and its reroute takes up to about 3 ps of that.
- dsp_clk insertion: the latest register arrives at 352.0 ps at SS in r10-1
  (353.1 ps in fp-6), 15 registers over 350 ps, although the mean is
  325.9 ps, and at 356.0 ps in release 1.1, where the latest five are new
  DEPTH registers on the ECO's new leaf buffers (run eco1-10;
  signoff/pending). Three of those buffers hang on clknet_5_13_0 and, placed
  at their flops' centres, lengthened it from 66 to 99 um, which made every
  register under it 8.4 ps later, and ECO nets beside the trunk
  clknet_1_0_0 added about 1.8 ps below it. The ECO now places the new
  buffers beside the leaf's buffer, keeps signal nets out of the trunks'
  spacing and swaps a late new leaf buffer to SLVT; run eco1-11 is the
  first layout with these, and release 1.0's own 15 registers over 350 ps
  lie on the released tree, which the ECO does not change.
- After a DEPTH write the read pointer jumps seven cycles after the shadow
  loads (interface, Requests that meet). The bench cannot see the shadow
  load, so its "7 cycles" rests on the load cycle of a centred write taken
  from runs, and no mutant was drawn in the seven new DEPTH registers
  (doc/verification.rst, What these phases do not check).
- Frequency tracking after a step up of 16 steps: in 3 of 64 model draws
  OMEGA_1 had not pulled in by 47 windows after the step (specification,
  Tracking bounds), and the hold bound is 8 steps, not the 4 that release
  1.0's single case read.
- The flow's SDC reader stops on any warning, and in shift the locked SDC's
  SE case value warns on every clock gate (STA-1521). The flow itself reads
  the SDC only in its own mode, so our clock report and the ECO's timing
  sessions, which read shift, accept that warning alone
  (scripts/shift_constraints.tcl). `make views` was not run with the new
  SDC.
- Rebuilt in this checkout at 12 threads, release 1.0's database (run
  r10-1) differs from fp-6's: setup +10.8 ps against +7.7 ps, and the dsp_clk
  mean 325.9 ps against 327.3 ps. Run fp-7 had repeated fp-6 byte for byte on
  another machine.
- At D 5 the feedforward makes the jitter worse (residual ratio 1.81); the
  specification bounds it only from D_MIN.
- Size: 116k logic cells against about 50k planned. The jitter estimator
  and the interpolator carry most of it; runs/synth_order.rst lists the cuts.
- Release 1.0 acknowledges a steering word without sending it when a dsp
  reset meets a transfer behind a synthesizer slower than about 30 ref_clk
  cycles a handshake, and a ref reset counts the transfer that it interrupts
  as sent (review rows R23 and R24). ECO 1 fixes both on its patched copy,
  where `test=steer_resets` and the unit bench pass. The loop through a
  synthesizer model is not simulated.
- Release 1.1's route: the router does not judge corners against the held
  nets, which are special wiring while it runs. On run eco1-10 sign-off's
  routing check found 147 corner-spacing markers after the repair's route,
  and 24 of them remain in its final database (run eco1-10-signoff).
  The corner fix (eco/eco_corner_fix.tcl) now extends a line end past the
  other end wherever no shape ahead of it or a short one beside it would
  break a rule, and on that route extends 145 ends and finds the two other
  markers' ends already past each other (run eco1-10-fix-trial); it
  runs one round (`ECO_FIX_ROUNDS`), since a second round that routed the
  left nets with the nets near them as plain wires did not converge. Since
  the keep-out route comes before it, its markers on run eco1-11 will be
  others. signoff/pending holds the row until a final database passes.
- Metal gaps: sign-off's DRC runs the flow's deck on a sample of the die's
  10 um windows, and the deck's lines for M2.S.2 to S.5 and M3.S.2 to S.5
  never flag two facing line ends (a marker that touches a longer edge is
  dropped). Our own check (scripts/metal_gaps.py, `make metal-gaps`, in
  `make signoff` for both releases) measures those rules, the corner gaps
  and the tip rules of M4 to M7 over the whole die, and stands in ('tool:'
  row drc_windows, and the row metal_gaps, in signoff/pending). It finds 49
  faults in release 1.0's GDS (run r10-2) and 78 in release 1.1's (run
  eco1-10): the 24 corner gaps of the routing row, 9 M3.S.2 gaps of 21 nm
  where a routed M3 wire passes the 34 nm edge of a VDD grid via stack's
  M3 pad, and 40 (release 1.1: 45) M4.S.3 and S.4 tip gaps of 17 or 19 nm
  where a routed M4 wire ends beside such a stack's M4 pad on the next
  track. The router's rules do not hold these, and sign-off counts M4.S.3
  to S.5 as rules that stock blocks break. The keep-out stage routes the
  nets that pass or end beside those pads again, with the pads' zones as
  obstructions (run eco1-10-keepout-trial: 140 nets, no router
  violation); the metal gap check has not yet read a GDS made with it.
  The whole deck over the whole die was timed on
  a 40 x 40 um part, which had not finished after 1 h 29 min (about a
  seventeenth of the die), so it was not run, and rules other than the
  measured spacings are judged on sign-off's sample only.
- Release 1.0's crossings check in shift mode with sign-off 1.6d (run
  r10-crossings), from the scan stitch's order; release 1.1's scan stage
  puts each synchronizer's second stage right behind its first stage
  (eco/eco_scan.tcl). signoff/pending holds the row.
- Not run on release 1.1: IR at the ten x phases of the bump array,
  its cell mix, IR map and setup histogram, its views and hand-off, and
  `make signoff` from a clean clone (which rebuilds release 1.0 first).
- IR at every x phase of the bump array: at the macros' Liberty power,
  which is four to five times the requirements' figure and which sign-off
  can only add to, six of ten phases exceed 2% on the release 1.0 grid
  (worst VDD 3.24% at +20 um). Our own analysis at the requirements'
  macro power stands in, as the architecture provides: all ten phases
  pass, worst VDD 1.24% at +20 um (run ir-req-1). At Liberty power it reads
  14 to 24% under sign-off (run ir-req-lib-1), so scaled by that ratio its
  worst is 1.45% (1.63% with the largest ratio). The six phases stay in
  signoff/pending as 'tool:' rows with these figures (runs/ir_phases.rst,
  runs/ir_requirements.txt). ECO 1's grid strengthening was run on a copy
  of fp-6's database only (+15 um VSS 2.18%), and neither analysis was run
  on a release 1.1 database.
- At power-up the ref and APB domains hold random state until their resets
  take hold, so ``steer_req`` can be high with a random word for up to two
  ref_clk cycles (review row R26). The synthesizer must ignore it until
  ``ref_rst_n`` has been low for two ref_clk cycles.
- The macros have typical views only, so every figure that rests on them is
  an estimate.
- The placer cannot keep each lane's interpolator above its own pins: lane
  fences packed the rest of the block to 68% and cost 100 ps of setup
  (runs/placement_closure.rst).

Flat timing across a hierarchy does not apply: the block is one level with
no hardened partition.

## Commands

The test command is `bash .ci/run`. It installs NumPy if it is missing,
starts `make ci-flow` in the background (synthesis and our stages through
global placement and scan stitching, the placed checks, the floorplan and
scan check, and `signoff run --early` on the stitched database), and runs,
each as one step: `make ci-bench` (release 1.0: sign-off's lock, design and
bench), `make ci-eco-bench` (ECO 1 on its patched copy: lock, design, bench,
mutants and coverage), `make xprop`, `make eco-xprop`, `make unit` (on
release 1.1's patched copy, which the model describes), `make eco-unit`, the
test cases of the IR map script, of the views check and of the metal gap
check, then the flow step, the scan flush of the stitched netlist and its
failing case, and the ECO's corner fix on its test case.
Release 1.0's RTL and bench are locked, so the mutants and coverage run on
ECO 1's copy, the design that changes. From a clean clone of commit
b650a85, with an empty HOME, at 4 threads for the flow and 3 for the
benches, it passed all 11 steps in 20 min 41 s (the flow 811 s, ECO 1's
bench with mutants and coverage 357 s), on a machine shared with an ECO run
and IR runs. CI of the last landing (commit c800c7c) passed in 20 min 54 s.
From a clean clone of commit eaa4e77 (39 cases of release 1.1), the same
way, it passed all 11 steps in about 34 min (ECO 1's bench with mutants
and coverage 704 s), beside an ECO route, and so did commit 181191c.
From a clean clone of commit 7552109, with an empty HOME, at 4 threads for
the flow and 3 for the benches, it passed all 11 steps in 27 min 50 s (the
flow 18 min, ECO 1's bench with mutants and coverage 537 s), on a machine
shared with ECO run eco1-3's route. From a clean clone of commit 97227f1,
the same way, it passed all 11 steps in about 35 min (ECO 1's bench with
mutants and coverage 712 s), on a machine shared with an ECO route, a
sign-off routing check and placement experiments.
From a clean clone of commit a710fc6, with an empty HOME, at 4 threads for
the flow and 3 for the benches, it passed all 13 steps in about 33 min
(the metal gap check's test among them), beside release 1.1's ECO run
eco1-10. From a clean clone of commit eae0371, the same way, it passed all
13 steps in 32 min 39 s (ECO 1's bench with mutants and coverage 653 s, the
corner fix's test 94 s), beside the rebuild of release 1.0 (run r10-3).
From a clean clone of commit de9e6f9, the same way, it passed all 13 steps
in 39 min 33 s, beside run eco1-11's route. From a clean clone of commit
99c9aa4 (the wrap, the hold-off and the start vector, 41 cases of release
1.1), the same way, it passed all 13 steps in 49 min 10 s, beside the
rebuild of release 1.0 (run r10-4) and the pull-in study. ECO 1's bench
with mutants and coverage took 1,573 s there, most of it the mutants, which
now run the longer cases of the hold-off. The commits after it change
documents, run records and the study output only.

| command | what it does |
|---|---|
| `make bench` | `signoff run signoff/vireo_tr.toml --only lock,design,bench` |
| `make model` | regenerates release 1.1's cases (tests/cases_1_1) from the reference model; tests/cases holds release 1.0's |
| `make unit` | the unit benches of every unit against its model, on the patched copy |
| `make xprop` | the four-state Icarus run |
| `make place` | synthesis and our own stages through detailed placement, in build/flow |
| `make gds` | the same through the clock trees, routing, the ECO, Vt recovery, fill and the GDS |
| `make signoff` | everything through the GDS, the whole sign-off run and our own checks, then ECO 1 (`make eco-signoff`) |
| `make scan-flush`, `make clock-report`, `make cell-mix`, `make setup-histogram` | the own checks on build/flow/final.odb and sign-off's timing |
| `make metal-gaps` | our own measure over the whole die of build/flow/final.gds, or `METAL_GDS=`: the kit's M2 and M3 spacings by edge length and corner (S.1 to S.6) and the tip rules of M4 to M7 (S.2 to S.4); `make metal-gaps-test` runs it on generated cases |
| `make corner-fix-test` | the ECO's corner fix on eight corner gaps drawn on build/flow/3_3_stitch.odb: four ends with room, one of them facing two others, and three pairs without |
| `make eco-src` | the patched copy of rtl/, tb/ and design.json in build/eco1/src |
| `make eco-bench`, `make eco-bench-released` | ECO 1's bench on the patched copy, and on the release 1.0 RTL, where exactly `test=steer_resets`, `reset_dsp/short_reset` and the six new `feedforward` phases must fail |
| `make eco-unit`, `make eco-xprop` | the unit bench of `vtr_steer_sync` and the four-state run on the patched copy |
| `make eco` | ECO 1 on build/flow/final.odb, in build/eco1 (runs/eco1.rst); `ECO_LEAF_REACH` (4 um) bounds how far a new clock leaf buffer starts from the crowded leaf's buffer; the keep-out stage (6_keepout) routes the nets in its zones again before the corner fix; `ECO_ROUTE5_CHECK` and `ECO_ROUTE6_CHECK` (both 0) turn sign-off's routing check after each route on or off, `ECO_CHECK_ROUTES` (0) bounds the passes that route its markers' nets again, and `ECO_CHECK_LAST=0` leaves the check after the last pass to the sign-off run; `ECO_FIX_ROUNDS` (1) bounds the corner fix's rounds, each after the first a route of the markers' routed nets with the nets near them as plain wires; `ECO1_BUILD=build/NAME` builds in another folder |
| `make eco-route-check` | sign-off's routing check on build/eco1/5_route.odb (or `ECO_CHECK_LABEL=6_route ECO_CHECK_DB=6_repair.odb`) and the passes that route its markers' nets again |
| `make eco-signoff` | `make eco`, the whole sign-off run of signoff/vireo_tr_eco1.toml and our own checks on the ECO's database |
| `make -f scripts/bump_phases.mk bump-phases`, `bump-phases-ir` | the feed points and sign-off configurations of the ten bump phases, and their power and ir runs |
| `make -f scripts/ir_requirements.mk ir-requirements` | our own IR analysis at the requirements' macro power at every bump phase, on the power of `bump-phase-ir-x00`; `IR_REQ_MACRO_MW=` takes the Liberty power instead |
| `make views` | after `make signoff`: GDS, abstract LEF, netlist, SDC of each mode, extraction and a timing model for each mode at SS and FF, of the database that scripts/handoff_run.mk names |
| `make handoff`, `make views-check` | the views read back and gathered with the integration notes, pin order and arrivals in build/handoff |

build/ is scratch and may be a link to a cache folder. Every flow target runs
at `NUM_CORES` threads, 12 by default, which is the count that built release
1.0. Placement and routing follow the thread count, so only a plain `make
signoff` at 12 rebuilds the released database byte for byte (run fp-7).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also needs OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, KLayout,
Verilator 5, Icarus Verilog 13 and Python 3 with NumPy.

## Documents

- doc/specification.rst: the plan, with arithmetic, timing and clocking
- doc/interface.rst: ports, registers, pin order and colliding requests
- doc/design_review.rst: the review table and what covers each row
- doc/verification.rst: the testbench runs
- doc/integration.rst: notes for the DSP top level, with the generated pin
  order (doc/pin_order.csv) and arrival tables (doc/skew_arrivals.rst)
