Fourth closure pass
===================

This pass changes how the final round and the ECOs time the nets that they change, routes
the column's clock nets on M5 and M6, frees the scan enable in the repairs on global and
extracted routes, repairs slew a second time after setup repair, and gives the top its final
round again. Trials marked *scratch* ran on copies of the third closure pass's databases, in
build folders that were not kept; their figures are the logs' own lines as read at the time.
The section "Run of make signoff" gives the whole run from a clean checkout.

Final round on extracted and estimated wires
--------------------------------------------

In the third pass the final round took the column from -10.6 ps routed to -43.2 ps, and in the
second pass it had cost the top 26 ps (``closure_third_pass.rst``). The round read the routed SPEF and then repaired: every net that a repair buffered,
resized or moved kept the parasitics of its old wire, so the resizer judged its changes on
wires that no longer existed, and the new routes came out longer than it had assumed.

``flow/lib/final.tcl`` now estimates every net from placement first and then reads the
routed SPEF on top, at both corners, after ``global_route -start_incremental``. Unchanged nets
keep their extracted wires; a net that a repair touches loses its SPEF entry and is timed on
its placement estimate. The column's and the top's ECO scripts do the same before they read
sign-off's parasitics.

Scratch trial on the third pass's routed column (8 threads); both rows start from that route
(-10.6 ps at SS, hold -4.1 ps at FF):

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Before routing (flow)
     - After the route (flow, SS setup)
     - After the threshold swap
   * - third pass (SPEF only)
     - 111 added, 23 resized, 463 moved
     - not recorded
     - -43.2 ps; hold -4.3 ps at FF
     - 28 cells swapped: setup +10.5 ps
   * - estimates under the SPEF
     - 114 cells added, 23 resized, 404 moved
     - setup +2.4 ps, hold -4.1 ps, 1 slew pin
     - -10.5 ps; hold -4.6 ps at FF
     - 32 cells swapped: setup +10.2 ps, hold +7.4 ps at FF

Sign-off ``--only slack,clocks,electrical`` on the swapped layout of that trial: ``slack``
passed (setup +10.165 ps, hold +7.85 ps), ``electrical`` failed on one pin and ``clocks`` on
register clock pins at TT (both below).

Buffer removed by setup repair
------------------------------

The one electrical miss of that trial, at every corner::

   _22864_/B   242 ps against 150 ps

Setup repair had removed the buffers between ``place4356`` (``BUFx24``) and ``_22864_``, which
lies 150 um away, and the repair before it had fixed slew only. The round now runs
``repair_design -slew_margin`` a second time after ``repair_timing -setup``, and prints its
figures on the line ``final: repaired before routing``.

Clock nets on M5 and M6 in the column
-------------------------------------

The clocks check of the same trial failed at TT::

   u_align.row_saturate / row_shift[3] CLK   63.74 ps against 60 ps

The leaf buffer ``clkbuf_leaf_26_u_align.row_clk`` (``BUFx8``) drives six registers and 26 fF,
and 17 ps of the transition is wire delay on M4. The tree is built and estimated on M5
(``set_wire_rc -clock -layer M5``), but the router was free to take clock nets down to M4. A
setup variable ``clock_min_routing_layer`` (column M5, top M4) now sets the lowest clock layer
in the route, the final round, the swap and both ECOs; the stages before routing keep M4.
This is the first run with it, and the whole run below gives its result.

Scratch ``make targets`` on the same layout with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - clock nets above 80 ps
     - 1 (``clkbuf_0_clk/A``, 81.76 ps)
     - 0
   * - data nets above 150 ps
     - 1
     - 1
   * - data nets above 110 ps
     - 72
     - 2
   * - register clock insertion
     - 294.7 to 342.8 ps, skew 48.1 ps
     -

SLVT share 9.6%, hold buffers 6.3% of cell area. The one slow clock net is the clock port's
own net: the port's ``BUFx4`` driver feeds 17 fF to ``clkbuf_0_clk`` and ``delaybuf_8_clk``.

Scan enable in the repairs
--------------------------

Both constraint files hold ``scan_en`` at 0 by case analysis, so the repairs never saw the
enable tree's slew, and the top's routed strip outran its placement estimates (third pass:
worst ``waiting_q[59]`` SE at 206.5 ps). ``flow/lib/route.tcl`` and the final round now remove
that case analysis around their ``repair_design`` calls and the round's slew counts, and set it
again after.

