Scan flush of the placed netlist
================================

``make scan-flush`` writes a Verilog netlist from a database with the tap,
filler, decap and antenna cells left out, and shifts all eight chains at once
in Icarus. The chains are walked back from each ``scan_out`` port to its
``scan_in`` port in the database first, which counts the scan flops and any
inverters on the way. A chain is expected to repeat its ``scan_in`` after as
many cycles as the stitch stage's chain table gives, inverted when the flops
and inverters add up to an odd count, because SDFH has only QN.

The bench holds ``scan_en``, ``test_mode`` and the three resets at their
shift values and clocks each chain on its own clock. The clocks run at 10,
12 and 14 ns, so a flop that shifts on another domain's clock would show as a
slip. Each chain takes a pseudo-random pattern 256 bits longer than the
longest dsp_clk chain. The checker finds the delay and polarity at which
``scan_out`` repeats ``scan_in`` and requires both to match, with no X on
``scan_out`` once the chain is full. The cell models are the kit's RVT
models, written at run time for the three thresholds, with a 50 ps output
delay on every flop and latch so that the zero-delay clock tree cannot race
the data.

Results
-------

All runs are on ``build/flow/placed.odb``, the placed database of run ci-3
(the flow of commit b720548). It holds 115,051 cells once the 4,626 taps are
left out. Run flush-0 used a pattern with a random bit in every cycle, and
flush-1 the committed pattern, which toggles on about one cycle in eight. The
results are the same, and the simulation is three times shorter.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - compile (s)
     - simulation (s)
     - chains passed
   * - flush-0
     - as placed
     - 15
     - 518
     - 8 of 8
   * - flush-1
     - as placed
     - 11
     - 173
     - 8 of 8
   * - flush-2
     - one flop skipped in chain 3
     - 12
     - 185
     - 7 of 8
   * - flush-3
     - SI of the first flop of chain 7 left open
     - 12
     - 158
     - 7 of 8

``make scan-flush ODB=build/flow/placed.odb`` took 3 min 6 s in run
flush-1. Every chain has between 4 and 7 buffers on its path and no
inverter::

   chain 0 dsp_clk  expected 1815 inverted   measured 1815 inverted   2072 bits, 0 inverters: PASS
   chain 1 dsp_clk  expected 1816 straight   measured 1816 straight   2072 bits, 0 inverters: PASS
   chain 6 apb_clk  expected 162 straight    measured 162 straight    1726 bits, 0 inverters: PASS
   chain 7 ref_clk  expected 29 inverted     measured 29 inverted     1480 bits, 0 inverters: PASS
   8 passed, 0 failed
   SCAN FLUSH PASS

Broken chains
-------------

``make scan-flush-broken`` (run flush-2) connects the SI of the middle flop of
chain 3 to the net ahead of its predecessor before the netlist is written.
The chain is one flop short, so both its length and its polarity change, and
the target passes only because the flush fails on that chain alone::

   chain 3 broken: u_jitter_estimator/write_sin\[1\]\[51\]$_DFF_P_ SI now on u_jitter_estimator/u_write_cordic/_00900_, u_jitter_estimator/u_write_cordic/stage_z\[0\]\[40\]$_DFF_P_ skipped
   chain 3 dsp_clk  expected 1815 inverted   measured 1814 straight   2072 bits, 0 inverters: FAIL (measured length 1814, wrong polarity)
   SCAN FLUSH FAIL
   scan-flush-broken: chain 3 alone failed, as it must

In run flush-3 the written netlist was edited by hand to leave the SI of
``u_steer_sync/ref_acknowledge$_DFFE_PP_`` unconnected::

   chain 7 ref_clk  expected 29 inverted     measured none            1480 bits, 0 inverters: FAIL (1451 X on scan_out after fill, scan_out never repeats scan_in)

A missing chain table and a 20 s time-out each ended the checker with
``SCAN FLUSH FAIL`` and exit status 1.

Not checked
-----------

- The routed database does not exist yet, so the chains have not been
  flushed through the clock tree and the hold buffers.
- The simulation has no timing. Shift hold is left to static timing in the
  shift mode.
- Capture is not simulated. The flush only shows that every chain shifts.
- The clock gates use the kit's ICGx1 model, not the RTL model in models/.
