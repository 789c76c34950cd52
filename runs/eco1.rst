ECO 1: release 1.1 on release 1.0's database
=============================================

ECO 1 fixes the steering word that release 1.0 acknowledges without sending
after a dsp reset (design review R23 and R24), and carries the grid
strengthening that the bump-phase analysis calls for (runs/ir_phases.rst).
It is a script on release 1.0's final database, built by the unchanged flow.
``make eco`` runs it under build/eco1, and signoff/vireo_tr_eco1.toml signs
it off with the same limits.

Run eco1-1 is ``make eco ECO_CORES=8`` from the working tree of 2f4c822, on
a copy of run fp-7's build/flow, whose databases are byte for byte those of
fp-6. Run eco1-1-partial is ``signoff run signoff/vireo_tr_eco1.toml --only
frozen,routing,placement,equiv,crossings,structure`` on its final database.

Run eco1-2 is ``make eco-clean`` and ``make eco ECO_CORES=8`` on the same
build/flow, with the route reworked (see Routing) and the last grid
strengthening of 6cdbd50. It stopped twice, and ``make eco`` went on from the
stage that had changed: once at the repair stage, whose list of nets to
route again held one empty line when nothing failed, and once to go back
from a two-pass route to one pass. Both times the stages before the change
were marked current with ``make -t``, because the edit touched only
eco/eco_query.tcl's routing and list procedures, which those stages do not
reach. Run eco1-2-partial is the same partial sign-off on its final
database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
     - time (eco1-1)
     - time (eco1-2)
   * - 1_synth
     - the release's synthesis script on the patched copy (build/eco1/src)
     - 284 s
     - 379 s
   * - 2_1, 2_2 compare
     - both netlists linked as the flow links them, and every register's
       next-state cone compared, with register names as the cut points
     - 26 s, 229 s
     - 36 s, 369 s
   * - 2_3 patch
     - the changed cones copied from the new netlist into the released
       database, the new flops made SDFH scan flops on the ref_clk leaf of
       their neighbours, and the gates that drive nothing any more removed
     - 21 s
     - 26 s
   * - 3 place
     - the fill under the new cells removed, every old cell LOCKED, and
       detailed placement of the new cells
     - 22 s
     - 22 s
   * - 4 scan
     - the new flops stitched into chain 7
     - 18 s
     - 19 s
   * - 5 route
     - eco1-1: the touched nets routed on a scratch copy and their wires
       copied back. eco1-2: the touched nets routed in place with every
       other net held as special wiring (see Routing)
     - 339 s
     - 371 s
   * - 5_pdn
     - eco/pdn_strengthen.tcl, the grid strengthening's straps and vias
       (its first version in eco1-1, its last in eco1-2)
     - 4 s
     - 123 s
   * - 6 repair, 7 vt
     - setup, hold and slew on sign-off's extraction of the routed ECO, and
       Vt recovery of the new cells only
     - 190 s and 172 s, plus 300 s of extraction before each
     - 243 s and 199 s, plus 390 s and 367 s of extraction
   * - timing reports
     - eco/eco_timing.tcl in func and shift, on the routed database, after
       Vt recovery and on the release
     - about 190 s each
     - 187 s to 207 s each
   * - 8 final
     - fill, the DEF and netlist, the GDS and the layout picture
     - 69 s
     - 68 s
   * - scan flush
     - make scan-flush on the final database and its chain list
     - about 4 min
     - 194 s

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

The new netlist's register names differ from the release's in two ways
beyond the three new flops:

- ``u_apb_regs/reload_hold`` comes back as ``datapath_reset_level``, since
  Yosys names a flop after an output port that it alone drives. The compare
  pairs a lost and a new register whose cones match once every unpaired name
  is held as unknown, and the database keeps the released name::

     ECO compare: register u_apb_regs/reload_hold comes back as u_apb_regs/datapath_reset_level

- ``state[0..3]$_DFF_P_`` become ``state[0..1]$_SDFFE_PP0P_``. The suffix
  names the inferred flop type, so the compare matches registers without
  it, and ``state[0]`` and ``state[1]`` keep their released instances.

A structural compare that counted buffers, drive strength and Vt first
flagged 1,692 registers, nearly all in the unchanged estimator and APB
registers: Yosys's internal names carry the source path and line, and with
other names the unchanged modules come back buffered and sized differently.
The compare therefore sees buffers as wires and gates by their function.
The new cells keep their module: the new synchronizer gets a module instance
``u_steer_sync/u_dsp_reset_sync``, without which the timer read no
parasitics for its nets (STA-1650 on each of them).

.. list-table:: Cells and nets (eco1-1, and eco1-2 where it differs)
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
     - eco1-1: 257 in the route's list, 316 in sign-off's frozen count.
       eco1-2: 258 routable, 250 in sign-off's count
     - the 156 nets whose pins changed in the patch and the scan stitch,
       and the 102 nets whose wires crossed a new cell
       (build/eco1/reports/5_route_routable.txt), of which the router
       changed 250
   * - scan chain 7
     - 29 to 30 flops
     - 3 new flops, 2 removed

Routing
-------

eco1-1 routed the touched nets on a scratch copy in which every other net
was special wiring, and copied the new wires back into the database opcode
by opcode. Tcl has no binding for the decoder's getRect, so the copy read
each patch's box another way, and the copies did not reproduce the router's
patches: a route of the same nets in place, checked by sign-off's routing
check on its own (``--only routing -D stage=5_route``), had no Min_Area
fault and 7 Corner_Spacing faults where eco1-1-partial had 419.

The route of eco1-2 works in place. Before it, in order:

- With only the touched nets' wires destroyed, detailed_route worked on the
  whole block and was killed for memory at 20% of its first pass (40.6 GB
  resident, ``Out of memory: Killed process 12424 (openroad.bin)``). The
  release's own ECO route, which routes every net, peaked at 43 GB on 12
  threads.
- ``global_route -start_incremental`` in a fresh session knows none of the
  changes of the earlier stages. With one pin of each touched net joined
  again it printed ``[INFO GRT-0009] rerouting 0 nets`` and the new nets
  had no guides. A plain global_route routes only the nets without wires
  and keeps the guides of the others, so the stage uses that.
- With every other net special, the router's writer crashed in
  ``dbITerm::setAccessPoint`` on the pin access left from the release's
  route. The stage clears the pin access first, as sign-off's own export
  does.

So every net that is not routed is held while the router runs: its wire is
detached and a copy of its shapes stands in as special wiring, without
guides, and afterwards it gets its wire and guides back. The 102 nets whose
wires cross a new cell stay routable. The router peaked at 12 GB::

   ECO route: 156 nets to route, 127703 held, 102 crossing the new cells: ...
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: 258 nets routable, freed after DRT-1231:

The router checks no corner spacing against special wiring, so sign-off can
still find such faults between a routed and a held net. A second pass, in
a session of its own with the 1,318 held nets within 0.2 um of the new wires
routable as well (the router reuses its design from the first pass within
one session, and stopped with DRT-0218 there), went from 74 to 0 router
violations, but sign-off then found 12 Corner_Spacing faults on M3 instead
of 7, spread along the neighbours that the router's first iteration had
routed anew, and it took 766 s and 19 GB. eco1-2 is back to one pass.

No DRT-1231 came up in any run, so the loop that frees the named net and
routes again (exit code 3 of eco/eco_route.tcl, up to ten rounds in
eco/eco1.mk) has not been exercised.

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
   * - eco1-2 routed
     - +7.8
     - +12.0
     - +1.8
     - +3.3
   * - eco1-2 after Vt recovery
     - +7.8
     - +12.0
     - +1.8
     - +3.3

Setup at FF is +217.5 ps in func, and setup in shift +451.4 ps at SS and
+686.4 ps at FF, on all of them. No database has a slew or capacitance
violation. Nothing failed, so the repair stage changed nothing, and Vt
recovery moved all 64 SLVT cells of the ECO to RVT with no change in these
figures. The new cells' own paths have at least 518.9 ps of setup and 18.2 ps of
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

The routing failure of eco1-1 came from the copy of the wires (see
Routing).

Sign-off of eco1-2 (partial)
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv
     - pass: 11,319 of 11,319 registers, 217 outputs and 1,318 macro inputs
       proved equal to build/eco1/1_synth.v
   * - structure, crossings, placement
     - pass, 377 crossings, 127,631 placed cells, 61.55%
   * - frozen
     - open: ports, pins, pin order, outline, placement, clock tree and the
       except list pass; M8 and M9 fail on the grid strengthening's straps
       and vias. cells_added 82, cells_removed 68, cells_resized 0,
       cells_moved 0, nets_rerouted 250
   * - routing
     - open: 7 Corner_Spacing faults on M3, each between a net that the
       route could change and a held one, 6 of them beside the new cells at
       the north edge (x 194 to 204 um) and one beside ``reload_hold``
       (``tone1_freq[7]`` and ``u_apb_regs/_0473_``). No opens or shorts

The router counts no corner spacing against special wiring, and a second
pass with the neighbours routable only moved the faults (see Routing). Not
tried: routing the 14 nets of the faults anew in a third session, which
meets the same limit of the router, or moving the 7 corners by hand.

No whole sign-off run of ECO 1 was made, so release 1.1 is not signed off.

Run eco1-3
----------

Run eco1-3 is ``make eco ECO_CORES=8`` from the working tree of commit
72885f6 with the ECO flow changes of its own commit, on run r10-1's
build/flow. r10-1 is ``make gds NUM_CORES=12`` of release 1.0 at commit
8ce3fb9 in this checkout, which took 4 h 53 min on a machine shared with
the benches. It is not byte for byte fp-6: sign-off's timing on it (run
r10-1-timing, ``--only parasitics,timing``) reads setup +10.8 ps and hold
+3.7 ps where fp-6 read +7.7 and +1.7 ps. eco1-3 carries both RTL patches,
the steering handshake and the estimator.

The estimator patch changes far more than the steering one. The compare
found 2,054 register inputs of another structure, of which 1,900 were equal
on 4,096 random patterns and keep their released logic::

   ECO compare: 11349 registers in the release netlist, 11347 in the new one
   ECO compare: 154 registers with a new next state: u_jitter_estimator/c0_started, u_jitter_estimator/ff_amplitude\[0\]\[0\], ...
   ECO compare: 9 new registers: u_jitter_estimator/c0_armed, u_jitter_estimator/c0_passed\[0\], ..., u_steer_sync/u_dsp_reset_sync/q
   ECO compare: 11 registers gone: u_jitter_estimator/ff_first, u_jitter_estimator/ff_position\[2\]\[0\], ..., u_steer_sync/state\[3\]
   ECO patch: 2879 cells added, 1183 removed, 3839 nets touched

The 64 ff_amplitude registers change because their set choice now comes
from ff_choose, the 48 ff_phase registers take the reload at a position,
and c0 and c0_started take the new start. The cones of those registers are
copied whole, so the patch adds 2,879 cells where the estimator's own
synthesis grew by about 840.

