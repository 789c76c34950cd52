Vireo-TR specification
======================

Vireo-TR recovers the symbol timing of one 2.2 GBd digital subcarrier. In every
cycle of dsp_clk (1.1 GHz) it takes one word of 8 complex samples (4 per
polarization, 2 samples per symbol), holds the words in SRAM for a programmed
depth, and returns 8 samples interpolated by a Farrow filter. The fractional
delay of the interpolator is set by a slow feedback loop and by a feedforward
term that cancels two sinusoidal jitter tones. The block is one flat level,
``vireo_tr``, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).

The ports, the register map and the outcome of colliding requests are given in
the interface specification. This document gives the arithmetic and the timing
that a model or a testbench needs, and derives the sizes and margins of the
implementation.

Conventions
-----------

- Cycle numbers count rising edges of dsp_clk. A word "enters" in cycle n when
  the input port register samples it at edge n.
- Latency between a pin and a pin is the number of edges from the edge at which
  the input port register samples a word to the edge at which a receiver at the
  output pins samples the result.
- All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
  (rounding toward minus infinity), ``sat(x, w)`` clamps ``x`` to the range of a
  signed w-bit number, and ``wrap(x, w)`` keeps the low w bits.
- Samples: lane l (0 is the earliest), polarization p (0 is X), part q (0 is I).
  A channel is one (p, q) pair, so a word holds 4 lanes of 4 channels.

Units and data flow
-------------------

.. code-block:: text

   in_* -> input stage -> delay line (8 x 128x64) -> window -> Farrow -> out_*
               |                                        ^        |
               v                                        |        v
          look-ahead detector -> jitter estimator ---> loop filter and
          (u_ted_ahead)          (2 x 256x64)          accumulator <- loop detector
                                                         |          (u_ted_loop)
                                                         v
                                          steering sync -> steer_*

Every stage after the input port register is enabled by the valid bit that
travels with its own data. Valid bits move every cycle, so latencies are fixed.
Data registers hold their contents in a cycle whose incoming valid bit is low.

Input stage
-----------

The port register loads ``in_data`` only in cycles in which ``in_valid`` is
high and the dsp domain is out of reset. Its valid bit is ``in_valid`` and
not in reset. A gap therefore stores the previous word again.

A 10-bit write counter ``wp`` holds 0 after a dsp reset until the first valid
word is accepted, which gets index 0, and from then on counts every cycle.
Every dsp-side timer (estimator windows, steering interval) is derived from
it, so the first word after a reset always starts a window. The word that
enters in cycle n carries the index ``wp(n)``, the counter's value in the cycle
in which the word is sampled. Bits [8:0] of the
index are the delay-line address, bits [9:8] are the estimator window number
modulo 4 and bits [7:0] are the position in the window. The write register
stage holds the word, its valid bit and its index one cycle after the port
register.

Delay line
----------

The delay line holds 512 words of 128 bits in 8 macros (fakeregfile_128x64),
4 ranks by 2 columns. Rank r holds the addresses whose bits [8:7] equal r, and
column c holds lanes 2c and 2c+1 (in_data bits [64c+63:64c]). Each macro's
own row address is address bits [6:0]. A 512-bit valid store in flops is
written and read on the same addresses.

- Write: at edge n+2 the word that entered at edge n is written at address
  ``wp(n)[8:0]``, whatever its valid bit, and its valid bit is written into the
  valid store.
- Read: the read address register loads ``wp - D`` at every edge, so the macro
  and the valid store are read at edge n+2+D for the word that entered at
  edge n. D is the effective depth, ``max(DEPTH, 1)``. DEPTH reaches the read
  address through seven registers from the shadow, so a new value takes
  effect at the eighth edge after the shadow loads, when the first word whose
  feedforward index was formed at the new depth is read (Feedforward
  synthesis). In a dsp reset the seven registers all take the shadow. D = 1
  reads a word one edge after it was written.
- Read capture: each macro's output is registered at the next edge, in
  registers that sit in the macro's channel.
- Rank mux: the capture of the rank that was read is selected and registered
  at the next edge, with its valid bit and its index.

The word index travels with the read data, so later stages know the window and
position of every delayed word. Changing DEPTH while words flow makes the read
pointer jump: words are skipped or repeated once, and nothing else is
disturbed.

Window and shift
----------------

The window holds the three newest valid words from the rank mux, W0 (oldest),
W1 and W2 (newest). For each channel this gives 12 samples, s[0] to s[3] from
W0, s[4] to s[7] from W1 and s[8] to s[11] from W2. The window shifts when a
valid word arrives, so a gap does not enter it.

In the same edge at which a valid word is shifted in, the window-and-shift
register loads, for each channel and lane j, the four taps
``x0..x3 = s[k+j] .. s[k+j+3]`` of the new window, where k (0 to 5) is the
integer part of the delay held in the distribution register. The fraction M
(8 bits) of the same distribution register is loaded beside the taps, with the
index of the new W1. The register's valid bit is set in exactly the cycles in
which a valid word is shifted in.

The output sample of lane j interpolates between x1 and x2, so its base sample
is s[k+j+1]. The index of W1 travels with the output word and marks
``out_start``.

Interpolator
------------

``vtr_farrow`` evaluates, for each of the 16 (lane, channel) outputs, a
Farrow polynomial of order P = ``FARROW_ORDER`` (2, 3 or 4) over 4 taps in
Horner form. All coefficients are 4 times the real ones, so they are integers
(C units, one C unit is a quarter of an input LSB):

.. list-table:: Coefficients, in C units
   :header-rows: 1

   * - P
     - C0
     - C1
     - C2
     - C3
     - C4
   * - 2 (piecewise parabolic, alpha 0.5)
     - 4 x1
     - 2 (-x0 - x1 + 3 x2 - x3)
     - 2 (x0 - x1 - x2 + x3)
     -
     -
   * - 3 (cubic convolution, a = -0.5)
     - 4 x1
     - 2 (x2 - x0)
     - 4 x0 - 10 x1 + 8 x2 - 2 x3
     - -2 x0 + 6 x1 - 6 x2 + 2 x3
     -
   * - 4 (cubic with a quartic term)
     - 4 x1
     - 2 (x2 - x0)
     - 5 x0 - 11 x1 + 7 x2 - x3
     - -4 x0 + 8 x1 - 4 x2
     - x0 - x1 - x2 + x3

