Thirteenth closure pass
=======================

This pass reads the top's clock nets against the SDC's 80 ps limit on clock paths, which the
sign-off command's electrical check does not apply to the clock tree's pins. It ran the build
and sign-off steps of ``make signoff`` for the base revision (``column-final``, ``erc_column``,
``top-final``, ``erc_top``, with ``--record``) at ``a81a777`` in a fresh clone on an empty
build folder, followed by ``make targets`` and ``make flat-timing`` on that build. The top's
repeater pass and size-up were then run again with the repeater pass of ``4360865`` on a
copy of that build taken after the threshold swap, at the same thread count, and the same
sign-off and checks ran on the result. The column's and the top's ECOs, the next stepping's
checks, the gate-level simulations and the latency run were not run in this pass. The figures
are the logs' and reports' own lines; the logs are not in the repository.

Cause
-----

At ``a81a777`` the top's build ended with one clock pin over 80 ps, at SS and at FF, in both
modes. The targets check on sign-off's parasitics gave::

   clkbuf_u_lookup_control_u_tag_array_g_macro1_u_tags_u_macro/A   80.00  127.57  -47.57 (VIOLATED)
   FAIL clock nets above 80 ps at SS: 1 (limit 0)
   FAIL clock nets above 80 ps at FF: 1 (limit 0)

A scratch OpenSTA session on sign-off's SS, TT and FF parasitics, with the limit set on the
design in each mode, read the same pin at 127.6, 119.7 and 117.0 ps in both modes, and no
other clock pin over 80 ps.

The pin is the input of the tag regfile 1's pin buffer (BUFx16f), which its tap buffer (BUFx8)
drives alone from 44.6 um away, where the clock script put the tap at the nearest load of the
register tree's root net. The routed net has 3.0 kohm and 25.6 fF in the flow's extraction
and read 128.6 ps already after the route. The size-up's clock pass, added in ``a81a777``,
tried every stronger tap buffer and kept the BUFx8, since none came below 115.5 ps::

   resize: clock driver clktap_u_lookup_control_u_tag_array_g_macro1_u_tags_u_macro as BUFx24_ASAP7_75t_L: loads up to 115.5 ps, setup -24.7 ps, hold 24.3 ps at SS, 8.1 ps at FF
   resize: clock driver clktap_u_lookup_control_u_tag_array_g_macro1_u_tags_u_macro kept as BUFx8_ASAP7_75t_L at 130.1 ps, no stronger buffer met the limit within the floors

The repeater pass, which can add a cell, judged clock pins at the 150 ps data limit, because
OpenSTA does not apply the limit on clock paths to them, so it never took the net. The
size-up's clock pass also found the far leaves of ``clkbuf_5_11_0_clk_regs`` at 85.3 ps and
brought them to 77.2 ps with a BUFx24, and the targets check found them under the limit.

The top's setup miss was on the same regfile. The worst path at SS ran from the tag regfile
1's read into ``u_column0/access_read`` at -26.8 ps in sign-off, and the buffer that the fix
below adds took the flow's figure from -38.9 to -11.1 ps before the size-up.

A report of another run of ``a81a777`` from a clean checkout named six clock pins over 80 ps,
the worst ``clkbuf_leaf_23_clk_regs/A`` at 86.63 ps at SS. In this build those leaf buffers
hang on ``clkbuf_5_10_0_clk_regs`` and are under the limit, and the only pin over it is the
one above. This build repeated stage for stage the figures of an earlier, unrecorded build of
the same scripts (column final round -1.0 ps, top global route -117.9 ps, top final round
-75.5 ps extracted), so what made the other run differ is not known.

Fix
---

``4360865`` lets the repeater pass take clock nets above the clock limit. It sets the limit
on the design for one query, as the project's timing scripts do, picks out the clock pins
and reads the constraints again. A clock net with one load that is not a macro gets a clock
buffer (BUFx12) halfway between driver and load. On the copied build it put
``split_1_711240`` at (141.4, 45.8) um, and left ``clknet_5_11_0_clk_regs``, which has six
loads, to the size-up, which again took its driver to BUFx24 (84.4 to 76.4 ps).

