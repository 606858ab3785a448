Cell counts and the normalizer width
====================================

The first synthesis of each level set ``NORM_LANES``, the only sizing parameter, which the
specification accepts between 4 and 16. The plan names about 117,000 placed cells in all.
Only 8 and 16 keep one row per cycle for bags of four, because a bag of four must drain in
four cycles and a stream beat carries 8 lanes of each column.

Counts from Yosys (``make column-synth``, LVT and SLVT SS Liberty, macros as black boxes):

.. list-table::
   :header-rows: 1

   * - Netlist
     - NORM_LANES 8
     - NORM_LANES 16
   * - ``erc_column``, first synthesis of the full RTL
     - 28,326 cells, 4,396 flops
     - 31,366 cells, 4,660 flops
   * - ``erc_column``, RTL with both boundary registers
     - 26,110 cells, 4,734 flops
     - 30,878 cells, 5,038 flops
   * - ``erc_top`` own logic, columns as black boxes
     - 21,192 cells
     - not built

Four placed columns at 8 lanes already hold 119,320 instances, taps and endcaps included (see
the column placement record), so the placed total is above 117,000 at the smaller width, and
16 lanes would add about 4,800 synthesized cells a column. ``NORM_LANES`` therefore stays 8,
the width that brings the total nearest to the plan's figure. The top's own logic came out at
about 21,000 cells against the plan's estimate of 13,000: the 16 table bases and anchors on
the control clock, the 16-entry miss table with its key compare, 384 pseudo-LRU flops and the
512-bit beat multiplexer account for most of the difference.
