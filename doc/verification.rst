Vireo-TR verification
=====================

The top-level testbench drives ``vireo_tr`` at its pins only, with the three
clocks at their functional periods, and compares every output word bit-exactly
with the reference model. It was written from the specification and the
interface specification, not from the RTL. The reference model is run
beforehand by ``model/gen_cases.py``, which wrote one folder per case under
``tests/cases`` for release 1.0 (release 1.1's cases are in
``tests/cases_1_1``, see ECO 1 below). The bench reads those folders with
``$readmemh``.

Beside the bench there is a short four-state run in Icarus, which checks that
no control output is unknown after reset.

Bench
-----

The bench is ``tb/vireo_tr_tb.sv`` with its runs in ``tb/vireo_tr_tb_tests.svh``.
One run is chosen with ``+test=NAME``. ``+period_ns`` sets the dsp_clk period
and defaults to 0.909 ns. apb_clk runs at 10 ns and ref_clk at 6.4 ns, with
start offsets that keep the three clocks out of phase.

The bench drives and samples the design on falling clock edges only. Verilator
resumes a process that waits on a rising edge before the clocked logic of that
edge, so driving on the rising edge would race with the design.

A case always starts from a fresh dsp domain. The bench resets the dsp domain,
writes the configuration over APB, and then repeats a status read until it ends
without ``apb_pslverr``. Only then does the traffic start. The model's first
step is the first edge after the reset has ended, and the write counter holds
0 until the first valid word. The comparison therefore does not depend on the
edge at which the reset ends, which moves with the clock phases. The
configuration first clears CTRL and writes CTRL last. While LOOP_ENABLE is 0
the accumulator follows DELAY_INIT, so it starts from the case's own value, as
in the model.

These checks run in every cycle of every run, once the power-up reset has
acted:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - output words
     - each ``out_valid`` word, with ``out_start``, equals the next word of
       the case
   * - ``out_valid`` pattern
     - high exactly 13 + D cycles after each ``in_valid`` of the case
   * - ``out_data`` hold
     - unchanged in a cycle without ``out_valid``, except after a dsp reset
   * - dsp reset
     - ``out_valid`` low in the cycle after each cycle in reset
   * - APB reset
     - ``apb_pready`` low in the cycle after each cycle in reset
   * - APB transfers
     - ``apb_pready`` only in a transfer, and every transfer ends within 40
       cycles
   * - ref reset
     - ``steer_req`` low in the cycle after each cycle in reset
   * - handshake
     - ``steer_req`` rises only after two cycles of ``steer_ack`` low, and
       falls only after ``steer_ack`` was high
   * - steering word
     - stable from the rise of ``steer_req`` until ``steer_ack`` falls, and
       changed only in the cycle before ``steer_req`` rises
   * - steering order
     - the received words are the produced words in order, some possibly
       dropped
   * - steering delivery
     - 200 dsp cycles after an update, the synthesizer holds that update's
       word, unless a ref reset or a slow synthesizer interferes. The last
       update of a case must arrive
   * - status reads
     - a scheduled read ends within 110 dsp cycles and returns one of the
       values the model holds in that interval

The reset pins change on a falling edge of their own clock. The bench models
each reset synchronizer, so it knows the cycles in which a domain is in reset.

The synthesizer is modeled in the bench. It raises ``steer_ack`` 1 to 4 ref
cycles after it sees ``steer_req`` and lowers it 1 to 4 cycles after
``steer_req`` falls, with random delays. One run slows it to 90 cycles, so
that updates meet a pending transfer. Another holds ``steer_ack`` high
through a ref reset.

Some runs need no model. They use tag words, in which lane l carries the low
and high halves of the sampling edge number in XI and XQ, l in YI and -(l + 1)
in YQ. With the loop off and M = 0 every output sample is four times one input
sample, so the bench reads directly which sample left the block and after how
many cycles.

The lock and feedforward runs measure the timing phase of the output at the
pins. Each output word contributes to the two band-edge bins, as the timing
detectors define them. The bins are summed over a sliding block of 32 words,
and the phase is the angle of X conj(Z) summed over both polarizations, in
unit intervals. The loop settles where the detector error crosses zero with
the stable slope, which is half a turn in this measure.

Cases
-----

``model/gen_cases.py`` builds each case from the signal generator and runs
the model over it. It also checks, on the model outputs, every property that
the bench checks on the pins. It writes the case even when such a check
fails, but then exits with status 1 and names the property. Every file starts
with a comment line that says it is generated.

.. list-table::
   :header-rows: 1

   * - file
     - lines
   * - ``config.hex``
     - ``AAA DDDDDDDD``, the APB writes in order before the traffic
   * - ``stim.hex``
     - 33 hex digits per dsp cycle, with ``in_valid`` in bit 128 and
       ``in_data`` in bits 127:0. The idle tail after the traffic covers the status reads
       and ends 230 cycles after a steering update
   * - ``expect.hex``
     - 41 hex digits per output word, with ``out_start`` in bit 160 and
       ``out_data`` in bits 159:0
   * - ``steer.hex``
     - ``CCCCCCCC WWWWW``, the case cycle and word of every steering update
   * - ``status.hex``
     - ``CCCCCCCC AAA DDDDDDDD``, a status read issued at case cycle C, with
       one line for each value that the model holds from C to C + 110
   * - ``meta.hex``
     - 32 words at fixed positions, each with its name as a comment. They
       hold the counts, D, the status after a dsp reset, FARROW_ORDER and
       the parameters of the run
   * - ``reference.hex``
     - words that a run compares with, given below for each case

.. list-table::
   :header-rows: 1

   * - case
     - configuration
     - signal
   * - ``workload``
     - loop, feedforward, frequency tracking and steering on, D 400
     - 3,072 words, 0.3 UI, 5 ppm, tones of 0.15 UI at 3.7 MHz and
       0.06 UI at 8.9 MHz
   * - ``loop_step``
     - loop and steering on, KP 3, D 400
     - a step of 0.25 UI at word 1,500. ``reference.hex`` holds pairs for
       output words 1,480 to 1,559: the model output without the step, and
       the output that the unchanged delays would give on the stepped signal
   * - ``lock_0`` to ``lock_7``
     - loop and steering on, D 300
     - 2,560 words each, static offset n/8 UI
   * - ``ff_dmin``, ``ff_d511``, ``ff_below``, ``ff_short``
     - feedforward only, D 279, 511, 262 and 5
     - 2,048 words with both tones. ``reference.hex`` holds the output with
       the feedforward off. At D 5 each delayed window starts before the
       previous window's estimate is complete, so the table entry is read
       while its update is written
   * - ``tone_step``
     - feedforward and frequency tracking on, GA 1, FS 6, D 300
     - the stimulus of the specification's tracking bounds over 44 windows.
       Tone 1 moves by 16 steps (-1,024 in OMEGA, 67 kHz) at window 20, with
       continuous phase. ``reference.hex`` holds TONE1_OMEGA of every window
       without the step
   * - ``tone_quiet``
     - feedforward and frequency tracking on, D 300
     - 30 dB without jitter tones, so that both tone estimates and their
       dead bands stay a few LSB wide. TONE2_AMP, TONE1_OMEGA and
       TONE2_OMEGA are read in every window
   * - ``gaps``
     - loop, feedforward and steering on, D 300
     - 3,000 words in bursts of 1 to 39 with gaps of 1 to 8 cycles, 3 dB
       below full scale, so that about 4% of the output samples saturate
   * - ``drift``
     - loop, feedforward and steering on, D 280
     - 400 ppm, so the delay wraps by one unit interval and DELAY_LIMIT is
       set
   * - ``steer``
     - loop and steering on, SKP 6, SKI 10, D 300
     - 14,000 words at 20 ppm, so that the steering word changes in most
       updates
   * - ``apb_reset``
     - loop, feedforward and steering on, D 350, every field away from its
       reset value
     - 3,000 words with both tones. An APB reset of 60 apb cycles starts at
       case cycle 1,800, so it spans two steering updates and two window ends
   * - ``defaults``
     - reset values
     - no traffic. Only the status after reset is used

