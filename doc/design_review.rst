Design review
=============

The plan was reviewed by readers who had only the requirements and the plan,
each working concrete cases through it. Every fault that held is a row here,
with its fix and the test or run that covers it. The coverage column names
the bench run (``+test=NAME`` of the top-level testbench), a sign-off check, or
a run record under runs/. A row whose test has not run yet says so.

Rows R23 and R24 are the steering faults that ECO 1 (release 1.1) fixes.
Its changed sections of the specification and the interface were reviewed in
the same way, by a reader given only the requirements and those sections, and
rows R25 to R28 are what that reading found. Rows R29 and R30 are faults of
release 1.0's estimator that ECO 1 also mends; bench runs and model studies
of the feedforward found them. Row R31 is a gap in the specification that a
case of a DEPTH jump, worked through the design, showed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A single-port read pass over a finished window ends 256 cycles after
       the window, so every correction reached mu after its samples had left,
       even at the deepest D.
     - serious
     - The write pass fits each window while it is written, so the estimate
       is complete L_EST = 23 cycles after the window ends (one more since
       the update was split, R21). The correction is synthesized for each word's
       own cycle and is aligned for D from 279 to 511 (specification,
       Feedforward synthesis).
     - bench run ``ff_align`` at D = 279 and D = 511 (residual jitter) and
       below the range (one-window lag)
   * - R2
     - A Godard detector over one word has a leakage term 3.4 times its peak,
       so the loop never crosses zero and cannot lock.
     - serious
     - Sliding band-edge DFT over 32 samples per polarization. The model gives
       the characteristic (specification, Detector characteristic).
     - model/study_detector.py; bench run ``lock`` from offsets across the
       unit interval
   * - R3
     - A +60 ps offset on the accumulator gives the recursion nothing and
       costs the distribution path and hold at FF.
     - serious
     - The accumulator is scheduled at 0. Frequency word and feedforward are
       added one cycle earlier, and the cycle holds one adder and the clamp.
     - placed timing of the recursion (runs/); the clock report of run fp-1
       puts the accumulator 17.5 to 24.3 ps after the mean at SS and 10.5 to
       13.1 ps at FF, within 25 ps
   * - R4
     - Registers behind a closed clock gate never see their synchronous
       reset.
     - serious
     - Every gate's enable is ORed with its domain's reset.
     - bench run ``gates_reset``
   * - R5
     - Receivers that reset their toggle reload the shadows after an odd
       number of writes only, and a cleared steering word can be sent.
     - serious
     - Level-compared request and acknowledge, receivers follow their
       synchronizer in reset, senders' request flops are never reset, and the
       dsp side raises a reload request until its first load.
     - bench runs ``reset_min`` and ``reset_dsp`` (odd and even write counts)
   * - R6
     - Words and APB transfers in the two edges of a synchronized release are
       lost without notice.
     - moderate
     - A reset ends at the release (at the first reload for the dsp domain),
       and no port accepts a transfer before.
     - bench runs ``reset_dsp``, ``reset_apb``, ``reset_ref``
   * - R7
     - A short ref reset during a four-phase transfer lets the next request
       complete on a stale acknowledge.
     - moderate
     - No request is made after a ref reset until ``steer_ack`` is low.
     - bench run ``reset_ref``, a reset in each phase of the handshake
   * - R8
     - A gap in ``in_valid`` has nowhere to travel through the macros, so
       ``out_valid`` cannot repeat it.
     - moderate
     - A 512-bit valid store on the delay-line pointers, and every later stage
       enabled by its own valid bit.
     - bench run ``gaps``
   * - R9
     - Outputs whose taps reach two words back have a latency of 15 + D, not
       13 + D.
     - moderate
     - The worst case is stated as 15 + D and the interpolator has 6 stages at
       every order.
     - FIGURE fixed_latency_cycles of the workload, held to 16 by a goal
   * - R10
     - A bank is busy every cycle, so a read-pass frequency result reaches only
       window w + 2.
     - moderate
     - The specification states the latency as built: a read-pass result
       reaches the frequency word during window w + 2 and the fit from
       window w + 3.
     - bench run ``tone_step`` (the word read back first moves in window
       w + 2)
   * - R11
     - A macro clock offset taken from tree cells scales with the corner, so a
       single scheduled value is 31 ps off at FF.
     - moderate
     - The schedule gives the offset at SS and at FF, and arrivals are judged
       at each corner.
     - clock report of run fp-1 at SS and FF: every macro within 25 ps of
       the schedule at both corners
   * - R12
     - The grid pitch from the average power density gives 2.4% drop over the
       macro rows, which draw 2.9 W/mm2.
     - moderate
     - The M8 and M9 pitch is derived from the macro rows.
     - signoff ir with the bump feed points, run fp-1: 6.9% and 7.0%, open
       (runs/flow_first_pass.rst)
   * - R13
     - The shift catch-all held every port to 40%, scan_out had no budget in
       func, and gated port registers skewed against ungated ones.
     - moderate
     - Every port has 40% in shift, scan ports 40% in func, resets are bounded
       by set_max_delay, and port registers are never gated.
     - signoff sdc and constrained checks in both modes (early run in CI)
   * - R14
     - With 20 ppm between the transmitter and the sampling clock, one
       frequency word steering both the synthesizer and the accumulator lets
       the delay ramp out of the 6-sample window within about 125,000 cycles.
     - serious
     - A separate steering filter acts on the delay's distance from the
       middle of the window. Its word goes only to the synthesizer. The delay
       clamps at the window's ends and sets DELAY_LIMIT.
     - bench cases with 20 ppm and 400 ppm offsets compare every steering
       word and the final delay and flags with the model. The loop through a
       synthesizer model, which would show the delay staying bounded, has not
       been simulated
   * - R15
     - Adding the feedforward term ahead of the recursion makes the
       accumulator integrate every correction, so 0.2 sample of 5 MHz jitter
       becomes 7 samples of delay swing.
     - serious
     - The accumulator writes back a + f and sends a + f + c to the
       interpolator. c is specified as a delay.
     - bench runs ``workload`` and ``ff_align`` (residual jitter)
   * - R16
     - A correlation over one 233 ns window reads two tones 1 MHz apart as
       twice their amplitude, and an arbitrary static phase adds jitter of
       its own.
     - serious
     - The write pass fits the constant and both tones to the residual of the
       current estimate in every window, so close tones and the constant
       separate over windows, and the phase is unwrapped against the
       prediction.
     - bench run ``feedforward``, phase ``ff_start_5mhz`` (tones at 5 and
       6 MHz with a static phase of 0.3 turn, from a minimum dsp reset), and
       ``ff_start_3mhz``. Both fail on the release 1.0 RTL
   * - R17
     - A request toggled during a ref reset is hidden from an edge detector,
       so the dsp side waits for an acknowledge forever.
     - serious
     - Crossings compare levels. A receiver in reset follows its synchronizer,
       so nothing hangs, and the next steering update sends the newest word.
     - bench run ``reset_ref``
   * - R18
     - Words accepted right after a dsp reset travel with the reset depth,
       before the programmed depth is reloaded about 30 cycles later.
     - moderate
     - The datapath stays in reset until the first reload, and that moment is
       the end of the dsp reset.
     - bench runs ``reset_dsp`` and ``reload``
   * - R19
     - An asynchronously cleared reset synchronizer changes its output at any
       time, which violates setup and hold of every synchronous-reset
       register and clock-gate enable.
     - serious
     - ``vtr_reset_sync`` is two plain flops, so assertion and release are
       both synchronous. Its two edges are part of each minimum reset length.
     - signoff crossings (reset scheme); bench run ``reset_min``
   * - R20
     - At power-up the APB domain holds random state for two apb_clk edges
       before its reset takes hold. A transfer it starts then can carry a
       reload flag of 1 and random values, end a dsp reset that was released
       early, and let sample words in with random shadows. The estimator's
       frequency words then keep a random value.
     - moderate
     - The dsp side synchronizes the APB reset level and confirms a reload
       only once it has seen the APB domain out of reset for 24 edges in a
       row since the dsp reset. A reload that the APB reset follows sooner is
       discarded, and the dsp reset waits for the reload after the APB reset
       (specification, Resets).
     - bench runs ``reset_min`` (words driven from power-up until the APB
       reset ends), ``reset_dsp``, ``reload`` and ``reset_apb``, and the crossing unit
       bench's power-ups from random and all-ones states
   * - R21
     - The worst setup path of run fp-4 at SS (-81 ps) starts at the GA
       shadow in the APB register block and runs through the shift, the
       19-bit add and the saturation of the amplitude update, and through the
       update's bypass into the feedforward's amplitude register, in one
       cycle.
     - moderate
     - The estimator reads every shadow from a local copy one edge behind it,
       and the amplitude update takes two edges: the shifted sums are
       registered, then added and saturated. L_EST becomes 23 and D_MIN 279.
     - estimator unit bench and the bench cases ``ff_dmin`` (D = 279) and
       ``ff_below``. Setup at SS on the new RTL: +7.7 ps in run fp-6
   * - R22
     - In the model's tone_step case at FS 6, TONE1_OMEGA at the programmed
       frequency climbed 6 steps in 9 windows, and after a 64-step (269 kHz)
       fall of the tone frequency it still stood 2 steps above the start
       eight windows later. The read pass compared each record with its own
       window's new estimates, weighted by the half-window sign, which left
       only the window's internal slope, and with less than one tone period
       per window the constant and amplitude errors leaked into the sum.
     - serious
     - The read pass compares each record with the previous window's
       estimates, so the sum measures the tone's turn over one window, and
       OMEGA steps only outside a dead band of M 2^16, scaled by the tone's
       magnitude (specification, Read pass and Tracking bounds).
     - bench run ``tone_step`` (hold within 4 steps, a 16-step step within
       4 steps from 20 windows after it) and the model check of that case
   * - R23
     - Release 1.0: the ref side waits for ``steer_ack`` low of transfer A at
       request level 1, behind a synthesizer slower than about 30 ref_clk
       cycles a handshake. A dsp reset returns the request to 0, the
       synchronized acknowledge is still 0, and the first update B after the
       reset toggles the request back to 1. When ``steer_ack`` falls the ref
       side takes the live level 1 as its acknowledge, so B counts as sent on
       both sides and the synthesizer keeps A's word. Capturing the level at
       the load does not help, since B then matches it.
     - serious
     - ECO 1: the datapath reset level crosses to the ref domain through a
       new ``vtr_sync_cell``. While it is seen the acknowledge follows the
       request and no word is loaded, and a transfer that it met ends without
       an acknowledge, so a waiting B is sent next (specification, Crossings;
       interface, Requests that meet).
     - ECO 1's bench run ``steer_resets`` (a dsp reset in every ref_clk cycle
       of a transfer, handshakes of 1 to 64 cycles), which fails on the
       release 1.0 RTL, and the unit bench of ``vtr_steer_sync``
   * - R24
     - Release 1.0: a ref reset made the acknowledge follow the request, so a
       transfer that it interrupted, or an update made during it, counted as
       sent. If updates then stop, the synthesizer keeps an older word.
     - moderate
     - ECO 1: the acknowledge keeps its level through a ref reset, so the
       interrupted or waiting word is sent once ``steer_ack`` is low. Only a
       dsp reset, at power-up too, makes it follow the request.
     - ``steer_resets`` (ref reset alone in every cycle of a transfer, and
       both resets together) and the unit bench
   * - R25
     - The delivery bound of ECO 1 was stated as six ref_clk edges after the
       fall of ``steer_ack``. With the ``steer_ack`` port register and a
       request synchronizer that resolves late, ``steer_req`` rises at the
       seventh. The list of events also left out the first fall of
       ``steer_ack`` after a ref reset, and the send time of the update was
       not tied to a pin.
     - moderate
     - The bound is seven edges, in functional mode, with its count, the
       send at the sixth dsp_clk edge after the port register takes the word
       with index bits [7:0] = 0, and the first fall of ``steer_ack`` after a
       ref reset as a further event (interface, Steering handshake).
     - ``steer_resets`` and the unit bench measure the edges from each event
   * - R26
     - At power-up the ref domain holds random state until its reset takes
       hold at the second ref_clk edge, so ``steer_req`` can be high with a
       random word for up to about 21 dsp_clk edges, against the stated "from
       the third dsp_clk edge". The same holds for ``apb_pready`` until the
       third apb_clk edge.
     - moderate
     - The claims start at the third edge of each domain's own clock, and
       the synthesizer must ignore ``steer_req`` until ``ref_rst_n`` has been
       low for two ref_clk cycles (specification, Resets; integration notes,
       Resets). The scan flops have no asynchronous clear to do better.
     - not testable at the pins from a random start; gate-level runs start
       from random states after that window
   * - R27
     - ECO 1's text: both resets together, and a dsp reset in the ref_clk
       edge between the request and the reset crossing their synchronizers,
       can send the held word once more, which the rows did not allow. A
       loaded transfer that a dsp reset meets still completes, so the
       synthesizer does not keep its word in every case. The outcome of a dsp
       reset near a send was not tied to a window at the pins.
     - minor
     - The rows allow the repeat, say that a loaded transfer completes, and
       give the window of two synchronizer edges, one clearing edge and up to
       three ref_clk edges after ``dsp_rst_n`` falls, inside which either
       outcome can occur.
     - ``steer_resets`` accepts a repeat of the held word only after a reset
   * - R28
     - ECO 1's counts: a 4-cycle ``dsp_rst_n`` whose edges both meet the
       reset synchronizer late gives a datapath reset of 28 edges, not 30.
       The reason given for the ``ref_rst_n`` minimum was that of the APB
       reset, and the rule that no reset clears another domain's flop did not
       name the steering exception.
     - minor
     - Counted again (28 edges, 25.5 ns, at least three clean ref_clk
       samples), the ``ref_rst_n`` reason given, and the exception stated.
     - ``steer_resets`` uses the minimum ``dsp_rst_n`` length
   * - R29
     - After a dsp reset C0 started at the angle of the first record, whose
       look-ahead sums hold one word, and the fit could settle on a wrong
       solution: residual ratio 2.550 with tones at 5 and 6 MHz and 2.333 at
       3.7 and 8.9 MHz, against the bound of 0.2.
     - serious
     - C0 starts at the angle of the eighth record that is not skipped
       (specification, Write pass; eco/estimator.patch).
     - ``feedforward`` phases ``ff_start_5mhz``, ``ff_start_3mhz`` and
       ``ff_start_gaps``, and ``reset_dsp`` phase ``short_reset``
   * - R30
     - After a DEPTH write the read pointer jumped in the cycle in which the
       shadow loaded, while the feedforward index, formed six edges ahead
       from the estimator's copy of DEPTH, kept the old depth for the next
       seven words. Words of the first window that the pointer reached took
       the old depth's term (255 of 256 in ``ff_jump_282`` on release 1.0;
       3 of 256 on the ECO's earlier patches, which loaded the phase again
       at the jump).
     - moderate
     - The read address takes DEPTH through seven registers, so the pointer
       jumps at the eighth dsp_clk edge after the shadow loads, with the
       index (specification, Delay line and Feedforward synthesis;
       interface, Requests that meet; eco/depth_lag.patch). The reload at
       the jump is gone.
     - ``feedforward`` phases ``ff_jump_282``, ``ff_jump_262`` (cases
       ``ff_jump_262_1`` to ``_7``) and ``ff_jump_460`` (``ff_jump_460_1``
       to ``_7``): the jump 7 cycles after the load, every landing 1 to 7
       words before a window start, and every word of the first window
       reached on the term
   * - R31
     - A DEPTH jump can move j into another window before j reaches a
       position 0, and the specification did not say which amplitude set the
       words up to the next position 0 read. With DEPTH 511, then 282, then
       511 again 958 cycles later, j moves from position 165 of window 3,
       whose position 0 chose entry 3, to position 193 of window 2. The
       design then reads entry 2 (k 3, M 106 for the word whose W1 is input
       word 721), and entry 3 would give k 3, M 105 and samples up to one LSB
       apart.
     - minor
     - The specification (Feedforward synthesis) states the design's
       reading: the set keeps its place relative to j's window until the
       next position 0. The design is unchanged.
     - documents only; no test was added or run for this span, whose term
       is off by the jump's phase in either reading
   * - R32
     - After a dsp reset with no static offset the delay starts 0.017 UI from
       the detector's unstable crossing, and the pull-in can run through the
       lock point near x = -1.03 samples to the window's low end. The clamp
       there cut the negative half of the feedforward term, and the
       steering integral, fed by a distance that no longer followed the
       sampling phase, grew until the timing loop could not follow. With a
       steered synthesizer, QPSK at 30 dB and tones of 0.15 UI at 3.7 MHz
       and 0.08 UI at 8.9 MHz, D 279, FARROW_ORDER 4: the delay at an end of
       the window and a steering word of 449 to 599 LSB in 9 of 24 draws
       of model/study_pullin.py.
     - serious
     - The delay wraps by one unit interval within 1 to 5 samples instead of
       clamping, f is limited to under one sample per word, and the
       steering filter first updates 16 windows after the reset, once the
       delay loop has pulled in (specification, Loop filter and
       accumulator, Steering; eco/loop_wrap.patch).
     - model/study_pullin.py, 80 draws of the mended model (specification,
       Steering); ``lock`` phase ``pullin`` (draw 1142) and ``reset_dsp``
       case ``drift``
   * - R33
     - C0 started at one record's angle, which carries the tones' phase at
       that instant and the record's noise. In 27 of 96 model draws with
       tones of 0.15 UI at 3.7 MHz and 0.08 UI at 8.9 MHz it lay 0.42 turn
       or more from the mean vector's angle and the fit settled about half
       a turn off; in 5, tone 1's amplitude reached the 16-bit limit, and
       in draw 1636 the jitter with the feedforward on was 2.06 times the
       uncorrected.
     - serious
     - C0 starts from the mean vector of live records 8 to 263 (specification,
       Write pass; eco/estimator.patch).
     - ``feedforward`` case ``ff_start_far`` (draw 1636), the start
       vector's angle and slot in ``ff_start_5mhz``, ``ff_start_3mhz``,
       ``ff_start_gaps`` and ``reset_dsp`` phase ``short_reset``
