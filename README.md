# Vireo-TR

Vireo-TR is the timing recovery of one 2.2 GBd subcarrier of a subsea coherent
DSP. Each 1.1 GHz cycle it takes 8 complex samples, holds them in SRAM for a
programmed depth, and returns 8 samples interpolated by a Farrow filter at a
delay that a slow feedback loop and a two-tone jitter feedforward set
together. It is one flat block, `vireo_tr`, in ASAP7 at SS, 0.63 V, 100 C,
with ten SRAM macros, three clocks (dsp_clk, apb_clk and ref_clk) and two
modes (func and shift).

![Routed vireo_tr, run fp-5](runs/fp_5_final.png)

Routed block of run fp-5: estimator pink, interpolator violet, look-ahead
detector dark blue, loop detector olive, delay line green, APB registers blue,
loop filter cyan, macros grey.

**Status: not signed off; release 1.0 is not made.** Run fp-5 is `make
signoff` in a clean clone of commit b0a4fcb beside the checkout, uninterrupted
from synthesis to our own checks (runs/flow_closure.rst). Its ECO's
in-session extraction damaged the routed database (42,710 router violations,
15 M2 paths lost in the GDS, DRC and LVS failing), so sign-off ended in
SIGNOFF FAIL. Run fp-5b resumed fp-5 at its ECO with commit 72b4f67, which
takes the extraction out of the ECO, and sign-off of its database from this
checkout (with `--record`) ends in SIGNOFF OPEN: 26 checks pass, and slack and electrical fail only on pending items. Routing, DRC, LVS, setup
within 5 ps, IR drop, the clock trees, the rtl check, the SLVT share and the
accumulator arrival pass or are within 5 ps. What stays open, each in
signoff/pending with its figure: hold in shift at the sample inputs
(-13.0 ps), hold at scan_in in func (-7.2 ps), 15 slew pins at 372 ps and
one setup endpoint at -4.8 ps. Our own checks all pass on fp-5b.

## Targets and results

Figures of run fp-5b, which is run fp-5 (commit b0a4fcb) resumed at its ECO
with commit 72b4f67, signed off from the checkout at commit 678b696 (runs/flow_closure.rst,
excerpts in runs/fp_5_reports.txt), against fp-4, the previous full run.
Every figure but routing, DRC and LVS equals fp-5's.