The order-4 set adds ``d (mu^4 - 2 mu^3 + mu^2) / 4`` with
``d = x0 - x1 - x2 + x3`` to the cubic. The added term vanishes at both taps,
so every set returns x1 at mu = 0 and x2 at mu = 1.

With M the 8-bit fraction (mu = M / 256) the stages are:

.. list-table:: Interpolator stages
   :header-rows: 1

   * - stage
     - register contents
   * - 1
     - C0 .. CP from the taps
   * - 2
     - ``A = (CP * M) >>> 6``
   * - 3 .. P+1
     - for i from P-1 down to 1: ``A = ((A + 4 Ci) * M) >>> 8``
   * - P+2
     - ``Y = sat(((A + 4 C0) + 2) >>> 2, 10)``
   * - P+3 .. 6
     - Y delayed, so that there are exactly 6 stages at every order

M is carried along the stages with the data, in a copy for each output so that
it stays beside its multiplier. Each stage register holds the sum with the
next coefficient already added, ``A + 4 Ci`` (and the rounding constant at the
last step), which is exact because ``floor((X M + 256 k) / 256) = floor(X M /
256) + k``; the add then sits ahead of the register instead of ahead of the
multiplier. Coefficients need 13 signed bits and every Horner value 16, which
a search over all tap corners and every M confirms (largest magnitude
12,240), so only the listed shifts round.
The output port register loads Y when its valid bit is set, and ``out_data``
holds the last valid word otherwise. The window's stored words, the output
port register and ``out_start`` reset to 0, so the first outputs after a dsp
reset interpolate zeros in the words not yet received. Y of lane l, polarization p and part q is
``out_data[40l + 20p + 10q +: 10]``.

Sample latency
--------------

From pins to pins the newest window word W2 has a latency of 13 + D: input
register, write register, macro read, read capture, rank mux, window and shift,
6 interpolator stages and the output register. An output whose base sample
lies in W1 has 14 + D and one in W0 has 15 + D, so the worst latency over all
integer offsets k is 15 + D, within the required 16 + D (without gaps; a gap
between the words of a window adds its length). ``out_valid`` is high 13 + D
edges after every ``in_valid``, so a gap leaves the block as a gap of the same
length. ``out_start`` is high with the output word whose W1 index has bits
[7:0] equal to 0, which marks the first word of every estimator window. The
first output word after a dsp reset, whose W1 is the reset zero word, has
``out_start`` low.

Read pipeline timing
--------------------

The loop and the feedforward act on the window one word ahead of the
interpolator, so the read side exports two early signals. Edges are counted
from edge s, at which a word is shifted into the window:

.. list-table:: Read side, relative to the window edge s
   :header-rows: 1

   * - edge
     - register
   * - s-4
     - read address (``read_index``, 10 bits, the word's index)
   * - s-3
     - macro read, valid store read into ``read_valid``
   * - s-2
     - read capture
   * - s-1
     - rank mux; distribution register loads k and M for this word's window
   * - s
     - window and shift register

The word that enters the window at edge s is the newest word W2 of the new
window. Its delay, k and M, comes from the accumulator update at edge s-2,
which is enabled by ``read_valid``. Its feedforward term is evaluated at the
index of W2 minus 1, which is the index of W1 wherever no gap precedes W2.

Timing-error detectors
----------------------

Both detectors are ``vtr_timing_detector`` instances with a sample width of
8 bits (``u_ted_ahead``, on the port register) or 10 bits (``u_ted_loop``, on
the last interpolator stage). Each is a Godard detector evaluated on the two
band-edge bins only, at plus and minus a quarter of the sample rate, where the
DFT twiddles are powers of j and no multiplier is needed.

For each polarization, with samples s0 to s3 of the word (lane order) and
complex samples s = sI + j sQ, a word contributes

- to the upper bin: ``U = s0 - j s1 - s2 + j s3``
- to the lower bin: ``V = s0 + j s1 - s2 - j s3``

The bins are sliding sums over the last NW = 8 valid words (N = 32 samples per
polarization): ``X = sum of U``, ``Z = sum of V``. The detector output of a
polarization is the complex product ``X * conj(Z)``. The timing error is its
imaginary part summed over both polarizations.

.. list-table:: Detector stages
   :header-rows: 1

   * - stage
     - register contents
   * - T1
     - U and V of both polarizations
   * - T2
     - X and Z (sliding sums; the oldest contribution is subtracted)
   * - T3
     - the real products of each polarization, from X and Z shifted right
       by ``TRIM`` bits (2 for 8-bit samples, 4 for 10-bit samples)
   * - T4
     - real and imaginary parts of ``X * conj(Z)`` per polarization
   * - T5
     - outputs, each shifted right by ``SCALE`` bits and saturated to 16 bits

The sliding sums start from zero at reset and update only on valid words.
Call the products of the two polarizations Gx and Gy. ``u_ted_ahead``
delivers the record {Im Gy, Re Gy, Im Gx, Re Gx} (16 bits each, Re Gx in bits
[15:0]) to the jitter estimator, with the word's valid bit and index.
``u_ted_loop`` delivers the error
``e = sat((Im Gx + Im Gy) >>> SCALE, 16)``, from the unshifted sum. The
detector characteristic and the SCALE values follow from the model, under
Detector characteristic below. Each instance builds only what its output
needs: ``u_ted_ahead`` the four products of each polarization for the record,
``u_ted_loop`` the two imaginary ones for the error.

Detector characteristic
~~~~~~~~~~~~~~~~~~~~~~~

model/study_detector.py runs the detector model on the stimulus generator's
dual-polarization QPSK at 2 samples per symbol (root-raised cosine, roll-off
0.1, 12 dB backoff, no noise), 64 static offsets over one unit interval and
3,000 words at each. Offsets are measured from the generator's symbol-aligned
phase.

.. list-table:: Detector characteristic (study_detector, 64 offsets x 3,000 words)
   :header-rows: 1

   * - N per polarization
     - stable zero crossing
     - static offset from the half-UI point
     - slope at lock
     - noise
   * - 16 (NW 4)
     - 0.5514 UI
     - 0.051 UI
     - 5,822 LSB/UI
     - 848 LSB (0.146 UI)
   * - 32 (NW 8)
     - 0.5166 UI
     - 0.017 UI
     - 16,879 LSB/UI
     - 1,372 LSB (0.081 UI)

We use NW = 8. The static offset comes from a constant leakage term of the
32-sample window, about a tenth of the peak. The loop locks at the crossing
where Re(Gx + Gy) is negative, half a unit interval from the symbol-aligned
phase, which at 2 samples per symbol is an equally good sampling phase for
the equalizer. The study ran with TRIM 0 and 2 and SCALE 5. The built
detectors use TRIM 2 and 4 with SCALE 1, which keeps the scale of every output
and narrows the products; the lock and jitter studies gave the same results
with both, and the characteristic itself was not rerun. The largest record
field is about 20,000 of 32,767.

Loop filter and accumulator
---------------------------

The delay is an unsigned 24-bit number ``a`` in units of 2^-21 samples:
bits [23:21] are k, bits [20:13] are M and the lower 13 bits are kept for
precision. The window spans 0 to 6 samples, and 3.0 is its middle. The
loop's delay a wraps by one unit interval (2 samples) to stay within 1 to 5
samples, so it never reaches an end of the window.

.. list-table:: Loop stages (registers)
   :header-rows: 1

   * - stage
     - function
   * - L1
     - ``p = (e <<< 8) >>> KP``, ``i = ((2 (e <<< 8)) >>> KI + 1) >>> 1``
       (rounded), with e sign-extended
   * - L2
     - integrator ``I = sat(I + i, 24)``
   * - L3
     - ``f = sat(p + I, 22)``
   * - pre-add
     - ``fq = f`` and ``g = f + c``, where c is the feedforward term
   * - accumulator
     - ``a = wrap(a + fq)`` and ``d = clamp(a + g)``, both computed from the
       same a
   * - distribution
     - k = d[23:21], M = d[20:13]

wrap() adds 2^22 to a sum below 2^21 and subtracts 2^22 from a sum of
5 * 2^21 or more. A jump of one unit interval lands on the next lock point of
the detector, so the loop stays locked, and the output repeats or drops one
symbol. f is limited to less than one sample per word, so a single wrap always
brings a back within 1 to 5 samples. clamp() limits d to 0 .. 6 * 2^21 - 1 and
acts only where the feedforward term is larger than a sample. The sticky
status bit DELAY_LIMIT is set at an accumulator update where d is clamped, or
where LOOP_ENABLE is 1 and a wraps. Only the accumulator register is inside
the recursion. The frequency word and the feedforward term are added one cycle
earlier, so the cycle from a to a holds one 24-bit adder and the wrap, which
changes only bits [23:22], and d is computed beside it by a second adder that
is outside the recursion.

We wrap rather than clamp because of the pull-in after a dsp reset. a starts
at DELAY_INIT, 3.0 samples, which with no static offset is 0.017 UI from the
detector's unstable crossing. The integrator then gathers speed while the
delay leaves the crossing, and the delay can run through the lock point near
x = -1.03 samples into the basin of the next one at -3.03, outside the window.
With a clamp the delay stood at the end, d lost the negative half of the
feedforward term, and the steering integral grew without bound
(model/study_pullin.py).

- L1 to L3 update on the valid bit of ``e``.
- The accumulator and the distribution register update on ``read_valid``.
- While LOOP_ENABLE is 0, ``I`` is cleared, ``f`` is 0 and ``a`` is held at
  DELAY_INIT. The feedforward term still acts on d.
- c is 0 while FF_ENABLE is 0.

Loop latency, from the window-and-shift register to the first edge at which
the distribution register holds a delay that depends on it, is 6 interpolator
stages, 5 detector stages, 3 filter stages, the pre-add, the accumulator and the
distribution register: 17 cycles, within the allowed 22. At the pins it is
the distance between the first output word that contains a change of input
timing and the first output word whose delay reacts to it.

Steering
--------

The synthesizer takes the whole frequency offset, so the delay stays near the
middle of the window. Once per window, when the port register loads a word
whose index has bits [7:0] equal to 0, from the 16th such word after a reset
on (so first at the word of index 16 * 256, counted past the 10-bit wrap of
the index), the steering filter reads the
distance from the middle, ``x = a - 3 * 2^21``, with a as it stands after the
first edge that follows that load, and computes

- ``SI = sat(SI + (x >>> SKI), 32)``
- ``w = sat((-((x >>> SKP) + SI)) >>> 8, 20)``

w goes to the steering crossing, which sends the newest word whenever no
transfer is pending. A positive word asks for a higher sampling frequency. SI is
cleared while STEER_ENABLE is 0, and w is then 0.

The default shifts (SKP 8, SKI 12) assume a synthesizer that moves the
sampling frequency by 2^-18 of itself (3.8 ppm) per LSB of ``steer_word`` and
applies a word before the next window's distance is read, 256 dsp_clk cycles
later. A window holds 1,024 samples, so a frequency error e changes x by
2^31 e per window, and the loop per window is

- ``x[n+1] = x[n] - p x[n] - q SI[n]``, with ``p = 2^31 K 2^-(SKP + 8)`` and
  ``q = 2^31 K 2^-8`` for a scale K per LSB,

which gives p = 1/8 and an integral gain 2^(SKP - SKI) p = 1/128 at the
defaults: poles at 0.935, a damping of 0.73 and a settling time constant of
about 15 windows (3.5 us). The steering filter waits 16 windows after a
reset, because a steering update during the delay loop's pull-in moves the
lock point that the delay is still running toward, and the pull-in from the
unstable crossing can last over 10 windows. Once the delay loop has locked,
the steering loop is far slower than it, and the two do not interact. A
synthesizer with twice the scale needs SKP and SKI one larger each, and
SKI - SKP = 4 keeps the damping near 0.7 wherever p is near 1/8.

model/study_pullin.py runs the model from a dsp reset with a synthesizer
that follows the steering words: QPSK at 30 dB, no static offset, tones of
0.15 UI at 3.7 MHz and 0.08 UI at 8.9 MHz at random phases, D 279, the
feedforward on from window 24, and 96 windows.

.. list-table:: Pull-in after a dsp reset (study_pullin, draws 1000 and on, runs/study_pullin.txt)
   :header-rows: 1

   * - FARROW_ORDER, steering
     - draws
     - delay within half a sample of its window-15 value from window
     - draws with a wrap
     - from window 64: largest abs(x), abs(w)
   * - 2, on
     - 32
     - 6
     - 0
     - 0.05 sample, 2 LSB
   * - 4, on
     - 32
     - 13 in 31; one draw still slipped at window 15 and locked by window 25
     - 4
     - 0.06 sample, 2 LSB
   * - 4, off
     - 16
     - 13
     - 3
     - 1.08 sample (the lock point), 0

With the clamp and the steering from window 1 (the model before this
change), the delay reached an end of the window in 15 of the first 24 draws
at FARROW_ORDER 4 with steering, and 9 of them stood there from window 64 on
with a steering word of 449 to 599 LSB.

Jitter estimator
----------------

The estimator fits a constant and two tones to the timing phase that
``u_ted_ahead`` measures on the undelayed words, and synthesizes the tones
again for each delayed word. Angles are in turns: a 16-bit phase word covers
one turn (one unit interval of timing), and tone phases are 24-bit words.

Phase measurement
~~~~~~~~~~~~~~~~~

For each record the two polarizations are added, ``x = Re Gx + Re Gy`` and
``y = Im Gx + Im Gy`` (17 bits), and the angle theta of (x, y) is found by a
CORDIC in vectoring mode:

1. If x < 0, x and y are negated and the angle starts at 0x8000, else at 0.
   x and y are then extended (x to 21 bits, y to 20) and shifted left by 2.
2. For i = 0 to 13: if y >= 0 then ``x, y = x + (y >>> i), y - (x >>> i)``
   and the angle adds ``ATAN[i]``, else ``x, y = x - (y >>> i), y + (x >>> i)``
   and the angle subtracts ``ATAN[i]``, with
   ``ATAN[i] = round(atan(2^-i) / (2 pi) * 65536)``.
3. theta is the angle, modulo 2^16.

The timing offset of the input is ``-theta`` unit intervals, because a delay of
the signal turns the band-edge product backwards. A record with x = y = 0, and
every record of an invalid word (which is written as zero), is skipped.

Tone tables
~~~~~~~~~~~

``COS[n] = round(127 cos(2 pi n / 256))`` and ``SIN[n] = COS[(n - 64) mod 256]``,
indexed by bits [23:16] of a tone phase. Tone t (1 or 2) has the frequency
word ``OMEGA_t`` (24 bits, turns per cycle times 2^24). Its phase at index
position pos of window w is ``P_t[w] + OMEGA_t[w] * pos`` modulo 2^24. At the
start of every window the write side stores ``P_t[w] = P_t[w-1] + 256 *
OMEGA_t[w-1]`` and ``OMEGA_t[w]`` (the current frequency word) in a four-entry
table indexed by the window number modulo 4. P starts at 0 after reset.
OMEGA_t takes TONEt_FREQ in reset and in every cycle until the first word
after the reset.

The estimator reads every shadow it uses (DEPTH, FF_ENABLE, FREQ_TRACK, GA,
FS, TONE1_FREQ, TONE2_FREQ and the tone load strobes) from a local copy that
loads in every cycle, in reset too. A change of a shadow therefore reaches the
estimator one edge after it reaches the other units. The shadows sit in the
APB register block, away from the estimator, and the copies keep that wire out
of the estimator's update paths. Only the load of OMEGA in reset takes the
tone words straight. The datapath leaves reset at least one edge after the
shadows load, so the copies hold the loaded values by then.

Write pass
~~~~~~~~~~

Records of window w are written to bank w mod 2 at address pos, one per cycle.
The bank holds each record's angle theta and a live bit (the record was not
skipped) rather than the raw products, so the read pass reuses the write
pass's angles and needs no CORDIC of its own.
For every record that is not skipped, with the current estimates C0, A1, B1,
A2 and B2 (16 bits each):

