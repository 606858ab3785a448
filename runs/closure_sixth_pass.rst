Sixth closure pass
==================

This pass worked on the top's final round, whose full detailed route in ``make signoff`` at
c22a6f6 kept one short from its ninth iteration through its 53rd (``closure_fifth_pass.rst``),
so that no whole run could end. Every run below is *scratch*: a clone of main with the flow
files as stated, and a copy of that run's build folder (the column's final and ECO databases,
its sign-off runs, and the top up to its routing stage), each stage script started by hand as
make starts it. Lane A ran on cores 0 to 7 with 8 threads, as ``make signoff`` runs the top;
lane C on cores 8 to 14 with 7 threads. The figures are the logs' own lines as read at the
time; the logs are not in the repository.

Where the final round's route stalled
-------------------------------------

The round's route of c22a6f6, run again with a bound of ten router iterations, repeated the
run's figures exactly (13,289, 1,441, 1,022, 109, 32, 24, 24, 7, 7, 1, 1 violations after
iterations 0 to 10) and wrote its report:

::

   violation type: Short
   	srcs: net:net6507 net:net10055
   	bbox = (135.0610, 54.2880) - (135.1450, 54.3120) on Layer M4

That is the north-east corner of the second tag regfile, in the gap between the regfiles' tops
(y 53.04 um) and column 1's lower edge (y 54.54 um). A column has 821 pins on its south edge,
alternating between M3 and M5; 109, 108 and 111 of them lie over the three regfiles, about
half on M3. A regfile takes M1 to M4 over its whole face, so each of those M3 pins is reached
only through the 1.50 um gap above it, about 31 M4 tracks, and leaves it along M2 or M4. The
slowest data nets of the fourth pass ran along the same gap.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Lane
     - Result
   * - Detailed route of a routed top with the wires of 40 signal nets taken up, nets driven
       from y 50 to 58 um (routed top of c22a6f6)
     - 7 threads
     - 74, 7, 0 violations after three iterations, 12.5 min with pin access: the router keeps
       the wires that it finds and routes the rest
   * - Final round with the route bounded to ten iterations, and up to three leftover rounds
       that take up the nets that the violations name and the signal nets whose global routes
       pass through their boxes, on their layers and the layers beside them
     - A
     - one short after the bound; the leftover rounds took up 18, 49 and 78 nets and left 5,
       14, and 54 violations (the third stopped by hand): a local route around the short
       does not converge there. The leftover rounds now take up the named nets only
   * - Final round with the wires three times their estimate for the slew repairs and a setup
       margin of 10 ps (the fifth pass's last trial), with the bound
     - 7 threads
     - 618 added, 108 resized, 899 moved, 1 removed; +10.0 ps and 2 slew misses estimated;
       14,627, 2,041, 1,286, 510, 370, 248, 222, 219 and 202 violations after iterations 0 to
       8 (the bounded round without the factor: 7); stopped by hand
   * - Regfiles nine rows lower (tops 3.66 um below the columns, about 76 M4 tracks) and a
       placement blockage over each regfile up to the column, so that no cell stands in the
       gap; top rebuilt from its floorplan
     - C
     - global placement -93.7 ps (c22a6f6: -187.1), placement +10.2 ps (+10.3), tree -68.8 ps
       (-50.9), repaired -0.2 ps (+0.9) with 849 hold buffers (748); the regfiles' clock pins
       came out 40 to 66 ps late against their targets (548.0, 571.0 and 510.6 ps against
       508.0, 505.4 and 505.4 ps; c22a6f6 within 8 ps), and port registers spread -12.3 to
       +33.2 ps (-10.7 to +11.7); global route -107.9 ps (-87.7), repaired -82.0 ps (-83.7);
       its detailed route came to 0 violations after 16 iterations (c22a6f6: 6); routed
       -77.8 ps (-65.7), hold -15.0 ps at FF (-46.7), 95 slew pins (47)
   * - Final round of that top, as committed at c22a6f6 (incremental global router)
     - C
     - slew repair 175 buffers in 163 nets; the setup repair then stopped at its first move
       with GRT-0703, as the fifth pass's clock-buffer trial did
   * - Final round with the repairs outside the incremental router and a new global route of
       the whole top after them (as in the routing stage), clock nets keeping their wires
     - A and C
     - repairs ran through (A: as c22a6f6, +0.7 ps and 13 slew misses estimated; C: 194
       added, 24 resized, 381 moved, 3 removed, +1.4 ps, hold +6.9 ps at FF, 2 slew misses);
       both detailed routes stopped at their end with DRT-0206 on ``clk_dly_u_column1_0``, the
       net into column 1's clock buffer, whose driver the legalizer had moved by two rows, so
       that its kept wire no longer reached the pin
   * - The same with every clock net routed again
     - A and C
     - A: 0 violations after 7 iterations; extracted setup -51.2 ps at SS, hold +6.7 ps at FF;
       threshold swap (347 cells) -9.9 ps: rerouting the whole tree costs setup. C: one
       end-of-line keep-out left at a tag regfile's pin after the bound (stopped by hand)
   * - The same with only the clock nets on cells that the round added, resized or moved
       routed again (committed in 31613c5)
     - A and C
     - both routes ended with 0 violations after 7 iterations (A: 12,565, 1,254, 733, 52, 11,
       11, 0; C: 12,405, 1,343, 701, 39, 2, 2, 0); extracted, A -45.7 ps at SS and hold
       +7.6 ps at FF, C -33.7 ps and +5.5 ps; threshold swap A (329 cells) -5.0 ps and hold
       +3.7 ps at FF, C (96 cells) +10.0 ps and +5.5 ps; sign-off below

The round's estimate of +0.7 ps (A) and +1.4 ps (C) came out 35 to 46 ps lower after its new
global route, the full detailed route and extraction; with the incremental router, a
column's round of the fourth pass went from +2.4 ps estimated to -10.5 ps
(``closure_fourth_pass.rst``). The threshold swap takes back most of it. This is listed as
open.

Sign-off of the two tops
------------------------

``signoff run signoff/erc_top.toml --record`` in each scratch clone, on the swapped top above
and the column views of the c22a6f6 run (A with ``-j 8`` on cores 0 to 7, C with ``-j 7`` on 8
to 14). The rows that ``--record`` wrote stay in those clones and are not in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - A: regfiles as before (flow of 60e8bf8, 8 threads)
     - C: regfiles lower (flow of 31613c5, 7 threads)
   * - slack
     - open: setup -4.9 ps at SS on 4 of 8,822 endpoints (``lkp_data[34]`` into
       ``u_lookup_control.c0_base_q[18]``), 12.8 ps in all; hold +3.7 ps at FF, +27.2 ps at SS
     - every timing item passes (flow: +10.0 ps at SS, hold +5.5 ps at FF); the check read FAIL
       only on the pending row ``erc_top:slack``, which had nothing left to cover
   * - electrical
     - open: 38 pins over 150 ps at SS, 26 at TT, 22 at FF; worst the replay queue regfile's
       ``rclk`` and ``wclk``, 251.5 ps at SS
     - open: 41 pins at SS, 30 at TT, 30 at FF; worst ``place6447/A`` 217.5 ps and
       ``u_column1/fill_data[133]`` 216.3 ps at SS
   * - clocks
     - passes
     - fails: 20 of 3,600 clock pins over 60 ps at TT, worst
       ``u_bag_control.bank_loaded[0]`` CLK at 103.0 ps (cause not read)
   * - every other check run
     - passes (lock, size, structure, design, equiv, parasitics, corners, crossings,
       placement, grid, bench, exceptions, constrained, sdc, rtl, macros, coverage, routing,
       gatesim, power, lvs, ir, mutants, drc, levels); goals open on the lookup latency goal
       (the ``tool:`` row). Verdict: ``SIGNOFF OPEN erc_top (not signed off): 26 passed; open:
       slack, electrical, goals``
     - passes (the same list but mutants, drc and the checks after them, which had not ended
       when the run was stopped by hand to free the cores)

The lower regfiles (C) are not kept (60e8bf8): the new round ends on both floorplans, C fails
a check that A passes, and its routing stage came out worse. The two runs differ in thread
count as well as floorplan, so the comparison does not separate the floorplan's part. With A's
flow, ``make signoff`` at 8 threads should repeat A's top, since no stage before the final
round uses the settings that changed; that is not yet shown by a whole run.

The goal on lookup latency
--------------------------

The ``tool:`` row was tried once more with signoff 1.6d in a scratch clone whose bench list
held the latency monitor (``--only design,bench,goals``): the goal read 6 cycles and passed,
and ``design`` failed on ``bench/inside`` at 15 places, as in the four earlier tries.

Open after this pass
--------------------

- ``erc_top`` slack (-4.9 ps, an input budget path) and electrical (38 pins; the replay queue
  regfile's clock pins and the fill bus in the strip), from run A.
- The final round's loss of 35 to 46 ps between its estimate and extraction with the new
  global route.
- The top's ECO of the next stepping, the gate-level simulations, flat timing and target
  checks were not run on this pass's tops; no whole ``make signoff`` ran in this pass.

CI
--

``.ci/run`` in clean clones with an empty ``HOME``: 31613c5 gave 3 passed, 0 failed (niced
under the scratch runs), and 3889834 gave 3 passed, 0 failed in about 16 minutes, not pinned;
the commits after 3889834 change run records only.
