Tenth closure pass
==================

This pass ran ``make signoff SIGNOFF_FLAGS=--record`` once, as one command, from a clean clone of
commit ``0e5d277`` with an empty build folder, on a machine whose build folders from earlier
passes were gone. It began at 04:35 UTC on 2026-12-23. The figures are the logs' and reports'
own lines; the logs are not in the repository. Every step ran slower than in the ninth pass on
the same scripts (the column's build 68 against 46 minutes, its ECO 69 against 41, the top's
build 131 against 52), so the run's times do not compare with the ninth pass's.

What changed since the ninth pass
---------------------------------

* ``8b86500``: the column's timing views carry the column's derated input checks
  (``flow/erc_top/abstract.tcl``). ``write_timing_model`` ignores ``set_timing_derate`` (ninth
  pass), so the script now takes each data input's slack, by edge, at each of the four input
  transitions, once with the column's 5% derating and once without it, and adds the
  difference to the check that ``write_timing_model`` writes for that pin, edge and
  transition. The view stage prints how much it added: at most 49.2 ps at SS, 37.8 ps at TT
  (``setup_rising`` fall of ``drain_valid`` at 150 ps) over 1,204 checks. A check whose pin
  has no such slack, or one that the derating would loosen by more than 0.5 ps, stops the
  stage.
* ``0fe46f4``: a BUFx12 repeater halfway along the top's column clock trunk between two column
  trunk buffers (``flow/erc_top/clock.tcl``). The trunk from column 0's buffer to column 1's
  spans 79 um; in the run at ``3093f99`` its route went 33 um down into the strip and back,
  some 150 um, and read 132.7 ps at SS against 80.
* ``0e5d277``: the top's ECO runs the base top's repeater pass (``flow/lib/split.tcl``) on its
  own extracted layout, with the next stepping's constraints and the clock tree frozen, before
  its threshold swap (``flow/eco.mk``). In the run at ``3093f99`` one of the ECO's
  ``repair_design`` buffers stood 49 um from the load that it was put in for (275 ps at SS),
  and 142 pins were over 110 ps in the stepping's sign-off run.

The run of ``make signoff`` at 0e5d277
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Figures
   * - column-final
     - pass
     - 68 min
     - routed -50.9 ps, final round +0.5 ps, threshold swap (23 cells) +10.0 ps at SS, hold
       +4.4 ps at FF: the same figures as the runs at ``6a88a22`` and ``3093f99``
   * - erc_column
     - **SIGNOFF PASS**, 28 passed
     - 24 min
     - setup +10.0 ps at SS, hold +4.4 ps at FF; IR drop 0.351% VDD, 0.344% VSS
   * - top-final
     - pass
     - 131 min
     - placement repair from -219.7 to -1.4 ps; clock tree: column trunk arrivals 92.0, 159.6,
       227.3 and 295.0 ps, register tree delayed by 302.8 ps, 792 hold buffers (2.3% of cell
       area); global route -51.8 ps, repaired -53.6 ps; routed -64.4 ps; final round: +1.5 ps on
       estimates, -58.9 ps extracted; threshold swap (413 cells) -24.9 ps; repeaters 32 and 2
       in two rounds (28 min); size-up 17 cells (9 of another width) **+4.5 ps** at SS, hold
       +5.3 ps at FF
   * - erc_top
     - **SIGNOFF OPEN**, 28 passed
     - 27 min
     - setup +4.5 ps at SS (the tag regfile 1's ``rdata_out[34]`` into
       ``u_column0/access_read``), hold +5.3 ps func FF and +1.9 ps shift FF
       (``scan_in[12]`` into ``u_column3/scan_in[0]``); no pin over its limit (worst
       ``place6747/A`` at 149 ps at SS); IR drop 2.400% VDD and VSS. Open: goals, only the
       ``tool:`` row ``bench_lookup_latency_cycles``
   * - column-eco
     - pass
     - 69 min
     - the same cells and figures as at ``3093f99``: ECO 425 added, 153 resized, 60 moved
       (1.85%); mend 13 added, 1 resized, 1 moved; second mend nothing to do; setup +6.0 ps at
       SS, hold +4.2 ps at FF with 10 ps
   * - erc_column_eco
     - **SIGNOFF PASS**, 29 passed
     - 20 min
     - setup +6.0 ps at SS, hold +4.2 ps at FF with 10 ps; frozen: no change to the clock tree,
       pins, pin order or outline
   * - latency
     - pass
     - 2 min
     - 6 cycles against 7
   * - gate-sims
     - pass
     - 14 min
     - scan shift through every chain of both routed netlists, four-state run of the top
   * - flat-timing
     - FAIL
     - 7 min
     - func SS setup **-11.8 ps** (TNS -248.5 ps, 36 endpoints, all in the top, none in a
       column), worst ``lkp_data[33]`` into ``u_bag_control.bag_anchor[25]``; hold passes in
       both modes at SS and FF (+4.8 ps func FF, +2.5 ps shift FF); with 10 ps, +0.8 ps func
       FF and -1.5 ps shift FF (2 top endpoints); no clock net over 80 ps; 4 data nets over
       150 ps at SS and 1 at FF (below)
   * - targets
     - **pass**
     - 3 min
     - both levels: no clock net above 80 ps and no data net above 150 ps at SS or FF; the top's
       SLVT 9.9%, hold buffers 3.2%; the column's SLVT 9.7%, hold buffers 6.1%
   * - top-eco
     - stopped
     - over 75 min
     - stopped at hand-in, in the ECO session's full detailed route (below); its steps after it,
       ``erc_top_eco``, and flat timing and targets of the next stepping did not run