- prediction ``theta_hat = C0 + ((A1 COS1 + B1 SIN1 + A2 COS2 + B2 SIN2) >>> 7)``
- residual ``r = wrap(theta - theta_hat, 16)``, signed
- sums over the window: ``S0 += r``, ``S1c += r COS1``, ``S1s += r SIN1``,
  ``S2c += r COS2``, ``S2s += r SIN2``

The records at positions 0 to 5 of a window are predicted with the estimates
from before the previous window's update, because that update completes
while they are in the pipeline.

After the last record of the window:

- ``C0 += S0 >>> 8``
- ``At += Stc >>> (14 + GA)`` and ``Bt += Sts >>> (14 + GA)``, saturated to 16 bits

GA is the EST_GAIN amplitude shift. The update takes two edges: the shifted
sums are registered first, and the add and the saturation follow at the next
edge. Because each window corrects the fit by
its own residual, the estimates of close tones and of the constant separate
over successive windows, where a single window's correlation cannot separate
them. The new amplitudes {A1, B1, A2, B2} are written into a four-entry table
by window number and marked complete. The update of window w registers its
shifted sums at the 22nd edge after the port register takes the window's
last word, and adds them and sets the flag at the 23rd, so the amplitudes are
complete L_EST = 23 cycles after that word. An EST_GAIN whose shadow loads by
the edge that takes position 19 of the next window acts on that update.

C0 starts from the mean vector of the first live records after a reset, so a
static phase anywhere in the turn is acquired at once. A record is live when
it is valid and its (x, y) is not zero. The look-ahead sums start from zero
and fill only on valid words, so the first seven live records are left out.
Live records 8 to 263 are added into a start vector ``(Xs, Ys)`` (25 bits),
one edge after each enters the write pass's first register stage (E1). The
first valid record that enters E1 two or more edges after the 263rd live record carries
``(Xs >>> 8, Ys >>> 8)`` in place of its own (x, y). That slot is stored and
summed as a skipped record, and C0 starts at its residual, which is the mean
vector's angle because every estimate is still zero. The records up to the
start, and the four behind it whose prediction did not yet use the started
C0, are left out of the sums. The fit therefore starts in window 1 of a run
without gaps.

We average because one record's angle is a poor start. It carries the tones'
phase at that instant (up to 0.23 UI with the tracking stimulus below) and the
record's own noise. In 27 of 96 model draws (D 279, QPSK at 30 dB, no static
offset, 0.15 UI at 3.7 MHz and 0.08 UI at 8.9 MHz) the eighth record lay at
least 0.42 turn from the mean vector's angle, and the fit settled about half a
turn off. In 5 of them tone 1's amplitude reached the 16-bit limit within 32
windows, and in the bench's ``ff_start_far`` the residual jitter with the
feedforward was 2.06 times the uncorrected. The 256 records span 0.86
period of a 3.7 MHz tone and two of an 8.9 MHz one, so the mean's angle is
within about 0.03 UI of the static phase for those tones.

Read pass
~~~~~~~~~

While window w+1 is written, the bank of window w is read in address order.
Each record's stored theta is compared with the prediction from the estimates
of window w-1 (C0, A1, B1, A2 and B2 of its table entry) at window w's tone
phases, which gives r. With the template ``Tt = (Bt COSt - At SINt) >>> 7``
from the same estimates, the read pass sums ``Ft += r Tt`` over the window.

