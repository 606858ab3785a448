==================================
Design review of Ambriz-ERC's plan
==================================

The plan was reviewed before any design work by working concrete cases through it by
hand. Nothing was simulated in either review. The first review found the faults 1 to 12,
and the plan was fixed as shown. A second review of the changed plan found the cases R2-1
to R2-5. The cases P-1 and P-2 are architecture changes that placement runs of the design
forced later. Bench runs are named by their ``test`` plusarg, and a flow run is named by what
it measures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Two lookups of one uncached key in consecutive cycles. The second is decided at C1
       before the first's allocation is visible, so it allocates a second way and issues a
       second read.
     - serious
     - Fixed. The plan's forward of the C2 allocation to C1 was replaced by a one-cycle
       stall. A lookup at C1 is not granted C2 while the lookup at C2 allocates in its set.
       It probes again in the next cycle, so it merges and sees the new way as locked.
     - ``test=misses``, ``test=collisions``, pipeline model with the stall (``make model``,
       3,494,208 states, no error). A copy of the model without the stall fails with a
       second entry for the key.
   * - 2
     - A lookup judged a merge at C1 loses C2 to the commit and the first replay of its
       entry, which is then freed. The lookup is queued on a freed entry and its bag never
       completes.
     - serious
     - Fixed. The C2 slot is granted one cycle ahead, and a lookup that will not get it
       repeats its tag read and miss compare every cycle.
     - ``test=collisions``, pipeline model
   * - 3
     - Bags of four hits back to back. A bag waited at the port for the bank of the bag two
       before it, giving 8 rows in 13 cycles (0.62 rows a cycle).
     - serious
     - Fixed. A bag takes a bank once the older bag there is complete, the drain starts
       after the last add, and only the new bag's first row is held at C4 while the bank
       drains.
     - ``test=workload`` (``hit_rows_per_cycle`` at least 1.0), ``test=backpressure``
   * - 4
     - The anchor of a table is written, or the control reset is asserted alone, between a
       miss and its replay. The replay is shifted by the new value.
     - serious
     - Fixed. The anchor is taken at the bag's first lookup and used for every row and the
       normalizer (carried per row since R2-2).
     - ``test=anchors``, ``test=lite_reset``
   * - 5
     - A failed fill commits while its last replay waits, so the tag stays valid and a
       later bag hits the row without the error flag.
     - serious
     - Fixed. The commit slot of a failed fill invalidates the tag. Its replays still read
       the locked way and flag their bags.
     - ``test=errors``, ``test=random``
   * - 6
     - Status bits and counters on ``lite_clk`` see a one-cycle core event only when it
       ends on a ``lite_clk`` edge, so half of a run of hits is counted.
     - serious
     - Fixed. Status and counters are ``clk`` flops read over the synchronous path.
     - ``test=registers``, ``test=workload``
   * - 7
     - A core reset alone with five beats still owed by the router. After the walk a new
       miss takes the old burst as its row, and every later fill is one burst behind.
     - serious
     - Fixed. ``rst_n`` is ARESETn of both AXI4 interfaces, and the router resets its side
       with it. A burst count that survives a core reset was not taken, because it would
       need a third reset domain.
     - ``test=core_reset``
   * - 8
     - Hold repaired to 6 ps plus 5 ps falls 3 to 5 ps short of the change order's 10 ps or
       of flat timing, at about 632 macro inputs a column against an ECO allowance of
       about 780 cells.
     - serious
     - Fixed. The column repairs hold to 16 ps and the top to 12 ps, with HB delay cells
       allowed.
     - flow run: flat timing at FF with 10 ps hold uncertainty, count of endpoints under
       10 ps
   * - 9
     - With ``NORM_LANES`` of 4 a bank drains in 8 cycles while a bag of four fills the
       other in 4, so hits run at 0.5 rows a cycle.
     - minor
     - Fixed. ``NORM_LANES`` is 8 or 16.
     - ``test=workload``, ``test=short_bags``
   * - 10
     - At the expected 2.4 W/mm2 the top needs about 2.0% with feed points under the bumps
       against 2.25%, while a column needs about 0.4% of 0.75%.
     - minor
     - Fixed. The split is 0.5% column and 2.5% top, with feed points along the straps
       under each bump.
     - flow run: sign-off IR drop of the column and of the top
   * - 11
     - Four misses lock a set, and a later lookup of one of those keys, which only needs a
       merge, waits in C1 and stops all traffic.
     - minor
     - Fixed. Only a lookup that matches no uncommitted entry waits on a locked set, so a
       merge never waits.
     - ``test=collisions``, pipeline model
   * - 12
     - A limit of 52,000 cells a column lets the size check pass up to 78,000.
     - minor
     - Not taken. The specification's cell counts are estimates, each ceiling stays at
       twice its level's estimate, and ``NORM_LANES`` brings the placed total nearest
       117,000.
     - flow run: placed cell count of every level
   * - R2-1
     - Cached rows survive a change of a table's base, so lookups return rows of the old
       table. The same happens after a control reset alone, which clears every base.
     - serious
     - Fixed. ``CTRL.FLUSH`` stops admission, waits for lookups, fills and replays in
       flight, and walks the 128 sets. It is required after a base change and starts by
       itself after a control reset. It does not wait for an open bag, which could not
       close while admission is stopped.
     - ``test=registers``, ``test=random``, ``test=lite_reset``
   * - R2-2
     - One anchor per bank is needed by two bags at once. The first row of bag 2 is at C4
       while the last group of bag 0 normalizes, and anchors 10 apart give results off by
       a factor of 1024.
     - serious
     - Fixed. The anchor is read at C2 and travels with each row, and a drain copies the
       bag number, anchor and error flag into drain registers.
     - ``test=anchors``
   * - R2-3
     - The control reset's synchronizer output asserts asynchronously, so the bits of a
       base clear on different edges, or go metastable, while the core uses them.
     - serious
     - Fixed. Each synchronizer output passes two further flops of its domain, so reset
       asserts on a clock edge as well as releases on one.
     - ``test=core_reset``, ``test=lite_reset``, and the reset checks of every run
   * - R2-4
     - K, A, B and C lock a set, K's fill fails and commits, and a third lookup of K
       matches no uncommitted entry. The old wait rule saw K's committed entry as a match,
       so the lookup entered C2 to allocate with every way locked.
     - serious
     - Fixed. In the wait rule an entry that has committed, with or without an error,
       counts as no match, so the lookup waits in C1.
     - ``test=errors``, pipeline model with three miss entries for two ways and read
       errors
   * - R2-5
     - The core edge that ``lite_phase`` selects was undefined. The natural reading puts
       the master's clock one core cycle off, which gives AXI4-Lite transfers 943 ps
       instead of 1886 ps.
     - serious
     - Fixed. ``lite_phase`` sampled high at edge n means that ``lite_clk`` and the
       master's clock rise at edge n + 1. The constraints follow this rule, and the
       testbench makes its master's clock from the rule, independently of the block.
     - every run (the testbench's AXI4-Lite master follows the rule), ``test=lite_reset``
   * - P-1
     - C2 in one cycle from the tag macros to the mantissa macros of four columns. The
       column's views asked 204 to 320 ps of setup at its access pins against the 215 ps
       that an arrival of 700 ps leaves (column placement, run of 23:18), and the top missed
       C2 by up to 50.0 ps at the column pins (top placement, run of 00:07).
     - serious
     - Fixed. The spare pipeline cycle holds a register at the column boundary on the
       access path, so the macros are read one cycle after C2 and the add follows C2 by
       four cycles, six cycles after acceptance. A one-entry skid in the column takes a row
       that leaves the macros during a hold.
     - top placement, C2 slack at the column pins (+1.8 ps, run of 00:20),
       ``test=workload``. No testbench run measures the six-cycle latency itself.
   * - P-2
     - The first normalizer stage took ``drain_bank`` and ``drain_group`` at the column
       pins 300 ps after the edge and then selected, negated and registered a group of sums
       in the same cycle. The column stage estimate gave -198 ps, and the column's views
       asked 754 ps of setup at ``drain_bank`` against 615 ps (column views, run of 23:50).
     - serious
     - Fixed. The column registers the drain request at its boundary. The bank is read one
       cycle after the request and the lanes appear three cycles after it, and bag control
       counts that latency.
     - column placement (worst slack -2.1 ps, first normalizer stage -0.6 ps, run of
       01:08)