Runs
----

Every run starts with all three resets low for 8 apb_clk cycles, except
``reset_min``, which starts from whatever state the simulator gives with all
three at their minimum length. The bench itself starts from zeros, and the
sign-off checks gatesim and mutants start it from random states. By hand a
random start is ``+verilator+rand+reset+2 +verilator+seed+N``.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - design review
   * - ``test=workload``
     - Latency over k = 0 to 5 with tag words, loop off, D 400. Every lane
       must come from the sample that k selects, after 13 + D cycles from W2,
       14 + D from W1 or 15 + D from W0, and the worst must not exceed
       16 + D. Then ``loop_step``, in which the loop latency at the pins is
       the distance from the first output word that differs from the
       unstepped output to the first one that differs from the output with
       unchanged delays. It must not exceed 22 cycles. Then the sustained
       ``workload`` case with throughput, steering, one status read in each
       window and every status register at the end. Configuration
       writes and status reads must take 3 to 5 apb cycles. This run is the
       power workload, between the figures ``workload_start_ns`` and
       ``workload_end_ns``
     - R9
   * - ``test=lock``
     - The eight ``lock`` cases. After lock, the mean output phase over the
       last 512 words lies within 0.05 UI of the lock point, and it varies by
       less than 0.02 UI over the eight offsets
     - R2
   * - ``test=feedforward``
     - At D 279 and 511 the feedforward changes output words of window 0.
       At D 262 and 5 it first changes a word of window 1. Over windows 3
       to 7 the residual jitter with the feedforward is at most 0.2 of that
       without it at D 279 and 511. The pattern noise of the measure, taken
       from the same signal without tones, is removed from both first. At
       D 5 the output words are compared with the model while the estimate
       that a window uses is still being updated
     - R1
   * - ``test=tone_step``
     - A dsp reset in the middle of a read pass, with frequency tracking on,
       before the case. TONE1_AMP, TONE1_OMEGA and TONE2_OMEGA are read in
       every window and must equal the model's. The first window in which
       TONE1_OMEGA differs from the run without the step must be window 22,
       two windows after the step, in the direction of the step. The
       specification's tracking bounds are checked on the values read:
       TONE1_OMEGA within 4 steps of TONE1_FREQ in every window before the
       step, and within 4 steps of the new frequency from window 40 on.
       Then ``tone_quiet``, with both frequency words compared with the
       model in every window
     - R10
   * - ``test=gaps``
     - The ``gaps`` case, then tag words with 35% random gaps and k = 1, so
       that the lanes reach into W0 and W1 across gaps. Each lane must come
       from the right valid word, whatever the gap
     - R8
   * - ``test=reset_dsp``
     - The ``drift`` case, then, with traffic stopped and every gate
       closed, a dsp reset and a read of every status register against the
       model's values after reset, and no output without input. Eight dsp
       resets of 4 to 7 cycles in tag traffic: ``out_valid`` stays low, the
       first output is 0 from the cleared window, and the first word
       accepted is the one sampled in the cycle in which the reset ended. The
       reset must end no earlier than 26 edges after the release and no
       later than one edge after a reload 4 apb cycles after the release.
       Status reads during the reset end
       in their first access cycle with ``apb_pslverr`` and data 0. Then 1,
       2, 3 and 4 writes of DELAY_INIT before or during a dsp reset, each
       read back as DELAY, and DEPTH written during a reset. Nine dsp resets
       of 4 cycles placed 0 to 2 cycles after the start of a DELAY_INIT
       write, so that its transfer arrives just after the release, with
       frequency tracking on: PHASE must then read the angle of the first
       record after the reset (the bench computes it from the tag word with
       the detector and CORDIC arithmetic of the specification), and
       TONE1_AMP and TONE2_AMP must read 0
     - R4, R5, R6
   * - ``test=reload``
     - 44 dsp resets at D 1 with a DELAY_INIT write during each, alternating
       the integer offset between 2 and 3. The pin rises 0 to 43 dsp cycles
       after the write has ended, which spans the 4 apb cycles in which the
       reload comes, so the release meets every phase of the reload
       transfers that the APB side repeats while the dsp side waits. The
       first of them then loads before the 24th quiet edge in some trials
       and after it in others. Every word accepted after the reset must
       leave with the written offset, and the reset must end within the
       bounds of ``test=reset_dsp``
     - R18, R20
   * - ``test=reset_apb``
     - Register map: reset values, reserved bits, byte address bits, writes
       to read-only registers and accesses to unlisted addresses end with
       ``apb_pslverr``, and configuration reads end in the first access
       cycle. The ``apb_reset`` case, compared up to the end of the APB
       reset, with the steering updates inside it, then
       every configuration register at its reset value, DELAY at the reset
       DELAY_INIT and the latency of the reset DEPTH. ID reads with the setup
       in the cycle before the reset ends and in the first cycle after it
       (which must end in one access cycle), writes at the end of a reset,
       and a status read in the first cycle after it. Then eight APB resets
       that start while the dsp side waits for its reload, with the dsp pin
       released just after the APB domain entered reset and the dsp pin held
       0 to 7 apb cycles longer each time, so that the request level is high
       in some of them. The first word accepted must be sampled after the
       APB reset ended
     - R4, R6
   * - ``test=reset_ref``
     - The ``steer`` case with 21 ref resets at the minimum length: 12 at
       ref cycles 0 to 11 after a request, 6 whose release falls from 30
       cycles before to 20 cycles after a steering update, and 3 with
       ``steer_ack`` held high through the reset and dropped in the cycle
       before the reset ends, in the first cycle after it and one cycle
       later. The dsp outputs stay bit-exact, and the handshake rules and
       delivery hold
     - R5, R6, R7
   * - ``test=reset_min``
     - All three resets at their minimum length from the start state, with
       a tag word at ``in_valid`` in every cycle until the APB domain has
       left reset and an ID read whose access phase is running then. From
       the third edge of each clock, ``out_valid``, ``out_start`` and
       ``out_data`` stay 0 and ``steer_req`` stays low until its reset has
       ended. The ID read must end after the APB reset, with the ID. None of
       the words may be accepted: no output word, no steering transfer, and
       every status register at its reset value. Then reset values and
       latency. A dsp reset of 4 cycles at every third dsp
       cycle of a DELAY_INIT write, and of a status read (both outcomes of
       the status read must occur). An APB reset of 4 cycles in each apb
       cycle of a configuration write and of a status read. All three
       together in mid-traffic, four times
     - R5, R7
   * - ``test=collisions``
     - A DELAY_INIT write at 22 points from 8 cycles before to 76 after the
       release of a dsp reset, so that it meets the reload. DEPTH changed
       from 40 to 90 and from 90 to 25 while words flow, which must move the
       read pointer once. TONE1_FREQ and TONE2_FREQ writes reach
       TONE1_OMEGA and TONE2_OMEGA. Six dsp resets at ref cycles 0 to 5
       after a request. The ``steer`` case with a slow synthesizer, which
       must drop words
     - Requests that meet
   * - ``test=*`` (all)
     - The checks of the Bench section
     - R5, R7

