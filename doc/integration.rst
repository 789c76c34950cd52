Vireo-TR integration notes
==========================

``vireo_tr`` is the timing recovery of one 2.2 GBd subcarrier, a flat hard
block in ASAP7 of 264.654 x 134.730 um with ten SRAM macros. The DSP top
level places 64 instances side by side on one subcarrier spine, each with its
south edge on the spine. The sample buses leave the south edge and the APB,
test and steering pins the north edge, so slices abut on their east and west
edges, which carry no pins. The ports and their behaviour are given in the
interface specification. These notes give what the top level needs to place,
time, feed and test the block.

Release 1.0 is signed off, with the bump array centred on the block. Every
figure below is that of run fp-6, the release run, whose ``make signoff`` at
commit 322873e ended in SIGNOFF PASS. At six of ten other x phases of the
bump array its static IR drop exceeds 2% (Power, Bump phases), its latest
dsp_clk register arrives 2 to 3 ps after the 350 ps insertion bound, and
release 1.1 (below) is not signed off yet.
``make handoff-tables`` writes the generated tables again, and the other
figures are taken by hand from the same run's sign-off output and views.
The exception is the bump-phase figures under Power, which come from runs
of their own on fp-6's final database and name them.

Hand-off views
--------------

``make handoff`` runs ``make views`` on the final database, reads the views
back (``make views-check``) and gathers them in build/handoff with these
notes. The views are built and never committed. It stops if the committed
pin order or arrival tables differ from those of the database, so the notes
always describe the views beside them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``vireo_tr.gds``
     - layout, with the macros as empty cells as in the kit
   * - ``vireo_tr.lef``
     - abstract with every pin, VDD and VSS as their M9 straps, and M1 to M9
       blocked over the whole height but for 2.16 um at the east and west
       edges
   * - ``vireo_tr.v``
     - netlist without taps, fillers and decaps
   * - ``vireo_tr_SS.spef``, ``vireo_tr_FF.spef``
     - sign-off's extraction of the final database
   * - ``vireo_tr_func.sdc``, ``vireo_tr_shift.sdc``
     - the constraints of each mode as sign-off reads them, written out by
       the timer
   * - ``vireo_tr_func_SS.lib`` and the three others
     - timing models for each mode at SS and FF, one corner per session
   * - ``pin_order.csv``
     - every pin with side, layer, order and coordinates (doc/pin_order.csv)
   * - ``skew_arrivals.rst``, ``clock_report_*.rpt``
     - the skew schedule with routed arrivals, and the clock reports with
       the arrival of every scheduled pin
   * - ``integration.rst``, ``interface.rst``
     - these notes and the interface specification

The timing models are written from the constraints without their
``set_driving_cell`` lines, because the timer would otherwise count the
driver into every arc. Every input of a model is therefore an ideal edge and
the top level supplies its own drivers. The VDD and VSS pins appear in the
models as plain input pins without arcs, as the timer writes them.

Constraints by mode
-------------------

One file, constraints/vireo_tr.sdc, serves both modes. It takes the mode
from the Tcl variable or environment variable ``SIGNOFF_MODE`` (``func`` or
``shift``). Without it the file gives the flow's own mode, which is used
only for repair inside the block and is not handed off. The hand-off SDC
files are that file read in each mode and written out again, so they need
neither the variable nor the sign-off procedures that the file sources.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - relation
   * - dsp_clk
     - ``dsp_clk``
     - 0.909 ns
     - 10 ns
     - datapath and every macro
   * - apb_clk
     - ``apb_clk``
     - 10 ns
     - 10 ns
     - asynchronous to the others
   * - ref_clk
     - ``ref_clk``
     - 6.4 ns
     - 10 ns
     - asynchronous to the others

Every clock has 27 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late, and the macros by 10%, since they have
typical views only.