Causes and fixes
----------------

**The derated checks moved the column's flat misses into the top's own timing.** At ``3093f99``
flat timing read -22.2 ps at SS on 12 endpoints, 9 of them inside the columns, on paths that the
top passed at +11.2 ps. With the derated checks the top's own timing sees those paths as flat
timing does: after its threshold swap the top read -5.9 ps at ``u_column2``'s inputs and
-1.2 ps at ``u_column3``'s, and the size-up closed them. Flat timing now finds no endpoint
inside a column that misses setup. The top's worst path after the swap was a tag regfile read
through the tag compare into ``u_lookup_control.hold_base_q[11]`` (-24.9 ps; the tag regfile 1's
outputs -24.9 ps against +46.4 ps at its inputs), which the size-up closed with 17 cells. The
final round of the top gained 5.5 ps (-64.4 ps routed, -58.9 ps after its round), since it
routes every signal net again and loses what it repairs on estimates (+1.5 ps) to the new route.

**Flat timing's remaining misses are port budgets.** All 36 endpoints are top registers behind
the lookup port (``lkp_data[33]`` and ``[34]`` into ``bag_anchor`` and ``c0_base_q``). The
top's port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). In the top's sign-off that register is a top register
(``u_lookup_control.c2_key_q[10]``, 571.8 ps), which shares the register tree with the
endpoints, and the same path reads +8.1 ps there with the reconvergence credit of the shared
tree. Flat timing chooses the register over every register of the flat design, the columns'
included, as ``flow/sta/flat_timing.tcl`` says; its reference arrives at 591.6 ps with the late
derating, and shares no tree with the top's registers, so the path gets no reconvergence
credit (0.0 ps) and reads -11.8 ps. This is a difference in what a port budget counts from,
not a path that the top's sign-off missed; the flat check was not changed in this pass. Which
count is nearer the chip's is not settled here: a register outside the top that launches into
the lookup port shares none of the top's clock tree either, so the reconvergence credit that
the top's sign-off takes against its reference register is not one that such a path gets. A fix
either gives the lookup port's paths some 20 ps of margin in the top's repair, or defines the
flat reference as the top's own; neither was tried.

**Slew at the column pins.** Flat timing counts 4 data nets over 150 ps at SS (worst
``u_column0/wire1343/A`` at 160.7 ps, then 153.9, 153.2 and 152.2 ps): each is a top net into a
column whose load inside the column is a long wire to the column's input buffer. The top's own
timing sees the column pin with the view's pin capacitance and no wire behind it, and read
143.9 ps at ``u_column1/fill_data[229]`` at TT and 149 ps at worst at SS. Not fixed in this
pass.

**The clock trunk.** No clock net is over 80 ps in this run at either level or corner, in the
target check and in flat timing; at ``3093f99`` the trunk between column 0 and column 1 read
132.7 ps. With the repeaters the trunk reached column 3 at 295.0 ps after the clock tree, and
the register tree was delayed by 302.8 ps to match it; the trunk's arrivals without the
repeaters were not measured on this top.

**A stray file.** The run left a file whose name is the single byte 0x04 in the checkout's root,
written at 07:33 during the repeater pass's second round; it holds one global-routing congestion
entry (three repeater nets on one horizontal edge, capacity 2, usage 3). ``flow/lib/split.tcl``
passes ``-congestion_report_file`` to ``global_route -end_incremental`` with a path under
``reports/``; which call wrote the stray name was not looked for.

