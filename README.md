# Vireo-TR

Vireo-TR is the timing recovery of one 2.2 GBd subcarrier of a subsea coherent
DSP. Each 1.1 GHz cycle it takes 8 complex samples, holds them in SRAM for a
programmed depth, and returns 8 samples interpolated by a Farrow filter at a
delay that a slow feedback loop and a two-tone jitter feedforward set
together. It is one flat block, `vireo_tr`, in ASAP7 at SS, 0.63 V, 100 C,
with ten SRAM macros, three clocks (dsp_clk, apb_clk and ref_clk) and two
modes (func and shift).

![Routed vireo_tr, run fp-1](runs/fp_1_final.png)

Routed block of run fp-1: estimator pink, interpolator violet, look-ahead
detector dark blue, loop detector olive, delay line green, APB registers blue,
loop filter cyan, macros grey.

**Status: not signed off.** The RTL is frozen at commit e7ec348, and the
die outline is fixed (below). `make signoff` from a clean clone has been run
twice. Run fp-3 (commit 9ef1077) routed the block and stopped at the
extraction before the ECO, on a naming fault that is fixed. Run fp-4 is the
pass of record and is described in runs/flow_clean_pass.rst. The figures in
the table below are still those of run fp-2, on the older RTL, until fp-4's
sign-off run is in. The block is more than twice the planned size.

## Targets and results

Figures of runs fp-1 and fp-2 come from the RTL of commit dd8172b, the
placement of run ci-3 (flow of b720548), the stages from the clock tree to
the route of commit 334dc48, and for fp-2 the ECO, fill and GDS of commit
35006d5. Bench figures were repeated by both sign-off runs.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 8 samples per cycle | 8 | bench `test=workload`, fp-1 sign-off |
| sample latency beyond the depth | 16 cycles | 15 | bench `test=workload`, fp-1 sign-off |
| loop latency | 22 cycles | 18 (at the pins) | bench `test=workload`, fp-1 sign-off |
| lock from any static offset | bench bound 0.05 UI | worst phase 0.023 UI from the lock point | bench `test=lock`, fp-1 sign-off |
| feedforward residual (two tones) | bench bound 0.2 of uncorrected | 0.051 at D 278 and 511, 0.119 at D 262 | bench `test=feedforward`, fp-1 sign-off |
| RTL coverage | 90% lines and branches | 97.6% and 96.4% | fp-1 sign-off |
| mutants | 85% of 30, 70% of 20 control | 93.3% and 95% | fp-1 sign-off |
| gate-level bench | every run from random starts | 18 of 20 (reset_min fails on both netlists) | fp-1 sign-off |
| size | about 50,000 cells | 105,860 logic cells at synthesis, 120,816 placed | fp-1 sign-off |
| setup at SS, extracted | 0 | -40.4 ps, TNS -7.3 ns over 477 endpoints (fp-1: -42.6 ps) | fp-2 sign-off |
| hold at FF, extracted | 0 | +1.1 ps (fp-1: -2.4 ps on 4 shift endpoints) | fp-2 sign-off |
| slew at SS | 320 ps | 5 pins at 321 to 322 ps (fp-1: 45 pins up to 433 ps) | fp-2 sign-off |
| dsp_clk insertion, offsets aside | 350 ps | 307.7 ps at SS, 184.1 ps at FF | fp-1 clock report (fp-2 within 1 ps) |
| macro offsets | -80 ps at SS, -50 ps at FF, within 25 ps | delay line -66 to -61 and -38 to -33 ps, estimator -87 to -84 and -52 to -50 ps | fp-1 clock report |
| accumulator loop arrival | 0 within 25 ps | +17.5 to +24.3 ps at SS, +10.5 to +13.1 ps at FF | fp-1 clock report |
| skew at port registers | 80 ps (own), 45 ps (sign-off) | dsp_clk 125.1 ps at SS; apb_clk 22.6, ref_clk 35.0 ps | fp-1 clock report and sign-off |
| clock-pin slew at TT | 60 ps (sign-off) | 122 ps on the ref_clk registers | fp-1 sign-off |
| hold-buffer area | under 8% of cell area | 1.97% (4,332 buffers) | fp-2 cell mix |
| SLVT share | 25% of cells | 22.85% of cells | fp-2 cell mix |
| static IR drop per rail | 2% | VDD 6.86%, VSS 6.97% at 113.3 mW | fp-2 sign-off and IR map |
| routing | no violation, no overflow | 0 router violations, 0 DRC, LVS clean, no overflow | fp-1 and fp-2 sign-off |
| starting utilization | 53% | 53% of a 260.28 x 130.14 um core (58.5% after the tree and repair) | ci-3, fp-1 |
| scan | 8 chains, flush through every chain | 8 of 8 chains flush on the final netlist | fp-1 and fp-2 scan flush |
| RTL against the final netlist | sign-off rtl | fails: 2,267 registers renamed by synthesis | fp-1 sign-off |

