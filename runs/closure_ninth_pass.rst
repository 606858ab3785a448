Ninth closure pass
==================

This pass started ``make signoff SIGNOFF_FLAGS=--record`` three times, each from a clean clone
with an empty build folder, read what the runs left and tried fixes by hand on copies of their
databases. The figures are the logs' and reports' own lines; the logs are not in the
repository.

* At ``f47e6af`` (the head of the eighth pass), started 22:25 UTC. It was stopped at 00:57
  in the top's final stage, after the threshold swap (+10.1 ps at SS in the flow's own
  timing), once its column ECO had failed sign-off (below), to free the cores.
* At ``b918c0f`` (column views with checks over the input transition, regfile clock buffers
  beside their pins, the top ECO on the column ECO's abstract), started 22:41 UTC. Its top ECO
  was stopped at 01:40, since its column ECO carried the same fault; its base steps all ran.
* At ``3093f99`` (the mend rule below and a second mend on the column's ECO), started 00:58
  UTC. At about 01:50, during the column's sign-off step and before any other, the clone was
  moved to ``4b9151e``, which changes only ``signoff/pending`` (the top's slack row goes,
  since the run at ``b918c0f`` found nothing failing under it); no build reads that file. ``runs/signoff.csv`` holds the rows that
  ``--record`` wrote in this run.

The three runs did not give the same top: at ``b918c0f`` the top's placement repair began at
-227.2 ps and its global route read -139.2 ps, at ``3093f99`` -223.1 and -106.9 ps, on column
builds of the same scripts. So a figure below holds for the run that it names only.

The run of ``make signoff`` at 3093f99
--------------------------------------

Started 2026-12-23 00:58 UTC, from a clean clone with an empty build folder; the clone took
``4b9151e`` during the column's sign-off step, as above.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Figures
   * - column-final
     - pass
     - 46 min
     - routed -50.9 ps, final round +0.5 ps, threshold swap +10.0 ps at SS (the same figures as
       the run at ``6a88a22``; the runs at ``f47e6af`` and ``b918c0f`` gave -12.4, -1.0 and
       +7.2 ps on the same scripts)
   * - erc_column
     - **SIGNOFF PASS**, 28 passed
     - 17 min
     - setup +10.0 ps, hold +4.4 ps, IR drop 0.351%
   * - top-final
     - pass
     - 52 min
     - placement repair from -223.1 ps; global route -106.9 ps, repaired -27.2 ps; routed
       -54.5 ps; extracted after the final round -55.6 ps; threshold swap (31 cells) +10.1 ps;
       repeaters: 29 data nets and no clock net above the limit, 29 repeaters, none left in the
       second round, 7 min; size-up: nothing to change; **+11.6 ps** at SS, hold +4.8 ps at FF
   * - erc_top
     - **SIGNOFF OPEN**, 28 passed
     - 15 min
     - setup +11.2 ps at SS (``lkp_data[32]`` into ``u_lookup_control.c0_base_q[17]``), hold
       +4.8 ps; no pin over its limit at any corner (worst ``u_column0/fill_data[160]`` at
       146.8 ps at SS); IR drop 2.433%. Open: goals, only the ``tool:`` row
       ``bench_lookup_latency_cycles``. The first run of ``make signoff`` in which the top
       passes every check that the project can meet
   * - column-eco
     - pass
     - 41 min
     - ECO 425 added, 153 resized, 60 moved (1.85%); mend 13 added, 1 resized, 1 moved; second
       mend nothing to do (4 min); setup +6.0 ps at SS, hold +4.2 ps at FF with 10 ps
   * - erc_column_eco
     - **SIGNOFF PASS**, 29 passed
     - 11 min
     - changed cells 1.9077%; setup +6.0 ps, hold +4.2 ps
   * - latency
     - pass
     - 1 min
     - 6 cycles against 7
   * - gate-sims
     - pass
     - 6 min
     - scan shift through every chain of both routed netlists, four-state run of the top
   * - flat-timing
     - FAIL
     - 3 min
     - func SS setup **-22.2 ps** (TNS -130.3 ps, 12 endpoints: 8 in ``u_column0``, 1 in
       ``u_column2``, 3 at the top), worst ``u_bag_control.u_drain_sequencer.drain_valid`` into
       ``u_column0``'s ``gen_select[1].select[4]``; hold passes in both modes at SS and FF
       (+3.7 ps func FF, +0.1 ps shift FF); with 10 ps, -0.3 ps func FF (1 endpoint) and -3.9 ps
       shift FF (12); 1 clock net over 80 ps (``clkbuf_trunk_u_column0/Y``) and 1 data net over
       150 ps at SS
   * - targets
     - FAIL
     - 1 min
     - top: 1 clock net above 80 ps at SS and at FF: the column clock trunk from
       ``clkbuf_trunk_u_column0`` to ``clkbuf_trunk_u_column1``, 79 um apart, 132.7 ps at the
       second's input at SS (51.8 ps on the routed top of ``1cb0de5``); the regfiles' clock
       pins read 52.0 to 58.6 ps. No data net above 150 ps; SLVT 7.9%, hold buffers 3.0%; the
       column's targets pass
   * - top-eco
     - pass
     - 37 min
     - columns moved onto the column ECO's abstract; ECO 202 added, 15 resized, 5 moved (0.86%,
       7 min), 425 nets routed, 0 violations; threshold swap; mend 168 added, 11 resized, 2
       moved (18 min); second mend 20 added (5 min). Flow's own timing at the end: setup
       -2.9 ps at SS, hold +3.0 ps at FF with 10 ps (func; +1.1 ps in shift), 142 pins over
       110 ps at SS and 82 at FF (469 and 49 before the ECO)
   * - erc_top_eco
     - **SIGNOFF FAIL**, 27 passed
     - 16 min
     - failed: slack (setup -2.9 ps at SS on 1 of 8,822 endpoints, the tag regfile 0's read
       into ``u_column0/access_way[0]``; hold +1.1 ps with 10 ps), electrical (142 pins over
       110 ps at SS, 91 at TT, 82 at FF; worst ``place6329/A`` at 275.4 ps, then
       ``u_column1/fill_data[42]``), goals (the latency goal, which had no pending row for this
       configuration; one is added). Changed cells 1.6866%. The macros check passes: the
       columns' abstract is now the column ECO's
   * - flat-timing-next
     - FAIL
     - 4 min
     - func SS setup -19.4 ps (TNS -57.2 ps, 9 endpoints); hold with 10 ps passes in func at SS
       and FF (+3.0 ps at FF) and misses by 0.3 ps in shift at FF (2 top endpoints); data nets
       over 110 ps: 117 at SS and 72 at FF, all in the top; 1 clock net over 80 ps
   * - targets-next
     - FAIL
     - 2 min
     - top: 1 clock net over 80 ps, 114 data nets over 110 ps at SS and 71 at FF; the column's
       targets pass

The run ended at 03:51 UTC, 173 minutes after it began: 8 of 14 steps passed.

Causes and fixes
----------------

**The column's views were optimistic at the top.** In the run at ``6a88a22`` flat timing read
-17.3 ps on a path from the tag regfile into ``u_column3``'s access register, which the top's
own timing passed. On the routed top of ``1cb0de5`` the top read +24.0 ps on the same kind of
path. The view's setup and hold checks were scalars: ``write_timing_model`` takes each input's
check at the transition that the port has in its session, and the view is written without a
driving cell, so at an ideal edge. The top drives the column's inputs over long nets: on that
top the 1,208 column inputs read up to 147 ps at SS (346 between 60 and 80 ps, 552 above
80 ps).
Written at 0, 80 and 150 ps, the column of that run moved its setup checks by a median of 24.1
and 40.2 ps. Commit ``b918c0f`` writes the view at 0, 40, 80 and 150 ps in the same session and
merges the checks into tables over the constrained pin's transition
(``flow/erc_top/abstract.tcl``; a view that differs in more than the checks' numbers stops the
stage). On the routed top of ``1cb0de5`` the path above went from +24.0 to -6.0 ps, and the top's
worst slack from -0.7 to -6.0 ps (TNS -11.6 ps, 4 endpoints).

In the run at ``b918c0f`` the top then closed: its global route read -139.2 ps (the untabled
views' run at ``f47e6af`` read -65.4 ps), the final round and threshold swap brought it to
+10.2 ps, and ``erc_top`` passed slack (setup +9.5 ps at SS, hold +1.9 ps) and electrical,
and failed only because ``signoff/pending`` still held the slack row. Flat timing went from
-17.3 to -10.7 ps (below).

**The views leave out the derating.** Flat timing of the run at ``b918c0f`` reads -10.7 ps at
SS on ``u_bag_control.u_drain_sequencer.drain_valid`` into ``u_column0``'s
``gen_select[5].select[4]``, 7 endpoints, TNS -23.1 ps; the top's timing gives the same path
+23.3 ps at the column pin. The view's setup check at ``drain_valid`` is 238.0 ps at an ideal
edge, while the column alone, with its 5% derating, gives 490.0 ps of data path, 26.7 ps of
setup and 246.3 ps of clock insertion, 270.4 ps in all. The column's view was written three
times in one session on that column: as the flow does, after ``unset_timing_derate``, and with
10% in place of 5%. The three views were the same to the last digit (setup 238.01064 ps, hold
188.40913 ps, insertion 298.28351 ps at ``drain_valid``), so OpenSTA's ``write_timing_model``
ignores ``set_timing_derate``. At the top the erc_column cell's arcs take the top's cell
derating, which covers the clock-to-output arcs, but a check is not a cell delay, so every
input check of the column misses the derating of the column's own paths, about 5% of the data
path plus 5% of the insertion: 37 ps at ``drain_valid``. Hold checks miss it too, in the
other direction. This is not fixed in this pass. A fix would take each input's check from the
column's own derated timing (the slack of each port with an input delay of 0 against the clock
port, at each input transition) in place of ``write_timing_model``'s numbers.

**Regfile clock pins.** The tag regfile 1's clock pins read 90.6 ps at SS in the run at
``6a88a22``. The two pins load their shared buffer with about 50 fF, and the buffer stood where
its tree net had a load, 24 um from the pins on the placed top of ``1cb0de5`` (97.6 ps there).
Commit ``b918c0f`` gives the regfiles a BUFx16f (44.5 ps into 46 fF at SS, LVT, against 55.8 ps
for a BUFx12) no further than 10 um from the pins. In the run at ``b918c0f`` the tag regfiles'
pins read 51.5 and 60.7 ps routed, but the replay queue's read 147.7 ps: its buffer stood 12 um
from the pins in a straight line, but beside the far edge of the macro (the pins are on its
left edge, the buffer at x = 100.3 um, right of the macro's 99.1 um), and the route went round
the macro on about 75 um of M5 to M7. Flat timing's list of clock nets over 80 ps then named
``clkbuf_u_lookup_control_u_replay_queue_u_queue_u_macro/Y`` and the column trunk's
``clkbuf_trunk_u_column0/Y``. The tag regfile 1's
buffer also stood beside the macro's far edge (x = 136.6 um, the macro ends at 135.1 um), and
its net crossed the macro on M6 (about 13 um of wire) and read 51.5 ps.

A fix was tried and is not committed: it kept such a buffer on the pins' side of the macro edge
that holds them, and tried only tree nets whose nearest load lay on that side. By hand from the
placed top of the run at ``b918c0f`` (``make top-final`` in a copy of that run's build folder,
8 threads on cores 8 to 14), the three buffers stood on the pins' side and the pins read 50.4
to 58.8 ps at placement, but the tag regfile 1's clock came 14.3 ps after its target (525.7
against 511.4 ps; 4.5 ps in the run at ``b918c0f``), since the nets on that side arrive late.
After the final round and the threshold swap the top read -29.3 ps at SS on one endpoint, the
tag regfile 1's read into ``u_column0/access_read``, where the run at ``b918c0f`` read
+10.2 ps. The trial was stopped in the repeater pass. A fix has to keep the macro's arrival:
for example a route across the macro on M6 for the replay queue's clock net, as the tag
regfile 1's took, in place of the way round it; why the router went round was not read.

**The column's ECO failed hold at f47e6af.** ``erc_column_eco`` failed slack with hold
-2.24 ps at FF on 4 endpoints (``half_sums[349]/SI`` and three access register inputs), where
the run at ``6a88a22`` had passed with +4.2 ps. Since ``63cad19`` the mend routes only its own
nets; it left the access register inputs, 0.7 to 2.0 ps short at FF with 49.4 to 52.1 ps of
setup at SS, because its rule let an HB1 in only where 30 ps of setup stayed after 25 ps, and
counted an HB1 as 8 ps of hold at FF, where the kit's tables give 12.5 to 14 ps. Commit
``3093f99`` counts an HB1 as 10 ps at FF and lets it in where 20 ps of setup stays (the table's
31 ps at 1.44 fF), and runs a second mend on the column's ECO too, as on the top's. By hand on
that run's column ECO (the scripts of ``3093f99``, 4 threads), a second mend with the new rule added 4
cells and brought the flow's hold at FF from -2.2 to +2.2 ps; with the old rule the same mend
added 1 cell and left -2.1 ps.

**The top ECO's column abstract.** The macros check of ``erc_top_eco`` at ``6a88a22`` found
the columns' LEF in the top ECO's layout different from the column ECO's: the column ECO's
abstract has its obstruction boxes start at x = 0.097 um in place of 0.133 um, on 10 layers.
``odb::dbBox_destroy`` did not remove a master's obstruction (the count went from 10 to 11 after a destroy and a create), so commit ``b918c0f`` reads the
column ECO's abstract as a library of its own name, moves the four columns onto it with
``swapMaster`` (the pins are the same) and drops the base's library. By hand on the routed top
of ``1cb0de5`` the ECO's first steps then read and timed the top as before.

**The top's ECO.** In this run the top's ECO ran with every change of this pass and the last:
it routes only the nets of changed cells, it has a second mend, and its columns take the column
ECO's abstract. Hold now closes with 10 ps in the flow's own timing (+3.0 ps at FF; -18.3 ps
at ``6a88a22``). Two misses stay. Slew: ``repair_design`` at 110 ps, on sign-off's parasitics
for the nets that it does not touch and on estimates for those that it makes, left 154 pins over
110 ps at SS once its nets were routed, and the mends do not repair slew; 142 stay at the end
(at ``6a88a22``, where every net was routed again, 108). The long nets of the strip into the
columns are most of them. Setup: -2.9 ps at SS at the end (-1.2 ps after the threshold swap that follows the ECO), where
the base read +11.6 ps; its paths were not read. Neither was worked on in this pass.

**The latency goal.** Tried once more at ``b918c0f`` with ``signoff`` 1.6d on a scratch copy
whose bench list held the latency monitor (``--only design,bench,goals``, 24 s): the bench
passed 15 of 15, the goal read 6 cycles, and ``design`` failed on ``bench/inside`` at the same
15 places. The ``tool:`` row stays.

Still open
----------

- The lookup latency goal: the ``tool:`` row (tried again, same result).
- Flat timing, -22.2 ps on setup: the column's views leave out the derating of its own paths
  (``write_timing_model`` ignores ``set_timing_derate``). The fix named above was not written.
  This is the second well-founded attempt on flat timing that fell short (the first, a
  minimum delay on the access pins, was taken back in the eighth pass); the tables of
  ``b918c0f`` removed one of the two causes.
- The top's target check: the column clock trunk at 132.7 ps at SS in this run; the replay
  regfile's clock net at 147.7 ps in the run at ``b918c0f``. Both are routes that go a long way
  round on a net whose ends are placed well; the cause in the router was not read.
- The next stepping of the top: slew (142 pins over 110 ps) and setup (-2.9 ps), as above.
- The column's build differs from run to run on the same scripts (two outcomes in three runs),
  and so does the top's; the cause was not looked for.