| target | limit | measured in fp-5b | fp-4 |
|---|---|---|---|
| throughput | 8 samples per cycle | 8 | 8 |
| sample latency beyond the depth | 16 cycles | 15 | 15 |
| loop latency | 22 cycles | 18 (at the pins) | 18 |
| lock from any static offset | bench bound 0.05 UI | worst phase 0.023 UI from the lock point | same |
| feedforward residual (two tones) | bench bound 0.2 of uncorrected | 0.048 at D 279 and 511, 0.119 at D 262 | 0.051, 0.119 |
| frequency tracking | within 4 steps of the tone | 2 steps held, 2 steps after a step | drifted |
| RTL coverage | 90% lines and branches | 97.9% and 96.8% | 97.6% and 96.4% |
| mutants | 85% of 30, 70% of 20 control | 96.7% and 95% | 90% and 95% |
| gate-level bench | every run from random starts | 20 of 20 | 20 of 20 |
| size | about 50,000 cells | 115,769 logic cells, 127,301 placed | 105,247 and 120,437 |
| setup at SS, extracted | 0 | -4.8 ps on 1 endpoint | -81.1 ps over 605 |
| hold, extracted | 0 at SS, TT and FF | func -7.2 ps (FF, 4 scan_in to SI); shift -13.0 ps (FF, 124 in_data inputs) | +2.7 ps; -4.1 ps |
| slew at SS | 320 ps | 15 pins at 372 ps in u_ted_loop | no pin over |
| port skew (sign-off) | 45.5 ps from the mean | 27.2 ps | 43.8 ps |
| clock-pin slew at TT | 60 ps | 53.1 ps | 64.3 ps |
| dsp_clk insertion, offsets aside | 350 ps | 327.0 ps at SS, 199.8 ps at FF | 324.2 and 190.9 ps |
| macro offsets | -80 ps at SS, -50 ps at FF, within 25 ps | delay line -84.3 to -76.0 ps, estimator -101.4 to -100.8 ps at SS; -45.9 to -37.8 and -56.9 to -56.6 ps at FF | pass |
| accumulator loop arrival | 0 within 25 ps | +9.8 to +12.0 ps at SS | +13.9 to +27.6 ps |
| skew, own count | 80 ps | dsp_clk port registers 50.3 ps, apb_clk 22.5 ps, ref_clk 4.2 ps at SS | 61.3, 18.9, 2.8 ps |
| hold-buffer area | under 8% of cell area | 1.19% (2,796 buffers) | 1.76% |
| SLVT share | 25% of cells | 22.10% | 25.14% |
| static IR drop per rail | 2% | VDD 1.61%, VSS 1.57% at 102.5 mW (54.5 mW in macros at their Liberty power) | 6.64% and 5.76% |
| routing | no violation, no overflow | 0 router violations, no overflow, 0 paths lost in the GDS (fp-5: 42,710 router violations after the ECO's extraction) | 0 |
| DRC and LVS | clean | DRC and LVS pass (fp-5 failed both) | clean |
| die area | 35,657 um2 | 35,656.8 um2 | same |
| starting utilization | 53% at sizing | 56.4% of the fixed core | 52.6% |
| scan | 8 chains, flush through every chain | 8 of 8 | 8 of 8 |
| RTL against the final netlist | sign-off rtl | passes | failed |

The run records in runs/ give the settings and the reports behind each
figure: runs/flow_closure.rst (run fp-5), one record for each class of the
closure (runs/synth_adders.rst, runs/synth_registers.rst,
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
  testbench with ten runs (tb/), cases from the model (tests/cases/).
- A four-state Icarus run in which no control output is unknown after reset
  (tests/xprop/).
- Constraints for func and shift (constraints/) and our own stages from the
  floorplan to the GDS (flow/).
- Setup at SS: the synthesis script keeps Yosys's Kogge-Stone adders through
  ABC, where the stock ABC script rebuilt 97 carry chains as MAJ ripples
  (runs/synth_adders.rst). Placement now starts at -6.2 ps (fp-4 -61.3 ps),
  and fp-5 signs off at -4.8 ps on one endpoint.
- Sign-off's rtl check: register arrays are mapped before their words merge
  (runs/synth_registers.rst).
- IR drop: the bump array is centred on the block, each bump feeds the M9
  straps under its 16 um pad, and the grid is denser (runs/ir_closure.rst).
  fp-5 reads 1.61% and 1.57%.
- Clock trees built to a slew target at SS with a slew repair of every tree
  pin, and the accumulator loop on its own leaf (runs/clock_closure.rst).
  fp-5 reads 53.1 ps at TT, and the accumulator loop +9.8 to +12.0 ps.
- SLVT share: sizing and Vt first in every repair, and a Vt recovery stage
  after the ECO (runs/setup_closure.rst, runs/vt_recovery.rst). 22.10%.
- The frequency tracking of the estimator meets the specification's bound
  (2 steps against 4), and the bench's check of it fails on the previous RTL.
- The power-up window: a reload ends a dsp reset only once the APB reset has
  stayed released, and the bench powers up from random states with sample
  words in flight.
- Three of fp-4's four surviving mutants are killed by new bench checks.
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
  (doc/integration.rst) with the generated pin order and arrival tables.
  The notes still give fp-4's figures in the places they name.

Open:
- No `make signoff` has run uninterrupted at the commit that signs off:
  fp-5 ran uninterrupted at b0a4fcb, and its ECO's in-session OpenRCX
  extraction, run for the Vt recovery after the route, left a database with
  42,710 router violations and 15 M2 paths that the GDS stream drops. The
  extraction is gone from the ECO and the Vt recovery is a stage of its own
  (commit 72b4f67); fp-5b ran those stages again on fp-5's routed database.
- Hold in shift at the sample inputs: -13.0 ps at FF and -12.8 ps at TT on
  up to 124 in_data inputs, although the flow's constraints now take shift's
  0 ps minimum input delay and the flow sees hold met. The cause is not
  found.
- Hold in func at scan_in to scan inputs: -7.2 ps at FF on 4 endpoints,
  -1.3 ps at TT on 2. The flow repairs hold at FF only, and sign-off also
  times TT.
- Slew: 15 pins at 372 ps in u_ted_loop against 320 ps at SS.
- Setup at SS: -4.8 ps on one estimator amplitude register.
- The reload flag held at 1 still survives the mutant check: it differs from
  the RTL only between the end of an APB reset and the next transfer, and no
  transfer reaches the dsp side then at the specified clock ratios. A
  second mutant, the reload wait inverted, survives as well, because the
  bench can bound the end of a reset only from above.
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
3 threads it took 27 minutes on the commit before run fp-5.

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

build/ is scratch and may be a link to a cache folder.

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
