# Vireo-TR

Vireo-TR is the timing recovery of one 2.2 GBd subcarrier of a subsea coherent
DSP. Each 1.1 GHz cycle it takes 8 complex samples, holds them in SRAM for a
programmed depth, and returns 8 samples interpolated by a Farrow filter at a
delay that a slow feedback loop and a two-tone jitter feedforward set
together. It is one flat block, `vireo_tr`, in ASAP7 at SS, 0.63 V, 100 C,
with ten SRAM macros, three clocks (dsp_clk, apb_clk and ref_clk) and two
modes (func and shift).

![Routed vireo_tr, run fp-4](runs/fp_4_final.png)

Routed block of run fp-4: estimator pink, interpolator violet, look-ahead
detector dark blue, loop detector olive, delay line green, APB registers blue,
loop filter cyan, macros grey.

**Status: not signed off.** The RTL is frozen at commit e7ec348 and the
die outline is fixed (below). Run fp-4 is `make signoff` in a clean clone:
synthesis through GDS, the whole sign-off run and our own checks
(runs/flow_clean_pass.rst). A second sign-off run of fp-4's final database,
with signoff/pending and runs/signoff.csv brought up to fp-4, ended in
SIGNOFF OPEN: 25 checks pass, DRC, LVS, gatesim, electrical and the lock
among them, and rtl, ir, slack and clocks fail only on pending items. The
misses are setup at SS (-81.1 ps), hold in shift (-4.1 ps), clock-pin slew
at TT (64.3 ps), IR drop, the rtl check, and of our own checks the
accumulator loop's arrival and the SLVT share. The block is more than twice
the planned size.

## Targets and results

Figures of run fp-4: RTL of commit e7ec348, synthesis and placement of commit
08649d2, the clock trees to the route of commit e09623e and the ECO, fill,
GDS and checks of commit 1b038ff (runs/flow_clean_pass.rst says why the run
was resumed twice). Report excerpts are in runs/fp_4_reports.txt.

| target | limit | measured in fp-4 | fp-2, for comparison |
|---|---|---|---|
| throughput | 8 samples per cycle | 8 | 8 |
| sample latency beyond the depth | 16 cycles | 15 | 15 |
| loop latency | 22 cycles | 18 (at the pins) | 18 |
| lock from any static offset | bench bound 0.05 UI | worst phase 0.023 UI from the lock point | same |
| feedforward residual (two tones) | bench bound 0.2 of uncorrected | 0.051 at D 278 and 511, 0.119 at D 262 | same |
| RTL coverage | 90% lines and branches | 97.6% and 96.4% | 97.6% and 96.4% |
| mutants | 85% of 30, 70% of 20 control | 90% and 95% | 93.3% and 95% |
| gate-level bench | every run from random starts | 20 of 20 (synthesis and final netlists) | 18 of 20 |
| size | about 50,000 cells | 105,247 logic cells, 120,437 placed | 105,860 and 120,816 |
| setup at SS, extracted | 0 | -81.1 ps, TNS -19.0 ns over 605 endpoints | -40.4 ps over 477 |
| hold at FF, extracted | 0 | +2.7 ps func; -4.1 ps shift on 11 in_data inputs | +1.1 ps |
| slew at SS | 320 ps | no pin over | 5 pins at 321 to 322 ps |
| port skew (sign-off) | 45.5 ps from the mean | 43.8 ps | 83.5 ps |
| clock-pin slew at TT | 60 ps | 64.3 ps on 3 of 11,092 pins | 122 ps (ref_clk) |
| dsp_clk insertion, offsets aside | 350 ps | 324.2 ps at SS, 190.9 ps at FF | 308.1 and 184.5 ps |
| macro offsets | -80 ps at SS, -50 ps at FF, within 25 ps | delay line -77 to -69 ps at SS, estimator -97 to -95 ps at SS; both pass at FF | pass |
| accumulator loop arrival | 0 within 25 ps | +13.9 to +27.6 ps at SS (fails by 2.6 ps), passes at FF | +17.8 to +24.6 ps |
| skew, own count | 80 ps | dsp_clk port registers 61.3 ps, apb_clk 18.9 ps, ref_clk 2.8 ps at SS | 125.1, 22.5, 36.0 ps |
| hold-buffer area | under 8% of cell area | 1.76% (3,860 buffers) | 1.97% |
| SLVT share | 25% of cells | 25.14% (fails) | 22.85% |
| static IR drop per rail | 2% | VDD 6.64%, VSS 5.76% at 113.9 mW, of which 67.7 mW in macros | 6.86% and 6.97% |
| routing | no violation, no overflow | 0 router violations, 0 DRC, LVS clean, no overflow | same |
| starting utilization | 53% | 52.6% of the fixed core (58.3% after the trees and repair) | 53% |
| scan | 8 chains, flush through every chain | 8 of 8 flush on the final netlist | 8 of 8 |
| RTL against the final netlist | sign-off rtl | fails: 2,268 registers renamed by synthesis | 2,267 |

