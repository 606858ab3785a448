Fifteenth closure pass
======================

A run of ``make signoff`` from a clean checkout of ``11a03a7``, on a machine of 8 cores, did
not sign off the top: its repeater pass had copied the register tree's first branch buffer and put a
buffer halfway along the tree's root net, untimed, which took hold at FF from +3.0 to
-17.5 ps and setup at SS to -19.3 ps, and its top ECO changed 4.70% of the top's cells. This
pass makes every clock mend timed and keeps the tree balanced, mends the root net where the
tree is built, and lays out both levels again from an empty build folder. The figures are the
logs' and reports' own lines; the logs are not in the repository.

What changed
------------

* ``bf83441``, ``flow/erc_top/clock.tcl``: the wire from the register tree's root (beside the
  clock pin) to its one load is cut into pieces of at most 50 um by BUFx12 repeaters, before
  the tree's arrivals are measured, so that the columns', ``lite_clk``'s and the regfiles'
  targets count them; tree buffers whose loads read above 64 ps on the estimate (the clock
  limit less the 20% slew margin) are sized up, deepest first.
* ``bf83441``, ``flow/lib/split.tcl``: a clock net above 78 ps tries the stronger buffers of
  its driver's flavor, weakest first, and keeps one only if its loads come under 78 ps, no
  load's clock arrival moves by more than 5 ps, and setup at SS and hold at SS and FF stay at
  or above the lesser of their figures before and the size-up's floors (1 ps, 3 ps). The
  driver copy and the halfway and macro-side clock buffers are gone. The pass was tried on the
  column's routed layout with a 60 ps limit: three BUFx12 drivers went to BUFx24 (arrivals
  moved 3.1 to 4.5 ps; BUFx16f moved them 6.0 to 6.9 ps and was not kept), and the route of
  their nets and ten data repeaters ended with no violation.
* ``84ad71c``, ``flow/lib/resize.tcl``: the size-up's stronger clock driver obeys the same
  5 ps bound.
* ``bf83441``, ``flow/eco.mk`` and ``flow/lib/route_mend.tcl``: the top's ECO routes what its
  repeater passes leave in a session of its own, with the stepping's constraints.
* ``b20f371``, ``3eeb9de``, ``47a77b7``, ``flow/erc_top/top.mk`` and ``flow/lib/split.tcl``:
  after the size-up, the repeater pass runs once more (``split_last``) and takes as well each
  net of a failing setup path whose wire to a load on the path takes over 25 ps
  (``SPLIT_WIRE_DELAY``), and a threshold swap follows, as in the ECO's last round.

The run
-------

