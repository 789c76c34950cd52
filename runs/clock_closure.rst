Clock tree closure on fp-4's placement
======================================

Run ``cts-1`` builds the clock trees again on the placed database of run
fp-4 (``placed.odb``), through flow/cts.tcl, flow/clock_taps.tcl and
flow/port_taps.tcl, on 3 threads. It stops before the repair stage, so both
sides of every comparison below are the clock report
(scripts/clock_report.tcl, func mode, parasitics estimated from placement)
on ``4_3_port_taps.odb``: fp-4's own and cts-1's. Neither side is routed or
extracted.

Causes
------

Sign-off of fp-4 failed the clock-pin slew at TT on three delay-line
registers::

  slew/func/TT fail 64.319 ps (at most 60), u_delay_line/mux_data[58]$_DFF_P_/CLK; 3 of 11092 pins over

The leaf of ``mux_data[58]`` drove 20 registers spread over 62.8 x 23.2 um
from one BUFx8, and a window-gate leaf drove 21 over 97.0 x 8.6 um. The tree
builder was given a cluster diameter of 60 um and characterized its
segments against the Liberty slew limit of 320 ps, so nothing held a leaf
to the clock-pin limit. The port nets of dsp_clk and apb_clk were driven by
the outside BUFx2 over the whole wire to the tree's root, at 100.6 and
118.9 ps.

