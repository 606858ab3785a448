Eleventh closure pass
=====================

This pass changed the RTL after the freeze (design review case S-4) and ran ``make signoff
SIGNOFF_FLAGS=--record`` twice in one clone, first at ``b744ec9`` and then, after a fix of the
top's regfile clocks, at ``daa252e``. The build folders of the earlier passes were gone. The
column was built first from ``4c7c3a7`` in the same clone (its inputs do not change with the
RTL change), and both runs took it from its content stamps. The figures are the logs' and
reports' own lines; the logs are not in the repository.

What changed since the tenth pass
---------------------------------

* ``f01b049``: the control registers give the lookup control ENABLE gated by the synchronized
  control reset (``lookup_enable``), so ``lkp_ready`` falls one ``lite_clk`` cycle before the
  control reset clears ENABLE, BASE and ANCHOR. Before, one lookup could still be accepted in
  the ``clk`` cycle after they were cleared: it was read at ``row * 256`` and, as the first of
  a bag, shifted the bag to anchor 0. ``test=lite_reset`` now ends with 16 control resets in
  traffic (below). Only the top's RTL changed, so the column's layout is the one of the tenth
  pass.
* ``62db799``, ``b744ec9``: the interface and the plan on the AXI4-Lite read timing, the cycle
  of one-shot writes, and the gaps around flush, lookups, BUSY and the column's reset.
* ``daa252e``: the top's regfile clock buffers stay outside the macro on the side of its
  clock pins, and the regfiles are clocked 40 ps ahead of the mean of their registers
  (``flow/erc_top/clock.tcl``), for the cause found in the run at ``b744ec9`` (below).

The bench for the control reset in traffic
------------------------------------------

The new rounds of ``test=lite_reset`` program every BASE with a non-zero value and every
ANCHOR with 126 to 134, offer bags of four cached rows in every cycle with a cold row in bags
0, 6, 10 and 14, and assert ``lite_rst_n`` at both ``lite_clk`` phases and four places in a
bag. The bench's shadow registers keep the values from before the reset until 5 ``lite_clk``
edges after ``lite_rst_n`` fell, and ``lkp_ready`` must be low then, so every lookup accepted
in that window is checked, by its read address and its bag's result, against the old values.
A first form of the rounds offered a cold row in every other bag. It caught the fault in 2
of 16 rounds while the rows went cold after each flush, and once the rows were warmed again
in each round it passed on the old RTL: the bags with misses held their banks, and the port
had closed for want of a bank before the control reset took effect. The cold rows were then
moved away from the place where the port closes.

.. list-table::
   :header-rows: 1

   * - RTL
     - Lookups accepted after ``lite_rst_n`` fell (per round)
     - Result
   * - before ``f01b049``
     - 6 or 7
     - BENCH FAIL, 2 errors: bags 116 and 308 reduced at anchor 0 (element 0 ``0880`` where
       ``b8c0`` and ``bb80`` were due)
   * - ``f01b049``
     - 4 or 5
     - BENCH PASS

A separate run ``test=control_reset_traffic`` passed too, but the design check allows at most
12 bench runs, so the rounds were folded into ``test=lite_reset``. ``signoff run --only
lock,design,bench,mutants,coverage`` passed on both levels' configurations afterwards, with
mutants at 90% and 95% on the top as before.

The run at b744ec9, stopped after the top's build
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Figures
   * - column-final
     - pass
     - 36 min (before the run, from ``4c7c3a7``)
     - routed -28.2 ps, final round +0.5 ps, threshold swap (23 cells) +10.0 ps at SS, hold
       +4.4 ps at FF
   * - erc_column
     - **SIGNOFF PASS**, 28 passed
     - 13 min
     - setup +10.0 ps at SS, hold +4.4 ps at FF, IR drop 0.351%: the tenth pass's figures
   * - column-eco, erc_column_eco
     - pass, **SIGNOFF PASS** (29)
     - 36 and 13 min
     - 1.9077% of cells changed, setup +6.0 ps, hold +4.2 ps with 10 ps
   * - top-final
     - pass
     - 68 min
     - placement +10.4 ps; global route -82.0 ps, repaired -95.4 ps; routed -146.1 ps; final
       round -72.5 ps on estimates, -161.2 ps extracted; threshold swap (451 cells) -98.6 ps;
       repeaters 22; size-up 152 cells **-95.1 ps** at SS