The clone of ``11a03a7`` built the column from synthesis to its routed database with an empty
build folder (``make column-route``, 26 min); none of those stages' inputs changed later.
``make signoff SIGNOFF_FLAGS=--record`` then ran in the same clone at ``bf83441`` (pulled to
``84ad71c`` before the top's final stage began). Its top final stage ended at -59.1 ps (below),
and the run was stopped in the top's sign-off. The last repeater pass and swap were added to
the recipe and run on that build by the recipe's own commands at ``47a77b7``. The column's
final stage ran again at ``47a77b7`` (its inputs now include the changed repeater pass): its
database and netlist came out byte for byte as before, and its SPEF differed only in its date
line. The top's sign-off ran on a copy of that build in a second clone of ``47a77b7``. A
second ``make signoff`` in the first clone reran the top's final stage from its routed
database, since the repeater pass's script had changed under it; see the end of this record.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Figures
   * - column, synthesis to route
     - pass
     - 26 min
     - routed -28.2 ps at SS; 2,388 hold buffers (5.3% of cell area); clock arrivals at SS
       272.4 to 313.8 ps
   * - column-final
     - pass
     - 19 min
     - routed -50.9 ps, final round +0.5 ps extracted, threshold swap (23 cells) +10.0 ps at
       SS, hold +4.4 ps at FF; the repeater pass found no net
   * - erc_column
     - **SIGNOFF PASS**, 27 passed
     - 14 min
     - the same figures as the clean run of ``11a03a7`` (+10.0 ps, +4.4 ps)
   * - column-eco
     - pass
     - 39 min
     - ECO 425 added, 153 resized, 60 moved; mend 13 added, 1 resized, 1 moved; setup +6.0 ps
       at SS, hold +4.2 ps at FF with 10 ps
   * - erc_column_eco
     - **SIGNOFF PASS**, 28 passed
     - 15 min
     - 1.9077% of cells changed (438 added, 167 resized, of 31,713); setup +6.0 ps, hold
       +4.2 ps with 10 ps; recorded anew with ``--record``
   * - latency
     - pass
     - 2 min
     - 6 cycles against 7
   * - top-final
     - pass
     - 83 min, and 25 min for the last pass
     - see below
   * - erc_top, on the copy in the second clone
     - **SIGNOFF FAIL**, 25 passed; failed: slack, levels; open: goals
     - 47 min (beside the top ECO and the rerun below)
     - setup **-28.0 ps** at SS on 3 of 8,822 endpoints (TNS -37.3 ps), hold +5.2 ps func FF and
       +2.1 ps shift FF, port skew 35.6 ps, no router violation, drc and lvs pass. levels
       failed because the column's sign-off folder in this clone had been copied while the
       column's run was still writing it, and so power (39.2 mW) and IR drop (2.067%) counted
       no power inside the columns. With the finished folder in place, ``--only levels,slack``
       passed levels and gave slack open on its new pending row, and ``--only
       power,ir,levels --record`` read 258.0 mW (each column at its own run's 54.68 mW) and
       an IR drop of **2.427%** against 2.5%
   * - gate-sims
     - pass
     - 12 min
     - 3 passed, 0 failed
   * - flat-timing
     - FAIL
     - 9 min
     - setup **-10.4 ps** at SS (the tag regfile 1's read into ``u_column0``'s
       ``macro_read`` register); hold +4.7 ps at FF in both modes, +0.7 ps with 10 ps; 1 data
       net over 150 ps at SS (``u_column1/wire3867/A`` at 150.18 ps, its net driven by the
       top's ``place6866``); 1 clock net over 80 ps at SS and FF in both modes (the tap net,
       95.31 and 84.94 ps)
   * - targets
     - FAIL
     - 3 min
     - the top: 1 clock net over 80 ps at SS and at FF; SLVT 8.2%, hold buffers 4.5% (1,592);
       the column passes (SLVT 9.7%, hold buffers 6.1%, no net over its limit)

The top's final stage
---------------------

Clock tree: the root ``clkbuf_regs_0_clk`` spans 125.0 um to its load and took two
repeaters; no tree buffer read above 64 ps on the estimate, so none was sized up; the
register tree was delayed by 251.8 ps with 9 buffers (302.8 ps in the tenth pass, before the
root repeaters); the columns' trunk arrivals were 92.0, 159.6, 227.3 and 295.0 ps as before;
1,009 hold buffers (2.9% of cell area). Global route -109.8 ps, repaired -72.2 ps; routed
-67.9 ps.

Final stage, at SS in the flow's own extraction:

- final round: -19.4 ps on estimates, -103.0 ps extracted; hold +5.6 ps at FF;
- threshold swap, 211 cells: -74.6 ps;
- repeater pass: 50 data nets (most of them into column pins), 50 and then 4 repeaters,
  -38.9 ps; one clock net above 78 ps, the tag regfile 1's tap net
  (``clk_tap_u_lookup_control_u_tag_array_g_macro1_u_tags_u_macro``, 92.2 ps at the pin
  buffer's input), whose stronger drivers all stayed above 78 ps (BUFx24: 79.0 ps), so it was
  left as it was;
- size-up: 58 cells, among them ``clkbuf_u_column0`` from BUFx12 to BUFx4 (column 0's clock
  later), -22.2 ps chosen; once its 40 nets were routed, -59.1 ps: the tag regfile 1's read
  into ``u_column0/access_read``, whose last net now read 137.8 ps at the column pin with
  45.7 ps of wire; at that transition the column view's check left 31.6 ps less than at the
  25.1 ps that the last repeater pass gave the pin;
  the tap net's stronger drivers again stayed above 78 ps (BUFx24: 81.4 ps);
- last repeater pass: the 25 ps wire rule took the net into ``u_column0/access_read``
  (45.7 ps) and the one into ``u_column2/access_read`` (31.8 ps), 3 repeaters, -34.3 ps;
  the tap net read 95.1 ps (BUFx24: 82.3 ps);
- last threshold swap, 7 cells: **-28.0 ps** at SS, hold +5.2 ps at FF.

The worst path is the tag regfile 1's ``rdata_out[15]`` through the tag compare's OR5 chain
into ``u_column0/access_read`` (arrival 1,255.1 ps against 1,227.1 ps); the regfile's clock
reaches it at 576.3 ps and column 0's at 228.6 ps.

Clock tree and hold
-------------------

No clock mend of this pass added a buffer or copied a driver after the tree was built: the
root repeaters went in before the tree's targets were measured, and the three passes that
found the tap net above 78 ps kept no stronger driver for it. The top's hold at FF is +5.2 ps
in the functional mode and +2.1 ps in shift (sign-off), against -17.5 ps in the clean run of
``11a03a7``; flat timing reads +4.7 ps. The register tree's arrivals at SS spread over
54.5 ps (574.7 to 629.2 ps, ``make targets``), and the columns' clock pins read 259.6, 294.6,
295.0 and 339.1 ps.

Causes of the top's setup miss
------------------------------

- The final round routes every signal net again and lost 83.6 ps between its estimate and
  the extraction (-19.4 against -103.0 ps), against 41.0 ps at ``cdea527`` and the 35 to
  46 ps that the comments of ``flow/lib/resize.tcl`` give for earlier runs.
- The size-up judged on estimates the nets that its 20 width changes touched, and the route
  of one of them, into ``u_column0/access_read``, came out with 137.8 ps at the pin. The
  column's view then asks for more setup at that transition.
- The path itself, from the tag regfile 1's read through five OR5 stages into the column's
  access register, was the top's worst path in the tenth and fourteenth passes too, where it
  passed by +4.5 and +0.018 ps.

The 25 ps wire rule of the last repeater pass and its swap recovered 31.1 ps of the 59.1.

Not done
--------

- A ``make signoff`` that runs to its end from a clean checkout of the final commit. The
  layout of this pass came from one clone with an empty build folder, but by two invocations
  and a hand run of the recipe's added last pass, as described above.
- The top's ECO of the next stepping on this top: started at 17:30 in the second clone, its
  ECO session changed 0.92% of the top's cells (227 added, 12 resized), read -36.5 ps at SS
  with the stepping's constraints, hold +0.7 ps at FF with 10 ps, and left 204 pins above
  110 ps at SS; its repeater pass then took 240 data nets (240 repeaters; its
  route ended with no violation; -55.8 ps at SS and 157 pins still above 110 ps) and, in a
  second round, 116 more. It was still in that round when the pass closed; its threshold
  swap, mends, last round and sign-off did not run. With 239 cells from the ECO session and
  356 repeaters it had changed at least 2.3% of the top's 25,858 cells.
- The TT corner of the top's clock pins, and the source of column 1's 150.18 ps input wire.
- A fix of the tap net at the tree (a stronger tap buffer, or a shorter reach), and of the
  top's worst path; both need the top laid out again.

The rerun of the top's final stage
----------------------------------

The second ``make signoff`` in the first clone found the top's final stage out of date, since
the repeater pass's script had changed after that stage began, and ran it again from the
routed database at ``47a77b7``, with the last repeater pass and swap now in its recipe, on
the same 8 threads (78 min). Its ``final.odb``, ``final.v``, ``final.def`` and ``final.sdc``
came out byte for byte as the layout that the sign-off runs above judged, and its
``final.spef`` differed only in its date line: the top of this pass is what a clean build of
``47a77b7`` gives at 8 threads. The top's sign-off then ran again in that clone, on that
layout, with the column's finished sign-off run in place and the pending rows of this pass:
**SIGNOFF OPEN**, 26 passed, open on slack (its pending row) and goals (the latency tool row),
19 min with ``-j 12``: setup -28.0 ps at SS, hold +5.2 ps func FF and +2.1 ps shift FF, IR
drop 2.427%, 258.0 mW, levels, routing, drc and lvs pass, 115,342 logic cells over both
levels. Its figures went to ``runs/signoff.csv`` with ``--record``, the same as those of the
copy's runs.

That second ``make signoff`` itself did not end: its column lane repeated the column's
sign-off (SIGNOFF PASS, 27 passed, the same figures) and found the column ECO out of date
only because the sign-off SPEF's date line had changed; that ECO and the repeated column ECO
sign-off were stopped by hand to free the cores, and with a failed step make ended after the
one then running, the top's final stage, without its later steps.
