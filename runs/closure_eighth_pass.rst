Eighth closure pass
===================

This pass ran ``make signoff SIGNOFF_FLAGS=--record`` once as one command from a clean clone of
commit ``6a88a22`` with an empty build folder (started 2026-12-22 15:57 UTC, ended 18:58 UTC,
181 minutes), the first such run in which every step ended, read the misses that it left, and
tried fixes for them by hand on copies of its routed top. The figures are the logs' and
reports' own lines; the logs are not in the repository. ``runs/signoff.csv`` holds the rows
that ``--record`` wrote in this run.

The run of ``make signoff`` at 6a88a22
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Figures
   * - column-final
     - pass
     - 39 min
     - routed -50.9 ps, final round +0.5 ps, threshold swap +10.0 ps at SS, as in the seventh
       pass
   * - erc_column
     - **SIGNOFF PASS**, 28 passed
     - 13 min
     - setup +10.0 ps, hold +4.4 ps
   * - top-final
     - pass
     - 63 min
     - routed -65.7 ps; extracted after the final round -45.7 ps; threshold swap -5.0 ps;
       repeaters (``flow/lib/split.tcl``): 24 data nets and the replay regfile's clock net,
       25 repeaters, 50 nets routed, 9 min, and no net above the limit in the second round;
       size-up (``flow/lib/resize.tcl``): 24 cells, 8 wider, 16 nets routed; extracted
       **-1.8 ps** at SS, hold +3.5 ps at FF. The same figures as the hand runs of the
       seventh pass at 4 threads
   * - erc_top
     - **SIGNOFF FAIL**, 26 passed
     - 17 min
     - failed: electrical, only because ``signoff/pending`` still held the row
       ``erc_top:electrical`` ("nothing fails under the pending row: remove the row"): no pin
       is over its limit at any corner. Open: slack (-2.1 ps at SS on 3 of 8,822 endpoints,
       ``lkp_data[34]`` into ``u_lookup_control.c0_base_q[23]``, 3.8 ps in all; hold +3.5 ps),
       goals (the ``tool:`` row ``bench_lookup_latency_cycles``)
   * - column-eco
     - pass
     - 30 min
     - ECO 425 added, 153 resized, 60 moved (1.85%); mend 13 added, 1 resized, 1 moved;
       setup +6.0 ps at SS, hold +4.2 ps at FF with 10 ps, no pin over 110 ps
   * - erc_column_eco
     - **SIGNOFF PASS**, 29 passed
     - 13 min
     - changed cells 1.9077%
   * - latency
     - pass
     - 2 min
     - 6 cycles against 7
   * - gate-sims
     - pass
     - 7 min
     - scan shift through every chain of both routed netlists, four-state run of the top
   * - flat-timing
     - FAIL
     - 4 min
     - func SS setup **-17.3 ps** (TNS -45.1 ps), the tag macro's read into
       ``u_column3/u_access_register.macro_way[0]`` through ``u_column3/hold6785``, an HB4
       delay cell of 131.9 ps at the column's input; hold passes in both modes (+17.6 ps at
       SS, +3.5 ps at FF; with 10 ps, -0.5 ps at FF on 1 top endpoint); 1 data net over
       150 ps at SS (``u_column1/hold6954/A`` at 150.9 ps, behind the top's ``wire10546``)
       and 1 clock net over 80 ps
   * - targets
     - FAIL
     - 2 min
     - top: 1 clock net over 80 ps at SS (the tag regfile 1's ``rclk`` and ``wclk`` at 90.6
       and 90.8 ps, behind ``clkbuf_u_lookup_control_u_tag_array_g_macro1_u_tags_u_macro``);
       0 data nets over 150 ps at SS and FF; SLVT 8.6%, hold buffers 2.9%; column: every
       target passes
   * - top-eco
     - pass
     - 27 min
     - ECO 200 added, 11 resized, 1 moved (0.84%), every signal net routed again: setup
       -1.1 ps, hold -16.8 ps at FF, 191 pins over 110 ps at SS; mend 203 added, 17 resized,
       3 moved, 414 nets: setup -3.0 ps, hold -18.3 ps at FF, 108 pins over 110 ps at SS
   * - erc_top_eco
     - **SIGNOFF FAIL**, 26 passed
     - 15 min
     - failed: electrical (108 pins over 110 ps at SS, 65 at FF, worst ``place6367/A`` at
       238.6 ps), slack (setup -3.0 ps at SS on 5 endpoints, ``lkp_data[34]``; hold -18.3 ps
       at FF on 4 endpoints, ``u_control_regs.table_base[0]`` into
       ``u_lookup_control.c2_key_q[11]/SI``), macros (the column LEF of the column's ECO
       differs from the one in the top's layout in its obstructions on the threshold layers
       and M1), goals (the ``tool:`` row); changed cells 1.7707%
   * - flat-timing-next
     - FAIL
     - 4 min
     - func SS setup -13.2 ps; hold -14.3 ps at FF (-18.3 ps with 10 ps, 4 top endpoints);
       data nets over 110 ps: 89 at SS and 45 at FF, all in the top
   * - targets-next
     - FAIL
     - 2 min
     - top: 1 clock net over 80 ps, 83 data nets over 110 ps at SS and 45 at FF; column: every
       target passes

Causes and fixes
----------------

**Top setup.** The worst path (the flow's own OpenSTA on the extracted final layout) leaves the
pin 470 ps after the mean register arrival, and spends 227 ps in six buffers and their wires
before the table-base multiplexer (``c0_base_q <= table_base[lkp_data[35:32]]``):
``input7494`` (BUFx12f), two fanout buffers, the select inverter, ``wire10579`` (BUFx24,
26 loads, a 35 ps wire to ``place7434`` arriving at 107.6 ps) and ``place7434`` (BUFx4f,
23 loads, 47.6 ps). The capturing register's leaf ``clkbuf_leaf_289_clk_regs`` drives
``c0_base_q[16]``, ``[19]`` to ``[23]`` and arrives at 458.2 ps, against the 520.1 ps
mean from which the budget counts. The paths out of those registers have 565 ps of setup
slack or more, and their tightest hold is 8.4 ps at FF, from ``u_control_regs.table_base``.

Commit ``e7bb332`` gives the size-up round a second step on the top: for each endpoint that
still misses, the leaf of its register tries every other LVT buffer and keeps the one with the
best setup over the paths into and out of its registers, as long as hold at those registers
stays at or above the lesser of its figure before and the planned 6 ps, the leaf's transition
stays under 64 ps, and the design's worst setup does not fall. Trials by hand on copies of this
run's top, each at 4 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Estimate
     - Extracted at SS
   * - In one session, each LVT buffer in turn on leaf 289 (no route)
     - BUFx4: +5.6 ps at its registers, but hold 4.2 ps at FF; BUFx3: +0.4 ps, hold 8.0 ps;
       BUFx2: hold 0.0 ps at SS; BUFx6f and BUFx4f earlier, not later
     -
   * - A second size-up round and the leaves of every endpoint within 10 ps (4 leaves)
     - +1.7 ps
     - **-15.0 ps**: the second round's 42 routed nets made the input path 14 ps slower
       (hold -0.6 ps at FF)
   * - The leaves of every endpoint within 10 ps alone (8 leaves)
     - +0.4 ps
     - -1.1 ps, hold +6.1 ps at FF: each later leaf also moves the mean arrival from which
       the budgets count
   * - The leaves of the endpoints that miss alone (2 leaves, as committed)
     - +0.4 ps
     - **-1.2 ps**, hold +4.8 ps at FF

The leaf step closes about a third of the gap, and is in ``make signoff`` only from
``e7bb332`` on. What is left is the input path itself.

**Flat timing.** The column's SDC gave the access pins a minimum input delay of 0, so the
column's hold repair put delay cells at them, and the flat path from the tag macro runs
through one of 131.9 ps. On this run's routed top the shortest paths to the access pins start at
the lookup control's slot registers, and the earliest arrival at any access pin is 338.1 ps at
FF and 574.8 ps at SS, 31.4 and 58.5 ps after the mean register arrival (306.7 and 516.3 ps,
``make targets``). Commit ``e7bb332`` gives those pins a minimum of 20 ps in both modes. This
changes the column's build, so it has no figure before the next ``make signoff``. CI on
``45989ee`` then failed in the column's early sign-off, on ``sdc``: the column's own sign-off
configuration still gave the access pins an input budget of ``[0.0, 0.700]`` ns ("min at most
0"). A run of ``make signoff`` at ``1f8046f``, started before that was known, was stopped after
28 minutes, in the column's final round, since its column would have failed the same item.
Commit ``63cad19`` gives the access pins ``[0.020, 0.700]`` ns in ``signoff/erc_column.toml``,
and the column's early sign-off then passes ``sdc`` (22 of 22).

The run of ``make signoff`` at ``63cad19`` (started 20:03) built the column to +11.2 ps at SS
after the swap, hold +7.1 ps at FF, but the top, timed on the new column's views, came out of
global routing at -183.6 ps (TNS -121,318.5 ps) with hold at -74.8 ps, against -87.7 ps and
-11.0 ps on the old views, and its slew repair stopped there with GRT-0183 ("heap underflow
during 3D maze routing" on net5977), so ``top-final`` failed after 9 minutes and the run was
stopped. Without the delay cells inside the column, its views ask the top for a later arrival
at the access pins than the top's paths give, so the delay moves into the top's hold repair
instead of going away. The change is taken back (commit after ``9890dfe``): the access pins
have a minimum delay of 0 again, and the flat path stays open.

**Clock net over 80 ps.** The tag regfile 1's clock pins read 90.6 ps at SS in the flow's own
timing as well, yet ``report_check_types -max_slew -violators`` lists no violation there: the
violator report does not hold the register files' clock pins to the SDC's clock limit, while
the target check, which sets 80 ps on the design and keeps the clock pins, counts them. The
repeater pass judged clock nets only by that report. Commit ``e7bb332`` reads every clock net's
pins against 80 ps as well. By hand, after the two-leaf trial above, the pass found this one
clock net and put a clock buffer beside the macro's pins.

**The top's ECO.** The top's ECO routes every signal net again after its repairs, like the
column's, and on the top that undoes the base's wires: hold at FF fell from -0.5 to -16.8 ps and
191 pins stay over 110 ps. The mend pass, which routes only the nets of the cells that it
changes, could not recover it. Commit ``63cad19`` makes the top's ECO take up only the wires of the nets on the
cells that it adds, resizes or moves and route those (every signal net again only if
violations stay), as the mend and the final stage's passes do. By hand at 4 threads on this
run's base top and the column ECO's views:

.. list-table::
   :header-rows: 1

   * - Route after the ECO's repairs
     - Nets routed
     - Setup at SS
     - Hold at FF (10 ps)
     - Pins over 110 ps at SS
   * - every signal net (``make signoff`` at 6a88a22)
     - 26,735
     - -1.1 ps
     - -16.8 ps
     - 191
   * - the nets of the changed cells (by hand, flow of 63cad19)
     - 408, 0 violations, 12 min
     - -1.9 ps
     - -20.0 ps
     - 134

The route is not the cause of the hold misses. In the run at 6a88a22 the session after the
threshold swap listed ``u_lookup_control.c2_key_q[21]/SI`` at -16.84 ps and
``u_lookup_control.u_miss_table.key_q[45]/SI`` at -14.09 ps at FF, scan hops from the control
registers (``table_base``, on ``lite_clk``) with over 820 ps of setup slack, which were at
-0.5 ps or better before the ECO: the ECO's slew repair at 110 ps buffers the long scan hops
and makes them faster, after the hold lists were taken. The mend then delays the listed
endpoints, but its own slew repair buffers further hops (``c2_key_q[11]/SI`` at -18.3 ps after
it), again after its lists were taken. Two trials by hand at 4 threads on that run's ECO'd top (after its mend):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - A second mend on the lists of the sessions after the first (``MEND_STAGE=after``)
     - 33 added, 1 resized, 1 moved; 60 nets routed, 0 violations, 12 min; hold at FF
       **-18.3 to -0.6 ps** with 10 ps, at SS +8.8 ps; setup -3.4 ps; 110 pins over 110 ps at
       SS (108 before): the mend's slew repair does not change the long nets
   * - The final stage's repeater pass on that result, with the stepping's constraints and the
       clock tree left as it is (``SPLIT_SDC``, ``SPLIT_CLOCKS=0``)
     - 86 data nets, 86 repeaters, 172 nets; the detailed route stopped with DRT-1231 (no
       access point on ``u_control_regs.table_base[351]/SI``), so the pass has no figure

Commit ``9890dfe`` adds the second mend to the top's ECO in ``flow/eco.mk``; it has
not run in ``make signoff``. The repeaters were not added. The LEF difference of the ``macros`` check
comes from the top's ECO reading the column's ECO views for timing while its layout keeps the
base column's abstract; not changed in this pass.

The run of ``make signoff`` at 1cb0de5 on the column of 6a88a22
-----------------------------------------------------------------

After the revert, ``make signoff`` ran again in the clone of the run at 6a88a22, at commit
``1cb0de5`` and on its build folder (started 20:55 UTC): the column's inputs were unchanged, so
its final database stood and was signed off again, and the top was rebuilt from synthesis. This
is not a run from a clean checkout. Its figures so far:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - erc_column
     - **SIGNOFF PASS**, 28 passed (15 min)
     -
   * - column-eco, erc_column_eco
     - pass (27 min), **SIGNOFF PASS**, 29 passed (12 min)
     - the ECO's mend shares ``take_up_changed_nets`` since ``63cad19``
   * - top-final
     - pass (63 min)
     - the same layout as at 6a88a22 to the threshold swap (-5.0 ps). Repeaters: besides the
       24 data nets and the replay regfile's clock net, the pin-by-pin check of ``e7bb332``
       found the tag regfile 1's clock net and put a clock buffer beside its pins; that buffer
       made the macro's clock later, and setup fell to **-35.9 ps** at SS (paths out of the
       macro) and hold to **-15.1 ps** at FF (``commit_error_q`` into the macro's ``wen_in``).
       Size-up: 231 cells (90 wider), and the leaf step moved 3 leaves to BUFx2
       (``clkbuf_leaf_262``, ``_21`` and ``_288``); extracted **-0.7 ps** at SS, hold
       -15.2 ps at FF
   * - erc_top
     - **SIGNOFF OPEN**, 27 passed (17 min)
     - electrical passes; open: slack and goals (the ``tool:`` row). Setup -0.7 ps at SS on
       2 endpoints (1.0 ps in all), the tag regfile 1's ``rdata_out[34]`` into
       ``u_lookup_control.hold_base_q[9]``; hold -15.2 ps at FF in both modes on 4 endpoints
       (25.7 ps in all), ``commit_error_q`` into that macro's ``wen_in``. No ``lkp_data``
       input path misses any more: the leaf step closed them

The run was stopped in the top's ECO when the session ended, so the later steps have no figure.

A clock buffer in series on a macro's clock net moves that macro's arrival, which the
replay regfile's paths absorbed and the tag regfile's do not. Commit after ``1cb0de5`` takes the
pin-by-pin clock check out of the repeater pass again, so the tag regfile's clock net over
80 ps stays open; the leaf step stays.

Left open
---------

- ``erc_top`` slack (-2.1 ps signed off at 6a88a22) and the goals ``tool:`` row.
- Flat timing (-17.3 ps): the access pins' minimum delay was tried and taken back, as above.
- The top's clock net over 80 ps, until a run of ``make signoff`` at ``e7bb332`` or later.
- The next stepping of the top: hold, slew, setup and the column LEF, as above.