::

   split: clock pin clkbuf_u_lookup_control_u_tag_array_g_macro1_u_tags_u_macro/A at 130.7 ps, above 80.0 ps
   split: clock net clk_tap_u_lookup_control_u_tag_array_g_macro1_u_tags_u_macro, 44.6 um from driver to load, a clock buffer at (141.4, 45.8)
   split, round 1, after: SS setup WNS -11.1 ps, hold worst 24.3 ps, 0 pins above their transition limit; FF setup WNS 175.7 ps, hold worst 8.1 ps, 0 pins above their transition limit; setup TNS -11.1 ps
   resize, after: WNS 0.1 ps, TNS 0.0 ps at SS; 475795 cells (SL 2.9%, L 97.1%)

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - ``a81a777``
     - ``4360865`` (repeaters and size-up on the copied build)
   * - column-final
     - pass, 52 min: final round -1.0 ps, swap 16 cells, +7.2 ps at SS, hold +3.7 ps at FF
     - the same column
   * - erc_column
     - **SIGNOFF PASS**, 28 passed, 17 min: setup +7.2 ps, hold +4.1 ps, IR drop 0.351%
     - run again on the same column with ``4360865``: **SIGNOFF PASS**, 28 passed, the same
       figures
   * - top-final
     - pass, 131 min: global route -117.9 ps, repaired -43.1 ps, routed -37.3 ps, final
       round -75.5 ps extracted (4 router violations), swap 97 cells -39.5 ps, 7 repeaters
       -38.9 ps, size-up 11 cells -26.8 ps, hold +7.8 ps at FF (flow)
     - 7 repeaters and 1 clock buffer -11.1 ps, size-up 7 cells +0.1 ps, hold +5.7 ps at FF
       (flow)
   * - erc_top
     - **SIGNOFF FAIL**, 26 passed, 19 min: slack (setup -26.8 ps at SS, tag regfile 1 into
       ``u_column0/access_read``, 2 endpoints) and routing (1 end-of-line keep-out on M4,
       ``net5140`` and ``u_lookup_control.u_replay_queue.read_data[31]`` at (90.775,
       23.940) um); hold +6.6 ps; electrical passes
     - **SIGNOFF FAIL**, 26 passed: routing (the same marker) and levels, since the column's
       GDS had been written again in the copied build after its sign-off run; after the
       column's sign-off ran again there, **SIGNOFF FAIL**, 27 passed, routing only, goals
       open on the ``tool:`` row: setup +0.1 ps at SS (the same path), hold +5.7 ps at FF,
       IR drop 2.064%, port skew 16.0 ps; electrical passes
   * - targets
     - FAIL: the top's clock pin above at 127.6 ps at SS and 117.0 ps at FF; every other
       target passes
     - pass: 0 clock nets over 80 ps and 0 data nets over 150 ps at SS and FF at both levels;
       SLVT 9.5% column, 8.1% top; hold buffers 6.2% column, 3.9% top
   * - flat-timing
     - FAIL: func SS setup -9.1 ps, hold +7.8 ps at FF (+3.8 ps with 10 ps), 1 clock net
       over 80 ps in each mode and corner, 1 data net over 150 ps at SS
       (``u_column1/wire3866/A`` at 151.0 ps)
     - FAIL: func SS setup +2.1 ps, hold +5.7 ps at FF (+1.7 ps with 10 ps), no clock net
       over 80 ps; the same data net over 150 ps at SS (151.0 ps at the column's input wire
       ``u_column1/wire3866/A``, driven by the top's ``place6865``)

The routing miss is in both builds at the same place. It comes from the final round's full
route, which ended with 4 violations in the router's own report, ahead of the passes that
this change touches; it was not looked into further.

Not done: the ECOs and the next stepping's checks were not run on either build, and the
regfile tap's placement in the clock script, which leaves a 45 um wire behind a BUFx8, was not
changed.
