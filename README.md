# Vireo-TR

Vireo-TR is the timing recovery of one 2.2 GBd subcarrier of a subsea coherent
DSP. Each 1.1 GHz cycle it takes 8 complex samples, holds them in SRAM for a
programmed depth, and returns 8 samples interpolated by a Farrow filter at a
delay that a slow feedback loop and a two-tone jitter feedforward set
together. It is one flat block, `vireo_tr`, in ASAP7 at SS, 0.63 V, 100 C,
with ten SRAM macros, three clocks (dsp_clk, apb_clk and ref_clk) and two
modes (func and shift).

![Routed vireo_tr, run fp-6](runs/fp_6_final.png)

Routed block of run fp-6: estimator pink, interpolator violet, look-ahead
detector dark blue, loop detector olive, delay line green, APB registers blue,
loop filter cyan, macros grey.

**Status: signed off.** Run fp-6 is `make signoff` in a clean clone of
commit 322873e beside the checkout, uninterrupted from synthesis to our own
checks in 2 h 23 min, and it ends in **SIGNOFF PASS** (29 checks pass; frozen,
antenna, rebuilt, levels and faults have nothing to judge). Every check of
our own passes in the same run (runs/flow_closure.rst, excerpts in
runs/fp_6_reports.txt).
The record run fp-6-record, sign-off from commit 9d48aab on fp-6's database,
also ends in SIGNOFF PASS and wrote runs/signoff.csv. Run fp-7 is `make
signoff` in a clean clone of commit 65fa2b8, which carries the release's
flow and bench, uninterrupted in 2 h 34 min: its databases are byte for
byte fp-6's, and it ends in SIGNOFF PASS with every check of our own passing.