Case analysis
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
     - reason
   * - ``scan_en``
     - 0
     - 1
     - the scan muxes take their data inputs in func and their scan inputs
       in shift
   * - ``test_mode``
     - 0
     - 1
     - the reset synchronizers are in the reset path in func and bypassed
       for the tester in shift
   * - ``dsp_rst_n``, ``apb_rst_n``, ``ref_rst_n``
     - free
     - 1
     - the tester holds every domain out of reset while it shifts

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean arrival of its clock at the block's own
registers, not from the clock pin. The written SDC expresses this as
``set_input_delay`` and ``set_output_delay`` with ``-reference_pin`` on a
register clock pin whose arrival is the mean. An input budget of 320 ps
means that the data reaches the pin at most 320 ps after that mean arrival.
An output budget of 360 ps means that the top level keeps 360 ps of the
period for its own wire and setup after the pin. A minimum of 0 ps means the
top level must hold its data until the same edge reaches the block's
registers. Inputs are driven by BUFx2_ASAP7_75t_L and every output sees
5 fF.

.. list-table:: Port budgets (max and min, each way)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func
     - shift
   * - samples in
     - ``in_data``, ``in_valid``
     - dsp_clk
     - input 320 ps, min 25 ps
     - 4 ns, min 0
   * - samples out
     - ``out_data``, ``out_valid``, ``out_start``
     - dsp_clk
     - output 360 ps, min 0
     - 4 ns, min 0
   * - APB3
     - ``apb_*``
     - apb_clk
     - 5.0 ns each way, min 0
     - 4 ns, min 0
   * - steering
     - ``steer_word``, ``steer_req``, ``steer_ack``
     - ref_clk
     - 3.5 ns each way, min 0
     - 4 ns, min 0
   * - scan chains 0 to 5
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - dsp_clk
     - 40% of 0.909 ns, min 0
     - 4 ns, min 0
   * - scan chain 6
     - ``scan_in[6]``, ``scan_out[6]``
     - apb_clk
     - 4 ns, min 0
     - 4 ns, min 0
   * - scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ref_clk
     - 40% of 6.4 ns, min 0
     - 4 ns, min 0
   * - test controls
     - ``scan_en``, ``test_mode``
     - dsp_clk
     - constant
     - constant
   * - resets
     - ``*_rst_n``
     - own clock
     - 0 ps, min 0, then the bound below
     - constant

At SS in run fp-6, dsp_clk reaches the block's registers 327.3 ps after the
pin on average (200.0 ps at FF), so a sample input must arrive at the pin
no later than 647 ps after the top level's dsp_clk edge reaches the
``dsp_clk`` pin at SS. The timing models carry this as pin-referenced
checks. In the func SS model of fp-6, ``in_data[0]`` has a setup of
-190.0 ps and a hold of 219.3 ps to ``dsp_clk`` (-133.3 and 148.1 ps at
FF), and ``out_data[0]`` a clock-to-output of 538.0 ps into 5.76 fF
(311.1 ps at FF), the table point next to the 5 fF budget load.

Crossings and exceptions
~~~~~~~~~~~~~~~~~~~~~~~~

No clock groups are set, so every crossing stays timed against a bound. Each
crossing is a held word qualified by a request and an acknowledge level
that pass through two-flop synchronizers (interface specification, Requests
that meet, and specification, Crossings).

.. list-table:: Exceptions, in both modes
   :header-rows: 1

   * - exception
     - paths
     - reason
   * - ``set_max_delay 909 -ignore_clock_latency``
     - apb_clk to dsp_clk
     - configuration words are held while a synchronized toggle loads them,
       so the word must settle within one dsp_clk period
   * - ``set_max_delay 909 -ignore_clock_latency``
     - dsp_clk to apb_clk
     - the status snapshot is held behind a synchronized toggle
   * - ``set_max_delay 909 -ignore_clock_latency``
     - dsp_clk to ref_clk
     - the frequency word is held while its request crosses
   * - ``set_max_delay 909 -ignore_clock_latency``
     - ref_clk to dsp_clk
     - the acknowledge returns through a synchronizer
   * - ``set_false_path -hold``
     - each of the four crossings above
     - a held word has no hold relation across a crossing
   * - ``set_max_delay 909 -ignore_clock_latency``
     - from the three reset pins
     - a reset pin enters only through its reset synchronizer, so the wire
       to it is bounded instead of timed
   * - ``set_false_path -hold``
     - from the three reset pins
     - a reset synchronizer has no hold relation to the pin

The bound stays at 909 ps in shift. ``scan_en`` and ``test_mode`` are timed
against dsp_clk, and their paths into the other domains fall under the
crossing bounds. Every crossing lies inside the block. At the ports each
interface is synchronous to one clock, and only the reset pins are
asynchronous.