The first run stopped in the patch: the stage took every new flop for a
ref_clk sink (``FLW-0110 new register u_jitter_estimator/c0_armed$_SDFF_PP0_
is not clocked from the ref_clk port``). A new flop now joins the leaf of
the nearest register of its unit with the same clock source, the port or
the clock gate that the new netlist gives it, and the scan stage puts it in
the chain of its clock where it costs least::

   ECO patch: u_jitter_estimator/c0_armed$_SDFF_PP0_ clocked by clknet_leaf_260_dsp_clk_regs (port dsp_clk), as u_jitter_estimator/sum_low\[2\]\[4\]$_DFFE_PP_ is
   ECO scan: u_jitter_estimator/ff_load$_SDFF_PP0_ into chain 2 ahead of u_loop_filter/frequency\[22\]$_SDFFE_PP0P_, 2...
   ECO scan: chain 3 on dsp_clk, 1858 flops, ends on u_farrow/out_data\[86\]$_SDFFE_PP0P_

Placement removed 3,393 fill cells for the 2,879 new cells, with every old
cell locked. The route had 3,846 nets to route and 3,018 whose wires cross
the new cells, among them dsp_clk leaf nets::

   ECO route: 3846 nets to route, 122796 held, 3018 crossing the new cells: ...

The route is now a checked route: after it, the router's checker runs in a
fresh session over the routed nets with a 2 um margin, where every held net
is a plain wire again, and the nets of its markers are routed again, up to
six passes (eco/eco_route_check.tcl). The first pass took 3,019 s and
30.4 GB, and its router ended clean::

   [INFO DRT-0199]   Number of violations = 7541.
   [INFO DRT-0199]   Number of violations = 1650.
   ...
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: 6864 nets routable, freed after DRT-1231:

The check then stopped twice on its own script: the wire's bounding box
comes back as a std::optional that Tcl cannot read, and the checker takes
its box in database units. With both fixed it was run by hand on
5_route.odb, over a box of 13.5 to 254.2 by 0.4 to 136.6 um. That session
ended after about 16 minutes with no result. The kernel's log shows why::

   Out of memory: Killed process 4498 (openroad.bin) total-vm:48964272kB, anon-rss:48308736kB

A second session over the same box held 22 GB after 98 s and was stopped.
Checked in tiles of 40 um, the router's checker reported 49 to 76 markers
in each tile's core, most of them the false markers at the edges of its
own work tiles that sign-off's routing check leaves out. So the route is
now judged by sign-off's routing check itself (``--only routing -D
stage=5_route``), and eco/eco_route_markers.tcl reads its markers
(signoff_LABEL_check/routing/violations.txt) for the next pass. A marker
line it cannot read, or a failed check that lists no marker, stops the
stage; both were seen to stop it on a made-up report.

Sign-off's routing check on eco1-3's 5_route.odb took 1,784 s and 13.2 GB,
and found no open and no short, and 233 markers, all between a routed net
and a held one or two nets beside each other near the new cells::

   rules/Corner_Spacing/M2: 30     rules/Lef58EolKeepOut/M3: 3
   rules/Corner_Spacing/M3: 177    rules/Lef58EolKeepOut/M4: 6
   rules/Corner_Spacing/M4: 6      rules/Lef58EolKeepOut/M5: 3
   rules/Corner_Spacing/M5: 2      rules/Lef58SpacingEndOfLine/M3: 1
   rules/Corner_Spacing/M6: 1      rules/Lef58SpacingEndOfLine/M4: 2
   rules/Metal_Spacing/M5: 1       rules/Lef58SpacingEndOfLine/M5: 1

The second pass routed the 409 nets that the markers name and 2,022
neighbours with a wire or via on a marker's layer within 0.3 um of it
(2,431 nets; a 1 um halo on two layers gave 9,091). Its router did not
converge: pin access took 9 min 39 s, and ten iterations over 62 min left
102 violations (7,261, 1,354, 998, 301, 210, 186, 169, 124, 122, 102), each
of the last ones taking about 5 minutes. It was stopped, and the first
pass's database kept.

Timing of that database after the grid strengthening, on sign-off's
extraction (reports/timing_routed_func.rpt), read setup -443.0 ps at SS in
func, a TNS of -21.2 ns, hold -33.4 ps at FF and 52 slew misses up to
614 ps, all on the patch's cells. The worst path runs from the dsp reset
synchroniser through a released BUFx2 (204 ps) into the patch's NOR2x1
``u_jitter_estimator/eco1_63575`` (380 ps), which drives the new
ff_phase reload enables unbuffered: the patch copies its cones from the
synthesis netlist, which has no buffering. The repair stage then stopped
in its first step::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_ted_loop/_16435_/B' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_ted_loop/_08906_

So eco1-3 ends there. Run eco1-4 repairs before the route.

Run eco1-4
----------

Run eco1-4 is ``make eco ECO_CORES=10 ECO_ROUTE_CHECK=0`` at commit
198a1e0, from eco1-3's patch and placement (the same 2_patch.odb and
3_place.odb), with the new stage 3_repair: the ECO repair on placement
estimates before the scan stage and the route. It leaves the route's check
to sign-off, since eco1-3's second pass did not converge. Excerpts are in
runs/eco1_4_reports.txt.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - 3_repair (199 s)
     - on estimates: setup -397.8 to -8.2 ps, 52 slew misses to 0, hold
       -29.1 ps left for the routed repair; 135 cells added or changed, 5 of
       them new buffers; the released cells on nets in scope keep their
       sizes (2 were taken back)
   * - 4_scan (30 s)
     - the 9 new flops in chains 3, 2 and 7, as in eco1-3
   * - 5_route (2,215 s, 31.4 GB)
     - 3,851 nets to route and 3,079 crossing the new cells, 0 router
       violations
   * - sign-off routing on 5_route.odb (1,446 s)
     - no open or short; 221 markers, 187 of them Corner_Spacing (25 on
       M2, 157 on M3), the rest end-of-line and spacing on M3 to M5
   * - 5_pdn (151 s), extraction (532 s), timing (326 s and 332 s)
     - func: setup -198.3 ps at SS (TNS -4.28 ns), hold -28.9 ps at SS and
       -33.4 ps at FF; shift: setup met, the same hold misses; no slew or
       capacitance miss
   * - 6_repair
     - setup -198.3 to -86.3 ps by sizing and Vt alone (233 cells, 12
       endpoints left); the hold repair then stopped:
       ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin
       'u_jitter_estimator/c0_armed$_SDFF_PP0_/QN'``