The run was stopped in the top's sign-off run. Every failing endpoint began at a regfile read
(36 at the tag regfile 1, 7 at the replay queue). The tag regfile 1's clock buffer
(``BUFx16f``) had been legalized 1.2 um to the right of the macro, whose clock pins are on its
left edge, so the routed clock net went round the macro:

::

     2   60.01   58.58   59.15  569.13 ^ clkbuf_u_lookup_control_u_tag_array_g_macro1_u_tags_u_macro/Y (BUFx16f_ASAP7_75t_L)
                113.09   47.50  616.63 ^ u_lookup_control.u_tag_array.g_macro[1].u_tags.u_macro/rclk (fakeregfile_128x64)
     3    4.01    8.56  239.80  856.43 v u_lookup_control.u_tag_array.g_macro[1].u_tags.u_macro/rdata_out[15] (fakeregfile_128x64)
  ...
                                -95.01   slack (VIOLATED)

The regfile reads take 239.8 ps from the clock at SS, and with their clocks on target they
still missed (tag regfile 0 into ``u_column0/access_read`` -48.7 ps, the replay queue into
``slot_set_q`` -34.2 ps), while every path from a register into a regfile had 90.9 ps of setup
or more. ``daa252e`` therefore keeps the buffer on the pins' side and clocks the regfiles 40 ps
ahead of their registers.

