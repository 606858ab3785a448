==================================
Design review of Ambriz-ERC's plan
==================================

The plan was reviewed before any design work by working concrete cases through it by
hand. Nothing was simulated in either review. The first review found the faults 1 to 12,
and the plan was fixed as shown. A second review of the changed plan found the cases R2-1
to R2-5. The cases P-1 and P-2 are architecture changes that placement runs of the design
forced later.

The architecture changes were then reviewed by a reviewer with no part in the design, who
read only the requirements, the plan and the interface, worked cases by hand and ran
nothing. That review found the cases R3-1 to R3-6. In each of them the RTL already behaved
correctly, and only the plan or the interface was wrong, so only the documents changed.

The cases S-1 to S-3 are RTL changes after the freeze that sign-off runs forced. They change
no port and no cycle of the pipeline, so they had no review of their own. The case S-4 is an
RTL change after the freeze for a fault that a bench run with the control reset asserted in
traffic found. It closes the lookup port one ``lite_clk`` cycle earlier in a control reset and
changes nothing else. Bench runs are named by their ``test`` plusarg, and a flow run is named by what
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
   * - R3-1
     - The plan kept a bag's number, anchor and error flag in its bank's registers until its
       drain started, while a new bag may take the bank once the previous one is complete.
       With ``m_axis_tready`` low for a while, bags 3 and 4 take banks whose bags 1 and 2
       are complete but undrained, and bags 1 and 2 then leave with the number, flag and
       anchor of bags 3 and 4.
     - serious
     - No RTL change. Bag control already keeps four bag records in bag order, and a new
       bag needs a free record as well as a complete previous bag. The drain reads the head
       record, and a first row into a bank that has not finished draining is held at C4.
       The plan was corrected.
     - ``test=backpressure``, ``test=anchors``
   * - R3-2
     - The drain registers, loaded when a drain starts, supplied both ``drain_anchor`` and
       ``tuser``. At full rate the next bag's drain starts while beats 1 to 3 of the bag
       before it are still on the port, so those beats carried the next bag's number and
       flag.
     - serious
     - No RTL change. The result stream already keeps ``tuser`` in a register of its own,
       taken with the bag's group 0 request and loaded at the bag boundary before beat 0.
       The plan was corrected.
     - every run (the testbench checks ``tuser`` on every beat)
   * - R3-3
     - The plan said the same-set stall kept the tag compare out of the grant path. For a
       bag of four cached rows of one set, either the grant uses the compare, and that path
       had no budget, or it stalls on every same-set lookup, giving 4 rows in 7 cycles.
     - minor
     - No RTL change. The grant already waits only for the C2 allocate flag, one AND gate
       after the tag compare, and that path is met at placement. Same-set hits do not
       stall. The plan was corrected.
     - ``test=workload``, top placement (final, worst slack +9.7 ps)
   * - R3-4
     - The victim was said to come from the pseudo-LRU bits read at C1. A hit at C2 and a
       miss of the same set at C1 in the same cycle would then replace the way that the
       hit had just protected, unlike the interface's replacement example.
     - minor
     - No RTL change. The update of a hit or allocation at C2 is already forwarded to the
       lookup at C1. The one-cycle lag of a lock released by a last replay is real and is
       now stated. The plan and the interface were corrected.
     - ``test=misses`` (replacement case)
   * - R3-5
     - After a control reset with a miss outstanding, the interface gave three answers for
       CTRL while the automatic flush was pending: 0 from the reset value, 0 from the
       FLUSH field's rule, and 0x2 from the ``lkp_ready`` list.
     - minor
     - No RTL change. CTRL.FLUSH already reads 1 while any flush is pending or running,
       the automatic one included. The register table and the reset text of the interface
       were corrected.
     - ``test=lite_reset``
   * - R3-6
     - The plan said a first row waits for its bank only while ``m_axis_tready`` is low.
       With the stream always ready, bags of one still hold a first row for three cycles,
       because each drain waits for the beats of the bag before it.
     - minor
     - No RTL change. The plan now says that short bags, with fewer lookups than
       32 / ``NORM_LANES``, also hold the first row.
     - none, a wording fix
   * - S-1
     - The column's whole sign-off run of the first full pass missed setup by 44.5 ps at SS
       on 1,019 endpoints, all in the one-cycle accumulation loop at C5. One register,
       ``aligned_keep[1]``, chose the kept bank sum for all 32 lanes, so it drove 1,024
       gates through a tree of buffers inside the loop.
     - serious
     - The two keep bits are registered once for each lane (64 flops in place of 2), and a
       keep attribute stops synthesis from merging the equal copies, so each copy drives
       the 32 bits of its own lane. Ports and cycles are unchanged.
     - every run of the column's bench (sign-off bench check on the changed RTL, all runs
       passed), column sign-off of the closure pass
   * - S-2
     - The top's sign-off timing without the final repair round (second closure pass) missed
       setup by 43.0 ps at SS on 40 endpoints, all from ``m_axis_tready`` (380 ps budget)
       into ``bag_valid`` and ``slot_busy``. The port entered the slot compare of the drain
       sequencer, so 12 cells and five wire buffers lay between it and the bag records.
     - serious
     - The drain sequencer forms the issue decision for both values of ``m_axis_tready``
       from registered state (the beat on offer, ``beat_offered``), and the port only
       selects between them. Keep attributes hold the two decisions apart in synthesis.
       The logic is the same function: Yosys ``equiv_make``, ``equiv_simple`` and
       ``equiv_induct`` proved the old and new ``erc_bag_control`` equal (3,590 of 3,590
       cells), and the same proof failed with the two decisions swapped.
     - every run of the top's bench (sign-off bench check on the changed RTL)
   * - S-3
     - The column's sign-off run of the second closure pass missed setup by 25.1 ps at SS on
       29 endpoints, from ``request_group[0]`` into ``u_normalizer.stage_magnitude``. The
       bank and group registers chose the read of all 256 drained bits through a decoder
       (``OR3x4``, 60 ps) and a ``BUFx24`` (57 ps) ahead of the read multiplexers, the wire to
       the south band and the increment of the negation. The next stage left only 3.8 ps, so
       delaying the normalizer's clock could not serve.
     - serious
     - The bank and group are decoded ahead of the boundary registers, where the drain
       inputs had 350 ps to spare, into a one-hot select of eight bits for each lane
       (64 flops), held apart in synthesis by a keep attribute. Each copy drives the read
       multiplexers of its own 32 bits. Ports and cycles are unchanged.
     - every run of the column's bench (sign-off bench check on the changed RTL, 15 of 15
       runs passed)
   * - S-4
     - The control reset is asserted alone while lookups are offered in every cycle. The
       synchronized reset clears ENABLE, every BASE and every ANCHOR at one ``lite_clk`` edge,
       and ``lkp_ready``, registered in ``clk`` from ENABLE, stays high for one more ``clk``
       cycle. The lookup accepted in that cycle is read at ``row * 256`` and, as the first of
       a bag, shifts the bag to anchor 0, with ``tuser[16]`` low.
     - serious
     - Fixed. The control registers give the lookup control ENABLE gated by the synchronized
       control reset, which is low one ``lite_clk`` cycle before the registers clear, so
       ``lkp_ready`` falls before any lookup can sample a cleared value. The admission is
       otherwise unchanged.
     - ``test=lite_reset``, whose last 16 rounds assert the control reset in traffic, at both
       ``lite_clk`` phases and four places in a bag, and check each lookup against the values
       from before the reset. The run fails on the RTL before the fix (two bags with a wrong
       result) and passes on the fixed RTL.
