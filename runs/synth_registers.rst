Register arrays and the RTL comparison
======================================

Sign-off's ``rtl`` check pairs the registers of the netlist with those of
the RTL by name. On fp-4 it failed:

.. code-block:: text

   fail registers: 2268 of 10080 registers' next states differ from the RTL
   fail macros: 16 of 1318 macro inputs differ from the RTL:
        u_jitter_estimator.g_bank[1].u_ram.u_macro/addr_in[0], ...

Cause
-----

Its ``points.txt`` lists 2,811 register bits that have a name on one side
only, for example:

.. code-block:: text

   only in the RTL: u_ted_loop.history[7][94]
   only in the final netlist: u_ted_loop.history[0][100]

Sign-off reads the RTL with ``memory_collect`` and ``memory_map`` straight
after ``proc``, so each flop of a register array is named by its RTL word and
bit. The ORFS order runs the whole ``memory`` pass first. There,
``memory_dff`` merges the registers behind a read into the read port, and
``memory_share`` and ``opt_mem_widen`` can join neighbouring words into one
wide word. In fp-4's ``mem.json`` the history of the
loop detector is 4 words of 192 bits with 5 read and 36 write ports, against
8 words of 96 bits in the RTL. Of the 2,268 failing registers, 1,989 differ
only through such unpaired registers (``unmatched``). The other 279 differ
in a way that the check could not put down to them. The estimator RAM addresses come from such arrays.

Read-time mapping and setup
---------------------------

Mapping the arrays to flops at read time passes the names, but an earlier
attempt lost setup with it. We looked for a lost structure and found none.
The estimator was synthesized alone from fp-4's RTLIL, once in the ORFS
order and once with the arrays mapped first, both with the stock ABC speed
script. We measured the netlist that goes into ABC and the mapped one (OpenSTA
at SS, 909 ps ideal clock, no wires):

.. list-table::
   :header-rows: 1

   * - estimator
     - gate levels before ABC, worst
     - gate levels before ABC, ``ga`` to ``ff_amplitude``
     - worst arrival after ABC, ps
     - ``ga`` path after ABC, ps
     - MAJ chains of 8 or more
   * - ORFS order, stock ABC
     - 32
     - 26
     - 842
     - 749
     - 41
   * - arrays mapped first, stock ABC
     - 32
     - 26
     - 963
     - 850
     - 51
   * - ORFS order, plain ABC mapping
     - 32
     - 26
     - 641
     - 537
     - 0
   * - arrays mapped first, plain ABC mapping
     - 32
     - 26
     - 625
     - 519
     - 0

Both orders hand ABC 3,240 register inputs with the same worst depth and the
same depth on the ``ga`` path, so no read mux or shift became deeper. The loss comes from the stock
ABC script, whose restructuring changes with the order of the netlist it is
given and rebuilds carry chains as MAJ ripples (see the run record on carry
ripples). With the plain mapping, the early array mapping costs no delay.

The whole block shows the same at full synthesis, from fp-4's RTLIL (OpenSTA
with ``constraints/vireo_tr.sdc`` in functional mode at SS, ideal clocks, no
wires):

.. list-table::
   :header-rows: 1

   * - block
     - cells
     - area, um2
     - MAJ chains of 8 or more
     - dsp_clk worst slack, ps
     - dsp_clk TNS, ns
   * - fp-4 (ORFS order, stock ABC)
     - 112,730
     - 17,797
     - 97
     - -52.1
     - -10.3
   * - arrays mapped first, stock ABC
     - 114,169
     - 17,844
     - 168
     - -58.5
     - -8.2
   * - arrays mapped first, plain ABC mapping (``flow/synth.tcl``)
     - 120,354
     - 18,895
     - 0
     - +172.1
     - 0

We did not place the second netlist, so the 600 ps of the earlier attempt was
not reproduced. Its 168 carry chains against fp-4's 97 leave even less
margin for wires than fp-4 had.

Fix
---

``flow/synth.tcl`` runs ``proc``, ``memory_collect`` and ``memory_map`` on
every memory with a write port before ``synth``, so the memory passes see
only ROMs. The selection is by cell type and port count, not by name, and it
covers arrays added later. The flop count is unchanged (3,234 um2 of
sequential cells in both netlists).

Result
------

We ran ``signoff run signoff/vireo_tr.toml -j 2 --only rtl`` on the
``1_synth.odb`` of this script, synthesized from fp-4's RTLIL, against the RTL
of fp-4. The fp-4 figures are from its full sign-off run on ``final.odb``.

.. list-table::
   :header-rows: 1

   * - netlist
     - registers
     - macro inputs
     - names on one side only
     - points on random cycles
     - check time
   * - fp-4, ``final.odb``
     - 2,268 of 10,080 differ
     - 16 of 1,318 differ
     - 2,811
     - 403
     - 1,116 s
   * - ``flow/synth.tcl``, ``1_synth.odb``
     - pass
     - pass
     - 0
     - 186 of 35,511
     - 349 s

.. code-block:: text

   FAIL  rtl          7 of 9 items passed, 349 s
         fail pending/registers: nothing fails under the pending row vireo_tr:rtl:registers: remove the row
         fail pending/macros: nothing fails under the pending row vireo_tr:rtl:macros: remove the row

The two remaining failures are the rows ``vireo_tr:rtl:registers`` and
``vireo_tr:rtl:macros`` in ``signoff/pending``, which must go once a netlist
from this script is the one signed off. Of the 186 points on random cycles, 158
are Farrow coefficient and accumulator registers and 28 are estimator
registers (``read_residual``, ``theta_hat``, ``ff_delay``).

Not checked
-----------

The netlist was not placed, so ``rtl`` on a layout with scan and repair
buffers was not run. The comparison used the RTL of fp-4.