Tt is the change of the prediction for a small advance of tone t's phase, so
Ft measures how far the tone has turned during window w against the estimate
that window w-1 left. A tone whose frequency is above OMEGA_t turns forward by
about ``2 pi 256 (f - OMEGA_t) / 2^24`` radians per window (f as a frequency
word), which makes Ft positive. Window w's own new estimates would not do,
because they have already taken up the window's mean turn (the design review
table, R22).

After the last record, if FREQ_TRACK is set, OMEGA_t changes by one step of
``2^FS`` (FS is the EST_GAIN frequency step):

- ``OMEGA_t += 2^FS`` if ``Ft > Mt * 2^16``
- ``OMEGA_t -= 2^FS`` if ``Ft < -Mt * 2^16``
- no change otherwise

where ``Mt = max(|At|, |Bt|) + (min(|At|, |Bt|) >>> 1)`` is a magnitude
estimate from window w's own entry, which is complete when the read pass
ends. The noise of Ft grows with the tone
amplitude, so the dead band is scaled by it. A tone with no amplitude gives a
template and a sum of zero, so its OMEGA holds. The step is added to
OMEGA about 29 edges into window w+2 and first stored in the table entry of
window w+3, so a frequency result reaches the fit three windows after the
window it was measured in. OMEGA is updated only after a read pass over a
whole window. A step needs FREQ_TRACK set in the shadows at every edge from
the one that takes position 4 of window w + 1 to the one that takes position 3
of window w + 2, and at the one that takes position 27 of window w + 2.

Tracking bounds
~~~~~~~~~~~~~~~

The bounds come from model/study_tracking.py, 64 draws of the following
stimulus and configuration from the end of a dsp reset: tone 1 at 3.7 MHz
with 0.15 UI, tone 2 at 8.9 MHz with 0.05 UI, both at random phases, a 30 dB
signal-to-noise ratio with its own seed in each draw, D drawn from 279 to
511, TONE1_FREQ and TONE2_FREQ at the tones' frequency words, FF_ENABLE and
FREQ_TRACK set, GA 1 and FS 6 (a step is 64, about 4.2 kHz). Window 0 holds
the first word after the reset, and OMEGA is read at position 80 of each
window. At the first word of window s = 24, tone 1 steps by 16 steps (1,024,
67 kHz) with its phase continuous, up in half the draws and down in the
others.

- Hold: while tone 1 stays at its programmed frequency, OMEGA_1 is within
  8 steps of TONE1_FREQ in every window of every draw, and within 4 steps in
  59 of the 64.
- Step: OMEGA_1 first differs from its value without the step in window
  s + 2 (20 draws), s + 3 (35), s + 4 (7) or s + 5 (2), in the direction of
  the step in all 64. The first difference can be against the step, where
  the run without the step takes a step that the run with it does not. With
  another seed of the draws (11) the first difference comes in s + 2 (23
  draws), s + 3 (32), s + 4 (7) or s + 5 (2), against the step in one.
- Pull-in: OMEGA_1 is within 4 steps of the new frequency in every window
  from s + 17 on in 60 draws, and from s + 36 on in 61. In three draws, all
  of them steps up, it is still 9 to 11 steps off at window s + 47, the
  last one run, so no pull-in time holds for every draw.

A step moves OMEGA by at most one step per window, so pulling in a frequency
error of n steps takes at least n windows. With the stimulus above and a
fall of 64 steps (269 kHz), the model pulls OMEGA_1 in at one step per
window. A larger FS pulls in faster and holds the frequency more coarsely.

Feedforward synthesis
~~~~~~~~~~~~~~~~~~~~~

For the word with index i that enters the window, the term is evaluated at
index j = i - 1: window wj = j[9:8] and position pj = j[7:0], with the tone
phases of table entry wj. The synthesis phase is loaded from the entry at
position 0 and then advanced by OMEGA every word. Below D = 10 the window's
phase starts from the slot's previous entry and advances by the OMEGA that the
slot holds at each word. The amplitude set is chosen where the phase is
loaded: the entry of window wj if it is complete then, else the entry of
window wj - 1. The chosen entry is read at every word of the window. A
window's complete flag is cleared at the update of the window two before it.
The term, in delay units, is

``c = sat(-(((A1 COS1 + B1 SIN1 + A2 COS2 + B2 SIN2) >>> 7) <<< 6), 24)``

and is 0 while FF_ENABLE is 0. It reaches the pre-add in time for the word's
own accumulator update.

The index j is formed six edges before ``read_index`` loads the word, from
the estimator's copy of DEPTH, and the read address takes a new DEPTH seven
edges after the shadow, so j jumps with the words that are read. After a
DEPTH change the phase runs on from the jump, off by OMEGA times the jump,
until j reaches position 0 of a window. Until then the amplitude set keeps
its place relative to j's window, even where the jump moves j into another
window: the entry of wj, or of wj - 1 where the last position 0 chose that.
From the next position 0 on the term is exact.

The term is aligned, that is computed from its own window's estimate, when
window w's estimate is complete before the amplitude set for window w is
chosen. Let e0 be the edge at which the window's first word (index 256 w) is
sampled at the pins. The estimate is complete, its flag set, at edge
e0 + 255 + L_EST, with L_EST = 23. The set for window w is chosen at edge
e0 + D - 1, three edges before ``read_index`` loads word 256 w + 1, the first
word evaluated at position 0. The feedforward is therefore aligned for D from
D_MIN = 279 to 511. Below that range each window uses the previous window's
estimate, which lags by one window. For D below 23 that holds from word
23 - D of the window on: the first 23 - D words read the entry of window
wj - 1 before its update is written, and that entry still holds the estimate
of window wj - 5, or zero after a reset.

Clocks, resets and crossings
----------------------------

.. list-table:: Clock domains
   :header-rows: 1

   * - clock
     - func
     - shift
     - contents
   * - dsp_clk
     - 0.909 ns
     - 10 ns
     - datapath, loop, estimator, all ten macros, dsp side of every crossing
   * - apb_clk
     - 10 ns, asynchronous
     - 10 ns
     - APB slave and configuration registers
   * - ref_clk
     - 6.4 ns, asynchronous
     - 10 ns
     - steering handshake

Resets
~~~~~~