The top's ECO in this run
-------------------------

The top's ECO began at 08:21 UTC. Its column views (the column ECO's, now with derated checks)
took until 08:25, and its four timing sessions before the ECO read, with the stepping's
constraints, setup 0.0 ps at SS, hold -1.4 ps at FF in shift mode, and 548 pins over 110 ps
at SS. The ECO session then repaired slew with 181 buffers and 24 resized cells on 212 nets,
and put 78 delay cells on 78 of the listed hold endpoints; 28 endpoints stayed on the list,
each with 22.9 to 42.5 ps of setup at SS (mostly ``u_bag_control.bag_number``), more than the
ECO's rule allowed a delay cell to take. The route of only the changed cells' nets met DRT-1231
twice (``u_lookup_control.u_miss_table.key_q[391]`` and
``u_lookup_control.u_pseudo_lru.state_q[60][0]``: their SE pins had no access point once the
new cells were legalized beside them), repeated those nets, and still ended with 290
violations after three leftover rounds, so the ECO fell back to routing all 27,319 signal nets
again, at 09:20. That route also came down to 290 violations (13,650 after its first round,
then 1,627, 1,038, 340, 291) and its leftover rounds left 290 again. The router's report
(``eco_drc.rpt``) lists 135 shorts, 57 end-of-line keep-outs, 49 metal spacings, 42 cut
spacings, 5 end-of-line spacings and 2 cut shorts, all in the strip below the columns
(y under 60 um, x from about 20 to 200 um), most on M2, several between a new hold or repeater
net and a fill or result net into a column. The ECO added 259 cells here (181 buffers and 78
delay cells) against 202 at ``3093f99``, on a top that already held 34 repeaters of its
final stage; why the router could not clear these places was not read further. The ECO
session then wrote its layout with the 290 violations (102 min 37 s in all): 259 added, 24
resized, 3 moved, 1.12% of 25,277 base cells; with the stepping's constraints setup -4.6 ps at
SS (TNS -15.6 ps), hold -12.4 ps at FF, 214 pins over 110 ps at SS and 82 at FF. The repeater
pass had just begun when the run was stopped at 10:29 UTC. The repeater pass is therefore not yet seen on the top; the top ECO's last full record is the run of
``3093f99``, where the same step routed 425 changed nets with no violation.

Starting figures of the next stepping
-------------------------------------

From the base databases of this run, before the ECOs:

* Flat timing, with 10 ps of hold uncertainty: hold endpoints below 0 are 0 in func at SS and
  FF and in shift at SS, and 2 in shift at FF (top registers, -1.5 ps). Data nets over 110 ps
  at SS: 227 driven from the top and 68 in each column; at FF 44 and 1.
* Per level, in the ECO's own sessions on the stepping's constraints (10 ps): the column lists
  33 endpoints below its 6 ps hold margin at FF (func and shift), none at SS; the top lists 54
  at FF in func and 106 in shift, none at SS, with hold -1.4 ps at worst (shift FF). The target
  check counts 68 data nets over 110 ps at SS in the column and 213 at the top.
* Cells: the column's ECO changed 578 of 31,275 base cells (1.85%) and its mend 15 more, against
  3%; at ``3093f99`` the top's ECO changed 1.69% in all. Both estimates are under 3%, so the base
  flow's margins were not changed.

Still open
----------

- The lookup latency goal: the ``tool:`` row (tried again at ``3bf2a5e`` and ``0e5d277``,
  same result).
- Flat timing, -11.8 ps on setup from the lookup port's budget, as above. Three attempts on
  flat timing have now been made (the access pins' minimum delay of the eighth pass, the view
  tables of ``b918c0f``, the derated checks of ``8b86500``); the last two removed the column
  misses, and what is left has the cause above.
- Flat timing's 4 data nets over 150 ps at the column pins, and hold with 10 ps in shift mode
  at FF (-1.5 ps, 2 endpoints), which is the next stepping's concern.
- The top's build still differs from run to run on the same scripts; the cause was not looked
  for.
- The next stepping of the top: its last full result is the run at ``3093f99`` (setup -2.9 ps,
  142 pins over 110 ps; ``runs/closure_ninth_pass.rst``). The repeater pass that ``0e5d277``
  adds to its ECO has not run, and in this run the ECO's route of its changed nets left 290
  violations at two register SE pins without access and fell back to a full route.
