Fourteenth closure pass
=======================

This pass mends three causes that the thirteenth pass left: the router marker that the top's
final round left, clock nets with several loads above the 80 ps clock limit, and data nets
into a column pin whose sum with the column's own input wire exceeds the transition limit.
It ran ``make signoff SIGNOFF_FLAGS=--record`` at ``cdea527`` in a fresh clone whose build
folder held the column and top stages of the thirteenth pass's build of ``a81a777``; by their
content stamps the column's final stage and the top's final stage ran again, and every stage
before them was taken as built. The top's sign-off ran again at ``5c72fba`` on the same
layout, with the pending row of the router marker removed. The top's ECO of the next
stepping started in that run and was stopped in its repeater pass, unfinished, so that the
results could land in the session's time; ``erc_top_eco``, the next stepping's flat timing
and its targets did not run. The figures are the logs' and reports' own lines; the logs are
not in the repository.

Causes
------

Router marker. The top's final round routes every signal net again, and its router ends
with one end-of-line keep-out on M4 between ``net5140`` and an unconnected read-data pin on
the west edge of the replay queue's regfile. The leftover rounds then took up only
``net5140``: the router's report writes the other net as
``u_lookup_control.u_replay_queue.read_data\[31\]``, the leftover rounds looked it up
without the backslashes, and found nothing. That net has no wire in any case, since the pin
is unconnected. Routed again alone, ``net5140`` ran up the M5 track next to the
regfile's edge and stepped onto M4 42 nm from it each time, beside another unconnected pin
(``read_data[47]``, ``[34]``, ``[31]``). Scratch sessions that took up ``net5140`` on
copies of the top's final layouts and routed it again, each with the blockages made before
the session's first route, gave:

- a strip of M4 0.2 um wide outside the regfile's west edge: 245 violations in the first
  iteration, the wires of the connected pins, and 215 when it was stopped (``a81a777``);
- blockages on M4 in front of the 67 unconnected regfile pins only: ``net5140`` ended beside
  connected pins instead, 2 violations (``a81a777``);
- a strip of M5 alone: 99 violations in the first iteration, 0 at the end (``a81a777``);
- strips of M3 and M5: 161 violations in the first iteration, 0 at the end (``4360865``).

Strips of M5 made inside a session that had already routed (the repeater pass on a copy of
``4360865``) left 2 violations, and in ``make signoff`` at ``7ddd006`` the strips of M3 and
M5, made in the final round's own session, changed nothing (2 violations in the first
iteration of the leftover round, none of them at a strip): the router of a session did not
take in blockages made after its first route.

Clock nets with several loads. A net of the register tree whose far loads come out of the
route above 80 ps was mended only by a stronger driver in the size-up, which keeps the old
one when the stronger costs setup or hold below its floors. In this run the repeater pass
found the far leaves of ``clknet_5_11_0_clk_regs`` at 85.3 ps at SS (six loads), as the
twelfth and thirteenth passes had at 87.3 and 85.3 ps.

Column input wires. ``u_column1/wire3866/A`` read 151.0 ps in flat timing while the top's
net read 113.8 ps at ``u_column1/fill_data[233]``: the column's input wire took it 37.2 ps
further. Driven from a ladder of buffers in a scratch session on the column's extracted
layout, that port's loads read 50.7 ps at 19.3 ps at the port (BUFx16f), 123.4 ps at
88.6 ps (BUFx2) and 320.1 ps at 233.8 ps (HB1xp67): what the wire adds grows with the edge
that reaches it.

Fixes
-----

``7ddd006``:

- ``flow/lib/split.tcl``: a clock net above the clock limit with several loads gets a copy of
  its driver on the same input nets, which takes the loads beyond the median along their
  wider spread and stands halfway towards their centre, so that no load is clocked a stage
  later. Clock nets are taken from 78 ps, 2 ps inside the limit. Each column input pin is held
  below its pin limit from ``erc_column_inputs.txt``.
- ``flow/erc_top/column_inputs.tcl`` (run by ``flow/erc_top/top.mk`` and, on the column's
  ECO, by ``flow/eco.mk``): drives every column input from BUFx16f, BUFx4f, BUFx3, BUFx2
  and HB1xp67 in turn and, along each port's curve of port against load transition, finds
  the port transition at which the loads reach 150 ps and 110 ps. On the column of this run:
  302 ports, lowest pin limit 101.1 ps for 150 ps (``fill_data[232]``), 108.2 ps for
  ``fill_data[233]``.
- ``flow/lib/reroute.tcl``: the leftover rounds look a reported net up as written and then
  without backslashes, and make the M3 and M5 strips beside a macro edge within 0.25 um of a
  violation.
- ``Makefile``: the column's final stage ends with the same repeater pass.

