Fifth closure pass
==================

This pass ran ``make signoff`` once more from a clean checkout, of c22a6f6, and tried fixes
for the top's last misses on copies of routed top databases. Trials marked *scratch* ran in
build folders that were not kept; their figures are the logs' own lines as read at the time.
None of the trials' flow changes is committed: none reached a routed, extracted result in the
time of the pass.

Run of make signoff at c22a6f6
------------------------------

One command, ``make signoff SIGNOFF_FLAGS=--record``, in a clean clone of c22a6f6 with an
empty build folder, top lane on cores 0 to 7 and column lane on 8 to 14 (8 threads each).
Scratch trials shared the column lane's cores for most of the run, so the column lane's step
times are longer than they would be alone. The run was stopped by hand after the steps below,
while the top's final round was still in detailed routing (next section); the steps after it
(both top sign-off runs, the top's ECO, the gate-level simulations, flat timing and the
target checks) did not run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Figures
   * - column-final
     - pass
     - 90 min
     - routed -50.9 ps, hold -0.1 ps at FF, 30 slew misses; final round (160 added, 33 resized,
       334 moved, 2 removed) +0.0 ps estimated, 0 router violations, +0.5 ps extracted;
       threshold swap (23 cells) +10.0 ps at SS, hold +4.4 ps at FF
   * - erc_column
     - SIGNOFF PASS, 28 passed
     - 23 min
     - setup +10.0 ps at SS, hold +4.4 ps at FF, IR drop 0.351%, 31,275 placed cells, cell area
       4,581.5 um2, clock skew 54.4 ps, port skew 21.8 ps, power 54.7 mW; 16 figures written
       to ``runs/signoff.csv`` (``--record``), equal to those of the scratch column of abebc4a
   * - column-eco
     - pass
     - 81 min with its timing sessions
     - ECO 425 added, 153 resized, 60 moved (1.85% of 31,275), 39 min; after its full route
       -6.7 ps at SS and hold -9.2 ps at FF with 10 ps; swap +5.9 ps; mend 13 added (11 hold
       delay cells), 1 resized, 1 moved, 31 nets routed again, 32 min: setup +6.0 ps, hold
       +4.2 ps at FF, 0 pins over 110 ps
   * - erc_column_eco
     - SIGNOFF PASS, 29 passed
     - 40 min
     - changed cells 1.9077% (goal 3%), setup +6.0 ps at SS, hold +4.2 ps at FF with 10 ps,
       frozen tree, pins, pin order and outline unchanged; 17 figures written to
       ``runs/signoff.csv``
   * - latency
     - pass
     - 3 min
     - 6 cycles at most (limit 7), workload BENCH PASS
   * - top-final
     - not finished
     - stopped
     - global route -87.7 ps, after its repair -83.7 ps; routed -65.7 ps, hold -46.7 ps at
       FF, 47 slew misses; final round 214 added, 57 resized, 442 moved, +0.7 ps estimated
       with 13 slew misses left; its full detailed route then kept one short on M4 from
       iteration 9 on, and by iteration 46, more than 90 minutes into the route, each
       "stubborn tiles" iteration took about 10 minutes; stopped by hand in iteration 53

This is the first run of ``make signoff`` in which the column and its ECO give SIGNOFF PASS.
The column repeats the scratch column of abebc4a exactly (the flow's lines and the recorded
figures), as the fixed thread count should.

Weakness found in the column ECO's mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mend's detailed route ended with 29 violations in its own report
(``build/erc_column_eco/reports/mend_drc.rpt``): 24 shorts, 3 end-of-line keep-outs and 2
spacing, for instance ``net5818`` against ``staged_mantissa[16]`` on M5 at x 18.67 um every
4 um from y 51.8 um. Sign-off's routing check read 0 shorts and 0 rule violations, and its
deck ran on 36 of the die's 154 windows and passed. A probe of the written DEF's wire
segments (a script run by hand, not part of the flow; vias and patches not counted) found, for
each of the 24 shorts, a segment of only one of the two nets across the reported box, so the
report may describe a state before the router's last pass; this is not settled. The mend goes
on after a route that its router reports with violations; it should stop there, or route those
nets again.

The top's misses
----------------

The sign-off run of b88711e left the top with setup 0.6 ps short at SS
(``lkp_data[33]`` into ``u_bag_control.bag_anchor[9]``) and 13 pins over the 150 ps slew limit.
Sessions of one mode and corner each (``flow/lib/hold_list.tcl``) on that run's swapped top, with
the base constraints, gave sign-off's figures: setup -0.6 ps and 13 slew pins at SS, hold +4.8
ps and 11 slew pins at FF.

Where the slow nets run
~~~~~~~~~~~~~~~~~~~~~~~

``report_wire_length -detailed_route`` on that run's final top:

.. list-table::
   :header-rows: 1

   * - Net (worst pin)
     - Driver and loads
     - Routed length by layer
   * - ``net5106`` (``_30189_/C``, 197.3 ps)
     - ``BUFx4`` at x 140 um, 8 loads at x 103 to 124 um, pins 41 um apart
     - M2 5, M3 50, M4 43, M5 48 um (146 um)
   * - ``fill_data[145]`` (``place6564/A``, 179.9 ps)
     - ``INVx4`` at x 168 um, loads at x 103 and 169 um
     - M2 13, M3 54, M4 23, M5 19, M6 30 um (139 um)
   * - ``net6659`` (``u_column0/fill_data[181]``, 159.2 ps)
     - ``BUFx3`` at x 120 um, the column pin at x 59 um
     - M2 15, M3 42, M4 16, M5 20, M6 29 um (122 um)
   * - ``net6724`` (``place6723/A``, 150.2 ps)
     - ``BUFx6f`` at x 179 um, loads at x 103 and 169 um
     - M2 4, M3 11, M4 45, M5 61, M6 27 um (148 um)
   * - replay queue macro clock (``rclk`` and ``wclk``, 172.0 ps)
     - ``BUFx12`` at (100.3, 37.5) um, east of the macro; the pins on its west edge at
       (90.8, 51.1) um, 50 fF
     - M4 7, M5 53, M6 4, M7 9 um (73 um)