The accumulator loop registers (``u_loop_filter/status_delay[*]``, the
schedule's ``accumulator_loop`` group) sat on an ordinary leaf of the
register tree that happened to arrive late, at +21.2 to +29.5 ps from the
mean in the clock report (sign-off's extraction gave +13.9 to +27.6 ps).

The worst setup path of fp-4 at SS, from ``u_apb_regs/ga[1]`` to
``u_jitter_estimator/ff_amplitude[3][14]``, lost 58 ps to skew: launch
clock pin at 369.9 ps, capture at 312.0 ps. Over all dsp_clk registers the
arrivals spanned 88.8 ps.

Slew target
-----------

Sign-off judges clock-pin slew at TT, while the flow times only SS and FF.
On fp-4's sign-off extraction, the SS slew of the 11,102 clock pins was 1.119
to 1.465 times the TT slew (1.19 on the three failing pins). We hold the
trees to 58 ps at SS:

- 60 ps at TT less 10% is 54 ps, and 54 ps times the least ratio, 1.119, is
  60.4 ps at SS;
- the placement estimate of fp-4's ``4_cts.odb`` read 76.3 ps at SS on its
  worst clock pin, and sign-off's extraction of the routed database 76.6 ps,
  so 2 ps more are kept for the estimate.

The clock report divides the worst SS slew by 1.119 to estimate TT, which
bounds TT from above wherever the ratio holds.

Changes
-------

- flow/settings.tcl: leaves of at most 16 registers within 24 um. At 0.32
  dsp_clk registers per um2 of core, 16 registers take about 50 um2, so a
  24 um cluster leaves room for the sparse areas and bounds a leaf wire to
  about 12 um each way. The slew target (58 ps), the SS to TT ratio and the
  buffer sizes for slew repair are set there too.
- flow/cts.tcl: the tree builder characterizes its segments against the
  slew target and balances levels across the clock gates. A BUFx12 goes in
  3 um inside the dsp_clk and apb_clk pins after the tree is built. With the
  buffers in place before it, the tree builder left every clock gate where
  placement put it, up to 100 um from its branch, and the ICGx1 outputs had
  up to 230 ps of slew, so that order was dropped.
- flow/clock_query.tcl: a walk of each tree from its port, and a slew
  repair that takes the next larger buffer (up to BUFx24) on any net over
  the target and splits a leaf whose buffer is already the largest. A trunk
  net with fewer than four loads is left as it is, because a second buffer
  doubled the load on the net above: on one trial that took the dsp_clk pin
  net to 114.6 ps and every register 10 ps later.
- flow/clock_taps.tcl: the repair runs before the macro tap is chosen and
  again after the macro tree. Each instance group of the skew schedule
  other than the catch-all gets a leaf of its own (``accumulator_loop_clock_leaf``
  on net ``accumulator_loop_clock``). Up to five taps of the ungated
  register tree within 60 um are tried, each ranked by its arrival plus the
  leaf delay measured on the last trial, and the one nearest the mean plus
  the group's offset is kept. The macro tap skips the pin buffer, so it is
  still the net after the first delay buffer.
- flow/port_taps.tcl: the slew repair runs once more after the port
  parents are moved.
- scripts/clock_report.tcl: the arrival spread of every clock over all its
  registers (minimum, mean, maximum and a histogram in 10 ps bins), the
  slew at every pin of each tree at the judged corner with the TT estimate
  at SS, and a failing row wherever a pin is over a clock-path limit that
  the SDC sets with ``set_max_transition -clock_path``. The constraints set
  none today.

From the logs of cts-1::

  clock slew pass 1: 7 nets over 58.0 ps at SS
    clknet_leaf_1_dsp_clk                    78.9 ps, clkbuf_leaf_1_dsp_clk becomes BUFx12_ASAP7_75t_L
  ...
  accumulator_loop: 24 registers on accumulator_loop_clock_leaf from clknet_3_3_0_dsp_clk_regs, -7.2 to -5.7 ps from the mean at SS, were +14.3 to +19.8 ps
  after, slow: 291 port registers at -8.7 to +35.2 ps from the mean of all registers (337.0 ps)

Results
-------

Clock report on ``4_3_port_taps.odb``, func mode, parasitics estimated from
placement.

=====================================  ======================  ======================
figure                                 fp-4                    cts-1
=====================================  ======================  ======================
dsp_clk insertion, SS                  358.3 ps                337.0 ps
dsp_clk insertion, FF                  207.2 ps                205.3 ps
dsp_clk port register skew, SS         76.3 ps                 50.0 ps
dsp_clk port register skew, FF         55.0 ps                 38.6 ps
dsp_clk arrivals, SS (min, mean, max)  321.5, 358.3, 410.3 ps  297.6, 337.0, 374.5 ps
dsp_clk arrival spread, SS             88.8 ps                 76.9 ps
dsp_clk arrival spread, FF             66.8 ps                 48.7 ps
apb_clk skew, SS                       11.0 ps                 11.9 ps
ref_clk skew, SS                       2.4 ps                  2.4 ps
accumulator loop, SS                   +21.2 to +29.5 ps       -7.7 to -6.1 ps
accumulator loop, FF                   +13.4 to +21.2 ps       -2.4 to -0.7 ps
delay-line macros, SS                  -69.9 to -66.4 ps       -73.9 to -67.0 ps
delay-line macros, FF                  -34.1 to -30.7 ps       -35.7 to -29.4 ps
estimator macros, SS                   -97.4 to -96.9 ps       -101.4 to -99.2 ps
estimator macros, FF                   -55.3 to -55.0 ps       -56.6 to -54.3 ps
worst register clock-pin slew, SS      80.0 ps                 57.1 ps
same, TT estimate                      71.5 ps                 51.0 ps
worst dsp_clk tree pin slew, SS        100.6 ps                65.7 ps
worst apb_clk tree pin slew, SS        118.9 ps                43.2 ps
worst ref_clk tree pin slew, SS        21.2 ps                 21.2 ps
=====================================  ======================  ======================

On the same databases, before repair, the clock pins of fp-4's worst path
(``u_apb_regs/ga[1]`` to ``u_jitter_estimator/ff_amplitude[3][14]``) arrive
at 383.1 and 374.1 ps at SS in fp-4 and at 365.6 and 357.9 ps in cts-1, so
that path loses 9.0 and 7.7 ps to skew before repair. The 58 ps of fp-4's
sign-off arose later in that flow, and whether cts-1 keeps it small after
repair and routing is not yet measured. Setup at SS before repair, on the
estimate, moves from -271.3 ps (TNS -102.5 ns) to -260.2 ps (TNS -87.6 ns).

The report's own test (``make clock-report-test``) ran on cts-1's
database. The spoiled schedule fails both of its rows, and a copy of the
SDC with ``set_max_transition -clock_path 20 [all_clocks]`` fails the tree
slew of every clock::

  apb_clk tree slew, 198 of 215 pins over        43.2 ps                    20.0 ps (SDC)            FAIL
  dsp_clk tree slew, 12800 of 13286 pins over    65.7 ps                    20.0 ps (SDC)            FAIL
  ref_clk tree slew, 11 of 50 pins over          21.2 ps                    20.0 ps (SDC)            FAIL

Unchecked and open
------------------

- Nothing here is routed or extracted. Sign-off's TT figure on the routed
  tree is the measure of record, and the TT estimate assumes that the least
  SS to TT ratio of fp-4 holds for the new tree.
- The repair stage (flow/cts_repair.tcl as it stood in the checkout, which
  differs from fp-4's) ran on cts-1's database. Its summary on the
  placement estimate, against fp-4's own ``4_cts.odb``: setup -70.9 ps, TNS
  -13.3 ns (fp-4 -69.9 ps, -15.8 ns), hold -12.8 ps, TNS -84 ps (fp-4
  -8.1 ps, -38 ps), 3,248 hold buffers (fp-4 3,384). The clock report on
  its ``4_cts.odb`` passes in func mode at SS and FF: insertion 334.8 and
  203.9 ps (fp-4 356.0 ps at SS), port register skew 49.0 ps at SS (fp-4
  76.4 ps), accumulator loop -8.2 to -7.0 ps, worst clock-pin slew 57.2 ps
  at SS (fp-4 76.3 ps). Shift mode, routing, extraction and sign-off did
  not run on it.
- One net stays over the target: ``delaynet_13_dsp_clk``, the macro tap, at
  63.6 ps with a BUFx24 and two loads. The worst tree pin, 65.7 ps at SS
  (58.7 ps estimated at TT), is the output of a delay-line macro's leaf,
  which drives two clock pins of 25 fF. The slew repair reads only the
  loads of a net, where the worst macro clock pin is under 57.1 ps, so it
  does not see that output.
- The dsp_clk arrivals fall into two groups, 300 to 330 ps and 350 to
  370 ps at SS. The spread still comes from the balance between the
  branches behind the clock gates and the register tree, which the
  balancing of levels did not remove.
- The estimator macros are 21 ps from the edge of their tolerance at SS.