``cdea527``: ``flow/lib/route_mend.tcl`` runs in a session of its own after the top's final
round and again after the size-up. It reads the newest router report of the stage, takes up
the nets that it names, makes the strips before the session's first route, routes, and writes
and extracts the layout. With a clean report it changes nothing.

Results
-------

The first run, at ``7ddd006``, rebuilt the column's final stage (17 min; final round
-1.0 ps, swap 16 cells, +7.2 ps; the repeater pass found no net above either limit) and was
stopped in the top's final stage after the final round, once its leftover rounds had shown
the strips to have no effect. Stopping it removed that stage's products. The second run, at
``cdea527``, found the column's final stage built with the same inputs::

   column-final    pass  0 min
   erc_column      pass  16 min  SIGNOFF PASS erc_column: 28 passed
   column-eco      pass  32 min
   erc_column_eco  pass  13 min  SIGNOFF PASS erc_column_eco: 29 passed
   latency         pass  1 min
   top-final       pass  91 min
   erc_top         FAIL  17 min  SIGNOFF FAIL erc_top (not signed off): 27 passed; failed: routing; open: goals
   gate-sims       pass  11 min
   flat-timing     pass  6 min
   targets         pass  2 min

The column's ``final.odb`` and ``final.def`` came out byte for byte as in the thirteenth
pass's build (its SPEF differs only in its date line), so the top's views and every top stage
before the final one were taken as built.

The top's final stage, from its logs::

   final: routed setup WNS -37.3 ps at SS, hold worst -1.5 ps at FF, 73 slew misses
   final: 4 violations after the detailed route
   final: SS setup WNS -75.5 ps, hold worst 23.1 ps
   route mend: 4 violations in build/erc_top/reports/final_drc.rpt
   route mend: wires of 1 nets taken up
   route: M3 kept off a 0.2 um strip beside u_lookup_control.u_replay_queue.u_queue.u_macro for the Lef58EolKeepOut at (90.7750, 26.2320)
   route mend: 0 violations after the detailed route
   route mend: SS setup WNS -75.6 ps, hold worst 8.1 ps at FF
   swap: 97 cells chosen for another flavor, layouts unchanged
   final: SS setup WNS -39.5 ps, hold worst 24.3 ps
   split: u_column1/fill_data[233] at 113.7 ps, above its pin limit of 108.2 ps for 150 ps
   split: 1208 block pins checked against their limits for 150 ps, closest u_column1/fill_data[229] at 232.6 ps against 139.6 ps
   split: clock pin clkbuf_u_lookup_control_u_tag_array_g_macro1_u_tags_u_macro/A at 130.7 ps, above 78.0 ps
   split: clock pin clkbuf_leaf_254_clk_regs/A at 85.3 ps, above 78.0 ps
   split: round 1, 12 data nets and 2 clock nets above the limit
   split: clock net clknet_5_11_0_clk_regs, 3 of 6 loads to a copy of clkbuf_5_11_0_clk_regs (BUFx12_ASAP7_75t_L) at (120.5, 30.6)
   eco: split, round 1, after: SS setup WNS -11.1 ps, hold worst 22.7 ps, 2 pins above their transition limit; FF setup WNS 175.7 ps, hold worst 3.9 ps, 2 pins above their transition limit; setup TNS -11.1 ps
   split: round 2, 1 data nets and 0 clock nets above the limit
   split: round 2, 7 violations after the detailed route
   resize: clock leaf clkbuf_u_column0 BUFx12_ASAP7_75t_L to BUFx4_ASAP7_75t_L for 1 registers, setup -11.1 to -0.1 ps, hold at SS 117.7 to 106.3 ps, at FF 54.3 to 49.3 ps
   resize: 0 violations after the detailed route
   final: SS setup WNS 0.0 ps, hold worst 22.5 ps
   final: FF setup WNS 175.7 ps, hold worst 3.9 ps
   route mend: 0 violations in build/erc_top/reports/resize_drc.rpt

Seven column pins were above their pin limits; two of them, ``u_column1/fill_data[229]`` at
232.6 ps and ``fill_data[171]`` at 153.7 ps, were above 150 ps as well. The repeater for ``fill_data[233]``'s net in
the first round left that pin at 192.4 ps after its route, and the second round split the new
net again. Of the repeater pass's 7 violations, left in its own report after its leftover
rounds, the size-up's route in the next session left none.