So eco1-4 ends in 6_repair, and release 1.1 has no final database.

Where the setup goes
~~~~~~~~~~~~~~~~~~~~

The estimates of 3_repair read -8.2 ps where the routed extraction of the
same placement reads -198.3 ps. The worst path, from
``u_jitter_estimator/ff_position[1][0]`` to ``ff_phase[0][21]``, is the
reload's phase sum through 15 of the patch's cells, each 30 to 86 ps. They
lie far apart: the path runs x = 93, 107, 98, 133, 138, 157, 95, 157, 107,
98 um, with nets of 40 to 81 um routed within 1.2 times their placed half
perimeter. The route does not detour; the patch's cells went wherever a
fill cell was free in the densest region of the block. Those nets route
mostly on M5 and M6, and their extracted wire capacitance is 1.3 to 1.6
times the placement estimate (a session on 5_pdn.odb, report_net before
and after reading the SS extraction)::

   net                                 estimate   extracted   routed on (um)
   u_jitter_estimator/eco1_net33915    12.05 fF   19.04 fF    M6 46.6, M5 17.2, M4 16.4
   u_jitter_estimator/eco1_net34199    12.00 fF   15.95 fF    M6 62.7, M5 6.6
   u_jitter_estimator/eco1_net33773     8.11 fF   12.40 fF    M6 36.5, M5 22.3

