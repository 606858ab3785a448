Twelfth closure pass
====================

This pass repairs the top that was laid out anew for the control-reset change (design review
case S-4). It changes the top's clock script, the size-up and the top's ECO, builds the top
from its placement in two scratch clones, and runs ``make signoff SIGNOFF_FLAGS=--record`` at
``bcbf4fa`` in a fresh clone that took the second scratch build's top. Its column came from
the eleventh pass's clone, whose inputs are unchanged, so the content stamps took it; the
column's ECO was copied in as well but built again, since its stamp changed. The figures are
the logs' and reports' own lines; the logs are not in the repository.

Causes read in the run at daa252e
---------------------------------

Three faults were read from the eleventh pass's databases and reports, with scratch OpenROAD
sessions on its placement and on its routed top:

* The lite_clk branch and the columns are timed by chains of buffers, and the register tree
  by long wires. Routed, the wires come out about 30 ps slower than the placement estimate
  and the chains do not. On the placement estimate the lite_clk registers stood 3 ps behind
  the clk registers; routed, both the flow's extraction and sign-off put them 24 ps ahead at
  SS (547.3 against 571.4 ps in sign-off) and 32 ps ahead at FF. Column 0 came out 28 ps
  earlier than its target against the clk registers, columns 1 and 2 about 6 ps, column 3
  2.5 ps later.

  ::

      estimate (clock tree stage):  clk registers 577.2 ps  lite_clk registers 580.2 ps
      flow extraction (final):      clk registers 606.8 ps  lite_clk registers 582.3 ps
      u_column0/clk:                247.7 ps estimated      249.5 ps extracted

* The hold miss at FF (``table_base[252]`` into ``c0_base_q[28]``, -3.9 ps) is that early
  lite_clk branch. ``c0_base_q`` takes ``lkp_data`` and BASE through one mux, its setup from
  ``lkp_data`` is 9 to 28 ps, so neither the flow's hold repair nor the ECO's endpoint rule
  could put a delay cell at its input, while the first gate behind each ``table_base``
  register has over 600 ps of setup.
* The regfiles' clock buffers were fed from tree nets near their pins, and their delay
  buffers stood beside the pins. Two regfiles so hung a long branch on the register tree's
  root net (the 2 clock nets over 80 ps), and the tag regfile 1, for which only nets with a
  load within 30 um were tried, was left on a net 11 ps late.

Changes
-------

* ``0098512``: each regfile's clock takes a tap buffer at the tree load nearest its pins, with
  the delay buffers beside the tap, so any tree net within 50 um may serve and the tree net
  gains no wire. The lite_clk branch aims 25 ps behind the register mean and the columns
  15 ps behind their registers.
* ``bcbf4fa``: the size-up's clock leaf pass also takes a column's clock pin buffer.
* ``53bc177``: the top's ECO delays the launch side of hold endpoints whose own setup slack
  takes no delay cell, one mux leg a round.

Scratch builds
--------------

Both builds started from the eleventh pass's placement, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Regfile taps and lite_clk lag
     - Also the columns' lag (``0098512``)
   * - Regfile clocks at the tree (target)
     - 519.9 (529.9), 528.6 (535.4), 529.6 (536.1) ps
     - 494.4 (504.4), 503.1 (509.9), 504.1 (510.6) ps
   * - Global route, repaired
     - -87.4, -45.5 ps
     - -108.8, -55.1 ps
   * - Routed
     - -67.0 ps
     - -50.1 ps
   * - Final round, extracted
     - -77.2 ps, hold +4.9 ps at FF
     - -44.4 ps, hold +3.0 ps at FF
   * - Threshold swap
     - -33.0 ps
     - -5.6 ps
   * - Repeaters, size-up
     - stopped
     - 7 repeaters, 29 cells: **-1.3 ps** (tag regfile 1 into ``u_column2/access_read``), hold
       +4.6 ps at FF