The top's sign-off in that run failed only because the pending row of the old marker covered
no miss (``nothing fails under the pending row erc_top:routing: remove the row``); 0 router
violations, drc pass. At ``5c72fba``, with that row removed, sign-off ran again on the same
layout with its own output folder and ``--record``: **SIGNOFF OPEN**, 28 passed, open only on
the latency goal's ``tool:`` row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Column
     - Top
   * - Setup at SS
     - +7.2 ps
     - +0.018 ps (the tag regfile 1's ``rdata_out[15]`` into ``u_column0/access_read``)
   * - Hold at FF
     - +4.1 ps
     - +3.9 ps, both modes
   * - IR drop
     - 0.351%
     - 2.400% (VDD), 2.311% (VSS)
   * - Port skew
     - 16.5 ps
     - 18.1 ps
   * - Worst data pin
     - 136.7 ps at SS (sign-off's electrical check)
     - 147.3 ps at SS
   * - Clock pins over 80 ps
     - none over 70 ps in either mode at SS, TT or FF
     - none; worst 73.5 ps at SS (a regfile clock delay buffer's input)

The clock pins were read in a scratch OpenSTA session on sign-off's SS, TT and FF parasitics
with the limit set on the design in each mode; the script is not part of the repository.

Flat timing (``make flat-timing``) passed::

   mode   corner  setup WNS    setup TNS  hold WNS   hold TNS   hold@10 holds<0@10  data>150  data>110  clock>80    untimed  base
   func   SS            1.7          0.0      22.5        0.0      18.5          0         0       401         0          0  pass
   func   FF          154.6          0.0       3.9        0.0      -0.1          1         0        12         0          0  pass
   shift  SS         2294.5          0.0      18.4        0.0      14.4          0         0       401         0          0  pass
   shift  FF         2549.3          0.0       3.9        0.0      -0.1          1         0        12         0          0  pass

``make targets`` passed at both levels (0 clock nets over 80 ps and 0 data nets over 150 ps at
SS and FF; SLVT 9.5% column, 8.1% top; hold buffers 6.2% column, 3.9% top). The gate-level
simulations passed (3 passed, 0 failed), and the latency run measured 6 cycles.

The column's ECO of the next stepping: **SIGNOFF PASS**, 29 passed, 1.7839% of cells changed,
setup +8.1 ps, hold +1.7 ps at FF with 10 ps; its ECO session and both mends ended with 0
violations in the router's own report.

The top's ECO of the next stepping, on this top and the column's ECO views:

::

   eco: after, func: SS setup WNS 2.1 ps, hold worst 20.2 ps, 90 pins above their transition limit; FF setup WNS 175.6 ps, hold worst 5.3 ps, 23 pins above their transition limit; setup TNS 0.0 ps
   eco: changed: 225 of 25705 base cells, fill, taps and macros aside (0.88%, limit 3%)
   eco: run time: 7 min 54 s
   split: 1208 block pins checked against their limits for 110 ps, closest u_column0/fill_data[55] at 175.0 ps against 99.4 ps
   split: round 1, 165 data nets and 0 clock nets above the limit
   route: 145 violations left, wires of 124 nets taken up, leftover round 3
   eco: split, round 1, after: SS setup WNS 1.9 ps, hold worst 21.4 ps, 88 pins above their transition limit; FF setup WNS 175.8 ps, hold worst 6.2 ps, 34 pins above their transition limit; setup TNS 0.0 ps
   split: round 2, 69 repeaters added, 138 nets to route again
   split: round 2, 145 violations after the detailed route
   eco: split, round 2, after: SS setup WNS -4.2 ps, hold worst 21.7 ps, 13 pins above their transition limit; FF setup WNS 175.8 ps, hold worst 5.8 ps, 6 pins above their transition limit; setup TNS -4.2 ps
   split: run time 62 min

127 column pins were above their pin limits for 110 ps, against 5 of the 150 ps limits in the
base top, and the first round's 165 repeaters left 145 violations in the router's own report
through three leftover rounds (54 shorts, some with VDD, 32 metal spacing, 29 end-of-line
keep-outs, 24 cut spacing), with 88 pins still over 110 ps at SS. The second round's 69
repeaters left 13 pins over 110 ps at SS and the same 145 violations, at -4.2 ps of setup in
the flow. The run was stopped there, 74 min into the top's ECO, before its threshold swap. The ECO has no route mend session of its own, so the strips of its
leftover rounds have no effect (see the route mend above).

``runs/signoff.csv`` holds the recorded figures of ``erc_column`` and ``erc_column_eco`` from
this run and of ``erc_top`` from its run again at ``5c72fba``; its ``erc_top_eco`` rows are
still those of ``bcbf4fa``.

Not done: the top's ECO did not end; ``erc_top_eco``, ``flat-timing-next`` and
``targets-next`` did not run, and the next stepping's top figures stay those of ``make
signoff`` at ``bcbf4fa``. The latency goal's ``tool:`` row was not tried again (the sign-off
command is still 1.6d). How far the ladder's pin limits err at pins other than
``u_column1/fill_data[233]`` was not measured, and the timing effect of each change of the
repeater pass (the driver copy, the regfile clock buffer, the column-pin repeaters) was not
separated: together they took hold at FF from 8.1 to 3.9 ps in the flow.