Each domain has an active-low reset pin. ``vtr_reset_sync`` is two plain
flops in series, with no asynchronous clear, so both the assertion and the
release of the internal reset are synchronous: the domain enters reset at the
second edge after the pin falls and leaves it at the second edge after the
pin rises. Every register of the design has a synchronous reset or none, and
the reset synchronizers are the only flops left out of scan.

- apb_clk domain: the reset ends at the synchronizer's release. ``apb_pready``
  is low throughout.
- ref_clk domain: the reset ends at the synchronizer's release. ``steer_req``
  is low throughout.
- dsp_clk domain: the datapath is held in reset until a confirmed reload of
  the shadow registers after the release, and that moment is the end of the
  dsp reset. ``in_valid`` is ignored, ``out_valid`` and ``out_start`` are low,
  and status reads end with ``apb_pslverr`` until then. With the functional
  clocks the reload comes within 4 apb_clk cycles of the release unless the
  APB domain is in reset,
  and the datapath leaves reset one edge after the shadows load, but no
  earlier than 26 edges after the release. In the bench run ``reset_dsp`` the
  first word is accepted 28 to 33 dsp cycles after the pin rises.

A reload is confirmed once the dsp side has seen the APB domain out of reset
for 24 edges in a row since the release of the dsp reset. The APB reset
reaches the dsp side as a level through a ``vtr_sync_cell``. A reload that
loads the shadows before the 24th edge waits for it, and it is discarded if
the APB reset is seen first. The dsp reset then goes on until a reload that
comes after the APB reset, normally the transfer at its end. After a dsp reset
alone the reload round trip is about as long as the 24 edges, so the count
seldom delays the end of the reset.

The count closes a window at power-up. Until the APB reset takes hold, two
apb_clk edges after ``apb_rst_n`` is low, the APB domain holds random state
and can start a transfer with random values and a reload flag of 1. With every
reset pin low from power-up, the APB reset reaches the dsp side at most two
apb_clk cycles and four dsp_clk edges after power-up, and the dsp reset is
released no earlier than six dsp_clk edges after power-up. The 24 edges cover
that while apb_clk is at most 12 times slower than dsp_clk, as it is in func
and in shift. Every later transfer of an APB domain that has been reset
carries defined values.

At power-up all three reset pins must be low from the start, with every clock
running, for at least their minimum lengths. From the third dsp_clk edge
after power-up until the end of the dsp reset the ports then show:

- ``in_valid`` and ``in_data`` are ignored, so no word is accepted with
  random shadows.
- ``out_valid`` and ``out_start`` are low and ``out_data`` is 0.
- ``steer_req`` is low from the third ref_clk edge until the ref reset ends,
  and after it no steering word is sent until 16 windows (4,096 words) after
  the dsp reset ends. Before its reset takes hold the ref domain holds random state, and
  ``steer_req`` can then be high with a random word, so the synthesizer must
  ignore ``steer_req`` until ``ref_rst_n`` has been low for two ref_clk
  cycles.
- From the third apb_clk edge, APB accesses wait with ``apb_pready`` low until
  the APB reset ends, and
  status reads end with ``apb_pslverr`` until the dsp reset ends.

A reset of one domain alone clears that domain and nothing else, with one
exception: while the ref side sees a dsp reset, its steering acknowledge
follows the request, which drops a steering word that it has not loaded. The
configuration registers survive a dsp or ref reset, the shadow registers and
every loop and estimator state survive an APB reset until the transfer at its
end, and a dsp reset leaves the steering word held by the synthesizer as it
is until the first steering update after the reset, except that a transfer
already loaded completes with its word.

.. list-table:: Minimum reset lengths (pin low)
   :header-rows: 1

   * - pin
     - minimum
     - reason
   * - dsp_rst_n
     - 4 dsp_clk cycles
     - two synchronizer edges to enter reset, then one edge to clear every
       synchronous-reset register, with one cycle of margin
   * - apb_rst_n
     - 4 apb_clk cycles
     - the domain is in reset for four edges: the first lowers the request
       levels, and the acknowledges of the dsp side reach the APB side by the
       fourth, even when a synchronizer resolves one edge late
   * - ref_rst_n
     - 4 ref_clk cycles
     - two synchronizer edges to enter reset, then one edge to clear
       ``steer_req`` and the handshake state, with one cycle of margin. The
       handshake waits for ``steer_ack`` low after the reset and keeps its
       acknowledge through it, so the length need not cover the
       synthesizer's response

Crossings
~~~~~~~~~

Every crossing is a held word with a request and an acknowledge that are
compared as levels: a transfer is pending while the synchronized request
differs from the receiver's acknowledge. Each request and acknowledge is a
single flop that passes through a ``vtr_sync_cell`` (two flops) in the other
domain. The word is stable while a transfer is pending, so the receiver loads
it in the cycle in which it sees the transfer.

.. list-table:: Crossings
   :header-rows: 1

   * - crossing
     - from
     - to
     - word
     - started by
   * - configuration
     - apb_clk
     - dsp_clk
     - every configuration register
     - an APB write to a configuration register, the end of an APB reset, or
       a reload request
   * - reload request
     - dsp_clk
     - apb_clk
     - none (a level)
     - the dsp domain is in reset or has not confirmed a reload since
   * - APB reset
     - apb_clk
     - dsp_clk
     - none (a level)
     - the APB domain is in reset
   * - status
     - apb_clk
     - dsp_clk, and back
     - every status field (snapshot)
     - an APB read of a status register
   * - steering
     - dsp_clk
     - ref_clk
     - steering word, 20 bits
     - a new steering word while no transfer is pending
   * - dsp reset for steering
     - dsp_clk
     - ref_clk
     - none (a level)
     - the datapath is in reset (``reload_hold``)

- Each request flop has a synchronous reset to 0 by its own domain's reset
  (``config_request`` and ``status_request`` by the APB reset,
  ``send_request`` by the dsp reset). The held words have no reset, and no
  reset of one domain clears a flop of another, apart from the steering
  acknowledge, which follows the request while the ref side sees a dsp
  reset.
- A receiver in its own reset follows its synchronizer, so it sees no pending
  transfer and loads nothing. The steering receiver is the exception. It
  keeps its acknowledge through a ref reset, so that a transfer which the
  reset interrupts is sent again, and it follows the request instead while
  it sees the dsp reset. A receiver never loads a word other than the
  held one: a sender reset that lowers a request either starts one more
  transfer of the unchanged held word or cancels a pending one.
- During an APB reset the bank keeps its contents while a transfer is
  pending, and the dsp side answers every change of the request within three
  dsp_clk edges, well inside one apb_clk cycle. The reset values reach the
  shadows with the transfer at the end of the APB reset.
