ECO 1: steering handshake after a dsp reset
===========================================

ECO 1 fixes the steering word that release 1.0 acknowledges without sending
after a dsp reset (design review R23 and R24), and carries the grid
strengthening that the bump-phase analysis calls for (runs/ir_phases.rst).
It is a script on release 1.0's final database, built by the unchanged flow.
``make eco`` runs it under build/eco1, and signoff/vireo_tr_eco1.toml signs
it off with the same limits.

Run eco1-1 is ``make eco ECO_CORES=8`` from the working tree of this
record's commit, on a copy of run fp-7's build/flow, whose databases are byte
for byte those of fp-6. Run eco1-1-partial is ``signoff run
signoff/vireo_tr_eco1.toml --only frozen,routing,placement,equiv,crossings,structure``
on its final database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
     - time (eco1-1)
   * - 1_synth
     - the release's synthesis script on the patched copy (build/eco1/src)
     - 284 s
   * - 2_1, 2_2 compare
     - both netlists linked as the flow links them, and every register's
       next-state cone compared, with register names as the cut points
     - 26 s, 229 s
   * - 2_3 patch
     - the changed cones copied from the new netlist into the released
       database, the new flops made SDFH scan flops on the ref_clk leaf of
       their neighbours, and the gates that drive nothing any more removed
     - 21 s
   * - 3 place
     - the fill under the new cells removed, every old cell LOCKED, and
       detailed placement of the new cells
     - 22 s
   * - 4 scan
     - the new flops stitched into chain 7
     - 18 s
   * - 5 route
     - the wires of the touched nets destroyed, incremental global route and
       detailed route of those nets
     - 339 s
   * - 5_pdn
     - eco/pdn_strengthen.tcl, straps and vias on M8 and M9
     - 4 s
   * - 6 repair, 7 vt
     - setup, hold and slew on sign-off's extraction of the routed ECO, and
       Vt recovery of the new cells only
     - 190 s and 172 s, plus 300 s of extraction before each
   * - 8 final
     - fill, the DEF and netlist, the GDS and the layout picture
     - 69 s

Netlist patch
-------------

The compare found 59 register inputs whose cones differ in structure. Of
them 35 lie outside the steering crossing (jitter estimator and APB
registers), where synthesis only drew the same function another way: they
were equal on 4,096 random patterns and keep their released logic. Sign-off's
equiv check then proves every register of the final netlist against the
resynthesized one, and it passes (run eco1-1-partial).

.. code-block:: text

   ECO compare: 11349 registers in the release netlist, 11350 in the new one
   ECO compare: 59 endpoints with a cone of another structure
   ECO compare: 24 registers with a new next state: u_steer_sync/ref_acknowledge, u_steer_sync/state\[0\], ...
   ECO compare: 3 new registers: u_steer_sync/restarted, u_steer_sync/u_dsp_reset_sync/first_stage, u_steer_sync/u_dsp_reset_sync/q
   ECO compare: 2 registers gone: u_steer_sync/state\[2\], u_steer_sync/state\[3\]
   ECO patch: 82 cells added, 68 removed, 158 nets touched

The changed registers are the steering handshake's state, ``steer_req``,
``ref_acknowledge`` and the 20 ``steer_word`` flops, whose load enable
changed. Synthesis encoded the handshake state in two flops where the
release had four, so two flops go. ``reload_hold`` keeps its cone and gains
a load, the first stage of the new synchronizer.

.. list-table:: Cells and nets (eco1-1, build/eco1/reports)
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - cells added
     - 82
     - the cones of the 24 changed and 3 new registers in the new netlist,
       less the 4 nets that reuse released logic
   * - cells removed
     - 68
     - 2 state flops and the 66 gates and buffers that drove only the old
       cones
   * - cells moved
     - 0
     - every old cell is LOCKED during placement
   * - fill cells
     - 94 removed, 187 added
     - only where new cells needed room, then the gaps filled again
   * - nets rerouted
     - 257 in the route's list, 316 in sign-off's frozen count
     - the 158 nets of the patch, the nets of the scan stitch and the nets
       that the route freed next to the new wires
       (build/eco1/reports/eco_rerouted_nets.txt). Sign-off also counts the
       supply nets and nets whose wires the router changed nearby
   * - scan chain 7
     - 29 to 30 flops
     - 3 new flops, 2 removed

Timing
------

Our own timing session on sign-off's extraction of each database
(eco/eco_timing.tcl), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - database
     - func SS setup
     - func SS hold
     - func FF hold
     - shift FF hold
   * - release 1.0 (fp-6 final)
     - +7.7
     - +11.9
     - +1.7
     - +3.3
   * - eco1-1 after Vt recovery
     - +7.8
     - +12.0
     - +1.8
     - +3.3

The new cells' own paths have at least 518.9 ps of setup and 18.2 ps of
hold slack. The new crossing, ``reload_hold`` to the first stage of
``u_dsp_reset_sync``, is held to one dsp_clk period by the existing
dsp_clk to ref_clk maximum delay.

Sign-off of eco1-1 (partial)
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv
     - pass
   * - structure, crossings
     - pass, 377 crossings
   * - placement
     - pass, 127,631 placed cells, 61.55%
   * - frozen
     - ports, pins, pin order, outline, placement and clock tree pass. The
       M8 and M9 layers fail on the grid strengthening's new vias, as they
       must once the grid changes, and the except list named cells that
       the check does not count as changes
   * - routing
     - fail: 419 router violations (Min_Area on M2 to M5, Corner_Spacing on
       M2 to M5), near the new wires at the north edge, between ECO nets,
       ref_clk tree nets and nets of the jitter estimator

The routing failure is the open item of this ECO. The detailed route of
the touched nets reported no violation in its own count, but the nets that
it held in place were not checked against the new wires. The route is
being reworked so that the nets next to the new wires are checked and
repaired too. No whole sign-off run of ECO 1 was made, so release 1.1 is
not signed off.

Not run
-------

- The whole sign-off run on an ECO database, and with it gatesim, rtl,
  timing, power, ir, drc and lvs of the ECO.
- ``make signoff`` from a clean clone, which builds release 1.0 and then
  ECO 1.
- The views and the hand-off from the ECO's database.
