Vireo-TR interface
==================

Every input is sampled by a port register and every output comes from one.
Inputs are driven by a BUFx2_ASAP7_75t_L and outputs see 5 fF. The arithmetic
and the timing behind these ports are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``dsp_clk``
     - in
     - 1
     -
     - datapath clock, 1.1 GHz
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - dsp domain reset, active low
   * - ``in_data``
     - in
     - 128
     - dsp_clk
     - 8 complex samples, 8-bit I and Q
   * - ``in_valid``
     - in
     - 1
     - dsp_clk
     - ``in_data`` holds a word
   * - ``out_data``
     - out
     - 160
     - dsp_clk
     - 8 interpolated samples, 10-bit I and Q
   * - ``out_valid``
     - out
     - 1
     - dsp_clk
     - ``out_data`` holds a new word
   * - ``out_start``
     - out
     - 1
     - dsp_clk
     - the word is the first of an estimator window
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_clk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - apb_clk
     - the access ends in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - the access failed, valid with ``apb_pready``
   * - ``ref_clk``
     - in
     - 1
     -
     - synthesizer reference, 156.25 MHz
   * - ``ref_rst_n``
     - in
     - 1
     - async
     - ref domain reset, active low
   * - ``steer_word``
     - out
     - 20
     - ref_clk
     - frequency correction for the sampling-clock synthesizer
   * - ``steer_req``
     - out
     - 1
     - ref_clk
     - four-phase request
   * - ``steer_ack``
     - in
     - 1
     - ref_clk
     - four-phase acknowledge from the synthesizer
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - chain clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain clock
     - scan chain outputs; 0 in the RTL, driven by the chains after stitching

Sample words
------------

Lane l (0 is the earliest sample), polarization p (0 is X) and part q (0 is
I) map to ``in_data[32l + 16p + 8q +: 8]`` and
``out_data[40l + 20p + 10q +: 10]``. Both are two's complement. An output
sample is the input sample times 4 at the same amplitude, so full scale is
-512 to 511 and an overshoot saturates.

``in_data`` is sampled only in cycles with ``in_valid`` high. ``out_data``
changes only in cycles with ``out_valid`` high and holds its last value
otherwise. ``out_start`` is valid only with ``out_valid``.

Pin order
---------

Both sample buses leave the south edge in the order of the neighbouring
slices. From west to east: lane 0 inputs, lane 0 outputs, lane 1 inputs,
lane 1 outputs, then ``in_valid``, ``out_valid``, ``out_start``, ``dsp_clk``
and ``dsp_rst_n``, then lanes 2 and 3 in the same way. Within a lane the bits
run X before Y and I before Q, least significant bit first. The APB pins with
``apb_clk`` and ``apb_rst_n`` sit in the west half of the north edge, the test
pins in its middle and the steering pins with ``ref_clk`` and ``ref_rst_n`` in
its east half. The flow places the pins from one table.

APB registers
-------------

Registers are 32 bits wide at word addresses. Reserved bits read as 0 and
ignore writes. An access to an address that is not listed, or a write to a
read-only register, ends with ``apb_pslverr`` and changes nothing. Reads of
configuration registers and of ID end in the first access cycle.

Configuration registers (read-write, held in the APB domain, copied into
shadow registers of the dsp domain):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - field
     - reset
     - function
   * - 0x004
     - CTRL
     - [0] LOOP_ENABLE, [1] FF_ENABLE, [2] FREQ_TRACK, [3] STEER_ENABLE
     - 0x0
     - loop, feedforward, frequency tracking and steering on
   * - 0x008
     - DEPTH
     - [8:0] DEPTH
     - 300
     - delay-line depth D in words (0 acts as 1)
   * - 0x00C
     - LOOP_GAIN
     - [3:0] KP, [12:8] KI
     - KP 8, KI 16
     - proportional and integral shifts of the loop filter
   * - 0x010
     - STEER_GAIN
     - [4:0] SKP, [12:8] SKI
     - SKP 8, SKI 12
     - proportional and integral shifts of the steering filter
   * - 0x014
     - DELAY_INIT
     - [23:0]
     - 0x600000
     - delay held while LOOP_ENABLE is 0 (3.0 samples)
   * - 0x018
     - TONE1_FREQ
     - [23:0]
     - 0
     - starting frequency word of tone 1
   * - 0x01C
     - TONE2_FREQ
     - [23:0]
     - 0
     - starting frequency word of tone 2
   * - 0x020
     - EST_GAIN
     - [2:0] GA, [11:8] FS
     - GA 1, FS 4
     - amplitude update shift and frequency step of the estimator

