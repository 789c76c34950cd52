First synthesis and the Farrow order
====================================

Run: ORFS synthesis of the whole block with flow/config.mk (hierarchy kept,
LVT RVT SLVT, WC corner, adder map off, DFFHQx4 not used), once with
``FARROW_ORDER`` 3 and once with 2, on the RTL of commit b638aa2. Counts are
Yosys's ``stat`` of 1_2_yosys.v, summed over the kept hierarchy.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, order 3
     - cells, order 2
     - planned at order 3
   * - interpolator (16 Horner pipelines and tap fan-out)
     - 47,179
     - 31,435
     - 26k
   * - jitter estimator (with CORDIC and tone tables)
     - 50,633
     - 51,176
     - 9k
   * - two timing-error detectors
     - 28,834
     - 28,834
     - 6k
   * - delay line
     - 8,415
     - 8,415
     - 2.5k
   * - loop filter
     - 3,510
     - 3,510
     - 2.5k
   * - APB registers, steering, input stage, resets
     - 3,409
     - 3,409
     - 4k
   * - total
     - 141,980
     - 126,779
     - 49k
   * - area without macros, um2
     - 17,705
     - 15,806
     - 7,000

Both orders stay under the size limit of 1.5 times the locked 100,000 cells.
We set ``FARROW_ORDER`` to 2, the order nearest to the planned 50,000 placed
cells, in rtl/vireo_tr.sv. Throughput stays at 8 samples a cycle.

The count is far above the plan at every order. The interpolator maps a 16 by
8 multiply to about 610 cells because the stock adder map is off, and the
estimator and the detectors carry more and wider multipliers than the plan's
estimate assumed (about 26 products of 16 by 12 bits in the estimator and 8
products of 13 to 15 bits in each detector). These are the first targets for
area: narrower products in the estimator and the detectors, one CORDIC in
place of two, and incremental tone phases in place of phase products.

After the control revision
--------------------------

The revision of commit db98ccb built each detector for its one output, cut
the tone tables to 8 bits and narrowed the detector products. ORFS synthesis
of that RTL at order 2 with the same settings (the run that feeds the placed
figures) gives 113,241 cells and 14,226 um2 without macros:

.. list-table::
   :header-rows: 1

   * - unit
     - cells, order 2
   * - interpolator
     - 31,616 plus the tap fan-out
   * - jitter estimator with CORDIC and tables
     - 44,682
   * - look-ahead detector / loop detector
     - 11,547 / 8,888
   * - delay line
     - 8,165
   * - loop filter
     - 3,953
   * - APB registers
     - 2,324
   * - total
     - 113,241

This is still more than twice the planned 50,000 cells. The estimator keeps
about 20 multipliers and the interpolator 32, and further cuts (sharing the
estimator's write and read pass multipliers at half rate, a narrower
estimator datapath) are open.