Results
-------

Sign-off's bench check (``signoff run signoff/vireo_tr.toml --only
lock,design,bench,mutants,coverage``) on the RTL of commit 322873e with this
bench, with the simulation times of its logs (the machine was shared, so the
times vary by a factor of two between runs):

.. list-table::
   :header-rows: 1

   * - run
     - result
     - simulated dsp cycles
     - run time
   * - ``test=workload``
     - pass
     - 14,619
     - 0.08 s
   * - ``test=lock``
     - pass
     - 41,740
     - 0.24 s
   * - ``test=feedforward``
     - pass
     - 18,259
     - 0.13 s
   * - ``test=tone_step``
     - pass
     - 23,967
     - 0.16 s
   * - ``test=gaps``
     - pass
     - 7,495
     - 0.04 s
   * - ``test=reset_dsp``
     - pass
     - 19,036
     - 0.09 s
   * - ``test=reload``
     - pass
     - 15,739
     - 0.10 s
   * - ``test=reset_apb``
     - pass
     - 17,409
     - 0.09 s
   * - ``test=reset_ref``
     - pass
     - 16,721
     - 0.16 s
   * - ``test=reset_min``
     - pass
     - 28,136
     - 0.12 s
   * - ``test=collisions``
     - pass
     - 29,337
     - 0.18 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``samples_per_cycle``
     - 8.000
     - ``test=workload``
   * - ``fixed_latency_cycles``
     - 15
     - ``test=workload``
   * - ``loop_latency_cycles``
     - 18
     - ``test=workload``
   * - ``lock_worst_phase_ui``
     - 0.0229
     - ``test=lock``
   * - ``lock_phase_spread_ui``
     - 0.0130
     - ``test=lock``
   * - ``ff_residual_ratio_d279``
     - 0.048
     - ``test=feedforward``
   * - ``ff_residual_ratio_d511``
     - 0.048
     - ``test=feedforward``
   * - ``ff_residual_ratio_d262``
     - 0.119
     - ``test=feedforward``
   * - ``ff_residual_ratio_d5``
     - 1.807
     - ``test=feedforward``
   * - ``tone_step_windows``
     - 2
     - ``test=tone_step``
   * - ``tone_hold_error_steps``
     - 2.00
     - ``test=tone_step``
   * - ``tone_settled_error_steps``
     - 2.00
     - ``test=tone_step``

The tracking bounds fail on the RTL of commit e7ec348, whose read pass
weighted the residual by the sign of the half window. Run on the cases of
this change, TONE1_OMEGA stayed within 4 steps before the step but was 7 to
8 steps from the new frequency in windows 40 to 43, and the bench failed
there. At D 5 the feedforward makes the jitter worse than none (ratio
1.81, in the model as in the RTL). The specification's Feedforward synthesis
section states that below D 10 the first words of each window find the
previous tone-phase entry in their table slot. The bench compares that case
with the model and sets no bound on it.

The sign-off checks bench, coverage and mutants passed with the ten runs at
commit e7ec348. Coverage reached 97.6% of the lines and 96.4% of the
branches, and the runs caught 27 of 30 mutants over all modules (90%) and
19 of 20 in control logic (95%). We answered its four survivors with the
phases below, and checked each by applying the mutation by hand to a copy of
the RTL and running the phase against it:

- The amplitude table written in every cycle, from the mutant of its reset.
  ``ff_short`` fails bit-exactly, because at D 5 the feedforward reads the
  table entry while its update is written. Sign-off now catches the mutant
  in ``test=feedforward``.
- The reset of the read request, which also leaves the write pipeline's
  index and live bits uncleared. The short resets of ``test=reset_dsp``
  fail on the RTL of e7ec348, where PHASE then read the angle of a record
  from before the reset (bff9 for b8fb). On the RTL of this change a dsp
  reset lasts at least 26 edges, longer than that pipeline, and sign-off
  proves the mutant equivalent.
- One bit of tone 2's template product. ``tone_quiet`` with FS 6 over 24
  windows failed on four signal seeds, with TONE2_OMEGA one step off the
  model from window 5 to 16. With FS 2 over 16 windows it passed. On the RTL
  of this change sign-off draws a bit of the frequency dead band there
  instead, which ``test=workload`` catches.
- The reload flag set in every apb_clk cycle out of reset instead of by a
  transfer. No phase catches it. The flag differs from the RTL's only between
  the end of an APB reset and the first transfer after it, and no transfer
  reaches the dsp side in that time while the dsp side answers a change
  within three dsp_clk edges. ``test=reset_apb`` now checks the statement
  behind the flag, and it fails on a flag that an APB reset does not clear.

Sign-off's mutants check of run fp-5b caught 29 of 30 mutants over all
modules (96.7%) and 19 of 20 in control logic (95%). Its survivors were the
reload flag above and ``reload_loaded`` inverted where the reload ends the
dsp reset. That mutant ends a reset whose first reload loads before the 24th
quiet edge only with a later reload, which the APB side sends again while the
reload request is raised, and it ends a reset whose first reload comes after
the 24th edge without any reload. The bench then bounded the end of a dsp
reset only from above, at 7 apb cycles after the pin rose, and every release
of its DELAY_INIT trials met a reload before the 24th edge, so both cases
passed.

The end of every dsp reset in ``test=reset_dsp`` and ``test=reload`` is now
held to the specification's bounds (Resets): no earlier than 26 edges after
the release, and one edge after the reload, which comes within 4 apb_clk
cycles of the release. ``test=reload`` moves the release over those 4 apb
cycles. With the mutation applied by hand to a copy of the RTL, the reset
ended 47 to 58 edges after the release in 18 of the 44 trials of
``test=reload``, and in 2 trials (pin released 18 and 19 cycles after the
write) it ended without a reload, so the first words left at the old offset.
``test=reset_dsp`` failed in 3 of its 8 mid-traffic resets (55 to 58 edges).
On the RTL both runs pass from zero, all-ones and random starts
(``+verilator+rand+reset+0``, ``1`` and ``2``), and a reset ended 26 to 34
edges after the release. The lower bound fails on a copy of the RTL with
RELOAD_HOLD at 12, where resets ended 14 to 25 edges after the release.