The run records in runs/ give the settings and the reports behind each
figure: runs/flow_first_pass.rst (runs fp-1 and fp-2, with report excerpts
in runs/fp_2_reports.txt and runs/signoff.csv from sign-off's --record),
runs/scan_flush.rst,
runs/synth_order.rst (the first synthesis and the Farrow order),
runs/flow_placement.rst (run ci-1 and the congestion map of ci-3),
runs/flow_vt_recovery.rst (run ci-3), runs/flow_slvt.rst,
runs/flow_gpl_timing.rst, runs/flow_scan_enable.rst and
runs/flow_checks_placed.rst. runs/runs.csv is the run table.

## RTL freeze and die outline

The RTL is frozen at commit e7ec348. Its last changes came from the
gate-level bench's power-up failure (the reload flag of the configuration
transfer, and the estimator's frequency words following the shadows until
the first word after a reset) and from the setup report of run fp-2 (the
estimator's gain shift without an adder). Later RTL changes need a reason
from a report, a review or a failing test.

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
- Setup at SS: -40.4 ps, TNS -7.3 ns over 477 endpoints. The worst paths are the estimator's amplitude and
  read products and the long nets from the input stage to the look-ahead
  detector. Setup repair on global-route parasitics ran 40 minutes without
  finishing a pass, and the routed ECO repairs slew and hold only.
- Five pins exceed the 320 ps slew limit by 1 to 2 ps after the ECO.
- IR drop: 6.9% and 7.0% against 2%. The power check counts 67.7 mW in the
  macros (their Liberty power plus the limits' 1.5 and 0.6 mW each), five
  times the requirement's macro budget, and the north macro row lies north of
  the top bump row, so it is fed from one side.
- A sample word that arrives at power-up between the early end of a dsp
  reset (when the APB domain starts a transfer before its own reset takes
  hold) and the transfer at the end of the APB reset leaves the estimator's
  frequency words random. The bench does not send words then, and the
  specification does not yet forbid it.
- Sign-off's rtl check fails, since synthesis merges the words of register
  arrays and renames them. Mapping the arrays when the RTL is read passed
  rtl on a trial netlist but left the first placement 600 ps worse, so the
  flow does not do it.
- dsp_clk port registers lie up to 83 ps from the mean at SS in fp-2
  (sign-off's limit 45 ps), and spread 125 ps by our own count (limit 80
  ps): the interpolator's out_data registers come late on the register tree.
  On fp-3's route, before its ECO, the worst was 47.3 ps, 12 of 299 over.
- Clock-pin slew at TT: 60 ps allowed. fp-2 had 122 ps on the ref_clk
  registers; on fp-3's route, before its ECO, two dsp_clk register pins read
  69 ps and no ref_clk pin is over.
- Size: 106k logic cells against about 50k planned. The jitter estimator
  and the interpolator carry most of it; runs/synth_order.rst lists the cuts.
- `make signoff` from a clean clone: fp-3 stopped at the extraction before
  the ECO (the ref_clk trunk nets shared their buffers' names), and fp-4
  stopped in the ECO's incremental detailed route (DRT-1231) and was resumed
  with the ECO of commit 1b038ff.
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
