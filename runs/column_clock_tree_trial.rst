Column clock tree, first trials
===============================

These runs were a first look at the clock tree of ``erc_column`` (``make column-cts``, the
stages ``flow/lib/cts.tcl`` and ``flow/erc_column/clock.tcl``), on the column placement of the
RTL before the drain boundary register. They decided the next work; none of them is part of
the placed results in the README. Both corners (SS and FF) were loaded, the tree was built on
M5 with LVT BUFx4, BUFx8 and BUFx12.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Decision
   * - SRAM clock pins hung on the nearest leaf of any register tree
     - the macros landed on gated leaves (the C3, C4 and staging gates), skew 306 ps
     - stopped: a macro must hang on an ungated leaf
   * - SRAM clock pins hung on ungated leaves only
     - the ungated tree has one 40-sink leaf 48 to 136 um from the macros, skew 498 ps with
       level balancing
     - stopped
   * - stock tree, macros left on the clock net
     - 16 clock nets behind 14 gates, skew 313 ps, WNS -92.9 ps before repair; after setup and
       hold repair with a 10 ps hold margin and the HB delay cells allowed: WNS -32.0 ps, TNS
       -504.5 ps at SS, worst hold -0.26 ps, 1,277 hold buffers (+3.2% of cell area), 880 s
     - kept in ``clock.tcl`` as the starting point

The gated branches (up to 1,027 sinks behind the C4 gate) are balanced only coarsely against
the ungated branch. The next trial builds the gated trees first and the root after them, and
hangs the SRAM clock pins on balanced ungated leaves near the macros.
