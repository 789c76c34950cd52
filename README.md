# Vireo-TR

Vireo-TR is the timing recovery of one 2.2 GBd subcarrier of a subsea coherent
DSP. Each 1.1 GHz cycle it takes 8 complex samples, holds them in SRAM for a
programmed depth, and returns 8 samples interpolated by a Farrow filter at a
delay that a slow feedback loop and a two-tone jitter feedforward set
together. It is one flat block, `vireo_tr`, in ASAP7 at SS, 0.63 V, 100 C,
with ten SRAM macros, three clocks and two modes (func and shift).

Status: work in progress, not signed off. See Closed and open below.

## Documents

- doc/specification.rst: the plan, with arithmetic, timing, floorplan and clocking
- doc/interface.rst: ports, registers, pin order and colliding requests
- doc/design_review.rst: the review table R1 to R19 and what covers each row
- doc/verification.rst: the testbench runs
- runs/: the run table and the records of runs that decided something

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator 5,
Icarus Verilog 13 and Python 3 with NumPy. Only SIGNOFF PASS from `signoff`
counts as signed off.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: lock, design and bench, the flow through placement with its checks, and the early sign-off run |
| `make bench` | `signoff run signoff/vireo_tr.toml --only lock,design,bench` |
| `make model` | regenerates tests/cases from the reference model |
| `make place` | synthesis and our own stages through detailed placement, in build/flow |
| `make signoff` | the whole sign-off run |

build/ is a scratch folder; it may be a link to a cache folder.
