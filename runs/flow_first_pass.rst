First pass to GDS
=================

Run ``fp-1`` takes the placed database of run ci-3 (RTL of dd8172b, placement
stages of b720548) through the clock trees, repair, global and detailed
routing, fill and GDS with the stages of this commit, and then through the
whole sign-off run. The placement was not made again: the flow SDC now holds
``test_mode`` at 0 (see below), which only changes the reset pins' paths
through the synchronizers' bypass, and those had slack at placement. A
rebuild from an empty build folder with ``make signoff`` has not been run.
Stages ran on 8 to 12 threads.

Clock trees
-----------

The tree builder first ran with the 18 macro clock pins off their nets. It
built one H-tree for the ungated dsp_clk registers, one for each of the 20
gated nets, and a small tree that feeds the gates, and balanced them with two
delay buffers on the register branch. The mean dsp_clk register arrival was
348.7 ps at SS and 201.9 ps at FF.

The macros then had to be taken in early. Three attempts at tapping them off
an existing tree net failed, because every net that is early enough lies 50
to 150 um from the north macro row:

- one BUFx4 beside each macro, fed from the nearest early net, put the
  delay-line macros at 289 to 377 ps against a target of 269 ps. Each macro
  clock pin loads 25 fF, and the BUFx4 alone took 106 ps.
- the same with the choice made by measuring each candidate net gave 344 to
  377 ps, since the wire from the net to the buffer added 60 to 100 ps.
- a tree of the macro pins themselves, built by the tree builder from an early
  net, hung eight pins (245 fF) on one buffer and gave 536 to 620 ps.

What works is a BUFx12 leaf beside each macro and a second run of the tree
builder on those ten leaves, fed from the net after the first buffer of the
register branch (flow/clock_taps.tcl). The offsets against the register mean
at placement parasitics, with the schedule's:

.. list-table::
   :header-rows: 1

   * - macros
     - at SS
     - schedule at SS
     - at FF
     - schedule at FF
   * - delay line (8)
     - -63 to -60 ps
     - -80 ps
     - -30 to -26 ps
     - -50 ps
   * - estimator (2)
     - -91 ps
     - -80 ps
     - -51 ps
     - -50 ps

The delay-line offsets lie 17 to 24 ps short of the schedule, inside its
25 ps. The tap load raised the register mean to 356.6 ps at SS, which the
repair then brought back to 344.6 ps.

The first timing with the tree in place showed the clock gates' enables as the
worst endpoints (-178 ps). The gates sit about 200 ps up the tree from their
registers, and each enable carries the datapath reset, whose path runs from
the reset synchronizer's second stage through four buffer levels of the reset
tree. The flow SDC also timed the reset pins through the synchronizers'
test-mode bypass (-350 ps), which is off in func and held in shift, so the
flow now holds ``test_mode`` at 0.

Repair after the tree
---------------------

flow/cts_repair.tcl repairs setup, then hold at FF with ``scan_en`` free, then
setup again, at both corners and placement parasitics::

   worst slack max -41.41
   tns max -2321.72
   worst slack min -1.23
   [INFO RSZ-0046] Found 1873 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3945 hold buffers.

The enables were repaired; the worst paths left are the estimator's
amplitude products (``amplitude[2][4]`` to ``predict_product[2][22]``). The
3,945 hold buffers take 287.6 um2, 1.80% of the cell area, and SLVT is 22.93%
of the cells (scripts/cell_mix.tcl on 4_cts.odb). Sign-off's size,
structure, crossings, equiv, macros, grid and placement checks pass on this
database.

Global route
------------

flow/global_route.tcl routes on M2 to M7 with a 0.25 adjustment and no
overflow (M2 41.1%, M3 34.0%, M4 16.0%, M5 4.3%, M6 7.3% of tracks). On
global-route parasitics the setup slack fell to -86.5 ps and the TNS to
-20.2 ns over 971 endpoints. Setup repair there ran 40 minutes on those
endpoints without finishing its first pass, so it was stopped, and the stage
now repairs hold only (227 buffers, hold +5.0 ps at FF). The worst path is a
long net from the input stage to the look-ahead detector: ``port_data[121]``
drives a BUFx12f whose 127 ps wire reaches ``u_ted_ahead`` with a 385 ps slew.
The estimator's amplitude and read products follow at -64 to -70 ps::

   dsp_clk -86.52 u_input_stage/port_data[121]$_DFFE_PP_ u_ted_ahead/part[2][9]$_DFF_P_
   dsp_clk -80.05 u_input_stage/port_data[121]$_DFFE_PP_ u_ted_ahead/part[3][9]$_DFF_P_
   dsp_clk -70.24 u_jitter_estimator/amplitude[2][1]$_SDFFCE_PN0P_ u_jitter_estimator/predict_product[2][22]$_DFF_P_
   dsp_clk -66.04 u_jitter_estimator/read_amplitude[0][10]$_DFF_P_ u_jitter_estimator/read_product[1][46]$_DFF_P_

