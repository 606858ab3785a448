Sixteenth closure pass
======================

A run of ``make signoff`` from a clean checkout of ``145e4f4``, on a machine of 8 cores, built
a column with setup +7.2 ps and hold +4.1 ps and an ECO that changed 1.7839% of its cells,
where the records gave +10.0 ps, +4.4 ps and 1.9077%; its top missed setup by 2.6 ps, flat
timing by 16.9 ps, kept a register-tree clock net above 80 ps, and the top's ECO stopped on a
Tcl error. This pass finds why two clean builds differ, mends the ECO script, changes the
top's clock tree, slew repair and regfile clock lead, and runs ``make signoff`` once from an
empty build folder. The figures are the logs' and reports' own lines; the logs are not in the
repository.

What changed
------------

* ``d03d2ac``, ``flow/lib/mirror.tcl`` and ``flow/lib/mirror_cells.tcl``: the place and clock
  tree stages mirror cells in a fresh ``openroad`` process on a copy of the block and apply
  the orientations and locations that it lists. Two clean builds of the column at
  ``145e4f4`` in this pass, one on cores 0 to 7 and one on cores 8 to 14, both at 8 threads,
  had logs identical up to ``optimize_mirroring`` in the clock tree stage, which then
  mirrored 10,883 cells in one and 10,869 in the other; every later stage differed. The same
  clock tree database mirrored in two fresh processes, at 6 and 7 threads on other cores,
  gave byte-identical databases.
* ``6ce4edf``, ``flow/erc_top/eco.tcl``: ``mend_launch_hold`` skips the points of a hold path
  that are top ports (its walk had taken ``lkp_data[47]`` and stopped on a Tcl error).
* ``6ce4edf``, ``flow/erc_top/setup.tcl``: the top's slew is repaired to 90 ps (a margin of
  40% on the 150 ps limit) instead of 120 ps, so that the base layout keeps most data nets
  inside the next stepping's 110 ps limit.
* ``6ce4edf``, ``flow/erc_top/clock.tcl``: the regfiles are clocked 60 ps ahead of their
  registers instead of 40 ps, for the tag read into ``u_column0/access_read``; tree nets
  whose loads read above 55 ps on the placement estimate are sized or split (none did in this
  run), and the regfiles' tap and pin nets are held to the same aim by their driver's size.