Clocks
------

The tree of each clock starts at its pin on the edges given under Pin order.
dsp_clk insertion, scheduled offsets aside, must stay within 350 ps, and
skew within 80 ps at the port registers and over all registers of apb_clk
and ref_clk. The shift figures equal those of func because the tree is the
same and only the period changes. The port-register counts differ by one
because the resets are constant in shift.

.. include:: skew_arrivals.rst

The macro offsets come from clock pins taken off an early tap of the
register tree, so they scale with the corner: -80 ps at SS and about -50 ps
at FF. Only macro clock pins are scheduled off the register mean, so no
register on a scan chain has an offset. In fp-6 the accumulator loop
registers sit on a leaf of their own and arrive +9.6 to +12.6 ps from the
register mean at SS, within the 25 ps tolerance.

Sign-off's own port skew, the spread of the port registers about their mean,
was 27.7 ps in fp-6 against its limit of 45.5 ps (5% of the dsp_clk period).
The top level sees the block's clock as the models' clock tree path. In
fp-6's models it spans 215.9 to 386.5 ps at SS and 137.1 to 233.5 ps at FF
for dsp_clk, in both modes, with the SDC's 5% derates on cells and nets.

Pin order
---------

doc/pin_order.csv lists every pin with its direction, side, order along the
side (west to east), layer, centre coordinates from the block's lower-left
corner, width and length. It is generated by scripts/pin_order.tcl from the
pin shapes of the final database. Every pin is an M5 shape of 0.024 x
0.096 um on the die edge. In run fp-6 the pitch along the south edge is
0.864 um (18 M5 tracks), and 0.912 um at 19 places where the even spread
rounds to the next track.

.. list-table:: Pin groups along each edge, west to east (run fp-6)
   :header-rows: 1

   * - side
     - group
     - pins
     - first and last pin
     - x (um)
   * - south
     - lane 0 inputs
     - 32
     - ``in_data[0]`` to ``in_data[31]``
     - 5.724 to 32.604
   * - south
     - lane 0 outputs
     - 40
     - ``out_data[0]`` to ``out_data[39]``
     - 33.468 to 67.308
   * - south
     - lane 1 inputs and outputs
     - 72
     - ``in_data[32]`` to ``out_data[79]``
     - 68.172 to 129.708
   * - south
     - control
     - 5
     - ``in_valid``, ``out_valid``, ``out_start``, ``dsp_clk``, ``dsp_rst_n``
     - 130.572 to 134.076
   * - south
     - lane 2 inputs and outputs
     - 72
     - ``in_data[64]`` to ``out_data[119]``
     - 134.940 to 196.476
   * - south
     - lane 3 inputs and outputs
     - 72
     - ``in_data[96]`` to ``out_data[159]``
     - 197.340 to 258.924
   * - north
     - APB
     - 83
     - ``apb_clk``, ``apb_rst_n``, control, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 6.012 to 121.020
   * - north
     - test
     - 18
     - ``scan_en``, ``test_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - 122.316 to 142.332
   * - north
     - steering
     - 24
     - ``steer_word[0:19]``, ``steer_req``, ``steer_ack``, ``ref_clk``,
       ``ref_rst_n``
     - 145.356 to 256.956

Within a lane the inputs run X before Y and I before Q, least significant
bit first, so ``in_data[32 lane + 16 pol + 8 part + bit]`` and
``out_data[40 lane + 20 pol + 10 part + bit]`` follow each other west to
east. Each lane's inputs are followed by the same lane's outputs, which
interleaves input and output per lane. The lane, polarization, part and bit
of every sample pin are columns of the pin table.

Neighbouring slices abut on their east and west edges. Because every slice
has the same order, lane 3 of one slice ends 5.73 um from its east edge and
lane 0 of the next starts 5.72 um from its west edge. No signal passes
between neighbours. The core sits 2.16 um inside every die edge, so two
abutted slices keep 4.32 um between their cores.

Power
-----

The block is fed from the chip's bump array at M9, with VDD and VSS bumps
each on a 50 um pitch in both directions and the two rails 25 um apart along
x. The release was analysed with the array centred on the block, at this
phase from the block's lower-left corner:

- VDD bump columns at x = 32.327 + 50i um, one of them on the vertical
  centre line, five over the die
- VSS bump columns at x = 7.327 + 50i um, six over the die
- rows at y = 17.365 + 50j um, one of them on the horizontal centre line,
  three over the die

Every delay-line macro then lies within 26 um across of a bump column of
each rail. The M9 straps of each rail repeat every 5.556 um (nine to a bump
pitch), so every bump column of both rails lies on a strap of its own rail.
Each bump is its 16 um square pad, and flow/pdn.tcl writes feed points every
2 um along every M9 strap of its rail under the pad for sign-off's ir
check. Other slices meet other x phases of the array (Bump phases below).

.. list-table:: Power at the workload and static IR drop (run fp-6, TT, 0.7 V)
   :header-rows: 1

   * - figure
     - value
   * - macros, at their Liberty power
     - 54.5 mW
   * - clock tree
     - 8.7 mW
   * - logic (15.6 mW sequential, 23.8 mW combinational)
     - 39.4 mW
   * - total, of which 1.7 mW leakage
     - 102.6 mW
   * - VDD drop, worst
     - 1.61% (11.3 mV), at a macro clock leaf buffer of the west delay-line
       column
   * - VSS drop, worst
     - 1.57% (11.0 mV), at a macro clock leaf buffer of the west delay-line
       column

Power is sign-off's power check on the routed netlist with the activity of
the testbench's ``test=workload`` run. The IR drop is sign-off's ir check,
OpenROAD's static grid analysis with each instance's power at the feed
points above, which takes the bumps as ideal sources. Drops in the bumps
and the package add to the block's, so the 2% per rail has to be shared
between them and the block. The macros are counted at their Liberty power
(6.0 mW per register file and 3.1 mW per single-port RAM), above the
requirements' 1.5 and 0.6 mW, so the figure is conservative for them.

Bump phases
~~~~~~~~~~~

Slices abut at the die width of 264.654 um, which is no multiple of the
50 um bump pitch, so slice k meets the array shifted by 14.654k um (mod 50)
along x from slice 0, and across the 64 slices every x phase occurs. The y
phase is the same for every slice, and the spine must keep it: bump rows on
the die's horizontal centre line, y = 67.365 um from the die's bottom edge,
and every 50 um from it (17.365, 67.365 and 117.365 um over the die). No
other y phase was analysed.

We analysed ten x phases, with both rails shifted together by s = 0, 5,
..., 45 um from the centred phase. ``make bump-phases`` runs
scripts/bump_phases.tcl, which reads the M9 straps of the final database
and writes one sign-off configuration per phase
(signoff/bump_phases/vireo_tr_xNN.toml), by the pad rules of the grid
script. A pad that hangs over the east or west die edge is the bump that
the neighbouring slice also sees. It is counted, and it feeds the straps of
this slice that lie wholly under its part inside the die. The outermost M9
straps stand 3.7 to 9.3 um inside the die edges, so such a pad reaches a
strap only at the east VDD strap, from a centre up to 2.66 um beyond the
edge, and none of the ten phases puts one there. At s = 0 the script gives
exactly the released feed points. ``make bump-phases-ir`` runs sign-off's
power and ir checks on each configuration, as runs ir-x00 to ir-x45.

.. list-table:: Worst static drop at each x phase (TT, 0.7 V, 102.6 mW)
   :header-rows: 1

   * - run
     - shift (um)
     - VDD
     - VSS
   * - ir-x00
     - 0
     - 1.61% (11.3 mV)
     - 1.57% (11.0 mV)
   * - ir-x05
     - 5
     - 2.02% (14.2 mV)
     - 1.54% (10.8 mV)
   * - ir-x10
     - 10
     - 2.42% (16.9 mV)
     - 2.54% (17.8 mV)
   * - ir-x15
     - 15
     - 2.83% (19.8 mV)
     - 2.55% (17.9 mV)
   * - ir-x20
     - 20
     - 3.24% (22.7 mV)
     - 2.21% (15.4 mV)
   * - ir-x25
     - 25
     - 1.46% (10.2 mV)
     - 1.85% (13.0 mV)
   * - ir-x30
     - 30
     - 1.55% (10.8 mV)
     - 1.98% (13.9 mV)
   * - ir-x35
     - 35
     - 2.72% (19.0 mV)
     - 2.33% (16.3 mV)
   * - ir-x40
     - 40
     - 2.34% (16.4 mV)
     - 2.32% (16.2 mV)
   * - ir-x45
     - 45
     - 1.93% (13.5 mV)
     - 1.60% (11.2 mV)