Detailed route, fill and GDS
----------------------------

flow/detail_route.tcl ran on 13 threads in 30 min (5 h 42 min of CPU, peak
36.5 GB). The violations fell from 15,994 after the first pass to 1,697,
852, 11 and none, and the router stopped there. It laid 552,581 um of wire
(M2 163,519, M3 226,763, M4 113,105, M5 23,592, M6 25,253, M7 347 um) and
1,139,783 vias. flow/finish.tcl then placed 158,211 decap and filler cells
of all three thresholds; the first attempt with LVT fillers only stopped at
``[ERROR DPL-0050] No fillers found for RVTN``. The GDS is streamed by the
flow's def2stream with the ten fake macros left empty, and took 20 s.

.. image:: fp_1_final.png

The routed block of run fp-1, with cells coloured by unit as in the placed
picture of run ci-3 (estimator pink, interpolator violet, look-ahead detector
dark blue, loop detector olive, delay line green, APB registers blue, loop
filter cyan, macros grey).

Sign-off of fp-1
----------------

``signoff run signoff/vireo_tr.toml -j 15 --record`` on the final database
and GDS took 15.6 min and ended in ``SIGNOFF FAIL vireo_tr (not signed off):
22 passed; failed: gatesim, rtl, ir, slack, clocks, electrical``. DRC, LVS,
routing, grid, macros, placement, crossings, structure, equiv, power, sdc,
constrained, exceptions, corners and parasitics pass, as do the bench,
coverage (97.6% of lines, 96.4% of branches) and mutants (93.3% and 95%).
The failures::

   fail setup/func/SS: -0.042596 ns (at least 0), u_apb_regs/ga[0]$_DFFE_PP_/QN to u_jitter_estimator/amplitude[3][7]$_SDFFCE_PN0P_/D; 481 of 22893 endpoints miss, by 8.118 ns in all
   fail hold/func/FF: -0.002393 ns (at least 0), u_farrow/g_output[0].u_horner/g_horner[3].acc[9]$_DFF_P_/QN to u_farrow/g_output[2].u_horner/sample[3]$_DFF_P_/SI; 4 of 22880 endpoints miss, by 0.0048 ns in all
   fail slew/func/SS: 45 pins over; worst u_delay_line/mux_data[35]$_DFF_P_/D 0.4334 ns (at most 0.32), u_delay_line/_09824_/Y 0.4263 ns (at most 0.32)
   fail port_skew/func/SS/dsp_clk: 0.083446 ns (at most 0.04545), u_farrow/out_data[117]$_SDFFE_PP0P_/CLK at 0.3911, mean 0.3077; 144 of 299 port registers over
   fail slew/func/TT: 122.22 ps (at most 60), u_steer_sync/ack_sampled$_DFF_P_/CLK; 27 of 11091 pins over
   fail drop/VDD: 6.8551 % (at most 2), 48 mV at u_delay_line/g_rank[3].g_col[1].u_ram/u_macro (258.26, 115.632)
   fail drop/VSS: 6.975 % (at most 2), 48.8 mV at u_delay_line/g_rank[0].g_col[0].u_ram/u_macro (6.34, 115.248)
   fail registers: 2267 of 10079 registers' next states differ from the RTL
   fail synth/test=reset_min: fails from seed1, seed2, ones: BENCH FAIL [reset_min/power-up] t=812.373 ns dsp 892: status after minimum resets: read of 058 gave 00e66b6d, expected 00000000

- Setup on extracted parasitics is 44 ps better than on global-route
  parasitics, as expected for ASAP7, and the paths left are the estimator's
  products and the long input-stage nets.
- The gate-level bench found a reset fault that the RTL bench cannot see,
  since the RTL starts from zero. After the minimum resets from a random
  power-up state, the estimator's tone frequency words (TONE1_OMEGA,
  TONE2_OMEGA) read back non-zero. The estimator takes them only from a
  transfer that carries a TONEn_FREQ write, so a power-up value survives the
  reload. This needs an RTL change, and is the reason the RTL is not frozen.