The sign-off run of the table above caught 29 of 30 mutants over all
modules (96.7%) and 20 of 20 in control logic (100%), with 3 more proved
equivalent, in 413 s on 2 threads. ``reload_loaded`` is caught in
``test=reset_dsp``. The reload flag is the one survivor. No phase is written
for it, because the specification states no behaviour at the ports that it
changes. The flag differs from the RTL's only while a transfer is pending at
the end of an APB reset. The minimum APB reset of 4 edges lets the
acknowledge of the transfer that the reset starts return by the fourth edge,
and the dsp side loads that transfer within three dsp_clk edges, before the
flag can change, at any dsp_clk faster than 0.75 times apb_clk. Before the
APB reset takes hold at power-up the flag of the RTL is random as well, and
the 24-edge wait discards a reload that it carries. Applied by hand to a
copy of the RTL, the mutant also passed every run from zero, all-ones and
random starts. Coverage reached 97.9% of the lines and 96.8% of the
branches.

In ``test=workload`` every configuration write and every status read took 4
apb cycles. In ``test=reset_dsp`` the first word was accepted 28 to 33 dsp
cycles after the reset pin rose, and in ``test=reload`` 28 to 36.

Four-state simulation
---------------------

``tests/xprop/vireo_tr_xprop_tb.sv`` runs in Icarus with X and Z kept. All
inputs are known except ``in_data`` in invalid cycles, which is X, because the
port register must not take it. After 8 apb cycles of reset it writes a
configuration with every function on, runs random traffic with 1 in 8 cycles
invalid, reads every status register and answers the steering handshake. It
fails when ``out_valid``, ``out_start``, ``apb_pready``, ``apb_pslverr`` or
``steer_req`` is X or Z after the reset pulse, when ``out_data``,
``apb_prdata`` or ``steer_word`` is X or Z while valid (``out_data`` from the
first valid word on, since it holds), and when the run did not produce 1,000
output words, 18 APB transfers and 2 steering transfers. ``make xprop``
(``tests/xprop/xprop.mk``) builds and runs it.

On the RTL of commit 9d48aab the run passes with 2,977 output words, 18 APB
transfers and 13 steering transfers (``make xprop``). It failed on the RTL
at commit 2d4f5fc, whose request and acknowledge flops of the crossings had
no reset: they stayed X in the four-state simulator, no APB transfer ended
and the dsp datapath never left reset.

Sign-off's run fp-6-record (``signoff run signoff/vireo_tr.toml --record``
from commit 9d48aab on the database of run fp-6) ran this bench on the RTL
and on fp-6's netlists. The bench check passed 16 of 16 items and the
gatesim check 22 of 22, every run from a random start on the synthesized
and the final netlist. The mutants check caught 29 of 30 mutants over all
modules (96.7%) and 20 of 20 in control logic (100%), and coverage stayed
at 97.9% of lines and 96.8% of branches.

Running
-------

The cases are generated from the project root, in about 20 s on 2 cores::

   python3 model/gen_cases.py --jobs 2

With the model of release 1.1 the command writes ``tests/cases_1_1``, 39
cases, each with the model's own checks (39 cases, 0 with a failed model
check, in the last run of ``make cases``).

The sign-off bench check (``make bench``) builds and runs the bench with the
eleven runs listed in the design description, ``+test=workload``,
``+test=lock``, ``+test=feedforward``, ``+test=tone_step``, ``+test=gaps``,
``+test=reset_dsp``, ``+test=reload``, ``+test=reset_apb``, ``+test=reset_ref``,
``+test=reset_min`` and ``+test=collisions``. By hand, with the RTL files of
the design description in their order::

   verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
       -Itb --top-module vireo_tr_tb tb/vireo_tr_tb.sv RTL-FILES \
       models/ICGx1_ASAP7_75t_L.sv models/fakeregfile_128x64.v models/fakeram_256x64.v \
       --Mdir build/tb/obj -j 2 -o vireo_tr_tb
   build/tb/obj/vireo_tr_tb +test=workload +period_ns=0.909

The four-state run is ``make xprop``, from ``tests/xprop/xprop.mk``.

What is not checked
-------------------

- ``scan_out`` and the scan inputs. They are held at 0, and the chains exist
  only after stitching.
- The value of ``steer_word`` after a ref reset, which the specification does
  not give.
- Frequency tracking of tone 2, and of tone 1 at other amplitudes, signal
  levels and steps than those of the specification's tracking bounds. Tone
  2 is compared with the model only.
- A dsp_clk slower than apb_clk. The bench runs the functional periods only.

ECO 1: steering handshake after resets
--------------------------------------