A write of TONE1_FREQ or TONE2_FREQ also loads the estimator's frequency word
of that tone, at the start of the next window: at the sixth dsp_clk edge
after the port register takes the window's first word, from a shadow loaded
by the fourth. From a dsp reset until the
first word after it, the frequency words follow TONE1_FREQ and TONE2_FREQ in
every cycle. Other fields take effect in the dsp domain in the cycle in which
the shadow registers load. The estimator (DEPTH for the feedforward index,
FF_ENABLE, FREQ_TRACK, EST_GAIN and the tone words) takes them one cycle
later, from local copies, and the delay line's read address takes DEPTH
seven cycles later, at the eighth dsp_clk edge after the shadows load.

Other registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - field
     - access
     - function
   * - 0x000
     - ID
     - [31:0] 0x56545201
     - RO, APB domain
     - block identification
   * - 0x040
     - DELAY
     - [23:0]
     - RO, status
     - accumulator a
   * - 0x044
     - FREQ
     - [23:0]
     - RO, status
     - loop integrator I
   * - 0x048
     - STEER
     - [19:0]
     - RO, status
     - newest steering word w
   * - 0x04C
     - FLAGS
     - [0] DELAY_LIMIT
     - RO, status
     - since the dsp reset, the delay wrapped by one unit interval, or the
       delay with the feedforward term was clamped at an end of the window
   * - 0x050
     - TONE1_AMP
     - [15:0] A1, [31:16] B1
     - RO, status
     - tone 1 estimate
   * - 0x054
     - TONE2_AMP
     - [15:0] A2, [31:16] B2
     - RO, status
     - tone 2 estimate
   * - 0x058
     - TONE1_OMEGA
     - [23:0]
     - RO, status
     - tone 1 frequency word now in use
   * - 0x05C
     - TONE2_OMEGA
     - [23:0]
     - RO, status
     - tone 2 frequency word now in use
   * - 0x060
     - PHASE
     - [15:0] C0
     - RO, status
     - static timing phase

Access timing
~~~~~~~~~~~~~

- A write of a configuration register waits while a configuration transfer is
  pending, then updates the register and starts a transfer of every
  configuration register. It ends (``apb_pready`` high) once the dsp domain
  has acknowledged the transfer, so the shadow registers hold the new value
  when the write ends. With the functional clocks and nothing pending it ends
  in its fourth access cycle, or its fifth when a synchronizer resolves late
  (3 or 4 wait states).
- A read of a status register requests a snapshot of every status field from
  the dsp domain and ends once the snapshot has arrived, with the field from
  that snapshot. With the functional clocks it takes 3 or 4 wait states, as
  a write does.
- Every write transfers all configuration registers, so a change of several
  registers is not atomic. DELAY_INIT acts only while LOOP_ENABLE is 0, so
  CTRL is best written last.
- While the dsp domain is in reset, or has not yet confirmed a reload of its
  shadows after a reset (the reload request is raised), a status read ends in
  its first access cycle with ``apb_pslverr`` and read data 0. Configuration
  writes are accepted then and reach the dsp domain by its reload. The
  specification (Resets) gives the confirmation and what every port shows
  from power-up to the end of the dsp reset.