- rtl fails because synthesis reshapes register arrays into wide words, so
  the registers have other names than the RTL's (runs/ records below).
- The power check reads 113.3 mW, of which 67.7 mW are the macros: their
  Liberty power plus the 1.5 and 0.6 mW that the limits add to each. The
  requirement's macro budget is 13.2 mW in all.

IR drop
-------

The drop map below is drawn by scripts/ir_map.py from sign-off's ir folder,
with the 30 feed points of each rail marked (VDD above, VSS below, each
colour a tenth of the 2% limit, magenta over it)::

   VDD FAIL: worst drop 47.99 mV, 6.86% of the supply, at u_delay_line/g_rank\[3\].g_col\[1\].u_ram/u_macro/VDD on M1 (258.260, 115.632) um; mean 9.49 mV over 283663 pins
   VSS FAIL: worst drop 48.83 mV, 6.98% of the supply, at u_delay_line/g_rank\[0\].g_col\[0\].u_ram/u_macro/VSS on M1 (6.340, 115.248) um; mean 11.23 mV over 283663 pins

.. image:: fp_1_ir_drop.png

The drop is worst at the delay-line macros in the north corners. The bump
rows lie at y = 37 to 47 and 87 to 97 um, so the macro row (y = 98 to 132 um)
is fed from one side only, and the east and west ends lie 15 to 20 um beyond
the last bump column of each rail. The mean drop (9.5 and 11.2 mV, 1.4% and
1.6%) is near the plan's estimate of 1.5%; the plan did not count the
macros' Liberty power, which is five times the requirement's budget.

Own checks on fp-1
------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report (signoff's SPEF, func and shift, SS and FF)
     - insertion 307.7 ps at SS and 184.1 ps at FF (limit 350); delay-line
       macros -66.0 to -60.8 ps at SS and -37.5 to -33.2 ps at FF,
       estimator macros -86.7 to -83.6 and -52.4 to -50.2 ps, accumulator
       loop +17.5 to +24.3 and +10.5 to +13.1 ps, all within 25 ps of the
       schedule; apb_clk and ref_clk skew 22.6 and 35.0 ps; dsp_clk
       port-register skew 125.1 ps at SS and 91.1 ps at FF, over 80: FAIL
   * - cell mix
     - SLVT 22.88% of 120,816 cells (limit 25%), hold buffers 1.90% of the
       cell area (4,172 buffers, limit 8%): PASS
   * - scan flush of the final netlist
     - 8 of 8 chains (1,815 or 1,816 x 6, 162, 29): PASS
   * - IR map
     - 6.86% and 6.98%: FAIL

ECO and run fp-2
----------------

flow/eco.tcl reads sign-off's SS and FF extraction of the routed database
(``worst slack max -42.60``, ``worst slack min -2.39``, as sign-off had them),
runs repair_design and hold repair at FF, legalizes, removes the wires of
every net on a new, moved or resized cell, and routes those again::

   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 24 buffers in 16 nets.
   [INFO RSZ-0046] Found 156 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 160 hold buffers.
   ECO: 679 nets to route again

The detailed route went from 699 violations after its first pass to none in
24 min on 10 threads (peak 37.7 GB). Setup is not repaired there, because one
pass of setup repair took longer than the whole route. The fill, GDS and
whole sign-off run were then repeated on the result (run fp-2, 12 min),
which ends in ``SIGNOFF OPEN vireo_tr (not signed off): 22 passed; open:
gatesim, rtl, ir, slack, clocks, electrical``. Every failing item stands in
signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - fp-1
     - fp-2
   * - setup at SS (func)
     - -42.6 ps, 481 endpoints, -8.12 ns
     - -40.4 ps, 477 endpoints, -7.34 ns
   * - hold at FF
     - -2.4 ps, 4 endpoints
     - +1.1 ps
   * - slew at SS
     - 45 pins, worst 433 ps
     - 5 pins, worst 322 ps (limit 320)
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - hold buffers
     - 4,172, 1.90% of the cell area
     - 4,332, 1.97%
   * - SLVT
     - 22.88%
     - 22.85%
   * - IR drop VDD, VSS
     - 6.86%, 6.98%
     - 6.86%, 6.97%

Not run: a rebuild from an empty build folder (``make signoff``), and
setup repair on the routed database.
