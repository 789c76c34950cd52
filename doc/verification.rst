Vireo-TR verification
=====================

The top-level testbench drives ``vireo_tr`` at its pins only, with the three
clocks at their functional periods, and compares every output word bit-exactly
with the reference model. It was written from the specification and the
interface specification, not from the RTL. The reference model is run
beforehand by ``model/gen_cases.py``, which writes one folder per case under
``tests/cases``. The bench reads those folders with ``$readmemh``.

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
   * - ``ff_dmin``, ``ff_d511``, ``ff_below``
     - feedforward only, D 278, 511 and 262
     - 2,048 words with both tones. ``reference.hex`` holds the output with
       the feedforward off
   * - ``tone_step``
     - feedforward and frequency tracking on, FS 6, D 300
     - tone 1 moves by -4,096 in OMEGA (268.6 kHz) at window 6, with
       continuous phase. ``reference.hex`` holds TONE1_OMEGA of every window
       without the step
   * - ``gaps``
     - loop, feedforward and steering on, D 300
     - 3,000 words in bursts of 1 to 39 with gaps of 1 to 8 cycles, 3 dB
       below full scale, so that about 4% of the output samples saturate
   * - ``drift``
     - loop, feedforward and steering on, D 280
     - 400 ppm, so the delay reaches the end of the window and DELAY_LIMIT
       is set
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
three at their minimum length.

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
     - At D 278 and 511 the feedforward changes output words of window 0.
       At D 262 it first changes a word of window 1. Over windows 3 to 7 the
       residual jitter with the feedforward is at most 0.2 of that without
       it. The pattern noise of the measure, taken from the same signal
       without tones, is removed from both first
     - R1
   * - ``test=tone_step``
     - A dsp reset in the middle of a read pass, with frequency tracking on,
       before the case. TONE1_AMP, TONE1_OMEGA and TONE2_OMEGA are read in
       every window and must equal the model's. The first window in which
       TONE1_OMEGA differs from the run without the step must be window 8,
       two windows after the step, in the direction of the step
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
       accepted is the one sampled in the cycle in which the reset ended,
       within 7 apb cycles of the release. Status reads during the reset end
       in their first access cycle with ``apb_pslverr`` and data 0. Then 1,
       2, 3 and 4 writes of DELAY_INIT before or during a dsp reset, each
       read back as DELAY, and DEPTH written during a reset
     - R4, R5, R6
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
       and a status read in the first cycle after it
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
     - All three resets at their minimum length from the start state, then
       reset values and latency. A dsp reset of 4 cycles at every third dsp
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

On the RTL and model as committed with this document, bench built as below
(run times of the simulation alone, on one core):

.. list-table::
   :header-rows: 1

   * - run
     - result
     - simulated dsp cycles
     - run time
   * - ``test=workload``
     - pass
     - 14,619
     - 0.12 s
   * - ``test=lock``
     - pass
     - 41,740
     - 0.22 s
   * - ``test=feedforward``
     - pass
     - 14,202
     - 0.11 s
   * - ``test=tone_step``
     - pass
     - 7,550
     - 0.04 s
   * - ``test=gaps``
     - pass
     - 7,495
     - 0.04 s
   * - ``test=reset_dsp``
     - pass
     - 13,124
     - 0.06 s
   * - ``test=reset_apb``
     - pass
     - 10,475
     - 0.05 s
   * - ``test=reset_ref``
     - pass
     - 16,721
     - 0.11 s
   * - ``test=reset_min``
     - pass
     - 28,136
     - 0.10 s
   * - ``test=collisions``
     - pass
     - 29,337
     - 0.15 s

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
     - 0.0287
     - ``test=lock``
   * - ``lock_phase_spread_ui``
     - 0.0121
     - ``test=lock``
   * - ``ff_residual_ratio_d278``
     - 0.072
     - ``test=feedforward``
   * - ``ff_residual_ratio_d511``
     - 0.072
     - ``test=feedforward``
   * - ``ff_residual_ratio_d262``
     - 0.099
     - ``test=feedforward``
   * - ``tone_step_windows``
     - 2
     - ``test=tone_step``

The sign-off checks bench, coverage and mutants passed with the ten runs at
commit e7ec348. Coverage reached 97.6% of the lines and 96.4% of the
branches, and the runs caught 27 of 30 mutants over all modules (90%) and
19 of 20 in control logic (95%). The survivors:

- the reload flag of the configuration transfer held at 1, which lets the
  transfer made by an APB reset end a dsp reset. The bench starts from a
  zero state, where that transfer does not arise. The power-up test of the
  crossing testbench (tests/unit) failed on the RTL before the flag, which
  behaves as this mutant does, on seeds 1 to 4 of both synchronizer builds.
- in the jitter estimator, the reset value of the amplitude table, one bit
  of the read-pass template product and the reset of the read request.

In ``test=workload`` every configuration write and every status read took 4
apb cycles. In ``test=reset_dsp`` the first word was accepted 24 to 33 dsp
cycles after the reset pin rose.

Frequency tracking reacts to the step of ``tone_step`` two windows later, as
stated. It does not follow smaller errors. With the signal at the programmed
frequency, TONE1_OMEGA still rises by one step in most windows (0, 0, 64,
128 and so on up to 512 in 10 windows at FS 6, in the model and so in the
RTL). A step of 33.6 kHz changed no window at all. The bench checks the
latency only, because the specification gives no bound on the tracking
error.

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

The run fails on the current RTL. No APB transfer ends and the dsp datapath
never leaves reset. The request and acknowledge flops of the crossings are
never reset, as the specification's Crossings section requires, so in a
four-state simulator they stay X. The pending compare is then X, and it
reaches the enable of the APB bank's clock gate, the shadow registers and
``apb_pready``. The run can pass only once those flops get a known value
after reset in four-state simulation.

Running
-------

The cases are generated from the project root, in about 20 s on 2 cores::

   python3 model/gen_cases.py --jobs 2

The sign-off bench check (``make bench``) builds and runs the bench with the
ten runs listed in the design description, ``+test=workload``,
``+test=lock``, ``+test=feedforward``, ``+test=tone_step``, ``+test=gaps``,
``+test=reset_dsp``, ``+test=reset_apb``, ``+test=reset_ref``,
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
- The convergence of frequency tracking to a new tone, for the reason given
  under Results.
- The lower bound of the reload time. The dsp reset ended 24 to 33 dsp cycles
  after the pin rose (``test=reset_dsp``), a little under the 3 apb cycles
  that the specification gives as the shortest reload. The bench bounds only
  the longest, 7 apb cycles.