ECO 1 changes what the steering crossing does after a reset (interface
specification, Requests that meet and Steering handshake, and the
specification's Crossings). The released bench stays as it is. Its changes
for ECO 1 are ``eco/steer_bench.patch``, which ``make eco-src`` applies to
the copy in ``build/eco1/src`` after the RTL patch. The patch adds the run
``test=steer_resets``, the twelfth of the design description, and changes
two checks.

Changed checks
~~~~~~~~~~~~~~

- Steering order. After a ref reset the ref side now sends the held word
  again, so the synthesizer can receive the same word twice in a row. The
  order check accepts a word equal to the one received before it when a ref
  reset pin fell between the two rises, or at most two ref cycles before the
  first one. Without this change ``test=reset_ref`` fails on the patched RTL
  with "received steering word 00083 at dsp 2441 is not the next produced
  word in order".
- Rise of ``steer_req`` while ``steer_ack`` is high. The bench asked for
  ``steer_ack`` low at the pin for two cycles before a rise, one cycle more
  than the interface specification, which loads the word once the port
  register shows ``steer_ack`` low. The extra cycle matters only when the
  synthesizer raises ``steer_ack`` for a request that a ref reset withdrew,
  just as the ref side sends the held word again. The release never sent it
  again, so this did not occur before. The check now allows that one cycle
  in that case only. Without the change, ``test=steer_resets`` fails on the
  patched RTL in 2 of its 141 ref reset trials (seed 1).

The synthesizer model can also take fixed acknowledge times for its next
transfer. Only ``test=steer_resets`` uses them, so the other runs draw the
same random delays as before. No check of ``test=reset_min`` or
``test=collisions`` needed a change. Their steering phases check only the
handshake rules and that nothing is sent after power-up before the first
word, and the new specification keeps both.

Run test=steer_resets
~~~~~~~~~~~~~~~~~~~~~

The loop is off and steering on, at D 1. The accumulator then holds
DELAY_INIT, and every steering word follows from the specification's filter
(Steering) with x = DELAY_INIT - 3 * 2^21. SKP (0 to 3) and SKI (6 to 8) are
drawn once for the run. The bench computes each word and the dsp edge at
which the filter gives it, 5 edges after the port register samples the
first word of the window, as in the reference model. It finds the first
word after a dsp reset from the first ``out_valid``, 13 + D cycles later.
Every dsp reset is followed by a write of a DELAY_INIT of the other sign, so
that each word of the run names exactly one update.

The word index counts every cycle after the first word, with ``in_valid``
low as well (specification, Input stage), and the bench saw at the pins
that updates go on without ``in_valid``. Updates therefore never stop while
the datapath runs, and the delivery bound is judged for each update whose
deadline comes before the next update, 256 cycles later.

Each trial waits for an update that finds the handshake idle, so that its
transfer starts at the filter edge. The resets then come at an offset in
ref cycles from that edge, and each pin is low for its minimum length
(specification, Resets): 4 dsp_clk or 4 ref_clk cycles. An acknowledge
time is the number of ref cycles from the change of ``steer_req`` that the
synthesizer sees to its change of ``steer_ack``.

.. list-table::
   :header-rows: 1

   * - phase
     - resets
     - acknowledge times
     - trials
   * - ``dsp_reset_N``, N = 1, 3, 8, 16, 32, 64
     - a dsp reset in each ref cycle 0 to 2N + 12 after the filter edge, which
       covers the transfer until the acknowledge is back on the dsp side, 0
       to 6 dsp cycles into that ref cycle at random. Every offset is run for
       a transfer at request level 1 (an odd send since the last dsp reset)
       and at level 0
     - N ref cycles at both edges of ``steer_ack``
     - 2 (2N + 13)
   * - ``ref_reset``
     - a ref reset in each ref cycle 0 to 140. In one trial in four
       ``steer_ack`` stays high until between 2 cycles before and 4 cycles
       after the end of the reset
     - 1 to 64 at random for each edge, long enough to reach the offset
     - 141
   * - ``both_resets``
     - both resets, the ref pin 8 ref cycles before to 8 after the dsp pin,
       at a random request level
     - as for ``ref_reset``
     - 141

Checks, in every ref cycle of the run:

- Every rise of ``steer_req`` carries a word of the run that the filter
  gave before that rise, and of a later update than the word of the rise
  before it. The same word twice in a row needs a ref reset or a dsp reset
  whose pin fell after the first rise or at most two ref cycles before it.
  It fails when the ref side has certainly seen the dsp reset before its own
  reset ended (dsp pin low at least 8 dsp cycles and 3 ref cycles before
  that end), because then nothing may be sent again.
- While the newest update has not been sent, the handshake is idle and no
  dsp reset has begun since the update, ``steer_req`` must rise with the
  newest word by the sixth ref edge after the last of: the filter edge, the
  last fall of ``steer_ack`` and the end of the last ref reset. The figure
  ``steer_delivery_edges`` is the largest distance measured.
- At the end of every trial, once the newest word has arrived and the
  handshake is idle, STEER must read that word.

``+seed=N`` (default 1) seeds the offsets within a cycle, the gains,
DELAY_INIT, the acknowledge times and the distance between the pins.

Unit bench of the steering crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/tests/vtr_steer_sync_tb.sv`` drives ``vtr_steer_sync`` alone. The
datapath reset lasts 30 dsp_clk edges, its shortest, with
``dsp_reset_level`` one edge behind it. The ref reset is the synchronizer's
output, high for 4 ref_clk edges. Words come every 256 dsp cycles, the first
261 edges after a dsp reset. The bench first holds both resets from
power-up for random lengths from their shortest on, and then runs the three
sweeps of ``test=steer_resets`` with the same checks. The dsp reset sweep
takes every acknowledge time from 1 to 64 (9,984 trials), and the other two
run four times (564 trials each). Unlike the block, the source can stop: no
word follows the first word after the resets of a trial until the
synthesizer holds it, so a word that counts as sent without being sent
shows as a wrong word at the synthesizer.

``make eco-unit`` builds the bench twice with Verilator. One build uses the
synchronizers as they are, the other ``tests/unit/vtr_sync_cell_late.sv``,
which resolves a change one edge late at random. In that build the delivery
bound is checked at 7 edges. Each build runs seeds 1 to 4 from random
starts (``+verilator+rand+reset+2``). By default it reads the patched
``vtr_steer_sync.sv`` and ``vtr_sync_cell.sv`` in ``build/eco1/src/rtl``,
and ``ECO1_UNIT_RTL=rtl`` runs the released module.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - RTL
     - result
   * - ``signoff run signoff/vireo_tr_eco1.toml -j 2 --only lock,design,bench``
       (``make eco-bench`` at 2 cores)
     - patched
     - 12 of 12 runs pass, 6.1 s of RTL simulation together.
       ``test=steer_resets``: 934 trials, 3,557 updates, 2,801 rises, 135
       words sent again after a ref reset and none after a dsp reset alone,
       ``steer_delivery_edges`` 6, 938 us simulated in 4.8 s
   * - ``make eco-bench-released``
     - released
     - ``test=steer_resets`` fails with 82 errors in ``dsp_reset_32``,
       ``dsp_reset_64`` and ``ref_reset``, and the other 11 runs pass
   * - ``signoff run signoff/vireo_tr_eco1.toml -j 2 --only mutants,coverage``
     - patched
     - 29 of 30 mutants caught over all modules, 20 of 20 in control logic,
       97.9% of lines and 96.8% of branches
   * - ``make eco-unit``
     - patched
     - 8 of 8 runs pass (11 ms simulated, 8 to 10 s each). Newest word sent
       at most 6 ref edges after its last event, 7 with late synchronizers
   * - ``make eco-unit ECO1_UNIT_RTL=rtl``
     - released
     - 8 of 8 runs fail, in ``dsp_reset`` from acknowledge time 19 on, in
       ``ref_reset`` and in most runs also in ``both_resets``
   * - ``make eco-xprop``
     - patched
     - pass, with 2,977 output words, 18 APB transfers and 13 steering
       transfers

The first failing line of ``test=steer_resets`` on the released RTL, and
of the unit bench (on-time synchronizers, seed 1):

.. code-block:: text

   BENCH FAIL [steer_resets/dsp_reset_32] t=156570.729 ns dsp 172055: dsp reset 0 ref cycles into a transfer at level 1: steer_req did not rise with the newest word 0094d by ref edge 24464, 6 edges after the fall of steer_ack
   ERROR 837469530 ps [dsp_reset] dsp reset 2 ref cycles into a transfer at level 1, acknowledge after 19: steer_req did not rise with the newest word 4db0a by ref edge 130854, 6 edges after the fall of steer_ack

The released RTL fails from acknowledge time 19 in the unit bench, but only
from 32 in the block. In the block the next update comes 256 cycles later
and replaces the word that was lost. The bound then fails only when the
handshake that the reset met ends within about 30 ref cycles of the lost
update.

Every check of the new run and of the unit bench was seen to fail once,
on copies of the released RTL with one fault each, run by hand:

- ``steer_word`` loaded with bit 0 inverted: no steering word of the run,
  out of order (block only), and the delivery bound.
- A transfer seen in every idle cycle: the same word twice in a row without
  a reset, and sent again after a ref reset that met a dsp reset.
- An older word loaded once in eight sends: the same word twice in a row,
  the delivery bound, and the synthesizer left with an older word (unit
  bench).
- STEER fed with bit 1 of the steering word inverted: STEER reads a word
  other than the newest.
- In the unit bench alone: ``steer_req`` not cleared by the ref reset,
  ``steer_req`` lowered without waiting for ``steer_ack``, ``steer_word``
  counting while ``steer_ack`` is high, and a load while the port register
  shows ``steer_ack`` high. Each fails its handshake rule.

A word sent before the filter gave it cannot be made at the pins. That check
failed with a copy of each bench that stamps the words too late: the filter
latency set to 30 edges in the block's bench, and 4 ref edges added in the
unit bench.

The new run simulates about 60 times longer than any other run. On the
final netlist of release 1.0, built by hand as sign-off's gatesim builds it,
it took 172 s for 934 us, at the 5.4 us/s of the other runs, and gatesim
repeats it from four starts on each of the two netlists.

What ECO 1's runs do not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The filter gives its word 5 dsp edges after the port register takes the
  window's first word, and the dsp side sends it at the sixth (interface
  specification, Steering handshake). The bench takes the 5 edges from the
  reference model.