- The held steering word changes only with a send, which needs the
  acknowledge equal to the request on the dsp side, while the ref side loads
  only while they differ on its side. After a dsp reset the first send comes
  16 windows after the reset ends, long after the ref side has stopped
  following the request, so the ref side never loads a changing word.
- A dsp reset restarts the request level at 0, so the ref side must not
  acknowledge a transfer that the reset met: the level that it would take
  may already belong to the first word after the reset. It remembers such a
  transfer, ends its handshake without an acknowledge, and then sends the
  newer word if one is waiting. The datapath reset lasts at least 28 dsp_clk
  edges (25.5 ns) even when both pin edges meet the reset synchronizer late,
  so its synchronizer in the ref domain takes at least three clean samples
  of it.
- A dsp reset is followed by a reload because the dsp side raises the reload
  request level while in reset and until the reload is confirmed. The APB
  side answers a raised request with a configuration transfer whenever none
  is pending. It may answer more than once, which reloads equal values.
- The transfer made by an APB reset that lowers a high request loads the
  shadows but is no reload, because after power-up it carries a bank that has
  not yet taken its reset values. Its held word has a reload flag at 0, which
  the APB reset clears at the edge that lowers the request, and every other
  transfer has the flag at 1. A dsp reset that ends during an APB reset
  therefore ends with the transfer at the end of the APB reset.
- A ref reset during a steering transfer drops ``steer_req`` and keeps the
  acknowledge. After the reset no request is made until ``steer_ack`` is low,
  and then the held word is sent again, without waiting for an update. A
  synthesizer that acknowledges the withdrawn request late can end the repeat
  with that acknowledge. This is harmless, because the held word cannot
  change while its transfer is pending, so the synthesizer has taken the same
  word either way.
- Each crossing has a maximum delay of one dsp_clk period
  (``set_max_delay -ignore_clock_latency``) and no hold check, and so do the
  reset pins into their synchronizers.

Steering handshake
~~~~~~~~~~~~~~~~~~

The ref side loads ``steer_word`` when it sees a pending transfer and
``steer_ack`` is low, then raises ``steer_req``. It lowers ``steer_req`` when
``steer_ack`` is high, and when ``steer_ack`` is low again it returns the
acknowledge to the dsp side. ``steer_word`` is stable while ``steer_req`` is
high and until ``steer_ack`` falls. ``steer_ack`` is sampled by a port
register, so each phase takes at least one ref_clk cycle more than the
synthesizer's response. The word index counts every cycle once the first word
after a dsp reset has been accepted, so from then on the steering filter gives
a word every 256 dsp_clk cycles, whether or not ``in_valid`` is high.

Clock gating
~~~~~~~~~~~~

Clock gates are ``vtr_clock_gate`` instances (ICGx1_ASAP7_75t_L) with the
enable on ENA and ``scan_en`` on SE. Every enable is ORed with its domain's
reset, so registers behind a gate reset like the others. The gated groups are
the window and interpolator pipeline (by valid), the look-ahead detector (by
valid), the estimator's write and read passes, the loop integrator (by its
update strobe) and the APB configuration bank (by its write strobe). Port
registers and the valid store are never gated.

Implementation plan
-------------------

Area and outline
~~~~~~~~~~~~~~~~

The ten macros take 3,651.6 um2: eight fakeregfile_128x64 of 8.36 x 33.6 um
(280.9 um2 each) and two fakeram_256x64 of 16.72 x 42.0 um (702.2 um2 each).
The first synthesis at ``FARROW_ORDER`` 2 (runs/synth_order.rst) gives
14,226 um2 of cells, so the core at 53% starting utilization holds
(14,226 + 3,652) / 0.53 = 33,730 um2. As a 2:1 rectangle on the row and site
grid that is 260.280 x 130.140 um, with 2.16 um (eight rows) from the die
edge to the core, so the die is 264.60 x 134.46 um (35,578 um2). The plan
assumed 7,000 um2 of cells and a core near 200 x 100 um; the block is larger
because the estimator and the interpolator carry more and wider products than
that estimate allowed.

The outline was fixed at RTL freeze at 264.654 x 134.730 um (35,657 um2),
with a core of 260.334 x 130.410 um. The closure's synthesis script, which
keeps Yosys's prefix adders through ABC and maps register arrays before
their words merge, and the estimator's new pipeline registers raise the
synthesized cells to 15,500 um2, so the start in the fixed core is 56.4%
(run pre in runs/runs.csv) where the outline was sized for 53%.

Floorplan
~~~~~~~~~

- Each delay-line column is one row of four macros flush with the north core
  edge, orientations MY, R0, MY, R0, so that two pin edges face each 7.02 um
  channel, which holds their write and read-capture registers. Column 0
  (lanes 0 and 1) sits at the west end and column 1 (lanes 2 and 3) at the
  east end, each 4 x 8.36 + 2 x 7.02 = 47.5 um wide.
- The estimator banks straddle the middle of the north edge, MY and R0, with
  their pins facing across a 14 um channel of their own.
- Soft blockages 4.05 um deep keep other logic out of the channel mouths, and
  each macro has a halo of 1.08 um sideways and 0.54 um north and south.
- The sample pins fill the south edge in the order of the interface
  specification, about 0.89 um apart (293 pins over 260 um). APB, test and
  steering pins sit on the north edge between the macro rows.
- Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
  power.

Cycle budget at 909 ps
~~~~~~~~~~~~~~~~~~~~~~

A register-to-register path has 909 ps less 27 ps of setup uncertainty, 5% of
its own delay for OCV, about 60 ps of clock-to-output and 25 ps of setup at
SS, which leaves about 750 ps of logic and wire. That holds one add of up to
about 18 bits and one 16 x 8 multiply, so the Horner stages, the detector
products and the estimator products are each one stage, and every sum wider
than 24 bits is split over two stages.

- Inputs arrive 320 ps after the mean clock at the port registers, which
  leaves about 500 ps for the input buffer and the wire to a register at the
  pins. Outputs leave 360 ps before the next edge, which leaves about 460 ps
  from the output register.
- The macro read takes 218 ps (240 ps with the 10% derate of a typical-only
  view) to registers in the macro's own channel. The rank mux is the next
  stage and gathers the four ranks of a column over about 48 um.
- The accumulator recursion holds one 24-bit add and the wrap; the
  distribution register then reaches the four lanes over about 130 um.

Repair margins
~~~~~~~~~~~~~~