* ``2ea03b7``, ``flow/erc_top/clock.tcl``, after the run below: the tree's nets are held to
  60 ps on a global route, in rounds. It did not run in ``make signoff``; see the end of
  this record.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` ran once, at ``d03d2ac``, in a new clone with an empty
build folder, on this machine of 15 cores (the top's lane on cores 0 to 7, the column's on 8 to
14), started at 15:29. No file of the clone changed during the run. A second clone of
``d03d2ac`` built the column to its final stage on cores 8 to 14, and the top to its routing
stage, for comparison (below). The run was stopped at the end of this pass, after the top's sign-off;
the steps after the top's sign-off were run by hand on its products where the run had not
reached them, as the table says.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Figures
   * - column-final
     - pass
     - 76 min (beside the second clone's build)
     - synthesis to final stage from the empty folder; routed -50.9 ps; +10.0 ps at SS after
       the final stage
   * - erc_column
     - **SIGNOFF PASS**, 27 passed
     - 28 min
     - setup +10.0 ps at SS (9.987 ps), hold +4.4 ps at FF, wire length 230,730 um,
       54.685 mW: the figures of the earlier records
   * - column-eco
     - pass
     - 118 min (beside the top's final stage and the second clone)
     -
   * - erc_column_eco
     - **SIGNOFF PASS**, 28 passed
     - 25 min
     - 1.9077% of cells changed, setup +6.0 ps (5.963 ps), hold +4.2 ps at FF with 10 ps:
       the figures of the earlier records
   * - latency
     - pass
     - 3 min
     - 6 cycles against 7, all 2,160 hits
   * - top-final
     - pass
     - 203 min
     - see below: +3.9 ps at SS and hold +4.0 ps at FF in the flow's extraction

Two clean builds
----------------

With the mirroring in a process of its own, the two clones of ``d03d2ac`` built the column on
cores 0 to 7 and on cores 8 to 14, both at 8 threads, and their products were compared stage
by stage. ``synth.v`` and every database from the floorplan to ``final.odb`` came out byte
for byte the same, and so did ``final.v``, ``final.def`` and ``final.sdc``; ``final.spef``
differed only in its ``*DATE`` line, and ``final.gds`` only in the dates of its library and
structure headers (145 records, read record by record). The top's ``synth.v`` and its
databases from the floorplan to ``route.odb`` came out the same as well, and ``route.spef``
differed only in its header. The clean run of ``145e4f4`` on a machine of 8 cores, whose
column read +7.2 ps, was not repeated here; the cause found here, the mirroring, explains a
difference that begins in the clock tree stage, but whether that run's first difference lay
there was not seen.

The top's final stage
---------------------

Clock tree: the root ``clkbuf_regs_0_clk`` spans 125.0 um and took two repeaters; no tree
net read above 55 ps on the placement estimate, so none was sized or split; the register
tree was delayed by 251.8 ps with 9 buffers; the three regfiles hang on ``clknet_0_clk_regs``
by their taps, within 4 to 10 ps of their targets 60 ps ahead of their registers; the tag
regfile 0's pin buffer went from BUFx16f to BUFx24 for the 55 ps aim; 1,032 hold buffers
(2.9% of cell area). Global route -93.5 ps, repaired -41.3 ps; routed -47.3 ps.

At the routing stage, in the flow's extraction, no clock net read above 80 ps; the worst were
``clknet_5_10_0_clk_regs`` at 79.7 ps, ``clknet_0_clk_regs`` at 73.4 ps and
``clknet_5_11_0_clk_regs`` at 68.9 ps, which the placement estimate had read at 41.5, 33.8
and 43.8 ps, and a global route of the same database at 68.2, 66.1 and 66.5 ps. Over the
clock nets above 50 ps extracted, the extraction was at most 1.18 times the global route's
figure and up to 2.17 times the placement estimate's. 138 input pins read above 110 ps and 9
above 150 ps (worst ``place6776/A`` at 177.6 ps).

Final stage, at SS in the flow's own extraction:

- final round: -28.6 ps on estimates, -39.8 ps extracted (an 11.2 ps loss, against 83.6 ps in
  the fifteenth pass); 478 instances added, 69 resized;
- threshold swap, 148 cells: -1.8 ps;
- repeater pass: no data net above its limit; one clock net,
  ``clknet_5_10_0_clk_regs``, above 78 ps: BUFx16f moved its loads' arrivals by 6.3 ps and
  was not kept, BUFx24 (loads 74.2 ps, arrivals moved 2.3 ps) was kept;
- size-up: 18 cells, among them the clock leaves ``clkbuf_u_column0`` and
  ``clkbuf_u_column2`` (BUFx12 to BUFx5) and ``clkbuf_leaf_271_clk_regs`` (BUFx8 to BUFx2),
  +0.8 ps chosen, **+3.9 ps** once routed; hold +4.0 ps at FF;
- last repeater pass: no net; last threshold swap: no cell.

The top's sign-off and flat timing
----------------------------------

The top's sign-off (``erc_top``, 35 min) gave **SIGNOFF FAIL**, 26 passed, failed: slack,
open: goals. The one failing item was ``pending/*``: "nothing fails under the pending row
erc_top:slack: remove the row"; the run's ``signoff/pending`` still held that row of the
previous top, which this top no longer misses. Figures: setup **+3.94 ps** at SS, hold
**+4.01 ps** at FF, 258.4 mW, wire length 303,360 um, cell area 3,770.1 um2; routing, drc,
lvs, IR drop and levels passed. The row is removed at the commit after the run, and
``runs/signoff.csv`` holds the run's recorded figures.

``make flat-timing`` ran by hand in the second clone, on cores 8 to 14, on the run's sign-off
netlists and parasitics (``build/signoff/erc_top`` and ``build/signoff/erc_column`` of the
first clone), since the run's own flat-timing step waits for the top's sign-off and the gate
simulations. Functional mode: setup **-3.4 ps** at SS on 2 endpoints, ``m_axis_tdata[224]`` and
``[246]`` from ``u_bag_control.u_result_stream.beat_select[4]`` (their output budget counts from
the mean clock arrival over every register of the flat design, the columns' included); hold
+1.9 ps at SS and +4.0 ps at FF with 6 ps, and -2.1 ps at SS on 1 endpoint with the next
stepping's 10 ps; **no clock net over 80 ps** and no data net over 150 ps at SS or FF; 285
input pins over 110 ps at SS (13 in the top, 68 in each column) and 5 at FF. Shift mode:
setup met, hold +2.9 ps at SS and +4.0 ps at FF with 6 ps (-1.1 ps at SS on 1 endpoint with
10 ps), no clock net over 80 ps, no data net over 150 ps. The step reads FAIL on the
functional mode's setup alone.

``make targets`` then ran by hand in the same way (the second clone's column and top
floorplan databases and views are byte-identical to the first clone's) and **passed** for the
base revision: the column with SLVT 9.7%, hold buffers 6.1% and no clock net over 80 ps or
data net over 150 ps at SS and FF; the top with channels of 10.304 um, SLVT 8.7%, hold
buffers 3.9% (1,458), register clock arrivals at SS 573.6 to 623.8 ps, **no clock net over
80 ps** and no data net over 150 ps at SS and FF, and 9 data nets over the next stepping's
110 ps at SS (0 at FF).

Not done
--------

- The end of ``make signoff``: the gate simulations, the run's own flat-timing and targets
  steps, the top's ECO of the next stepping, its sign-off, and the
  next stepping's flat timing and targets. The run was stopped when the pass closed.
- The TT corner of the top's clock pins (``make targets`` reads SS and FF).
- ``2ea03b7`` (the tree's nets held to 60 ps on a global route) ran only in the clock tree
  stage of a trial top built on a placed column's views, where three tree nets read above
  60 ps on the first global route and were each sized to BUFx24 and then split. No top has
  been routed with it.