- The specification's bound is seven ref edges, six with synchronizers that
  resolve on time. Simulation never resolves late, so the block's run checks
  six, and the unit bench's late build checks seven.
- At the block's pins a word that a slow handshake holds back past the next
  update cannot be told from one that was dropped, because the newer word
  replaces it. Only the unit bench stops its source.

ECO 1: estimator start and DEPTH changes
----------------------------------------

ECO 1 also mends two faults of the jitter estimator (specification, Write
pass and Feedforward synthesis). C0 now starts at the angle of the eighth
record that is not skipped, where release 1.0 took the first, whose
look-ahead sums held one word. After a DEPTH change the read address now
takes the new depth at the eighth edge after the shadow loads, together with
the feedforward index, where release 1.0 moved the read address seven words
ahead of the index. The bench changes for both are ``eco/estimator_bench.patch``,
which ``make eco-src`` applies after ``eco/steer_bench.patch``.

Cases of release 1.1
~~~~~~~~~~~~~~~~~~~~

The reference model now describes release 1.1, so ``model/gen_cases.py``
writes its cases to ``tests/cases_1_1``, and the patched bench reads them
from there. ``tests/cases`` stays as the model of release 1.0 wrote it, for
the released bench. The new start of C0 moves every estimate, so every case
that uses the feedforward or reads the estimator differs between the two
folders. At D 279 and 511 the residual ratio of ``test=feedforward`` goes
from 0.048 to 0.052, at D 262 from 0.119 to 0.092, and the worst hold error
of ``tone_step`` from 2 to 3 steps of its bound of 4.

Sign-off allows a bench twelve runs, and ``test=steer_resets`` is the
twelfth, so the new cases are phases of ``test=feedforward``, after its four
cases. Each starts after a dsp reset of the minimum length (4 cycles).

.. list-table::
   :header-rows: 1

   * - phase (case)
     - configuration and signal
     - checks
   * - ``ff_start_5mhz``
     - LOOP_ENABLE, D 511, TONE1_FREQ 0x0129E4 (5 MHz), TONE2_FREQ 0x016578
       (6 MHz), GA 1, FS 6. Dual-polarization QPSK, 32 LSB rms, no noise, a
       static offset that puts PHASE near +0.3 turn, 0.1 UI at 5 MHz
       (0.25 rad) and 0.1 UI at 6 MHz (6.17 rad). FF_ENABLE is written after
       24 windows. 32 windows
     - PHASE reads 0 before the start slot and then the start vector's
       angle (live records 8 to 263), which the bench computes from the
       words with the detector and CORDIC arithmetic of the specification. PHASE, TONE1_AMP and
       TONE2_AMP equal the model's in every window. The residual jitter over
       windows 24 to 28 of the output with the feedforward is at most 0.2 of
       that without it (the bound of ``ff_dmin``), with the pattern noise
       removed as there. The words are compared with the model up to the
       write
   * - ``ff_start_3mhz``
     - as ``ff_start_5mhz`` with the same words at the start, tones at
       3.7 and 8.9 MHz
     - as ``ff_start_5mhz``
   * - ``ff_start_gaps``
     - CTRL 0, D 300, TONE1_FREQ and TONE2_FREQ at 3.7 and 8.9 MHz, GA 1,
       FS 6, 3 windows. Ten gaps among the first twenty cycles, after the
       first word
     - PHASE as above, counted over valid words only, with three all-zero
       words first and two gaps after the 263rd live record, and the words
       and status reads against the model
   * - ``ff_jump_282``
     - FF_ENABLE only, D 511, tones of 0.15 UI at 3.7 MHz and 0.08 UI at
       8.9 MHz, 16 windows. DEPTH 282 is written so that the shadow loads
       while ``read_index`` is at position 23 of window 10. The pointer
       jumps seven words later to position 4 of window 11, so window 12 is
       the first whose start it reaches
     - the jump cycle, the words against the model and the first window
       after the jump, as described below
   * - ``ff_jump_262`` (``ff_jump_262_1`` to ``_7``)
     - as ``ff_jump_282`` from D 511 to 262, below D_MIN, 12 windows. The
       pointer lands 1 to 7 words before window 8, which must take the
       amplitudes of window 7
     - as ``ff_jump_282``, and the seven cases must between them see every
       landing from 1 to 7 words
   * - ``ff_jump_460`` (``ff_jump_460_1`` to ``_7``)
     - as ``ff_jump_262`` from D 262 to 460. The pointer jumps back from
       window 8, lands 1 to 7 words before its start and reaches it a
       second time, where it must take the amplitudes of window 8
     - as ``ff_jump_262``

The bench finds the jump from the words. For each candidate cycle it
rebuilds the reads of a single jump and searches k and M for every output
word around the write, and exactly one cycle must explain them all. That
cycle must lie seven cycles after the first cycle in which the shadow holds
the new DEPTH, within the two cycles by which the load can move, and it
must match the load step whose model words the pins show. The first
``out_start`` after the jump must then fall on the first word of the first
window whose start the reads reach, 14 + D cycles after it arrived, and
every word of that window, from the one with ``out_start`` on, must be
interpolated at DELAY_INIT + c. The bench computes c from the specification
with the amplitudes that TONE1_AMP and TONE2_AMP report, and interpolates
the words that the reads give, so a window that starts at the landing takes
its first W0 from the old depth. The words are also compared with the model
before, across and after the jump, and the outputs must run on without a
gap at the new depth.

Writes during a case
~~~~~~~~~~~~~~~~~~~~

The FF_ENABLE and DEPTH writes cross to the dsp domain during the traffic, so
the cycle in which the shadows load depends on the clock phases. The bench
starts such a case so that the falling edge of ``apb_clk`` at which the write
begins comes within one dsp_clk cycle of the write's case cycle, and the
shadows then load 16 cycles after that cycle, give or take the one cycle by
which the clock phases drift over a case. ``meta.hex`` gives the write at
positions 28 to 31. For the DEPTH writes the model writes the output words
of five load steps, two either side of the nominal one, over the words in
which they differ, and the bench takes the one whose words the pins show.
Every run so far, from zeros and from three random starts, matched the
nominal step. The DEPTH cases also wait, before they start, until that
edge falls in the middle of its dsp_clk cycle, measured with the period that
the clock shows. Their shadows then load 9 cycles after the write's case
cycle in every run, so each case lands where the model puts it. For ``ff_start_*`` the loop carries the load cycle into every
later word, so the words are compared up to the write and only the status
reads, which the estimator takes from the undelayed words, after it.

Changed check
~~~~~~~~~~~~~

In ``test=reset_dsp``, phase ``short_reset``, PHASE after a dsp reset must
now be the angle of the record of the eighth tag word after the reset
(``bff9``), no longer of the first (``b8fb``). It is read 40 cycles after the
first read that ends without ``apb_pslverr``, so that the eighth record has
started C0. Tag words add the same to the sums in every cycle, so no window
update moves C0 afterwards. On the released RTL the phase fails in each of
its nine resets.