Every hold repair works to 5 ps at FF. The ECO repairs on sign-off's
extraction of the route and then routes every signal net again, which took
3.3 ps of that margin in run fp-6. The ECO repairs slew to 20% under the
320 ps limit, because the reroute lengthened the longest such net by a
third of its wire (interp_data[97], 288.5 to 371.9 ps in run fp-5b). After
the reroute only footprint-preserving Vt swaps are made, on the extraction of
the final wires, and they lift every path under 5 ps of setup slack.

Port budgets count from a reference register near the mean clock arrival,
which the SDC picks when it is read. Every stage after the tree therefore
annotates its parasitics before it reads the SDC, so that it times the
ports against the register that sign-off picks.

Clock schedule
~~~~~~~~~~~~~~

The schedule is one table, flow/skew_schedule.csv, read by the clock-tree
stage and by the arrival report. The macro clock pins are taken 80 ps early at
SS (about 50 ps at FF), which closes the macros' 50 ps input hold at FF
without buffers and gives the read path the same time. The accumulator loop
and every other register are scheduled at 0, with insertion at most 350 ps,
skew at most 80 ps at the port registers and in apb_clk and ref_clk, and
routed arrivals within 25 ps of the schedule at each corner.

The tree builder sees no macro clock pin. We take the 18 pins off their nets
before the tree is built, then give each macro a BUFx12 leaf beside its pins
(each pin loads 25 fF) and build a second tree from the net after the first
buffer of the register branch to the ten leaves. The offset therefore scales
with the corner as the register tree does. Taps on nearer tree nets were
tried first and failed: every tree net early enough lies 50 to 150 um from
the north macro row, and that wire alone added 60 to 100 ps.

The register tree is built to a slew target rather than to the tree
builder's defaults. The clock-pin limit is 60 ps at TT, and the least ratio
of SS to TT slew on run fp-4's clock pins was 1.119, so 54 ps at TT (10%
margin) is 60 ps at SS, and the tree is sized for 58 ps at SS to leave room
for the estimate. Leaves hold at most 16 registers within 24 um, so a leaf
wire runs about 12 um each way. After the tree, every tree net over the
target has its driver upsized up to BUFx24 and, once that is the largest,
its loads split onto a new buffer. A BUFx12 sits 3 um inside the dsp_clk
and apb_clk pins, added after the tree, because with it in place the
builder left the clock gates up to 100 um from their branches.

The 24 registers of the accumulator recursion are moved onto a leaf of
their own. The stage measures up to five ungated tree nets within 60 um of
the registers and hangs the leaf on the one whose arrival lands nearest the
mean of all registers.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check reads 100.7 mW at the workload on run fp-4's final
database (run ir-0 in runs/ir_closure.rst), 54.5 mW of it in the macros,
because the limits take each macro at its Liberty power (6.04 mW per
register file, 3.09 mW per single-port RAM) where the requirements allow
13.2 mW for all ten. At sign-off's 0.7 V that is 144 mA a rail, and the
limit of 2% leaves 14 mV. A delay-line row sets the grid: its four register
files draw 34.5 mA on 47.5 x 33.6 um.

The chip's bumps are on a 50 um pitch for each rail, with the VDD and VSS
columns 25 um apart in shared rows. The block needs the array centred on it,
at this phase from the die's lower left corner:

- VDD columns at x = 32.327 + 50i um, one of them on the vertical centre
  line, five over the die;
- VSS columns at x = 7.327 + 50i um, six over the die;
- rows at y = 17.365 + 50j um, one of them on the horizontal centre line,
  three over the die.

Every delay-line macro then lies within 26 um across of a bump column of
each rail, and the top row runs through the macro rows. At the phase of run
fp-4 the columns stopped 46 um (VDD, east) and 43 um (VSS, west) short of
the die edges, and the corner macros lay 36 to 40 um from the nearest bump
of one rail. Each bump is modelled as its 16 um square pad, which joins
every M9 strap of its rail that lies under it, so flow/pdn.tcl writes feed
points every 2 um along those straps across the pad.

We size the grid at a delay-line row:

- M8 and M9 carry only power. A bump that fed a whole row alone would spread
  its 35 mA from the pad (radius about 8 um) over 25 um, which drops
  I R ln(25/8) / 2 pi = 0.18 I R in a mesh of sheet resistance R. With
  1.6 um straps (0.25 ohm/um) every 10 um of each rail, R is 2.5 ohm and the
  drop 16 mV. Straps every 50/9 = 5.556 um of each rail give 1.39 ohm and
  8.8 mV. Neighbouring bumps share the row's current, so both are upper
  bounds. Half a bump pitch is then four and a half mesh pitches, so every
  column of both rails lies on a strap of its own rail, and three straps of
  the rail lie under each pad (two under the VSS pads at the die edges).
- M5 and M6 straps have the stock widths of 0.12 and 0.288 um, every 5.4 um
  of each rail. A register file brings each supply out on 44 M4 rails,
  crossed by four M5 straps of the macro grid. At 8.6 mA its 12 crossings
  with M6 at a 10.8 um pitch (two cuts each, 5.9 ohm) drop 4.2 mV, and the
  24 at 5.4 um drop 2.1 mV. The channels between facing macros are 7.02 um
  wide and about 6 um clear of the halos, so at 5.4 um every channel holds
  an M5 strap of each rail.
- M7 straps of 0.544 um every 5.0 um of each rail keep the path along an M6
  strap over a register file to the next M7 strap of its rail within
  2.5 um.
- The logic draws about 2.2 uA/um2 (46 mW of logic and clock over the free
  core), so an M5 strap between M6 straps drops under 0.2 mV and an M5 to
  M6 crossing passes 64 uA (0.4 mV). The logic does not set the grid.

On run fp-4's final database with this grid (run ir-1 in
runs/ir_closure.rst) sign-off reads 1.61% on VDD and 1.68% on VSS, worst at
the macro clock leaf buffers in the delay-line channels at the north edge.
The grid takes 6.1% of the M5 tracks, 11.7% of M6 and 22.4% of M7 (3.9%,
5.8% and 10.7% with the grid of run fp-4).

Scan
~~~~

Every flop except the two of each reset synchronizer becomes an SDFH scan
flop in our own odb step. Eight chains are stitched by placement after global
placement: chains 0 to 5 on dsp_clk with equal lengths (1,815 or 1,816 flops
in run ci-1), chain 6 on apb_clk and chain 7 on ref_clk. No chain ends on a
synchronizer's first stage.
