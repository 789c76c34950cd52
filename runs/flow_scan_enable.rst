Scan enable timed at the dsp_clk period in the flow
===================================================

Runs ``place-1`` and ``place-2``: ``make place`` with synthesis kept, on the
same netlist (132,465 cells at synthesis, uncommitted RTL from before
ffd9d7d), global placement routability-driven only
(flow_gpl_timing.rst).

The flow SDC leaves ``scan_en`` and ``test_mode`` free so that shift paths
are repaired for hold, and gave them the func port budget of 40% of the
dsp_clk period. After placement repair_timing started from the SE pins and
ended there::

   0* | ... | -988.450 | -155009.0 | -5876952.5 | 14862 | u_ted_loop/history\[1\]\[196\]$_SDFF_PP0_/SE
   final | ... | -141.273 | -130042.5 | -711837.2 | 9702 | u_ted_ahead/history\[1\]\[278\]$_SDFF_PP0_/SE

156 of the 415 worst endpoints were SE pins: 363.6 ps of input delay leave
about 500 ps for a tree to 11,580 SE pins across 260 um. That path does not
exist at sign-off, where ``scan_en`` is a constant in func and has 10 ns in
shift.

Fix: in the flow mode only, the SDC sets ``set_false_path -setup -from``
``scan_en`` and ``test_mode``, with that reason above it. Hold from both
stays timed. Sign-off's modes never read the line. repair_timing then
worked on the data paths, which start in the jitter estimator.

.. list-table:: Placed timing at SS, ideal clocks, placement parasitics
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - hold WNS at FF (ps)
     - worst endpoint
   * - place-1
     - -148.8
     - -722.1
     - -13.5
     - SE of u_ted_ahead history
   * - place-2
     - -117.7
     - -52.9
     - -13.5
     - D of u_jitter_estimator/read_product[1][82]

The remaining misses in place-2 were products in the jitter estimator
(read, residual and predict products near -145 ps before repair).