Released RTL
~~~~~~~~~~~~

``make eco-bench-released`` runs the patched bench on the released RTL,
with ``VTR_RELEASE_1_0_CASES`` defined so that the runs of release 1.0 read
their cases from ``tests/cases``. It requires ``test=steer_resets``,
``reset_dsp/short_reset`` and the six phases above to fail, and every other
run and phase to pass. In its last run, on the patches of this release, it
passed: each of them fails and nothing else does. Each phase's first failing
line:

.. code-block:: text

   BENCH FAIL [reset_dsp/short_reset] ... trial 0: PHASE after a dsp reset is b8fb, expected bff9, the angle of the record of the 8th word after it
   BENCH FAIL [feedforward/ff_start_5mhz] ... case ff_start_5mhz: status read of 060 at case cycle 60 gave 0000d73b, expected 00004799
   BENCH FAIL [feedforward/ff_start_3mhz] ... case ff_start_3mhz: status read of 060 at case cycle 60 gave 0000d73b, expected 00004687
   BENCH FAIL [feedforward/ff_start_gaps] ... case ff_start_gaps: status read of 060 at case cycle 60 gave 00006da7, expected 00003335
   BENCH FAIL [feedforward/ff_jump_282] ... case ff_jump_282: output word 7: expected start 0 data 1c8d5e84a31d472e..., got start 0 data 1c8d5e84a21d471e...
   BENCH FAIL [feedforward/ff_jump_262] ... case ff_jump_262_1: output word 1: expected start 1 data 0d70b2b89023f991..., got start 1 data 0d30a2b89023f971...
   BENCH FAIL [feedforward/ff_jump_460] ... case ff_jump_460_1: output word 257: expected start 1 data dd32b0537cdf376d..., got start 1 data dd32c06f7bdf372d...

The DEPTH cases differ from the model from their first windows on, because
the estimates of release 1.0 start elsewhere. The checks of the jump cycle
and of the first window after it do not rest on the model, and they show the
second fault apart from the first. In all fifteen DEPTH cases the read
pointer of release 1.0 jumps in the cycle in which the shadow loads:

.. code-block:: text

   ff_jump_282: the read pointer jumps 0 cycles after the first cycle at which the shadow holds DEPTH 282 (load step 0), expected 7
   ff_jump_282: 255 of 256 words of window 11 are interpolated at another delay than DELAY_INIT + c, the first at W1 index 2816 (read index 768) with k 2 M 222, where the term gives k 3 M 27
   ff_jump_262_1: the read pointer jumps 0 cycles after the first cycle at which the shadow holds DEPTH 262 (load step 0), expected 7

In ``ff_jump_262_*`` and ``ff_jump_460_*`` the early jump lands 8 to 14
words before window 8, where release 1.0's term is right again, so there
only the jump cycle and the words fail.

Patches before this mend
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's patches of commit fa738e5 moved the read address at the shadow
load and loaded the feedforward phase again where the index jumped. On
those patches the bench passes every run but ``test=feedforward``, which
fails in its three DEPTH phases (a run on a scratch copy of the ECO's
configuration):

.. code-block:: text

   BENCH FAIL [feedforward/ff_jump_282] ... ff_jump_282: output word 2584 between the write and the variants: expected 0d4421f97e7df498..., got 0d1020fd7d7df498...
   ff_jump_282: the read pointer jumps at case cycle 3096, 0 after load step 0, from stim line 2583 to 2813, 3 words before window 11
   ff_jump_282: 256 words of window 11 against the term with the amplitudes of window 11, 3 wrong
   BENCH FAIL [feedforward/ff_jump_262] ... ff_jump_262_7: the read pointer jumps 0 cycles after the first cycle at which the shadow holds DEPTH 262 (load step 0), expected 7