Six of the ten phases exceed the 2% per rail, so the released grid does not
meet the limit at every x phase, and each of them stands as an open item.
The worst is s = 20 um, with VDD at 3.24% at a macro clock leaf buffer in
the channel east of the north-west register file (14.958, 129.870 um). At
every phase the worst pin is such a leaf in a channel of a corner
delay-line row. The drop there grows by about 0.08 points per um of
distance to the nearest bump column of its rail that feeds a strap, because
the row's current reaches the corner along the M8 straps. A column that
hangs over the die edge feeds nothing at these phases, so a corner row can
be fed from up to 37 um away.

The grid strengthening planned for ECO 1 (eco/pdn_strengthen.tcl) uses M8
and M9 alone: M8 straps widened from 1.6 to 1.76 um and three M9 straps in
the strips between the grid and the core edges. On a copy of the final database it
brings the phases where a hanging pad then finds a strap within 2% and
gains 0.03 to 0.17 points elsewhere, but five of the ten phases (+10, +15,
+20, +35 and +40 um) still exceed 2%, the worst at +15 um with VDD at 2.66%
(run record Static IR drop at every bump phase). Within the block neither
M8 and M9 nor M5 to M7 can add the lateral conductance that the remaining
phases need. We propose M8 straps that run to the die edges, so that
abutted slices join their meshes and a bump over an edge feeds both. This
puts M8 into the 2.16 um edge margins, and it can only be judged by the top
level's analysis of neighbouring slices.

Test
----

The block has full scan with eight chains, stitched by placement. SDFH scan
flops have only QN, so a chain may invert. ``scan_out`` of each chain
repeats its ``scan_in`` after the chain's length in cycles, inverted where
its flops and inverters add up to an odd count (runs/scan_flush.rst).

.. list-table:: Scan chains (run fp-6)
   :header-rows: 1

   * - chain
     - ports
     - clock
     - length
   * - 0 to 5
     - ``scan_in[0:5]``, ``scan_out[0:5]``
     - dsp_clk
     - 1,853 (chains 0, 1, 3 and 4) or 1,854 (chains 2 and 5)
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - apb_clk
     - 163
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ref_clk
     - 29

- Shift runs at 100 MHz on every clock pin, each chain on its own clock.
- ``scan_en`` and ``test_mode`` are 1 throughout shift. ``test_mode``
  bypasses the reset synchronizers, so each reset pin acts on its domain
  directly.
- The tester holds every reset pin high (inactive) while it shifts, and the
  shift constraints assume it.
- The six reset synchronizer flops are the only flops left out of the chains.

The timer stops the clock arc of ICGx1_ASAP7_75t_L once SE is a constant 1,
although the gate then passes every edge. A plain STA session of the shift
SDC therefore leaves the registers behind the five groups of clock gates
without a clock. Our own clock report and the shift models hold SE at 0 at
the gates (``set_case_analysis 0`` on ``*/u_icg/SE``), which keeps the arc
and its delay. The top level should do the same for a flat shift run.

Resets
------

Each domain has its own active-low reset pin, asserted and released through
two plain flops, so both edges take effect at the second edge of the
domain's clock after the pin changes. A reset of one domain alone clears
that domain and no other. The full rules, and the outcome where a reset
meets a transfer, are in the specification (Resets, Crossings) and the
interface specification (Access timing, Requests that meet).

.. list-table::
   :header-rows: 1

   * - pin
     - minimum low
     - at the ports during and after the reset
   * - ``dsp_rst_n``
     - 4 dsp_clk cycles
     - ``in_valid`` is ignored and ``out_valid`` is low until the first
       reload of the shadow registers after the release, within 4 apb_clk
       cycles unless the APB domain is in reset. A status read ends at once
       with ``apb_pslverr``, and configuration writes are accepted and reach
       the dsp side by the reload. The steering word held by the
       synthesizer stays, and may be sent once more
   * - ``apb_rst_n``
     - 4 apb_clk cycles
     - ``apb_pready`` is low until the release, and one configuration
       transfer then copies the reset values to the dsp side. The dsp and
       ref domains run on with their shadow values until then
   * - ``ref_rst_n``
     - 4 ref_clk cycles
     - ``steer_req`` is low. After the release no request is made until
       ``steer_ack`` is low, and ``steer_word`` keeps its value

