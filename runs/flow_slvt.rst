SLVT kept out of synthesis
==========================

Run ci-2: ``make flow-ci`` from an empty build/flow on the RTL of dd8172b with the
flow files of df48541, 8
threads, the same flow as ci-1 except that synthesis had every ``*_SL`` cell
in its don't-use list, so that only repair after placement could pick SLVT.
The reason was ci-1's SLVT share of 29%, over the limit of 25%, of which
synthesis alone had mapped 27%.

.. list-table::
   :header-rows: 1

   * - figure
     - ci-1 (SLVT in synthesis)
     - ci-2 (SLVT only in repair)
   * - setup WNS at SS, placed
     - -35.4 ps
     - -145.6 ps
   * - setup TNS at SS, placed
     - -2.32 ns
     - -90.75 ns
   * - hold WNS at FF, ideal clocks
     - +1.8 ps
     - +1.2 ps
   * - placed area with macros
     - 19,236 um2
     - 19,190 um2

Repair after placement could not make up what synthesis lost: the worst paths
are again the estimator's products and templates, now 146 ps short::

   u_jitter_estimator/template[0][16]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)  856.92 1002.49 -145.57 (VIOLATED)
   u_jitter_estimator/ff_product[2][22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  850.84  996.02 -145.18 (VIOLATED)

The placed checks, the floorplan and scan check (71 passed) and sign-off's
early run (lock, placement, sdc, constrained, exceptions) passed in both.

Decision: synthesis keeps SLVT (flow/flow.mk), and the SLVT share stays an
open miss until the estimator's long paths are shortened in the RTL and
repair recovers leakage by swapping cells with slack back to LVT.
