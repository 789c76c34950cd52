Static IR drop: bump phase, pad feeds and grid
==============================================

Sign-off's ir check failed on run fp-4 at the delay-line macros in the
north corners. We rebuilt the power grid on fp-4's final database and judged
it without routing again:

- run ir-0 is sign-off's ir check on fp-4's final database as built, under
  the current limits;
- run ir-1 is the same check on a copy of that database whose grid was
  removed and built again by the new flow/pdn.tcl, with the feed points
  that it writes.

Cause
-----

Under the current limits the macros count at their Liberty power alone, and
sign-off reads 100.7 mW at the workload, 54.5 mW of it in the macros. Run
ir-0 gives::

   fail drop/VDD: 5.428 % (at most 2), 38 mV at u_delay_line/g_rank[3].g_col[1].u_ram/u_macro (258.314, 115.872)
   fail drop/VSS: 4.717 % (at most 2), 33 mV at macro_clock_leaf_u_delay_line_g_rank_0__g_col_0__u_ram_u_macro (12.15, 129.6)
   note: static, with ideal supplies: VDD at the 45 points of power.sources; VSS at the 45 points of power.sources

Three things set that figure:

- The bump columns were placed a quarter pitch off the die's centre line,
  so the VDD columns stopped 46 um short of the east edge and the VSS
  columns 43 um short of the west edge. The corner register files lay 36 to
  40 um from the nearest bump of one rail.
- Each bump was three points on one M9 strap, where its 16 um pad covers
  more of the strap and, at a closer strap pitch, more straps.
- The grid under the macro rows was thin: M8 and M9 straps every 10 um of
  each rail, M5 and M6 straps every 10.8 um, and only 830 M5 to M6 cuts a
  rail on the whole die. Each register file draws 8.6 mA through its
  crossings with M6, and in the 7.02 um channels between facing macros the
  M5 straps left one rail without a strap of its own in some channels.

Fix
---

- The bump array is centred on the block, with a VDD column on the vertical
  centre line and a row on the horizontal centre line. VDD columns then lie
  at x = 32.327 + 50i um, VSS columns at 7.327 + 50i um and rows at
  y = 17.365 + 50j um.
- M8 and M9 straps of 1.6 um every 50/9 = 5.556 um of each rail, phased so
  that every bump column sits on a strap of its own rail, with three straps
  under each pad.
- Each bump is its 16 um pad, with feed points every 2 um along every M9
  strap of its rail under the pad (360 points for VDD, 384 for VSS).
- M5 (0.12 um) and M6 (0.288 um) straps every 5.4 um of each rail, and M7
  (0.544 um) every 5.0 um. The macro grid keeps its M5 straps every 2.16 um.

The specification's power-grid section derives these sizes.

How it was judged
-----------------

fp-4's final.odb was copied, and in openroad the special wires of VDD and
VSS and their block pins were removed. The pins have to go too, because
pdngen otherwise leaves out 20 or 21 of the 26 M9 straps of each rail.
flow/pdn.tcl then built the grid and wrote the database and
power_sources.toml, and sign-off ran on it::

   signoff run signoff/vireo_tr.toml -j 2 --only grid,ir -D flow=<copy> -D stage=final

The signal wires of fp-4 stay in the copy and overlap the new straps. IR
does not see them, and they keep sign-off's extraction and power as in
fp-4, but the copy is no layout to route or check for DRC. The ir check runs
the workload on the final netlist, so sign-off ran in an export of commit
261e3f1, whose bench and cases fp-4's netlist passes, with the new
power.sources.

Run ir-1 gives::

   PASS  grid         7 of 7 items passed, 98 s
   pass drop/VDD: 1.6096 % (at most 2), 11.3 mV at macro_clock_leaf_u_delay_line_g_rank_1__g_col_0__u_ram_u_macro (14.958, 129.87)
   pass drop/VSS: 1.6786 % (at most 2), 11.8 mV at macro_clock_leaf_u_delay_line_g_rank_3__g_col_0__u_ram_u_macro (38.718, 129.6)
   note: static, with ideal supplies: VDD at the 360 points of power.sources; VSS at the 384 points of power.sources

The check itself still fails, only because the pending rows for drop/VDD
and drop/VSS have nothing left under them.

The track use below counts each strap's width and one spacing over its
length, as a share of the layer's tracks over the core. The global route is
a fresh ``global_route`` of the copy's nets, with fp-4's placement and the
flow's layer adjustment of 0.25, once with each grid.