The run at daa252e
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Figures
   * - column-final
     - pass
     - 0 min
     - up to date
   * - erc_column
     - **SIGNOFF PASS**, 28 passed
     - 13 min
     - setup +10.0 ps at SS, hold +4.4 ps at FF, IR drop 0.351%
   * - column-eco
     - pass
     - 36 min
     - the same cells and figures as in the tenth pass (1.9077%)
   * - erc_column_eco
     - **SIGNOFF PASS**, 29 passed
     - 13 min
     - setup +6.0 ps at SS, hold +4.2 ps at FF with 10 ps, no pin over 110 ps
   * - latency
     - pass
     - 0 min
     - 6 cycles against 7 (the bench was already built)
   * - top-final
     - pass
     - 62 min (from the clock tree on)
     - clock tree: tag regfile 0 at 530.7 ps (target 535.6), tag regfile 1 at 559.6 ps (target
       548.6), replay queue at 533.7 ps (target 529.9), registers 568.8 to 599.6 ps; global
       route -106.0 ps, repaired -86.1 ps; routed -135.9 ps; final round -10.1 ps on
       estimates, -113.5 ps extracted (476 cells added, 142 resized); threshold swap (239
       cells) -100.6 ps; repeaters 24 (-22.6 ps on estimates, -76.2 ps routed); size-up 58
       cells **-29.2 ps** at SS, hold -3.9 ps at FF
   * - erc_top
     - **SIGNOFF FAIL**, 27 passed
     - 17 min
     - fails only on slack: setup -29.2 ps at SS on 3 of 8,822 endpoints (the tag regfile 1's
       read into ``u_column0``, ``u_column2`` and ``u_column3/access_read``), hold -3.9 ps at
       FF on 2 endpoints (``u_control_regs.table_base[252]`` into
       ``u_lookup_control.c0_base_q[28]``, ``lite_clk`` into ``clk``); no pin over its slew
       limit (worst 148.2 ps at SS); IR drop 2.414%; bench, gate-level bench, equivalence,
       crossings, DRC and LVS pass; goals open on the ``tool:`` row only
   * - gate-sims
     - pass
     - 7 min
     - scan shift through every chain of both routed netlists, four-state run of the top
   * - flat-timing
     - FAIL
     - 4 min
     - func SS setup -13.9 ps (TNS -64.5 ps; the tag regfile 1's read into
       ``u_column0/u_access_register.macro_read``); hold -8.5 ps at SS (``scan_in[18]`` into
       ``u_fill_master.fill_data[34]``) and -3.9 ps at FF (as in the top's sign-off); 3 data
       nets over 150 ps and 2 clock nets over 80 ps at SS
   * - targets
     - FAIL
     - 2 min
     - the column passes every target; the top fails on 2 clock nets over 80 ps at SS and 1 at
       FF (below) and passes the rest (SLVT 8.6%, hold buffers 4.8%, channels 10.304 um)
   * - top-eco
     - pass
     - 57 min
     - ECO session 233 added, 23 resized, 7 moved (7 min, 0 route violations); repeaters 164
       and 42 in two rounds (0 violations); swap 28 cells; mends 136 and 14 added; setup
       -32.9 ps at SS, hold -14.9 ps at FF with 10 ps, 32 pins over 110 ps at SS
   * - erc_top_eco
     - **SIGNOFF OPEN**, 27 passed
     - 18 min
     - 2.4483% of cells changed (589 added, 61 resized); frozen: no change to the clock tree,
       pins, pin order or outline; open on its pending rows: setup -32.9 ps at SS (the same
       regfile read), hold -14.9 ps at FF with 10 ps on 9 endpoints
       (``u_control_regs.table_base[16]`` into ``u_lookup_control.c0_base_q[16]``), 32 pins
       over 110 ps at SS (worst ``place6591/A`` 196.3 ps, then ``u_column1/fill_data[130]``),
       and the latency ``tool:`` row
   * - flat-timing-next
     - FAIL
     - 4 min
     - func SS setup -17.6 ps; hold with 10 ps -13.5 ps at SS and -14.9 ps at FF (14 top
       endpoints); 26 data nets over 110 ps at SS and 15 at FF; 2 clock nets over 80 ps
   * - targets-next
     - FAIL
     - 2 min
     - the column's pass; the top: 2 clock nets over 80 ps at SS and 1 at FF, 19 data nets over
       110 ps at SS and 13 at FF

In all, 8 of the 14 steps passed.

What the top still misses
-------------------------

**The tag regfile 1's clock came late of its lead.** With the buffer on the pins' side its
clock pins read 41 ps of slew and 578.6 ps at SS, 38 ps earlier than at ``b744ec9``, and the
worst path improved from -95.1 to -29.2 ps. But its target was 548.6 ps: at the clock tree the
best of the tree nets that the script tried gave 559.6 ps, and the routed wires added 19 ps.
The tag regfile 0, which reached its lead, reads +2.3 ps on the same kind of path, and the
replay queue +10.5 ps.

**The lead's delay chains load the root of the register tree.** The tag regfile 0 and the
replay queue reached their early targets from the register tree's root net
(``clkbuf_0_clk_regs``, at 409 ps), with two and three delay buffers in front of their
``BUFx16f``. The chains' first buffers stand near the macros' pins, 17 to 35 um from the
net's driver and its other loads, and their inputs read 100.0 and 108.6 ps at SS in flat
timing, over the 80 ps clock limit. The sign-off's electrical check passed, and the project's
target check counts them. A tap limited to nets whose added branch stays short, or a chain that
starts where it leaves the tree, is the next step; neither was tried.

**The hold misses into ``c0_base_q``.** BASE is registered in ``lite_clk`` and read into C0
through the table select, so these endpoints have a hold path from a ``lite_clk`` register and
a setup path from ``lkp_data``, whose budget leaves them 9 to 28 ps. The base misses hold by
3.9 ps at FF on two of them; the next stepping's ECO, with 10 ps, found 29 such endpoints and
could put a delay cell on none of them within its setup rule (a delay cell needs at least
45 ps of setup). Why the
new top's lite registers come this much earlier than in the run at ``0e5d277`` (+5.3 ps at
FF there) was not read.

Hand-off
--------

``make handoff`` ran once after ``make signoff`` in the same clone (6 min) and collected both
revisions, 41 files each, with 0 faults in its manifest check. Its own OpenSTA reports, from
the handed-off netlists, SPEF and SDC alone, repeat the sign-off figures:

::

  base  erc_top  func  SS  setup -29.2 (TNS -64.5)           clock nets over 80 ps: 2
  base  erc_top  func  FF  hold  -3.9  (TNS -6.3)            clock nets over 80 ps: 1
  next  erc_top  func  SS  setup -32.9 (TNS -81.7)  32 pins over the limit, clock nets: 2
  next  erc_top  func  FF  hold -14.9  (TNS -47.8)  22 pins over the limit, clock nets: 1

and the column's +10.0 and +4.4 ps (base) and +6.0 and +4.2 ps (next).

What was not run
----------------

Release 1.0 was not made. No run of the top after ``daa252e`` was made,
so the fixes named above are untested. The latency ``tool:`` row was tried once more with
signoff 1.6d at ``b744ec9`` in a scratch clone whose bench list held the monitor: the goal read
6 cycles and the design check failed on ``bench/inside`` at 15 places, as before.