The run records in runs/ give the settings and the reports behind each
figure: runs/flow_clean_pass.rst (runs fp-3 and fp-4, the power-up fault,
and the changes for the pass), runs/flow_first_pass.rst (runs fp-1 and
fp-2, with excerpts in runs/fp_2_reports.txt), runs/scan_flush.rst,
runs/synth_order.rst, runs/flow_placement.rst, runs/flow_vt_recovery.rst,
runs/flow_slvt.rst, runs/flow_gpl_timing.rst, runs/flow_scan_enable.rst and
runs/flow_checks_placed.rst. runs/runs.csv is the run table, and
runs/signoff.csv holds sign-off's recorded figures of fp-4.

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

The outline is fixed in flow/settings.tcl: a die of 264.654 x 134.730 um,
35,657 um2, with a core of 260.334 x 130.410 um inside 2.16 um margins. It
is what 53% starting utilization gives for the cells and macros synthesized
from commit 9ef1077 (14,340.6 um2 of cells and 3,651.6 um2 of macros), and
the frozen RTL starts at 52.6% in it. This is the outline to join the limits
as die_area_um2. It is 2.3 times the plan's area, since the block has 2.3
times the planned cells.

## Closed and open

Closed:
- Specification, interface and review table (doc/), with the review's
  findings R1 to R19 and the test or run that covers each.
- RTL of every unit at `FARROW_ORDER` 2, bit-exact with the reference model
  (model/vtr/), unit benches for each unit, and the independent top-level
  testbench with ten runs (tb/), cases from the model (tests/cases/).
- A four-state Icarus run in which no control output is unknown after reset
  (tests/xprop/).
- Constraints for func and shift (constraints/) and our own stages from the
  floorplan to the GDS (flow/): placement, scan, the clock trees with the
  skew schedule, repair, routing, fill and GDS.
- Crossings, structure, equivalence of the layout with synthesis, and the
  scan flush of every chain (tests/scan/).
- Checks of our own for what sign-off does not measure: the clock report
  against the schedule (scripts/clock_report.tcl), hold-buffer area and SLVT
  share (scripts/cell_mix.tcl), the IR drop map (scripts/ir_map.py) and the
  scan flush. Each was seen to fail on a bad input.
- The power-up fault of the gate-level bench: the synthesized netlist of the
  frozen RTL passes every gate-level run, reset_min among them, and the
  crossing testbench powers up from random and all-ones states 33 times a
  seed (runs/flow_clean_pass.rst).
- The ref_clk registers' clock: a buffer chain from the port replaces the
  tree builder's long wires (runs/flow_clean_pass.rst, run fp-3).
- Hand-off views: `make views` writes the abstract LEF, the netlist, the SDC,
  sign-off's extraction and a timing model at SS and at FF, each corner in a
  session of its own.

Open:
- Setup at SS: -81.1 ps, TNS -19.0 ns over 605 endpoints in fp-4. The worst
  paths run from the GA shadow into the estimator's amplitude update, and
  its 19-bit sum is a ripple of 14 MAJ cells (about 0.4 ns at SS), so the
  synthesis map of that adder is the next thing to look at. fp-4's placement
  started 160 ps worse than the one of fp-1 and fp-2 (ci-3). Setup repair on
  the routed database does not run: the ECO repairs slew and hold.