The data nets run along the strip between the register files' tops (y 53.0 um) and the
columns' lower edge (y 54.5 um), and each route is two to three times its Steiner length.
``repair_design`` finds such a net on its extracted wires but buffers it on an estimate, on which
it meets the limit. The regfile macros' clock buffers stand where they branch off the tree
(``hang_clock_pin`` in ``flow/erc_top/clock.tcl``), so the 50 fF of pins hang on the long wire:
the replay queue's buffer is east of its macro and the pins are on the west edge.

Trials
~~~~~~

All scratch, on copies of routed tops; none is committed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Where
     - Result
   * - mend on the base top: sessions of each mode and corner, then repair of slew and setup
       on the extracted wires, and a route of the changed nets only (the ECO's mend, with the
       base constraints)
     - swapped top of b88711e, 3 threads
     - slew repair: 6 nets found, 1 buffer added; setup repair: -0.6 to +5.3 ps estimated
       (1 resized, 1 buffer, 2 pin swaps); stopped before its route ended
   * - the same, with the signal wires' resistance and capacitance per um three times the
       kit's for the slew repair (the routes' detour)
     - same
     - 13 buffers in 6 nets; setup +5.3 ps estimated; the route of the 23 changed nets
       stopped once on DRT-1231 (``key_q[122]`` SE pin of ``u_miss_table``), then kept 79
       violations (40 shorts, 30 end-of-line keep-outs; among them M6 and M7 shapes over the
       register files, M2 at x 103.7 um and M4 near (56, 8) um) from its fourth iteration through its 26th. A
       partial route does not close in that strip, so this path was left
   * - the same with the setup repair first
     - same
     - stopped with RSZ-0074 (global route of ``net5068`` reaches 1 of 2 pins) in the slew
       repair that followed it
   * - regfile clock buffers beside the macros' pin edge (outside the edge nearest the pins,
       so that the long wire runs before the buffer)
     - top from the clock tree on, on the placement and column views of b88711e, 4 threads
     - tree: regfile clock pins 504.6 to 518.2 ps against targets 512.8 to 514.3 ps; hold
       buffers 751 (2.2% of cell area); global route repaired -22.0 ps; routed -22.5 ps,
       hold -26.3 ps at FF, 68 slew misses; the final round's setup repair then stopped
       with GRT-0703 (a pin that no segment of its global route reaches), also with a
       global route of the changed nets before it
   * - final round with the wires three times their estimate for its two slew repairs and a
       setup margin of 10 ps
     - routed top of the c22a6f6 run above, 7 threads
     - 575 buffers in 171 nets (the run itself: 166 in 163), 618 added, 108 resized, 899
       moved, 1 removed; before routing +10.0 ps and 2 slew misses (the run: +0.7 ps, 13);
       its full detailed route still had 219 violations at its eighth iteration, 86 minutes
       in, when it was stopped to free the cores for CI

Top ECO of the next stepping, first trial
-----------------------------------------

*Scratch*: the top's ECO script as committed (``flow/erc_top/eco.tcl``, with the estimate after
the incremental router's start of c3ff4c6), run by hand in the order of ``make top-eco`` on the
routed top of the b88711e run, that run's sign-off parasitics and views written from the
scratch column ECO of the fourth pass, 7 threads. The sessions of one mode and corner each
read, with the stepping's constraints: setup -0.6 ps at SS, hold +0.8 ps at FF with 10 ps,
444 pins over 110 ps at SS and 18 at FF; 9 endpoints in the functional and 23 in the shift
mode below the list's margin. The ECO's repairs ran through, with no EST-0104: slew repair
found 153 nets and inserted 182 buffers and resized 14 cells, and 18 delay cells went on 18
listed hold endpoints, 5 left for want of setup slack (``u_bag_control.bag_number[10]``,
``[26]``, ``[42]``, ``[58]`` and ``u_lookup_control.c0_base_q[24]``, 14.0 to 50.5 ps). Its full
detailed route of 26,740 nets went from 13,087 violations after its first iteration to 1,429,
758, 62, 19 and 15 after its seventh, when it was stopped at the end of the pass, so no routed
figure exists.

The goal on lookup latency
--------------------------

The tool row was tried once more with signoff 1.6d in a scratch copy of c22a6f6 whose bench
list held the latency monitor (``--only design,bench,goals``): the goal item read 6 cycles and
passed, and ``design`` failed on ``bench/inside`` at 15 places, as in the three earlier tries.
``make latency`` stands in for it (``bench.rst``).

Open after this pass
--------------------

- The top's final round: its full detailed route kept one short for over 40 iterations in
  this run, and each slow iteration cost about 10 minutes, so a whole ``make signoff`` at
  c22a6f6 cannot finish in a working session; the route of the round needs a bound on its
  iterations and a repair of what is left.
- The top's slew misses come from routes two to three times their estimate in the strip
  between the register files and the columns; a partial route there does not close, so the
  fix belongs before the final round's full route (the last trial above), or in the strip's
  routing room.
- The regfile clock buffers belong beside the pins; the trial tree met its targets, but the
  final round stopped on GRT-0703, whose cause was not found.
- The column ECO mend's router report (above).