.. list-table::
   :header-rows: 1

   * - figure
     - ir-0 (grid of fp-4)
     - ir-1 (new grid)
   * - drop VDD (sign-off)
     - 5.43%, 38.0 mV, register file in the north-east corner
     - 1.61%, 11.3 mV, clock leaf in the channel east of the north-west
       register file
   * - drop VSS (sign-off)
     - 4.72%, 33.0 mV, clock leaf beside the north-west register file
     - 1.68%, 11.8 mV, clock leaf in the second channel of the north-west
       row
   * - grid's share of tracks M2, M3, M5, M6, M7
     - 11.7%, 0.1%, 3.9%, 5.8%, 10.7%
     - 11.7%, 0.2%, 6.1%, 11.7%, 22.4%
   * - grid's share of M8, M9 (power only)
     - 31.7%, 32.8%
     - 58.0%, 58.0%
   * - cuts V2, V3, V4, V5 (both rails)
     - 32,262, 21,508, 30,308, 1,660
     - 61,773, 41,182, 49,982, 5,348
   * - global route resources M3, M4, M5, M6, M7
     - 1,125,233, 860,635, 869,759, 622,785, 585,537
     - 1,098,339, 850,284, 840,911, 587,203, 511,082
   * - global route usage M2, M3, M4, M5, M6, M7
     - 46.8%, 27.2%, 25.3%, 3.8%, 8.5%, 0.1%
     - 46.8%, 27.9%, 26.0%, 4.1%, 8.4%, 0.1%
   * - global route overflow, wire length
     - 0, 762,095 um
     - 0, 764,201 um

M2 keeps its resources (the rails are unchanged), and the added vias cost
M3 and M4 2.4% and 1.2% of theirs, where the route used 27% and 26%.

scripts/ir_map.py on the ir folder of ir-1 passes::

   VDD PASS: worst drop 11.27 mV, 1.61% of the supply, at macro_clock_leaf_u_delay_line_g_rank_1__g_col_0__u_ram_u_macro/VDD on M1 (14.958, 129.870) um; mean 1.32 mV over 266710 pins
   VSS PASS: worst drop 11.75 mV, 1.68% of the supply, at macro_clock_leaf_u_delay_line_g_rank_3__g_col_0__u_ram_u_macro/VSS on M1 (38.718, 129.600) um; mean 1.11 mV over 266710 pins

Its map (VDD above, VSS below, each colour a tenth of the limit, crosses on
the feed points) shows the drop above half the limit only in the channels
of the two delay-line rows:

.. image:: ir_1_drop.png

Trials
------

Before ir-1 we ran sign-off's own ir script of ir-0 on trial databases built
the same way, which gives the same figure as sign-off (5.43% and 4.72% on
the grid of fp-4):

.. list-table::
   :header-rows: 1

   * - trial
     - VDD
     - VSS
   * - new bumps, pads and M8/M9 mesh, with M6 and M7 straps in the macro
       grid and the core's M5, M6 and M7 as in fp-4
     - 1.65%
     - 2.10%
   * - the grid of ir-1
     - 1.61%
     - 1.68%
   * - ir-1 with macro-grid M5 straps of 0.216 um
     - 1.59%
     - 1.67%
   * - ir-1 with core M5 straps of 0.216 um
     - 1.44%
     - 1.46%
   * - fp-4's grid, register files at 1.5 mW and RAMs at 0.6 mW
     - 2.33%
     - 2.21%
   * - ir-1's grid, register files at 1.5 mW and RAMs at 0.6 mW
     - 1.07%
     - 1.30%

With M6 and M7 in the macro grid, pdngen dropped the M6 straps of one rail
over each register file and cut the core's M6 over the channels, so the
channel cells were fed down their M5 straps and VSS missed the limit. Wider
M5 straps gain about 0.02 points over the macros and 0.2 in the core. In
the core, pdngen then joins M4 to M5 with one bar cut of the wide-power via
rule (via4_5_216_32_1_1) in place of two cuts, and neither that via nor the
width is stock, so neither was taken. At the requirements' macro power the
grid of fp-4 would also fail.

Not checked
-----------

- The flow has not run with the new grid: placement, routing, DRC and LVS
  of a layout with it are open, and so is its drop on that layout.
- DRC of the new grid was judged only on the power grid alone: the grid of
  ir-1 without signal wires and cells, streamed to GDS and clipped to three
  windows 45 to 50 um square (the north-west and north-east macro rows and
  the middle of the die), ran through the kit's KLayout deck. Outside the
  rule classes that sign-off leaves unjudged (the AUX.2 rules of V2 and V4
  to V7), the only markers lie on the windows' edges, where the clip cuts
  vias. The M8 and M9 straps now stand 1.178 um apart, above the 1.0 um
  that wide wires need.
- The power is fp-4's: a new placement on the new grid will move it.
- The worst drop stays at the BUFx12 macro clock leaves in the channels at
  the north edge, where the M1 and M2 rails reach a channel's M5 straps
  over up to 2 um.