The first transfer after a reset is accepted in the cycle in which the
reset ends. An APB access whose access phase is already running when the
APB reset ends is served one cycle later.

At power-up the ref and APB domains hold random state until their resets
take hold at the second edge of their own clock, so ``steer_req`` can be
high with a random word for up to two ref_clk cycles. The synthesizer must
ignore ``steer_req`` until ``ref_rst_n`` has been low for two ref_clk cycles.

Release 1.1
-----------

Release 1.1 is one ECO on release 1.0's database. It is not signed off yet
(runs/eco1.rst), and every figure in these notes other than this section's
remains that of release 1.0.

- Ports, pins and pin order are those of release 1.0.
- Steering after resets changes as the interface specification gives it
  (Requests that meet, Steering handshake). After a dsp reset the first
  update is sent once the handshake in progress ends, whatever the
  synthesizer's handshake time. After a ref reset the interrupted word is
  sent again once ``steer_ack`` is low, so the synthesizer can receive the
  same word twice in a row. ``steer_req`` rises with each word by the seventh
  ref_clk edge after the last of its events.
- The estimator's C0 starts from the mean vector of live records 8 to 263
  after a dsp reset (specification, Write pass). The status registers and
  output words after a dsp reset therefore differ from release 1.0's.
- The loop's delay wraps by one unit interval instead of clamping at the
  window's ends, and the steering filter sends its first word 16 windows
  after a dsp reset, where release 1.0 sent it after one (specification,
  Loop filter and accumulator, Steering). A wrap repeats or drops one
  symbol at the output and sets DELAY_LIMIT.
- After a DEPTH write the read pointer jumps seven dsp_clk cycles after the
  shadow loads, not in that cycle (interface, Requests that meet), so the
  skipped or repeated words come seven cycles later than in release 1.0.
  The delay line's seven DEPTH registers add 63 dsp_clk flops; in run
  eco1-8 they joined scan chains 2 (56) and 3 (7).
- The ECO adds six dsp_clk flops on existing leaves of the register tree
  and removes nine, and on ref_clk adds three and removes two. The new
  flops join the chains of their clock in runs eco1-3, eco1-4 and eco1-7:
  five into chain 3 and one into chain 2 on dsp_clk, three into chain 7 on
  ref_clk. In run eco1-7 the second stages of seven synchronizers also
  move to right behind their first stages, so that no first stage drives
  another flop's scan input; chain lengths stay as they were. No buffer is
  added to a clock tree.
- The power grid gains M8 and M9 metal for the bump phases (Power, Bump
  phases). The abstract's pins are unchanged.

What was run
------------

- Every figure here comes from run fp-6 (``make signoff`` at commit
  322873e, SIGNOFF PASS) or from the views that ``make views`` built on its
  final database, each timing model in a session of its own.
- ``make handoff`` read the views back: the LEF pins against the pin order,
  an arc in every Liberty model for every port, and each mode's SDC loaded on
  the netlist in a fresh session with check_setup clean (VIEWS CHECK PASS).
- The models were not timed against a top level, and no flat timing of the
  block inside a top level was run. The block was not simulated with its
  timing models or its SDF.
- The IR drop was analysed at the centred bump phase (fp-6) and at ten x
  phases on the same database (runs ir-x00 to ir-x45), not at phases
  between them or at another y phase.

Caveats
-------

- The macros (fakeregfile_128x64 and fakeram_256x64) have typical views
  only. Their timing is derated by 10% at SS and FF, and every figure that
  rests on them is an estimate: the macro read paths, the macro clock
  offsets, the power and the IR drop.
- Hold inside the block is met by 1.7 ps at FF in fp-6. The block was
  timed alone, so a top level that times it flat should expect its own
  figure to differ by a few ps.
- The SDC files are written at SS, and their ``-reference_pin`` registers
  are the ones nearest the mean there.