- During an APB reset ``apb_pready`` is low. At the end of an APB reset one
  configuration transfer copies the reset values into the shadow registers.
  An access whose access phase is already running when the APB reset ends is
  served one cycle later.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a configuration write and a reload request in the same cycle
     - one transfer serves both; the shadows take the written value
   * - a configuration write while a reload transfer is pending
     - the write waits for the reload to be acknowledged, then transfers
   * - a status read and a snapshot in flight
     - cannot meet: each read makes its own snapshot, and a new read starts
       only after the previous one ended
   * - a status read whose snapshot meets the start of a dsp reset
     - the read ends with ``apb_pslverr`` if the reload request is raised by
       the time the snapshot returns, else with the snapshot, which was taken
       before the reset
   * - a steering update while a steering transfer is pending
     - the newest word waits and is sent once the transfer ends; older words
       are dropped
   * - a steering transfer and a ref reset
     - ``steer_req`` falls with the reset, and the acknowledge keeps its
       level. After the reset, once ``steer_ack`` is low, the ref side sends
       the held word again, so the synthesizer may receive the same word twice
       in a row. A word that was waiting is sent the same way
   * - a steering transfer and a dsp reset
     - the reset lowers the request, and the ref side sets its acknowledge to
       the request while it sees the reset. A transfer that the ref side had
       loaded finishes its handshake with the loaded word and is not
       acknowledged, and a word that it had not loaded is dropped. Within the
       window below either outcome can occur, and the held word may be sent
       once more. The synthesizer keeps its word,
       or takes the loaded one, until the first update after the reset, which
       is sent once the handshake in progress ends, whatever its length
   * - a steering transfer, a ref reset and a dsp reset
     - ``steer_req`` falls with the ref reset, and the acknowledge follows the
       request while the dsp reset is seen. The held word may be sent once
       more and is not acknowledged. The first update after the dsp reset is
       sent once both resets have ended and ``steer_ack`` is low
   * - a configuration write accepted before the transfer at the end of an
       APB reset starts
     - that transfer carries the written value, with the reset values of the
       other registers
   * - a TONEn_FREQ load and a frequency step of that tone in one window
     - the load at the window start replaces OMEGA, so a step made between
       the write and the load is lost; a later step adds to the loaded word
   * - a configuration write and an APB reset
     - the write does not end. The shadows keep their values, or take the
       written value if its transfer had started, and the reset values follow
       at the end of the reset. A TONEn_FREQ write loads its tone at most once
   * - a status read and an APB reset
     - the read does not end, and the first read after the reset makes its own
       snapshot
   * - a write of DEPTH while words flow
     - the read pointer jumps seven cycles after the shadow loads: words are
       skipped or repeated once

Steering handshake
------------------

The handshake is four-phase on ref_clk. When a steering word is pending and
``steer_ack`` is low, ``steer_word`` is loaded and ``steer_req`` rises one
cycle later. The synthesizer takes the word and raises ``steer_ack``. Then
``steer_req`` falls, and the transfer ends when ``steer_ack`` is low again.
``steer_word`` does not change from the rise of ``steer_req`` until the fall of
``steer_ack``, and it has no reset, so it keeps its value through a ref reset.
The word is two's complement, and a positive word asks for a higher sampling
frequency. The dsp side sends w as it stands at the send, so a word that
waits when STEER_ENABLE goes 0 is sent as 0.

Every steering update made after the end of the last dsp reset reaches
``steer_word`` in a handshake, unless a newer word does first, and no update
counts as sent on the dsp side before that. The dsp side sends the filter's
word at the sixth dsp_clk edge after the port register takes the input word
whose index has bits [7:0] equal to 0, or once the transfer in progress has
been acknowledged. In functional mode ``steer_req`` rises with each word, or
with a newer one, by the seventh rising edge of ref_clk after the last of
these events:

- the dsp_clk edge at which the dsp side sends the word,
- the fall of ``steer_ack`` that ends the handshake before it,
- the end of a ref reset, or the first fall of ``steer_ack`` after it.

The edges after the fall of ``steer_ack`` are counted as the port register
(1), the acknowledge (2), the dsp side's answer within one ref_clk cycle, the
request synchronizer (3 and 4), the load of ``steer_word`` (5) and
``steer_req`` (6), plus one edge when the synchronizer resolves late.
The synthesizer therefore holds the newest word at the end of that handshake,
for any handshake time.

The same word can arrive twice in a row after a ref reset, and after a dsp
reset. A dsp reset can start one more transfer of the held word in the
ref_clk edge between the request and the reset crossing the synchronizers,
or meet a loaded transfer, which then completes. The window in which a dsp
reset meets a send is the reset synchronizer's two edges and one clearing
edge after ``dsp_rst_n`` falls, and then up to three ref_clk edges. Inside it
either outcome of the table above can occur. A dsp reset drops an update that
the ref side has not loaded. The restarted filter's first word comes 256
dsp_clk cycles after the first input word that follows the reset, so the
synthesizer keeps its old word until an input word arrives. From then on the
filter gives a word every 256 cycles, whether or not ``in_valid`` is high, so
at the pins updates stop only while the dsp side is in reset or waits for its
first word.

What was run
------------

The ports, the register map and the colliding requests above are exercised
by the top-level testbench on the RTL and on the netlists of run fp-6, with
the runs and their checks listed in the verification notes. The loop through
a synthesizer model is not simulated, and neither is a dsp_clk slower than
apb_clk.
