# Vireo-TR

Vireo-TR is the timing recovery of one 2.2 GBd subcarrier of a subsea coherent
DSP. Each 1.1 GHz cycle it takes 8 complex samples, holds them in SRAM for a
programmed depth, and returns 8 samples interpolated by a Farrow filter at a
delay that a slow feedback loop and a two-tone jitter feedforward set
together. It is one flat block, `vireo_tr`, in ASAP7 at SS, 0.63 V, 100 C,
with ten SRAM macros, three clocks (dsp_clk, apb_clk, ref_clk) and two modes
(func and shift).

![Placed vireo_tr, run ci-3](runs/ci_3_placed.png)

Placed block of run ci-3: estimator pink, interpolator violet, look-ahead
detector dark blue, loop detector olive, delay line green, loop filter cyan,
macros grey.

**Status: not signed off.** The RTL, its testbench and the flow through
detailed placement are in; clock trees, routing, GDS and the whole sign-off
run are not. The block is more than twice the planned size.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 8 samples per cycle | 8 | bench `test=workload`, run bench2, db98ccb |
| sample latency beyond the depth | 16 cycles | 15 | bench `test=workload`, bench2, db98ccb |
| loop latency | 22 cycles | 18 (at the pins) | bench `test=workload`, bench2, db98ccb |
| lock from any static offset | bench bound 0.05 UI | worst phase 0.023 UI from the lock point | bench `test=lock`, bench2, db98ccb |
| feedforward residual (two tones) | bench bound 0.2 of uncorrected | 0.051 of the uncorrected jitter at D 278 and 511 | bench `test=feedforward`, bench2, db98ccb |
| RTL coverage | 90% lines and branches | 97.6% and 96.4% | bench2, db98ccb |
| mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | bench2, db98ccb |
| size | about 50,000 cells | 113,222 at synthesis, 115,041 placed plus 4,626 taps | ci-3, dd8172b |
| setup at SS, placed (trial goal about -45 ps) | 0 at sign-off | -5.7 ps, TNS -0.157 ns, ideal clocks | ci-3, dd8172b |
| setup at SS, global-route parasitics | 0 at sign-off | -53.0 ps, TNS -14.6 ns | ci-3, dd8172b |
| hold at FF | 0 at sign-off | +1.8 ps, ideal clocks, no hold repair | ci-3, dd8172b |
| global-route overflow | none | none, 18.6% of tracks | ci-3, dd8172b |
| SLVT share | 25% of cells | 22.4% after Vt recovery (29% in ci-1 without it) | ci-3, dd8172b |
| starting utilization | 53% | 53% of a 260.28 x 130.14 um core | ci-3, dd8172b |
| clock insertion, skew, schedule, hold buffers, IR drop, DRC, LVS | see the specification | not run | |

The run records in runs/ give the settings and the reports behind each
figure: runs/synth_order.rst (the first synthesis and the Farrow order),
runs/flow_placement.rst (run ci-1), runs/flow_vt_recovery.rst (run ci-3),
runs/flow_slvt.rst, runs/flow_gpl_timing.rst, runs/flow_scan_enable.rst and
runs/flow_checks_placed.rst. runs/runs.csv is the run table.

## Closed and open

Closed:
- Specification, interface and review table (doc/), with the review's
  findings R1 to R19 and the test or run that covers each.
- RTL of every unit at `FARROW_ORDER` 2, bit-exact with the reference model
  (model/vtr/), unit benches for each unit, and the independent top-level
  testbench with ten runs (tb/), cases from the model (tests/cases/).
- A four-state Icarus run in which no control output is unknown after reset
  (tests/xprop/).
- Constraints for func and shift (constraints/), synthesis and our own stages
  through detailed placement (flow/), with the CI checks of the placed design.

Open:
- Size: 113k cells against about 50k planned. The jitter estimator (45k) and
  the interpolator (32k) carry most of it; runs/synth_order.rst lists the cuts
  still open.
- Setup at SS misses by 6 ps placed and 53 ps on global-route parasitics,
  mostly in the estimator's products and frequency sums.
- Clock trees with the skew schedule, hold repair, routing, GDS, IR drop and
  the whole sign-off run in both modes have not run.
- The placer puts the estimator across the north half and the interpolator
  across the south-east, not each lane's interpolator above its own pins; the
  floorplan has no placement guides yet.
- Three mutants survive in the estimator (table reset, one template product
  bit, the read-request reset) and want sharper tests.
- The frequency tracking of the estimator is weak: its sign detector
  random-walks at a 0.4% frequency error instead of converging.
- A steering word sent while the ref side finishes a transfer cancelled by a
  dsp reset is acknowledged without being sent; this needs a synthesizer
  slower than about 30 ref_clk cycles a handshake (interface, Requests that
  meet).
- The macros have typical views only, so every figure that rests on them is
  an estimate.
- Congestion is recorded as overflow and per-layer track use only; no
  congestion map picture was made (OpenROAD's offscreen GUI failed to write
  the heat map image).
- The placed figures are those of run ci-3, made by `make flow-ci` from an
  empty build folder on the committed flow (39 min on 8 threads).

## Commands

The test command is `bash .ci/run`. It installs NumPy if it is missing, then
runs, each as one step: `make ci-bench` (sign-off's lock, design, bench,
mutants and coverage), `make xprop`, `make unit`, and `make ci-flow`
(synthesis and our stages through detailed placement, the placed checks, the
floorplan and scan check, and `signoff run --early` on the placed database).

| command | what it does |
|---|---|
| `make bench` | `signoff run signoff/vireo_tr.toml --only lock,design,bench` |
| `make model` | regenerates tests/cases from the reference model |
| `make unit` | the unit benches of every unit against its model |
| `make xprop` | the four-state Icarus run |
| `make place` | synthesis and our own stages through detailed placement, in build/flow |
| `make signoff` | the whole sign-off run |

build/ is scratch and may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also needs OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator 5,
Icarus Verilog 13 and Python 3 with NumPy.

## Documents

- doc/specification.rst: the plan, with arithmetic, timing and clocking
- doc/interface.rst: ports, registers, pin order and colliding requests
- doc/design_review.rst: the review table and what covers each row
- doc/verification.rst: the testbench runs