so the repair before the route sized for loads a third lighter than they
are. The cause of the gap (coupling to the dense held wiring and the grid's
M6 straps, or the estimate's layer setting) was not separated.

Not tried, each with its reason in the open list of the README:

- Compact placement for the patch's cells: legalising them next to their
  neighbours needs room that only moved released cells give, which the
  frozen placement rules out; the estimator's region has only scattered
  fill.
- Estimates that match the routed extraction, so that the repair before
  the route sees its figure, and buffering of the long nets in that repair
  (its moves are Vt swaps and sizing only).
- A hold repair that frees the released loads of a new driver, as the slew
  repair does.

Run eco1-5
----------

Run eco1-5 goes on from eco1-4's 5_pdn.odb and its extraction, with the
repair after the route at commit 7b5053b: its setup repair may buffer the
patch's nets (``ECO_ROUTED_MOVES = vt_swap,sizeup,buffer``), and its hold
repair frees the released loads of a new driver and gives them their sizes
back. With pin swaps and cloning as well, the repair stopped at once
(``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net
u_ted_loop/_08904_``), so those stay out. Then the stages after it ran by
hand in the same order as ``make eco``: the repair's route, then
``make eco ECO_CORES=12 ECO_ROUTE_CHECK=0 -o build/eco1/3_repair.odb -o
build/eco1/6_repair.odb`` for the Vt recovery, fill and GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - 6_repair (411 s)
     - on the routed extraction, with the changed nets estimated: setup
       -198.3 to +0.06 ps (76 buffers, 140 cells resized, 5 pin swaps of
       the patch's own cells), hold -33.4 to +2.4 ps (8 hold buffers, some
       endpoints left within the margin, RSZ-0064), no released cell
       resized
   * - 6_route (3,506 s, 23.0 GB, 12 threads)
     - 369 nets to route and 342 crossing the new cells (711); the router
       ended with 4 violations, all M2 shorts, each between a routed net
       and a patch net::

          u_apb_regs/_0040_ and u_jitter_estimator/eco1_net34340 at (75.29, 132.14) um
          u_jitter_estimator/_28413_ and u_jitter_estimator/eco1_net33075 at (100.04, 119.29) um
          u_jitter_estimator/eco1_net23901 and u_jitter_estimator/eco1_net23999 at (177.60, 94.64) um
          u_jitter_estimator/_21788_ and u_jitter_estimator/eco1_net34638 at (71.51, 125.96) um

The route stage writes its database whatever the router leaves, and
nothing in the flow stopped on those shorts; with ``ECO_ROUTE_CHECK=0`` the
route's judge is the sign-off run. The Vt stage's extraction then stopped
the flow (578 s)::

   FAIL  parasitics   0 of 3 items passed, 575 s
         fail SS: 6 of 129750 loaded nets have no or partial parasitics (unrouted or open?):
         u_jitter_estimator/_03519_, u_jitter_estimator/eco1_net34118, u_jitter_estimator/eco1_net34264,
         u_jitter_estimator/eco1_net34268, u_jitter_estimator/eco1_net34266 and 1 more

So 6_repair.odb has six nets that are open or without wire, and eco1-5
ends there: no Vt recovery, fill or GDS. Which nets the repair changed
without listing them for its route was not traced.

Run eco1-6
----------

Run eco1-6 repeats eco1-5's repair and route on eco1-4's 5_pdn.odb and its
extraction (build/eco1/signoff_5_pdn, inputs unchanged), with commit
7cd50c8: the repair lists the nets of every pin that changed net, and the
route mends what its router leaves. Its commands are the last two of the
6_repair recipe, ``ECO1_RUN 6_repair`` and ``ECO1_ROUTE 6_route`` with
``ECO_CORES=12``, from a scratch makefile that includes the Makefile;
the recipe's extraction and timing of 5_pdn were not run again.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - 6_repair (411 s)
     - as eco1-5: setup -198.3 to +0.06 ps and hold -33.4 to +2.4 ps with
       the changed nets estimated, 76 buffers, 140 cells resized, 5 pin
       swaps (``RSZ-0043``) though the moves named none. 134 pins of
       earlier cells changed net, so 375 nets are to be routed where eco1-5
       listed 369; the six that eco1-5 left open are among them
   * - 6_route (3,291 s, 24.4 GB, 12 threads)
     - 375 nets to route and 342 crossing the new cells (717); the router
       left 4 M2 shorts at the places of eco1-5, each between a patch net
       and a held neighbour
   * - 6_route_mend1 (375 s, 12.4 GB)
     - the 8 nets of the shorts and 41 neighbours within 0.3 um of them:
       0 router violations
   * - sign-off parasitics on 6_repair.odb (498 s)
     - pass: every loaded net has parasitics (build/eco1/signoff_6_repair_pre)
   * - timing on that extraction (``repaired``)
     - func: setup -197.4 ps at SS (TNS -1.44 ns), +224.8 ps at FF; hold
       +12.4 ps at SS and +3.0 ps at FF. shift: setup +449.6 ps at SS, hold
       +12.4 and +3.0 ps. No slew or capacitance miss
   * - sign-off routing on 6_repair.odb (1,264 s)
     - no open or short; 365 markers: Corner_Spacing 50 on M2, 222 on M3,
       7 on M4, 4 on M5; Lef58EolKeepOut 6, 51 and 3 on M3 to M5;
       Lef58SpacingEndOfLine 2, 14 and 1; Metal_Spacing 5 on M4
   * - pass 2 over the markers (3,118 nets, held as their own wires)
     - stopped: 46 GB resident before the router's first iteration

The worst path and the marker counts are in runs/eco1_6_reports.txt. So
the repair's +0.06 ps on estimates is -197.4 ps once its 375 nets are
routed, and the TNS fell from -4.28 to -1.44 ns only. The worst path,
``u_jitter_estimator/ff_entry_omega[0][16]`` to ``ff_phase[0][20]``, has 18
cells of which 3 are the repair's buffers, and they lie at x = 126, 158,
95, 93, 101, 97, 86, 128, 99, 131, 159, 131, 99, 93, 134, 127, 100 and 91 um
before the end flop at 135 um (y 120 to 131 um). The patch's own placement
put them at 100 and 130 um in turn, by the mean of their nets; the two
repairs then moved eight of them 3 to 30 um each (``eco1_71791`` 29.6 um in
the repair before the route), since a resized cell could take only a run of
fill cells and not its own place, and the repair after the route put two of
its three buffers 29 and 31 um from their start points. Commit ec3d8cd counts a moved
cell's own footprint as free: on eco1-4's 3_place.odb the repair before the
route then moves its 135 cells a median 0.22 um (4.2 um before) and 209 um
in all (883 um before), with the same -8.2 ps on estimates (run eco1-7).

Sign-off groups on eco1-6
~~~~~~~~~~~~~~~~~~~~~~~~~

Run eco1-6-logic is ``signoff run signoff/vireo_tr_eco1.toml --only
frozen,goals,placement,structure,crossings,macros,grid -D stage=6_repair``
at commit ec3d8cd:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, structure, macros, grid
     - pass
   * - frozen
     - ports, pins, pin order, outline, placement, clock tree and the except
       list pass; layer M1 fails with 5,489 changes, each a new VIA12 of a
       routed net (``amp1[18] (VIA12 new at 157.437 104.031)``). cells_added
       2,969, cells_removed 1,183, cells_resized 0, cells_moved 0,
       nets_rerouted 5,989
   * - goals
     - cells_added, cells_removed and nets_rerouted within their bounds;
       the bench figures were not measured in this run
   * - crossings
     - fails in shift mode: the first stage of
       ``u_apb_regs/u_status_acknowledge_sync`` drives the SI of
       ``u_config_acknowledge_sync``'s first stage as well as its own
       second stage

Run eco1-6-equiv (``--only equiv -D stage=6_repair``, 101 s) passes: 11,316
registers' next states, clocks and resets, 217 outputs and 1,318 macro
inputs proved equal to build/eco1/1_synth.v, with ``scan_en`` and
``test_mode`` at 0. Run eco1-6-rtl (``--only rtl``, 779 s) passes against
the patched RTL: 217 outputs and 11,577 of 11,733 registers' next states
proved equal, and the other 156 compare points (Farrow Horner stages) held
over 64 random runs of 20,000 cycles with no difference; it is not a full
proof.

Frozen M1 cannot hold for an ECO that routes new pins, since each routed
pin has a VIA12, and every other metal layer changes too (the patch's nets
on M2 to M7, the grid strengthening on M8 and M9); commit 56c65c5 freezes
no layer. The crossings fault is release 1.0's: run r10-crossings
(``--only crossings`` on r10-1's database with sign-off 1.6d) fails the
same item, from the release's scan stitch, which orders each chain by
place. Release 1.0 is locked, so signoff/pending lists it; from commit
56c65c5 the ECO's scan stage moves each second stage right behind its
first stage (seven on eco1-4's placement), and its chain list stops on a
first stage that another flop follows (FLW-138, seen on eco1-4's
4_scan.odb, whose chains have the old order).

Held wires
~~~~~~~~~~

The router judged no corner between the nets that it routed and the held
nets' special copies, and sign-off finds them (221 markers after eco1-4's
first route, 365 after eco1-6). On eco1-4's 5_pdn.odb, cut down to a 9 um
window (88 to 97 um by 92 to 101 um, its 585 cells and the 170 nets wholly
inside), ``drt::check_drc`` found the one marker of that window
(``u_apb_regs/_0083_`` and ``u_apb_regs/_0762_``, Corner_Spacing on M3) with
``_0762_`` held as special wiring too, and routes of 36 to 170 of the
window's nets with the rest held either way left 0 router and 0 checker
markers; so the window did not reproduce the faults. In that window a net
kept as its own wire but without guides stayed unchanged while the router
worked around it, so eco/eco_query.tcl can hold the nets so (ECO_HOLD=wires)
after global routing. On the whole block that took 46 GB before the first
iteration (pass 2 above), so the passes hold special wiring again.

Run eco1-6-pass2 routed only the 559 nets that eco1-6's 365 markers name
(``ECO_MARKER_HALO=0``), on 6_repair.odb into 6_repair_p2.odb, holding the
rest as special wiring: 2,819 s and 25.8 GB, one M2 violation left and
mended by a route of 10 nets (347 s). Sign-off's routing check on it
(1,819 s) finds 238 markers and one short (``clknet_5_11_0_dsp_clk_regs``
to ``u_jitter_estimator/eco1_net34708`` on M4), no open. No marker repeats
a pair of eco1-6's, and 237 of the 238 have a net of the pass on one side
and a held net on the other: the pass moved the faults rather than mending
them.

Where the markers sit: the DEF of each check holds the router's patches
(``NEW M2 ( 73809 95085 ) RECT ( -23 -9 0 9 )``, 214,160 on 96,680 nets),
and 338 of eco1-6's 365 markers lie within 60 nm of a patch of one of
their two nets.
Of the 237 markers of eco1-6-pass2 between a routed and a held net, 159
have a patch of the routed net within 60 nm on the marker's layer and 66
a patch of the held net; of eco1-4's 221, 163 and 42. The held nets'
special copies had no patches at all: ``dbWirePathItr`` leaves out the
RECT opcodes, and Tcl cannot call the decoder's ``getRect``. From commit
7dec62a, eco/eco_query.tcl reads them from the wire's raw
opcodes (``wire_patches``: 214,388 patches on 96,740 nets of
6_repair_p2.odb, in 12 s; the first of ``accumulator_loop_clock`` is the
DEF's), so held copies now carry them; a patch in any other order than
path, point and RECT stops the stage (FLW-185, seen on a made-up wire).
That mends the held side only.

Run eco1-6-pass2b repeats eco1-6-pass2 on the same 559 nets with commit
7dec62a, so the held copies carry their patches (3,412 s and 27.3 GB; the
router left 5 violations on 4 nets, and a mending route of 25 nets ended
clean). Sign-off's routing check on its database (1,386 s) finds 208
markers, all corner spacing (53 on M2, 150 on M3, 4 on M4, 1 on M5), and
no open or short:

.. list-table::
   :header-rows: 1

   * - database
     - markers
     - shorts
   * - eco1-6, 6_repair.odb
     - 365
     - 0
   * - eco1-6-pass2, copies without patches
     - 238
     - 1
   * - eco1-6-pass2b, copies with patches
     - 208
     - 0

The patches account for a small part only. Every marker left is corner
spacing between a routed and a held net, and the router checks no corner
spacing against special wiring, so a route that holds its neighbours as
special wiring cannot see these faults. Holding the neighbours as plain
wires (``ECO_HOLD=wires``) would let it, but held all nets that way and
took 46 GB before the first iteration. Not tried: holding as plain wires
only the nets whose shapes meet the routed nets' guides.

Run eco1-7
----------

Run eco1-7 builds from eco1-4's 3_place.odb again in a second folder,
build/eco1b, with a cell's own footprint counted as room when a repair
places it again (commit ec3d8cd) and each synchronizer's second stage moved
behind its first stage (commit 56c65c5). Its repair before the route ran in
a scratch folder with eco1-4's reports and was copied in; the rest is
``make build/eco1b/5_route.odb ECO1_BUILD=build/eco1b ECO_CORES=12 -o
build/eco1b/3_repair.odb`` and then the same for 6_repair.odb with
``ECO_ROUTE6_CHECK=0``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - 3_repair (267 s)
     - on estimates: setup -397.8 to -8.2 ps and 52 slew misses to 0, as
       eco1-4; its 135 cells moved a median 0.22 um and 209 um in all
       (eco1-4: 4.16 um and 883 um), at most 27.7 um
   * - 4_scan (34 s)
     - the 9 new flops as eco1-4, and 7 second stages moved behind their
       first stages
   * - 5_route (1,859 s, 31.6 GB)
     - 3,869 nets to route and 3,043 crossing the new cells, 0 router
       violations
   * - 5_pdn (161 s), extraction (543 s), timing
     - func: setup -142.0 ps at SS (TNS -3.78 ns; eco1-4 -198.3 ps and
       -4.28 ns), hold -28.9 ps at SS and -33.3 ps at FF; shift: setup
       +449.8 ps, the same hold misses
   * - 6_repair, twice
     - stopped at its first setup move with signal 11, once in
       ``grt::GlobalRouter::getPinGridPositions`` (a buffer move, through
       ``rsz::Rebuffer::rebufferPin``) and once, with
       ``ECO_ROUTED_MOVES=vt_swap,sizeup``, in
       ``grt::GlobalRouter::addDirtyNet`` (a swap, through
       ``odb::dbInst::swapMaster``); the same script on eco1-4's 5_pdn.odb
       did not stop (eco1-5, eco1-6). The cause was not traced

The worst path after the first route is again the phase sum, now from
``ff_entry_omega[0][14]`` to ``ff_phase[0][22]``: 17 of the patch's cells
with 814 ps between the flops, 48 ps a cell on average.

Placement by the global placer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run eco1-place-exp tried, in scratch sessions on eco1-4's 2_patch.odb, to
place the patch's 2,879 cells by OpenROAD's global placer with every
released cell fixed (FIRM) and every fill and decap cell removed (147,171),
from the same start points, at a target density of 0.75, then
``detailed_placement``; timing on placement estimates before any repair of
ours, and the half perimeter of the patch's 3,827 data nets:

.. list-table::
   :header-rows: 1

   * - placement
     - setup at SS
     - TNS
     - half perimeter
     - nets over 20 um
   * - nearest fill run (3_place.odb of eco1-4)
     - -397.8 ps
     - -16.6 ns
     - 39,890 um
     - 504
   * - legalized at the start points, fill removed
     - -391.9 ps
     - -15.9 ns
     - not measured
     - not measured
   * - global placer, wire length only
     - -371.9 ps
     - -15.1 ns
     - 24,443 um
     - 292
   * - global placer, ``-timing_driven``
     - -37.8 ps
     - -0.48 ns
     - not measured
     - not measured

The timing-driven run keeps the placer's own repairs (``keep resizer
changes``), which may touch released cells and nets, so its figure is not
the placement's alone. The wire-length placement shortens the patch's
nets by 39% and halves the long ones; on estimates that gains only 26 ps,
but the routed loss of eco1-4 and eco1-6 came from long nets, so it is
the next placement to route. Not tried: routing it, putting fill and
decap cells back around it, and the frozen check on it.

Goals
~~~~~

signoff/vireo_tr_eco1.toml bounds the ECO's changes. The first bounds came
from run eco1-3's patch (2,879 cells added, 1,183 removed, 6,864 nets for
the first route). They were derived again from the patch of commit eaa4e77
as run eco1-9 lays it out (build/eco1d/reports):

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - derivation
   * - cells_added
     - 600
     - the patch's 400 cells (eco_cells.csv), and half as many again for
       the repairs' buffers: eco1-9's repairs added 4 before the route and
       119 after it (107 and 10 hold buffers, one slew buffer, one retap
       buffer), 523 in all
   * - cells_removed
     - 223
     - the patch's removals; repair and Vt recovery remove nothing
   * - nets_rerouted
     - 2,740
     - the 2,281 nets that eco1-9's routes may change (the first route and
       its mending routes, 1,925 nets, and the repair's route, 635, of
       which 356 not in the first), and a fifth more for the corner fix and
       any further mending route