Scratch trial on the third pass's top (its tree database and column views, 4 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Third pass
     - This pass
   * - global route, after repair
     - not recorded
     - -61.3 ps, then -54.1 ps (TNS -971 ps)
   * - routed, setup at SS
     - -59.4 ps (TNS -2,872 ps)
     - -67.3 ps (TNS -749 ps)
   * - routed, slew misses (flow)
     - not counted
     - 26 pins, worst ``place6712/A`` 221 ps, then ``u_column1/fill_data[214]`` 203 ps

The final round of that trial was stopped with the session after its routed count (28 slew
misses, hold -0.7 ps at FF). The top's round is on again by default (``TOP_FINAL_REPAIR ?= 1``).

Constraints read on the extracted tree
--------------------------------------

The port budgets count from the register nearest the clock's mean arrival, and that register
is chosen when the constraints are read (``at_mean_arrival``). The final round read them
with the routed database, before the SPEF, so the reference was chosen on a tree without wire
delay; the threshold swap read them again on the extracted wires, as the third pass had found
to agree with sign-off. In the run of ``make signoff`` at b88711e (below) the two sessions
disagreed by 22 ps on the same routed column, and the round repaired the wrong paths::

   final: routed setup WNS -28.2 ps at SS, hold worst -2.8 ps at FF, 30 slew misses
   final: SS setup WNS -3.0 ps, hold worst 27.4 ps          (after the round, round's view)
   swap, before: WNS -25.1 ps, TNS -193.3 ps at SS           (same layout, swap's view)
   swap, after: WNS -2.5 ps, TNS -2.5 ps at SS

Sign-off's ``slack`` check of that column failed on the path that the swap had left::

   fail setup/func/SS: -0.002605 ns (at least 0), access_write to
   u_access_register.macro_write$_SDFF_PN0_/D; 1 of 10428 endpoints miss

The final round, both ECOs, the ECOs' timing sessions and flat timing now read the
constraints after the parasitics (abebc4a). *Scratch*: the final stage of abebc4a on the
same routed column (a copy of that run's build folder, 8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - b88711e (make signoff)
     - abebc4a (scratch)
   * - routed, round's view
     - -28.2 ps at SS, hold -2.8 ps at FF
     - -50.9 ps at SS, hold -0.1 ps at FF
   * - round
     - 182 added, 27 resized, 632 moved, 1 removed
     - 160 added, 33 resized, 334 moved, 2 removed
   * - extracted after the round (flow)
     - -3.0 ps (round's view), -25.1 ps (swap's view)
     - +0.5 ps, hold +5.4 ps at FF
   * - threshold swap
     - 29 cells, -2.5 ps at SS, hold +5.0 ps at FF
     - 23 cells, +10.0 ps at SS, hold +4.4 ps at FF
   * - sign-off ``slack``
     - fails, -2.6 ps (``access_write``)
     - passes: setup +10.0 ps at SS, +76.8 at TT, +107.9 at FF; hold +15.6 ps at SS,
       +10.8 at TT, +4.4 at FF, the same in shift mode
   * - sign-off ``electrical``
     - passes
     - passes

The flow's figures after the swap now equal sign-off's to 0.1 ps.

The whole sign-off run of that scratch column (``signoff run signoff/erc_column.toml -j 3``,
41 minutes, without ``--record``) gives the column's first SIGNOFF PASS::

   SIGNOFF PASS erc_column: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +10.0 ps at SS and hold +4.4 ps at FF (both modes); clocks pass, with the
register clock pins at most 39.8 ps at TT (``u_align.row_anchor_q[2]``; 63.7 ps on M4 in the
third pass's trial above), a mean insertion of 290.0 ps at SS and a port skew of 21.8 ps;
electrical passes; IR drop 0.351%; power 54.7 mW; 31,275 placed cells. A second whole run of
the same column with ``--record`` (``-j 4``, 33 minutes), which wrote the column's rows of
``runs/signoff.csv``::

   SIGNOFF PASS erc_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run of make signoff
-------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once as one command in a clean clone of commit
b88711e with an empty build folder (started 10:38, every step ended after 268 minutes). It is
the first run of it in which every step ran::

   column-final      pass  105 min
   top-final         pass  100 min
   erc_column        FAIL  36 min   27 passed; failed: slack
   erc_top           FAIL  40 min   25 passed; failed: slack, levels; open: electrical, goals
   column-eco        FAIL  4 min    EST-0104 in the ECO's first repair
   erc_column_eco    FAIL  3 min    (no ECO database)
   latency           pass  2 min
   gate-sims         pass  13 min
   flat-timing       FAIL  6 min
   targets           FAIL  3 min
   top-eco           FAIL  0 min    not run: column-eco did not pass
   erc_top_eco       FAIL  8 min    (no ECO database)
   flat-timing-next  FAIL  0 min
   targets-next      FAIL  0 min
   signoff: 4 of 14 steps passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - erc_column
     - erc_top
   * - Setup at SS
     - -2.6 ps, 1 of 10,428 endpoints (``access_write`` into ``macro_write``)
     - -0.6 ps, 4 of 8,822 endpoints (``lkp_data[33]`` into ``u_bag_control.bag_anchor[9]``)
   * - Hold at FF (SS)
     - +5.0 ps (+17.2 ps)
     - +4.8 ps (+27.9 ps)
   * - Pins over 150 ps
     - none
     - 13 at SS, 11 at TT, 11 at FF (worst ``_30189_/C`` 197.3 ps at SS)
   * - Clocks, IR drop, power
     - pass; 0.351%; 54.7 mW
     - pass; 2.400%; 257.4 mW
   * - drc, lvs, equiv, rtl, gatesim, mutants, coverage
     - pass
     - pass
   * - Placed cells
     - 31,298
     - 25,154 (115,353 logic cells over both levels)
   * - ``make targets``
     - pass: 0 clock nets above 80 ps and 0 data nets above 150 ps at SS and FF; 66 data nets
       above 110 ps at SS, 1 at FF; SLVT 9.6%, hold buffers 6.2%
     - fail: 3 clock nets above 80 ps at SS, 1 at FF; 4 data nets above 150 ps at SS, 2 at
       FF; 151 above 110 ps at SS, 11 at FF; SLVT 7.9%, hold buffers 3.0%
   * - Flat timing
     - func SS setup -21.1 ps, hold -8.6 ps at SS and -14.4 ps at FF (``flat_timing.rst``)
     -

The column's miss and the flat hold misses are the constraints read before the parasitics
(above and ``flat_timing.rst``). The top's slew misses: ``place5106`` (``BUFx4``) drives
eight loads 17 to 37 um away at 197 ps, which the final round's ``repair_design`` left on its
extracted wire; the replay queue macro's ``rclk`` and ``wclk`` at 172 ps behind their own
``BUFx12``; and ``u_column0/fill_data[181]`` at 159 ps. ``levels`` fails because the column's
own run failed. The top's final round: routed -47.8 ps at SS, hold -4.5 ps at FF, 58 slew
misses; before routing +1.1 ps and 6 misses; after the route and extraction -7.5 ps; after the
swap (50 cells) -0.6 ps in the flow, as in sign-off.

Both ECOs stopped in their first ``repair_design`` with ``EST-0104`` (inconsistent parasitics
state): they made the placement estimate before the incremental global router started, where
the final round makes it after. c3ff4c6 moves it (``eco_next_stepping.rst``).

Failed attempt, *scratch*: c3ff4c6 added ``buffer_slew_misses``, which put one ``BUFx4`` at
the centre of the loads that ``repair_design`` left over the limit. The final round of
c3ff4c6 ran on a copy of this run's routed top (7 threads, the column views of this run):

.. list-table::
   :header-rows: 1

   * - Figure
     - make signoff (b88711e)
     - scratch (c3ff4c6)
   * - round, before routing
     - +1.1 ps, 6 slew misses
     - +0.1 ps, 4 buffers added, 2 slew misses (the macro clock pins)
   * - after the route and extraction (swap's view)
     - -7.5 ps
     - -29.1 ps
   * - after the threshold swap
     - -0.6 ps (50 cells)
     - -2.4 ps (89 cells)
   * - sign-off ``--only parasitics,slack,electrical``
     - setup -0.6 ps; 13 pins over 150 ps at SS
     - setup -3.7 ps (same path); 30 pins over at SS, 26 at TT, 22 at FF, worst
       ``slew_fix10737/A`` 224.5 ps

The new buffer's input took the slow transition: the time goes in the long wire from the
weak driver, not in the loads, so a buffer at the far end only moves the miss. The procedure
was taken out again (the commit after 4cf4a1f); upsizing the driver or a repeater part way
along the wire are the next things to try. The round's full route again moved setup by 22 ps
between the two runs, so the top's setup figures of either run carry that spread.

``runs/signoff.csv`` holds the figures that ``--record`` wrote: the rows of ``erc_column`` and
``erc_column_eco`` from the scratch runs above (abebc4a, c3ff4c6), those of ``erc_top`` from
``make signoff`` at b88711e.