- Hold in shift mode at FF: -4.1 ps on 11 in_data inputs. The flow repairs
  hold with the func minimum input delay of 25 ps, and shift's is 0 ps.
- Clock-pin slew at TT: 64.3 ps on 3 delay-line registers against 60 ps.
- IR drop: 6.64% and 5.76% against 2%. The power check counts 67.7 mW in the
  macros, their Liberty power plus the limits' 1.5 and 0.6 mW each, where the
  requirements set 1.5 and 0.6 mW for IR. We take this as a limit that
  misstates the requirements (signoff/pending). The worst drop is at the
  delay-line macros in the north corners.
- The accumulator loop's registers arrive up to +27.6 ps from the register
  mean at SS, 2.6 ps outside the schedule's 25 ps.
- SLVT: 25.14% of cells against 25%, after the repairs of the trees, the
  route and the ECO.
- A sample word that arrives at power-up between the early end of a dsp
  reset (when the APB domain starts a transfer before its own reset takes
  hold) and the transfer at the end of the APB reset leaves the estimator's
  frequency words random. The bench does not send words then, and the
  specification does not yet forbid it.
- Sign-off's rtl check fails, since synthesis merges the words of register
  arrays and renames them. Mapping the arrays when the RTL is read passed
  rtl on a trial netlist but left the first placement 600 ps worse, so the
  flow does not do it.
- Size: 106k logic cells against about 50k planned. The jitter estimator
  and the interpolator carry most of it; runs/synth_order.rst lists the cuts.
- `make signoff` has not yet run from a clean clone to the end in one go:
  fp-3 stopped at the extraction before the ECO (the ref_clk trunk nets
  shared their buffers' names), and fp-4 was resumed after its placement and
  again at its ECO, whose incremental detailed route stopped with DRT-1231.
- The port-tree stage (flow/port_taps.tcl) left fp-4's tree as it was; port
  skew passed there without it.
- Four mutants survive the top-level bench: the reload flag held at 1 (the
  crossing testbench's power-up test catches its equivalent, the bench does
  not), and in the estimator the table reset, one template product bit and
  the read-request reset.
- The frequency tracking of the estimator random-walks at a 0.4% frequency
  error instead of converging.
- A steering word sent while the ref side finishes a transfer cancelled by a
  dsp reset is acknowledged without being sent, with a synthesizer slower
  than about 30 ref_clk cycles a handshake (interface, Requests that meet).
  The loop through a synthesizer model is not simulated.
- The macros have typical views only, so every figure that rests on them is
  an estimate.
- The placer does not keep each lane's interpolator above its own pins; the
  floorplan has no placement guides.

Flat timing across a hierarchy does not apply: the block is one level with
no hardened partition.

## Commands

The test command is `bash .ci/run`. It installs NumPy if it is missing, then
runs, each as one step: `make ci-bench` (sign-off's lock, design, bench,
mutants and coverage), `make xprop`, `make unit`, `make ci-flow` (synthesis
and our stages through detailed placement, the placed checks, the floorplan
and scan check, and `signoff run --early` on the placed database), the scan
flush of the placed netlist and its failing case, and the IR map script's
test cases.

| command | what it does |
|---|---|
| `make bench` | `signoff run signoff/vireo_tr.toml --only lock,design,bench` |
| `make model` | regenerates tests/cases from the reference model |
| `make unit` | the unit benches of every unit against its model |
| `make xprop` | the four-state Icarus run |
| `make place` | synthesis and our own stages through detailed placement, in build/flow |
| `make gds` | the same through the clock trees, routing, fill and the GDS |
| `make signoff` | everything through the GDS, the whole sign-off run, and our own checks |
| `make scan-flush`, `make clock-report`, `make cell-mix` | the own checks on build/flow/final.odb |
| `make views` | after `make signoff`: abstract LEF, netlist, SDC, extraction and a timing model at SS and FF, in build/flow/views |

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
