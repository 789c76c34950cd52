Carry ripples from the ABC speed script
=======================================

In run fp-4 the worst setup path at SS starts at the GA shadow in the APB
registers and ends at ``ff_amplitude`` in the jitter estimator. Most of it is
the 19-bit amplitude sum, mapped as a ripple of 14 MAJx2 cells (about 0.4 ns
of the 0.9 ns between the registers):

.. code-block:: text

     2    1.7048    0.0181    0.0512    0.6355 v u_jitter_estimator/_57361_/Y (MAJx2_ASAP7_75t_SL)
     2    1.6324    0.0159    0.0285    0.6640 v u_jitter_estimator/_57362_/Y (MAJx2_ASAP7_75t_SL)
   ...
     4    3.6322    0.0278    0.0305    1.0036 ^ u_jitter_estimator/_57413_/Y (MAJx2_ASAP7_75t_SL)
   ...
                                      -0.0811   slack (VIOLATED)

Cause
-----

The ripple is made by ABC and not by Yosys. Yosys maps every ``$alu``, and
the final adder of every ``$macc``, through ``$lcu``, which the ORFS extra map
builds as a Kogge-Stone prefix. No full-adder extraction runs, because the
adder map is off. We synthesized ``vtr_jitter_estimator`` alone from fp-4's
canonical RTLIL with the same commands and measured the netlist that goes
into ABC. It is 26 simple gates deep from ``ga`` to ``ff_amplitude``, which is
a prefix adder and not a 19-bit ripple.

The stock speed script runs ``&dch`` and then five rounds of ``&syn2``,
``&if -g``, ``&synch2`` and ``&nf``. ``&nf`` has no delay target, so the
required time of every output is the longest path of the module as ABC sees
it (842 ps in the estimator, without wires). Area recovery over the
structural choices then turns every carry chain with slack against that path
into a MAJ ripple. Such a chain has no margin left for wires, clock skew or a
start in another module. Note that ``ABC_CLOCK_PERIOD_IN_PS`` reaches ABC as
``-D 909`` but does nothing, because the script has no ``{D}``. Adding
``&nf -D 450`` or ``-D 600`` left the chains and the worst arrival as they
were.

In fp-4's netlist 97 carry chains have 8 or more MAJ cells in a row: 44 in the
estimator, 11 in its CORDIC, 17 and 8 in the two timing-error detectors, one
in each of the 16 Horner pipelines and one in the loop filter. The longest has
22 cells.

Fix
---

``flow/synth.tcl`` (named by ``SYNTH_SCRIPT`` in ``flow/config.mk``) runs ABC
with a plain mapping script: ``&get -n; &st; &nf; &put``, then the same
buffering, upsizing and downsizing as the stock script. The Kogge-Stone
prefix from Yosys is mapped as it stands.

Module synthesis
----------------

``vtr_jitter_estimator`` with its submodules, from fp-4's RTLIL. Timing is
OpenSTA on the netlist at SS with a 909 ps ideal clock, zero input and output
delay and no wires. The chain column is the longest run of MAJ cells.

.. list-table::
   :header-rows: 1

   * - ABC script
     - cells
     - area, um2
     - longest MAJ chain
     - chains of 8 or more
     - worst arrival, ps
     - ``ga`` to amplitude, ps
   * - stock speed script (fp-4)
     - 45,080
     - 6,960
     - 22
     - 41
     - 842
     - 749
   * - stock, ``&nf -D 450``
     - 45,080
     - 6,947
     - 22
     - 41
     - 842
     - 749
   * - ``&syn2; &if -g; &nf``, no choices
     - 53,728
     - 7,842
     - 7
     - 0
     - 621
     - 509
   * - plain ``&nf`` (adopted)
     - 48,007
     - 7,384
     - 5
     - 0
     - 641
     - 537

Full synthesis
--------------

The whole block from fp-4's RTLIL with ``flow/config.mk``. Timing is OpenSTA
on ``1_2_yosys.v`` with ``constraints/vireo_tr.sdc`` in functional mode at
SS, ideal clocks and no wires, so it is an estimate. The ORFS synthesis
report has no timing. Area is Yosys's ``stat`` and includes the macros.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - area, um2
     - longest MAJ chain
     - chains of 8 or more
     - dsp_clk worst slack, ps
     - dsp_clk TNS, ns
     - ``ga`` to ``ff_amplitude`` slack, ps
   * - fp-4
     - 112,730
     - 17,797
     - 22
     - 97
     - -52.1
     - -10.3
     - -35.6
   * - plain ABC mapping
     - 117,308
     - 18,614
     - 5
     - 0
     - +157.9
     - 0
     - +222.7
   * - plain mapping and early array mapping (``flow/synth.tcl``)
     - 120,354
     - 18,895
     - 5
     - 0
     - +172.1
     - 0
     - +213.2

With the plain mapping, the worst fp-4 path (CORDIC angle into
``residual_product``) and the ``ga`` path both lose their MAJ chains. The
worst path now ends in the Farrow Horner accumulators. The block costs 4.1%
more cells and 4.6% more area with the plain mapping, and 6.8% and 6.2% with
the array mapping of the run record on register arrays. Synthesis takes 2.5
minutes instead of about 5.

Not checked
-----------

These netlists were not placed or routed, so the placed and sign-off
figures of fp-4 have no counterpart yet. Slack from the netlist alone leaves
out wires and the clock tree. The chain count looks for MAJ cells that feed
one another directly or through one other cell, and it counts a multiplier's
compressor tree as a chain only if such a path reaches 8 cells.