**Release 1.0** is tag `v1.0`: the RTL, constraints and flow of commit
322873e, which run fp-6 built and signed off, with the testbench of commit
9d48aab and the hand-off documents from fp-6. Sign-off's release bars
(`signoff run signoff/vireo_tr.toml --release`, run fp-6-release from commit
0e5bcbf on fp-6's database) end in SIGNOFF PASS with 29 checks passing and
none open. The hand-off views (`make handoff`) are built from fp-6's final
database and pass the views check; they are built, never committed.

## Targets and results

Figures of run fp-6 (commit 322873e), from its sign-off run and our own
checks, against fp-5b, the best database before it.

| target | limit | measured in fp-6 | fp-5b |
|---|---|---|---|
| throughput | 8 samples per cycle | 8 | 8 |
| sample latency beyond the depth | 16 cycles | 15 | 15 |
| loop latency | 22 cycles | 18 (at the pins) | 18 |
| lock from any static offset | bench bound 0.05 UI | worst phase 0.023 UI from the lock point | same |
| feedforward residual (two tones) | bench bound 0.2 of uncorrected | 0.048 at D 279 and 511, 0.119 at D 262 | same |
| frequency tracking | within 4 steps of the tone | 2 steps held, 2 steps after a step | same |
| RTL coverage | 90% lines and branches | 97.9% and 96.8% | same |
| mutants | 85% of 30, 70% of 20 control | 96.7% and 95%; 96.7% and 100% with the bench of commit 9d48aab (run fp-6-record) | 96.7% and 95% |
| gate-level bench | every run from random starts | 20 of 20; 22 of 22 with the bench of commit 9d48aab | 20 of 20 |
| size | about 50,000 cells | 115,769 logic cells, 127,617 placed | 115,769 and 127,301 |
| setup at SS, extracted | 0 | +7.7 ps | -4.8 ps on 1 endpoint |
| hold, extracted | 0 at SS, TT and FF | +11.9 ps SS, +6.8 ps TT, +1.7 ps FF, both modes | func -7.2 ps; shift -13.0 ps |
| slew at SS | 320 ps | no pin over, worst 277.3 ps | 15 pins at 372 ps |
| port skew (sign-off) | 45.5 ps from the mean | 27.7 ps | 27.2 ps |
| clock-pin slew at TT | 60 ps | 53.2 ps | 53.1 ps |
| dsp_clk insertion, offsets aside | 350 ps | 327.3 ps at SS, 200.0 ps at FF | 327.0 and 199.8 ps |
| macro offsets | -80 ps at SS, -50 ps at FF, within 25 ps | delay line -84.8 to -76.9 ps, estimator -101.6 to -100.9 ps at SS; -46.4 to -38.8 and -57.7 to -56.4 ps at FF | similar |
| accumulator loop arrival | 0 within 25 ps | +9.6 to +12.6 ps at SS | +9.8 to +12.0 ps |
| skew, own count | 80 ps | dsp_clk port registers 49.9 ps, apb_clk 22.7 ps, ref_clk 4.7 ps at SS | 50.3, 22.5, 4.2 ps |
| hold-buffer area | under 8% of cell area | 1.29% (3,022 buffers) | 1.19% |
| SLVT share | 25% of cells | 21.99% | 22.10% |
| static IR drop per rail | 2% | VDD 1.61%, VSS 1.57% at 102.6 mW (54.5 mW in macros at their Liberty power) | same |
| routing | no violation, no overflow | 0 router violations, no overflow, 0 of 128,144 nets open | same |
| DRC and LVS | clean | DRC and LVS pass | same |
| die area | 35,657 um2 | 35,656.8 um2 | same |
| starting utilization | 53% at sizing | 56.4% of the fixed core | same |
| scan | 8 chains, flush through every chain | 8 of 8 | 8 of 8 |
| RTL against the final netlist | sign-off rtl | passes | passes |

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
  run from the GA shadow through that update. L_EST is 25 and D_MIN 279.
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
  findings R1 to R22 and the test or run that covers each.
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
- Hold at FF is met by 1.7 ps in fp-6. The ECO repairs it to 5 ps, and its
  reroute takes up to about 3 ps of that.
- At D 5 the feedforward makes the jitter worse (residual ratio 1.81); the
  specification bounds it only from D_MIN.
- Size: 116k logic cells against about 50k planned. The jitter estimator
  and the interpolator carry most of it; runs/synth_order.rst lists the cuts.
- A steering word sent while the ref side finishes a transfer cancelled by a
  dsp reset is acknowledged without being sent, with a synthesizer slower
  than about 30 ref_clk cycles a handshake (interface, Requests that meet).
  The loop through a synthesizer model is not simulated.
- The macros have typical views only, so every figure that rests on them is
  an estimate.
- The placer cannot keep each lane's interpolator above its own pins: lane
  fences packed the rest of the block to 68% and cost 100 ps of setup
  (runs/placement_closure.rst).

Flat timing across a hierarchy does not apply: the block is one level with
no hardened partition.

## Commands

The test command is `bash .ci/run`. It installs NumPy if it is missing, then
runs, each as one step: `make ci-bench` (sign-off's lock, design, bench,
mutants and coverage), `make xprop`, `make unit`, `make ci-flow` (synthesis
and our stages through global placement and scan stitching, the placed
checks, the floorplan and scan check, and `signoff run --early` on the
stitched database), the scan flush of the stitched netlist and its failing
case, and the test cases of the IR map script and of the views check. At
3 threads it passed all eight steps in 30 minutes (1,788 s) on commit
0e5bcbf, on a machine shared with a flow run and a sign-off run.

| command | what it does |
|---|---|
| `make bench` | `signoff run signoff/vireo_tr.toml --only lock,design,bench` |
| `make model` | regenerates tests/cases from the reference model |
| `make unit` | the unit benches of every unit against its model |
| `make xprop` | the four-state Icarus run |
| `make place` | synthesis and our own stages through detailed placement, in build/flow |
| `make gds` | the same through the clock trees, routing, the ECO, Vt recovery, fill and the GDS |
| `make signoff` | everything through the GDS, the whole sign-off run, and our own checks |
| `make scan-flush`, `make clock-report`, `make cell-mix`, `make setup-histogram` | the own checks on build/flow/final.odb and sign-off's timing |
| `make views` | after `make signoff`: GDS, abstract LEF, netlist, SDC of each mode, extraction and a timing model for each mode at SS and FF, in build/flow/views |
| `make handoff`, `make views-check` | the views read back and gathered with the integration notes, pin order and arrivals in build/handoff |

build/ is scratch and may be a link to a cache folder. Every flow target runs
at `NUM_CORES` threads, 12 by default, which is the count that built release
1.0. Placement and routing follow the thread count, so only a plain `make
signoff` at 12 rebuilds the released database byte for byte (run fp-7). At 8
it built another database, which also signed off.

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