The first build was stopped after the swap. On the second build's final database, a second
choose phase of the size-up with ``bcbf4fa`` took ``clkbuf_u_column2`` from BUFx12 to BUFx4
(setup into the column -1.3 to +10.3 ps, hold at FF 35.0 to 29.7 ps) and read +5.3 ps on the
extracted wires; it was not applied or routed there.

The ECO's launch-side mend was tried on the eleventh pass's ECO inputs (base top, sign-off
parasitics, hold lists) in a session that stopped before the route. After the endpoint mend
left 29 ``c0_base_q`` endpoints, it added 115 HB4 cells on 113 pins in up to 8 rounds and took
every ``c0_base_q`` endpoint from -7.9 ps to +5.6 ps or more with 10 ps of uncertainty, with
setup unchanged. With 4 rounds, endpoints were left at +1.4 ps. A form that asked OpenSTA for
several paths to one endpoint at once (``-unique_paths_to_endpoint``) stopped the session with
signal 11.

The latency tool row was tried again at ``5f3367f`` with signoff 1.6d: design failed on
bench/inside at 15 places, and the goal item read 6 cycles.

make signoff at bcbf4fa
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Figures
   * - column-final
     - pass
     - 0 min
     - up to date (the column of the tenth pass)
   * - erc_column
     - **SIGNOFF PASS**, 28 passed
     - 12 min
     - setup +10.0 ps at SS, hold +4.4 ps at FF, IR drop 0.351%
   * - top-final
     - pass
     - 32 min (the final stage only, since ``bcbf4fa`` changed the size-up)
     - as in the second scratch build through the repeaters (the swap at -5.6 ps); size-up
       30 cells with ``clkbuf_u_column2`` taken from BUFx12 to BUFx4, **+1.4 ps** at SS, hold
       +4.6 ps at FF
   * - erc_top
     - **SIGNOFF FAIL**, 27 passed
     - 18 min
     - every slack item passed (setup +0.48 ps at SS, hold +4.58 ps at FF); the slack check
       failed on its pending row alone: ``nothing fails under the pending row erc_top:slack:
       remove the row``
   * - erc_top again, after ``d245111`` removed the row (own output folder, ``--record``)
     - **SIGNOFF OPEN**, 28 passed
     - 41 min (3 jobs, beside the run)
     - open only on the latency goal's ``tool:`` row; IR drop 2.400%, port skew 34.5 ps
   * - column-eco, erc_column_eco
     - pass, **SIGNOFF PASS** (29)
     - 34 and 12 min
     - 1.9077% of cells changed, setup +6.0 ps, hold +4.2 ps with 10 ps, the same cells and
       figures as before
   * - latency, gate-sims
     - pass
     - 1 and 7 min
     - 6 cycles against 7; every chain shifts, four-state run clean
   * - flat-timing
     - FAIL
     - 4 min
     - setup +2.6 ps at SS, hold +16.0 ps at SS, +4.6 ps at FF, +0.6 ps with 10 ps, both
       modes; 2 clock nets over 80 ps at SS, 1 at FF
   * - targets
     - FAIL
     - 2 min
     - the top's 2 clock nets over 80 ps at SS and 1 at FF; every other target passes (top
       SLVT 7.6%, hold buffers 3.7%)
   * - top-eco
     - pass
     - 115 min
     - ECO session: endpoint mend 60 cells, launch-side mend 20 cells on 20 pins (the 12
       ``c0_base_q`` endpoints that the endpoint rule left), -21.7 ps after the transition
       repair; repeaters 93 and 28 (-25.8 ps; the route left 47 violations in the router's
       report after three leftover rounds, and took 79 min); threshold swap 28 cells, -0.6 ps;
       mend 139 cells, -15.3 ps; second mend 13 cells, -15.6 ps, hold +3.7 ps at FF with 10 ps
   * - erc_top_eco
     - **SIGNOFF OPEN**, 27 passed
     - 20 min
     - 2.2799% of cells changed; setup **-15.6 ps** at SS on 2 endpoints (the tag regfile 1's
       read into the tag regfile 0's ``wen_in``); hold +3.7 ps at FF with 10 ps; 30 pins over
       110 ps at SS, 15 at TT, 13 at FF; routing and drc pass
   * - flat-timing-next, targets-next
     - FAIL, FAIL
     - 5 and 2 min
     - flat setup -15.6 ps, hold with 10 ps +14.2 ps at SS and +4.5 ps at FF, 24 data nets over
       110 ps at SS, 2 clock nets over 80 ps; targets: the top's 2 clock nets over 80 ps at SS
       and FF, 18 data nets over 110 ps at SS and 10 at FF; the column passes

In sign-off the lite_clk registers now stand 6.7 ps behind the clk registers at SS (545.0
against 538.3 ps) and 14.4 ps ahead at FF (314.6 against 329.0 ps), where the run at
``daa252e`` had them 24 ps and 32 ps ahead. The top's worst setup path is a port path,
``lkp_data[34]`` into ``u_lookup_control.c0_base_q[12]`` at +0.5 ps; the tag regfile 1's read
into the columns, the miss of the run at ``daa252e``, has its clock at 530.1 ps against the
earlier 578.6 ps.

The 2 clock nets over 80 ps are not those of the run at ``daa252e``. One is the net from
``clkbuf_regs_0_clk``, the last buffer of the register tree's delay chain beside the clock
pin, to the tree's root buffer ``clkbuf_0_clk_regs`` (82.1 ps at its input at SS); the other
is the net of ``clkbuf_5_11_0_clk_regs``, whose far leaf buffers read up to 87.3 ps at SS and
82.8 ps at FF. A session on the flow's own extraction gives the same slews, pin for pin. The
flow did not see them: its repeater pass and its repairs judge clock pins against the SDC's
clock-path limit, which OpenSTA does not apply to these pins, while the project's timing
scripts set the limit on the design and pick the clock pins out. The regfile taps on the root
net read up to 78.9 ps (the tag regfile 1's first delay buffer).

``make handoff`` ran afterwards in the same clone (7 min): both revisions, 41 files each, 0
manifest faults; its OpenSTA reports give the base top +0.5 ps of setup at SS and +4.6 ps of
hold at FF, and the next stepping's top -15.6 ps and +5.3 ps.

Against the top before the control-reset change
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``0e5d277`` (ECO: ``3093f99``)
     - ``daa252e``
     - ``bcbf4fa``
   * - Top setup at SS
     - +4.5 ps
     - -29.2 ps
     - +0.5 ps
   * - Top hold at FF
     - +5.3 ps func, +1.9 ps shift
     - -3.9 ps
     - +4.6 ps in both modes
   * - Clock nets over 80 ps (top targets)
     - 0
     - 2 at SS, 1 at FF
     - 2 at SS, 1 at FF (other nets)
   * - Flat timing
     - setup -11.8 ps, hold met
     - setup -13.9 ps, hold -8.5 ps at SS, -3.9 ps at FF
     - setup +2.6 ps, hold met (+0.6 ps with 10 ps)
   * - Top ECO of the next stepping
     - setup -2.9 ps, hold +1.1 ps with 10 ps
     - setup -32.9 ps, hold -14.9 ps with 10 ps
     - setup -15.6 ps, hold +3.7 ps with 10 ps
   * - Flat timing of the next stepping
     - hold -0.3 ps with 10 ps
     - hold -13.5 ps at SS, -14.9 ps at FF with 10 ps
     - setup -15.6 ps, hold +4.5 ps with 10 ps

Not done: the 2 clock nets over 80 ps and the ECO's setup miss are open
(``signoff/pending``). The ECO's 47 violations in the router's report were not looked into
beyond their kinds (26 shorts, 11 metal spacing, 10 end-of-line and cut spacing); sign-off's
routing and drc checks passed on that layout.