There the index still took the old depth for the words read just after the
jump, so three words of window 11 were off the term: the fault that this
release mends.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 RTL
     - patched copy
   * - PHASE in window 0, ``ff_start_5mhz`` and ``ff_start_3mhz``
     - -10,437 (the first word's record)
     - +18,329 and +18,055 (the eighth record's angle, before the start
       vector)
   * - TONE1_AMP in window 16, ``ff_start_5mhz`` (A1, B1)
     - +25,511, +23,406
     - -1,008, -7,338
   * - rms output phase with and without the feedforward, ``ff_start_5mhz``
     - 0.275 and 0.116 UI
     - 0.0496 and 0.1160 UI
   * - ``ff_start_5mhz_ratio``
     - 2.550
     - 0.173
   * - ``ff_start_3mhz_ratio``
     - 2.333
     - 0.131
   * - cycles from the shadow load to the read pointer's jump
     - 0
     - 7 in all fifteen DEPTH cases
   * - words of the first window after the jump off the term (of 256)
     - 255 (``ff_jump_282``), 0 in the others
     - 0 in all fifteen

Each new check was seen to fail once. The PHASE, ratio, jump-cycle and
window checks fail on the released RTL as above, and the jump-cycle and
window checks on the patches of commit fa738e5. With cases from the model of
release 1.0, which has both faults, the bit-exact comparisons of the three
``ff_start_*`` phases passed on the released RTL while the PHASE and ratio
checks failed, which shows that those do not rest on the model; that run
was made with the cases of commit fa738e5 and was not repeated for the new
DEPTH cases. With the eight records counted in cycles instead of valid
words, PHASE of ``ff_start_gaps`` reads 466f instead of 3335.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - RTL
     - result
   * - ``signoff run`` of the ECO's configuration with ``--only
       lock,design,bench,mutants,coverage`` (as ``make ci-eco-bench``), on a
       scratch copy of the configuration
     - patched
     - 12 of 12 runs pass, 17 of 17 items. ``test=feedforward`` 137,145 dsp
       cycles (124.8 us). Every DEPTH case jumps 7 cycles after load step 0,
       and the landings before window 8 are 1 to 7 words in both groups.
       29 of 30 mutants caught over all modules (96.7%), 20 of 20 in control
       logic (100%), 450 s. The survivor is the reload flag of
       ``vtr_apb_regs`` (Results, above). Of the drawn mutants one sits in the
       new estimator logic, the C0 start count, and ``test=gaps`` catches it;
       none sits in the seven DEPTH registers of the delay line. Coverage
       97.97% of lines and 96.86% of branches
   * - ``make eco-bench-released``
     - released
     - the eight expected runs and phases fail, every other run and phase
       passes
   * - ``make unit`` (builds in a scratch folder) and ``make eco-xprop``
     - patched
     - pass: the unit benches of the datapath, the control and the
       infrastructure on the patched copy, with the changed vectors, and the
       four-state run

What these phases do not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The words between the jump and the first window start after it, whose
  phase the specification gives as off by OMEGA times the jump, are
  compared with the model only.
- The bench cannot see the shadow load. Its "7 cycles after the load" rests
  on the load cycle of a write centred in its dsp_clk cycle, 9 cycles after
  the write's case cycle in every run so far, not on a derivation. The
  older alignment of the other writes uses a period of 0.909 ns against the
  clock's 0.910 ns, and may drift by up to 2 cycles over a case.
- No mutant was drawn in the seven DEPTH registers of the delay line.
- A jump that lands exactly on a window start reads that window's first W0
  at the old depth, and a window start can be reached at the old depth
  during the seven cycles; the specification does not state either.
- The residual bound holds for the two signals above, drawn with seed 4 of
  the signal generator. It is not a property of every signal at D 511 with
  the loop on and tones 1 MHz apart. The model gives 0.119 for the 5 MHz
  case with seed 1 and 0.210 with seed 8, whose fit also runs away on the
  released RTL.
- DEPTH changes with gaps in the words. The released bench's
  ``collisions/depth_jump`` phase does not check the jump cycle.

Release 1.1: delay wrap, steering hold-off and start vector
-----------------------------------------------------------

The loop's delay now wraps by one unit interval, the steering filter starts
16 windows after a dsp reset, and C0 starts from the mean vector of live
records 8 to 263 (specification, Loop filter and accumulator, Steering and
Write pass). The bench changes are ``eco/pullin_bench.patch``, applied after
the other bench patches, and ``eco/estimator_bench.patch``. Every case of
tests/cases_1_1 was generated again from the mended model.

New cases
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - configuration and signal
     - checks
   * - ``pullin`` (a phase of ``test=lock``)
     - CTRL 0x9, then 0xB from window 24 (write centred in its cycle), D
       279, TONE1_FREQ 0x00DC70, TONE2_FREQ 0x02123F, GA 1, FS 6. QPSK, 30 dB,
       no static offset, 0.15 UI at 3.7 MHz and 0.08 UI at 8.9 MHz at the
       random phases of draw 1142, a word in every cycle, 72 windows. The
       model made the stimulus with a synthesizer that follows its own
       steering words from the next word on (2^-18 per LSB)
     - from window 64, DELAY within half a sample of the middle
       (``pullin_delay_samples``) and every steering word within 2 LSB of 0
       (``pullin_word_lsb``); the residual ratio with the feedforward, as
       in ``test=feedforward``, at most 0.2 (``pullin_ratio``); no steering
       word before the case's first update; outputs, words and status reads
       equal to the model's
   * - ``drift`` (in ``test=reset_dsp``), changed
     - 400 ppm as before, DELAY read every 160 cycles
     - the delay wraps within 1 to 5 samples at least once
       (``drift_delay_wraps``) and DELAY_LIMIT is set
   * - ``ff_start_far`` (in ``test=feedforward``)
     - D 279, CTRL 0x1 then 0x3, the tones and noise of ``pullin``, draw
       1636, 29 windows. Before the mend C0 started 0.448 turn from the
       start vector's angle
     - PHASE reads 0 before the start slot and the start vector's angle
       (computed by the bench from the words) from 23 edges after it until
       the slot window's update; residual ratio at most 0.2 and neither tone
       amplitude at the 16-bit limit (``ff_start_far_ratio``,
       ``ff_start_far_amplitude_peak``)

Draw 1142 was chosen from draws 1000 to 1399 of the model before the mend at
FARROW_ORDER 2 and D 279: in its own loop with the steered synthesizer the
delay stood at -3.0 samples from window 10 on, the steering word rose to
518 LSB and DELAY_LIMIT was set, and 13 of the 400 draws clamped. With
steering off, none of the 400 came within 1.3 samples of an end of the
window at FARROW_ORDER 2, so no steering-off case was added.

Changed checks
~~~~~~~~~~~~~~

- The start checks of ``ff_start_5mhz``, ``ff_start_3mhz`` and
  ``ff_start_gaps`` compute the start vector's angle and slot from the words
  (the slot is the first valid word at least two lines after the 263rd live
  record). ``ff_start_gaps`` now begins with three all-zero words, whose
  records are not live, and has two gaps right after the 263rd live
  record. In ``reset_dsp`` phase ``short_reset`` the first PHASE read after
  the reset must read 0, and the read 400 cycles after the release the
  start vector's angle.
- The fit now starts in window 1, so ``test=feedforward`` expects the first
  correction in window 1 at D 279 and 511 and in window 2 below that range.
- ``check_steering`` fails a steering word that arrives before a case's
  first update, except a word sent again after a ref reset.
- ``test=steer_resets`` follows the 16-window hold-off. Each dsp reset now
  costs 15 windows more, so each offset runs at one request level,
  alternating, and the slowest acknowledge (64) and ``both_resets`` take
  every other offset: 467 trials where there were 934.
- ``workload`` runs 20 windows, and ``steer`` 3,840 words longer, so that
  both see steering updates. ``apb_reset`` moves its APB reset to case cycle
  5,640, so that it still spans two steering updates.
- The four-state run sends about twice the traffic, so that steering
  transfers happen after the hold-off.

Results
~~~~~~~

The figures are from scratch runs of the ECO bench in separate build
folders, on the patched copy with and without the mends.

.. list-table::
   :header-rows: 1

   * - check
     - mended
     - before the mends
   * - ``pullin_delay_samples``
     - 0.039
     - 0.039
   * - ``pullin_word_lsb``
     - 2
     - 31, and a steering word before the first update
   * - ``pullin_ratio``
     - 0.168
     - 0.168
   * - ``drift_delay_wraps``
     - 1
     - 0 (DELAY read from 2.679 to 6.000 samples)
   * - ``steer_resets`` setup
     - pass
     - fails: ``steer_req`` rose with a word that is no steering word of
       the run
   * - ``ff_residual_ratio`` at D 279 and 511, D 262
     - 0.087, 0.174
     - 0.052, 0.092
   * - ``ff_start_far_ratio``, ``_amplitude_peak``
     - 0.101, 9303
     - 2.057, tone 1 at the 16-bit limit in 6 reads, and PHASE 0x772b
       before the start slot
   * - ``short_reset``
     - pass
     - fails in all nine trials: PHASE reads 0xbff9 116 cycles after the
       release, before 264 words have come

The residual at D 279 and 511 is higher than before the mend, still within
0.2, because the fit now starts about one window later and the measure
covers windows 3 to 7.

What these checks do not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bench replays a stimulus, so its synthesizer loop is closed only
  around an RTL that sends the model's words. On the RTL before the mend
  the ``pullin`` case fails by its steering words and by the early word,
  not by the clamp: with no steering in windows 0 to 15 of the stimulus,
  that RTL's pull-in is the steering-off one, which did not clamp in 400
  draws at FARROW_ORDER 2. The clamp with steering is shown by the model's
  own loop (model/study_pullin.py) and, for the wrap alone, by ``drift``.
- The steering word of ``pullin`` sits exactly at the 2 LSB bound, as in
  four of the other draws tried.
- A steering-off pull-in to an end of the window was seen in the model at
  FARROW_ORDER 4 only, which the block is not built with.
- Storing the start slot as live in the bank survives a hand mutant. The
  bank's live bit feeds only the read pass's frequency sums, whose template
  is still zero when the slot is read, so no port is expected to show it.
- No sign-off mutant was drawn in the start logic or the wrap. Ten hand
  mutants of the start logic were run through ``feedforward`` and
  ``reset_dsp``, and nine were caught.