The frozen except list is written by eco/frozen_except.py from the patch's
cell list (reports/eco_cells.csv): its 1,183 removed cells and 9 added
flops. It was written again from run eco1-8's patch (223 removed cells and
70 added flops, 293 names).

Run eco1-8
----------

Run eco1-8 builds release 1.1 with the patches of commit eaa4e77 (the
delay line's seven DEPTH registers, and the C0 start alone in
eco/estimator.patch) in build/eco1c: ``make eco ECO1_BUILD=build/eco1c
ECO_CORES=10`` from the working tree with those patches, up to the checked
route of the repair, then by hand as below.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - 1_synth (524 s), 2_2_compare (777 s)
     - 11,349 registers in the release netlist and 11,417 in the new one;
       51 registers with a new next state (the read index among them), 70
       new (the 63 DEPTH registers, the C0 start count, the steering
       flops), 2 gone (``state[2]``, ``state[3]``)
   * - 2_3_patch (43 s)
     - 400 cells added, 223 removed, 578 nets touched (eco1-4: 2,879 and
       1,183). The DEPTH registers take the leaves of the nearest released
       registers: ``depth_lag[0]`` leaves 13 and 10, ``depth_lag[1]`` to
       ``[6]`` leaf 166
   * - 3_repair (227 s)
     - on estimates: setup -735.4 to -14.6 ps, 149 slew misses to 0
   * - 4_scan (70 s)
     - the 70 new flops join chains 2 (56), 3 (11) and 7 (3); 7 second
       stages of synchronizers moved behind their first stages
   * - 5_route (2,388 s, 29.0 GB) and one mending route (178 s)
     - 640 nets to route and 1,052 crossing the new cells; the router left
       4 violations on 2 nets, which the mending route cleared
   * - 5_pdn, extraction (504 s), timing
     - func at SS: setup -114.8 ps (TNS -3.15 ns), hold -102.1 ps; at FF
       setup +197.4 ps, hold -90.5 ps
   * - 6_repair (375 s)
     - setup -114.75 and hold -102.07 ps before, -5.89 and -16.68 ps on
       estimates after, with 188 hold buffers
   * - 6_route (1,043 s, 20.1 GB)
     - 260 nets to route and 442 crossing, no router violation
   * - sign-off routing check (1,329 s, 13.1 GB)
     - 159 markers, no open or short: corner spacing 21 on M2, 129 on M3
       and 1 on M5; 6 EOL keep-out and 2 end-of-line spacing on M2, each
       between a DEPTH register's own shapes and a net beside it. The
       marker pass stopped on the first of those (a cell's name where a
       net's was expected); eco/eco_route_markers.tcl now skips them

Of the 151 corner markers, 139 lie within 60 nm of a patch (a rectangle
that the router adds to a wire) of a net that the route could change, and
116 are between such a patched routed net and a held net with no patch
there. In the cases read, two line ends on neighbouring tracks of the
same layer, 18 nm apart, end 0 to 5 nm apart along the track, one of them
at a patch, where the corner spacing is 20 nm.

Run eco1-8-near: the marker pass with ``ECO_HOLD=near`` (held nets with a
wire on a layer of a routed net's guide made plain wires for the router).
With the markers' 1,581 nets and neighbours it made 48,329 held nets plain
and reached 38.6 GB at track assignment, and was stopped, since the
machine's free memory fell to 3 GB beside a CI run. With only the markers'
285 nets (``ECO_MARKER_HALO=0``, ``ECO_NEAR_HALO=0.2``) it made 22,136
plain, held 37 GB, and stopped in its first iteration (70%, 2,953
violations) on DRT-1231 at the SE pin of a held scan flop, after 1,696 s.

Run eco1-8-fix: eco/eco_corner_fix.tcl on 6_repair.odb (about 4 min),
with the markers of the route's check. For each corner marker between two
line ends on neighbouring tracks, it extends one end along its track until
it runs 10 nm past the other, so that the two run side by side at the
track spacing instead of facing corner to corner: the routed net's end
first, the other where the routed one has no room. It extends an end only
where no other shape of the layer lies within the end-to-end spacing
(31 nm) ahead of the new end on its track, or within the corner spacing of
its new corners on the far track. It extended 124 ends and left 35 markers
(27 without room, 8 not between two nets). Sign-off's routing check on
the result (``--only routing -D stage=6_fix``, 1,553 s) lists 35 markers,
exactly those left: corner spacing 3 on M2 and 24 on M3, 6 EOL keep-out
and 2 end-of-line spacing on M2, no open or short. None of the 124
extensions made a marker. The script then tried a 1 nm run where 10 nm
has no room (run eco1-8-fix2: 125 extended, 34 left, and sign-off's
routing check on it, 1,546 s, lists exactly those 34: corner spacing 3 on
M2 and 23 on M3, and the same 8 end-of-line markers).

Run eco1-8-vt: ``make build/eco1c/7_vt.odb -o build/eco1c/6_repair.odb``
on 6_fix.odb: extraction 644 s, Vt recovery 325 s (101 of the ECO's 123 SLVT cells swapped back, timing unchanged), timing
on the extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - func
     - -35.6 ps (TNS -0.68 ns)
     - +13.1 ps
     - +219.6 ps
     - -16.3 ps (TNS -0.03 ns)
   * - shift
     - +457.7 ps
     - +13.1 ps
     - +688.2 ps
     - -16.3 ps

Both misses are at the new DEPTH registers. The worst setup path runs from
the dsp reset synchronizer through the release's reset buffering and three
slew buffers (load_slew4755 to 4757, 38 to 84 ps each) to the reset select
of ``depth_lag[1][8]``, then through a hold buffer on its D pin: 1,298 ps
of arrival. The worst hold path is ``depth_lag[0][7]`` to
``depth_lag[1][7]``, launched on leaf 13 and captured on leaf 166, whose
clock pin is 59 ps from its leaf buffer: 88 ps of skew at FF against a
data path of 100 ps that already carries four hold buffers. The clock
leaves that the patch gives the DEPTH registers, and their places far from
those leaves, cause both; a patch that puts the seven stages on one leaf
beside it was not written. Fill, the final database, the GDS and the scan
flush of eco1-8 were not run.

Run eco1-9
----------

Run eco1-9 starts from eco1-8's patch (its 2_patch.odb and reports, copied
to build/eco1d) with two changes in eco/eco_query.tcl: a new flop's start
point counts its clock leaf's buffer as one more net to be near, and a net
counts as crossing the new cells within 50 nm of them, the reach of the
end-of-line keep-out. ``make build/eco1d/7_vt.odb ECO1_BUILD=build/eco1d
ECO_CORES=10 -o build/eco1d/2_patch.odb``. 3_repair: setup -719.5 ps
before and -14.7 ps on estimates after; 5_route (3,290 s, 28.3 GB): 648
nets to route and 1,264 crossing the new cells (eco1-8: 640 and 1,052).
The router left 4 violations on M2 (metal spacing and EOL keep-out)
between ``u_write_cordic/_00314_`` and ``_02819_`` at 139.70 65.24 um and
between ``_00318_`` and ``_02790_`` at 143.74 64.89 um. The first mending
route (1,459 s, beside a CI run) left 4 again between two other pairs of
write-CORDIC nets, and the second (222 s) left none. On the extraction of
5_pdn.odb, before the repair, func reads setup -99.5 ps and hold -75.7 ps
at SS, and hold -60.8 ps at FF (TNS -2.98 and -1.05 ns; eco1-8 at the same
stage: -114.8, -102.1 and -90.5 ps). The worst setup paths again run from
the dsp reset synchronizer to ``depth_lag[6]``, and the worst hold paths
end at ``depth_lag[1]`` and ``[2]``. The repair and what follows were
running at this record; they have no figures.

Not run
-------

- The whole sign-off run on an ECO database, and with it gatesim,
  timing, power, ir, antenna, drc and lvs of the ECO. Sign-off's frozen,
  goals, placement, structure, crossings, macros, grid, equiv and rtl ran
  on eco1-6's 6_repair.odb (runs eco1-6-logic, eco1-6-equiv, eco1-6-rtl), and its functional checks of
  the patched sources (lock, design, bench, coverage, mutants, size) on
  the patched copy (run eco1-function).
- Vt recovery, fill, GDS and the scan flush of any ECO database.
- ``make signoff`` from a clean clone, which builds release 1.0 and then
  ECO 1.
- The views and the hand-off from the ECO's database.
- Fanout in the ECO's own timing reports: ``sta::max_fanout_violation_count``
  crashes in CheckFanouts::check on the released database too, so the
  reports leave fanout to sign-off.
