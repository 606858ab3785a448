Seventh closure pass
====================

This pass ran ``make signoff SIGNOFF_FLAGS=--record`` once as one command from a clean clone of
commit ``324b138`` with an empty build folder (started 2026-12-22 04:05 UTC), the first such run
in which the top's final round ended, and tried two new passes for the top's final stage on
copies of the top of the sixth pass. The run did not reach its end: the top's ECO of the next
stepping was still running when the machine was stopped, and with it the run's build folder,
its logs, the rows that ``--record`` had written and the scratch databases were lost. The
figures below are the logs' and reports' own lines as read while the run went on; none of the
logs is in the repository, and ``signoff.csv`` was not updated from this run.

The run of ``make signoff`` at 324b138
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Figures
   * - column-final
     - pass
     - 81 min
     - repeats c22a6f6: routed -50.9 ps, final round +0.5 ps, threshold swap +10.0 ps at SS
   * - erc_column
     - **SIGNOFF PASS**, 28 passed
     - 24 min
     -
   * - top-final
     - pass
     - 91 min
     - repeats the sixth pass's run A exactly: routed -65.7 ps, hold -46.7 ps at FF, 47 slew
       pins; final round estimate +0.7 ps with 13 slew misses; extracted -45.7 ps, hold +7.6 ps
       at FF; swap of 329 cells to -5.0 ps, hold +3.7 ps at FF; its ``final.odb`` was
       bit-identical to run A's
   * - column-eco
     - pass
     - 77 min
     - mend 13 added, 1 resized, 1 moved on 31 nets; setup +6.0 ps at SS, hold +4.2 ps at FF
       with 10 ps
   * - erc_top
     - **SIGNOFF OPEN**, 26 passed
     - 42 min
     - open: slack (-4.9 ps at SS on 4 of 8,822 endpoints, ``lkp_data[34]`` into
       ``u_lookup_control.c0_base_q[18]``), electrical (38 pins over 150 ps at SS, 26 at TT,
       22 at FF; worst the replay queue regfile's ``rclk`` at 251.5 ps), goals (the ``tool:``
       row: ``bench_lookup_latency_cycles`` has no figure)
   * - erc_column_eco
     - **SIGNOFF PASS**, 29 passed
     - 34 min
     -
   * - latency
     - pass
     - 3 min
     - 6 cycles against 7
   * - gate-sims
     - pass
     - 12 min
     - scan shift through every chain of both final netlists, four-state run of the top
   * - top-eco, erc_top_eco, flat-timing-next, targets-next, flat-timing, targets
     - not ended
     -
     - the top's ECO had started on cores 0 to 7, the first time that it ran on a base top
       whose final round ended; flat timing and the target checks of the base revision were
       running on cores 8 to 14

New passes for the top's final stage
------------------------------------

The open slack and slew of ``erc_top`` came from the same place: after the full route of the
final round, long nets in the strip under the columns run two to three times their estimate,
which ``repair_design`` on the extracted layout does not change, and a few input paths miss by
a few ps. Every trial below is scratch, on copies of the swapped top of the sixth pass's run A
(identical to the run's), each script started by hand with 4 threads on 4 cores; make runs the
top with 8, so make's figures may differ.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - ``repair_design`` and ``repair_timing`` inside the incremental global router
     - ``repair_design`` changed nothing (38 pins before and after); ``repair_timing`` stopped
       with RSZ-0074 on place5054/net5054. Outside the incremental router the session ended
       with signal 11 in the global router's dirty-net callback on its first size-up
   * - Size-up only (``flow/lib/resize.tcl``): the resizer chooses on the extracted wires, a
       fresh session applies its choice by odb, legalizes only the cells whose width changed
       and routes their nets
     - 67 chosen (RSZ-0051: 9 sized up, 60 Vt swaps), estimate +2.8 ps; 9 wider, 3 moved, 17
       nets routed (82, 2, 1, 0 violations); extracted **+10.2 ps** at SS, hold +3.7 ps at FF;
       slew 39 pins at SS, 22 at FF
   * - Repeaters at the midpoint of each slow net, driving all its loads
     - 24 BUFx12f, 48 nets; 39 to 14 pins at SS; setup -4.5 ps, hold +4.3 ps at FF
   * - Repeaters halfway to the far loads only, and the replay regfile's clock buffer moved
     - 4 pins at SS, 2 at FF; setup -4.5 ps; hold -2.0 ps at FF on a scan hop
       (``slot_way_q[0]`` into ``waiting_q[8]``), since the moved buffer's tree net was routed
       again (capture clock 329.7 ps against launch 274.0 ps)
   * - ``flow/lib/split.tcl`` as committed: far-load repeaters, and a new clock repeater beside
       the macro's clock pins, leaving the tree net as routed
     - 24 data nets and 1 clock net, 25 repeaters, 50 nets routed (766, 40, 11, 2, 2, 0
       violations), 40 min; **0 pins above 150 ps at SS and at FF**; setup -3.6 ps (TNS
       -7.9 ps), hold +3.5 ps at FF; a second round found no net
   * - ``flow/lib/resize.tcl`` on that result
     - 24 chosen (8 sized up, 18 Vt swaps), estimate +4.3 ps; 8 wider, 3 moved, 16 nets routed
       (104, 3, 1, 0); extracted **-1.8 ps** at SS (TNS -3.0 ps), hold +3.5 ps at FF
   * - A second size-up round on that result
     - 45 chosen (19 sized up, 31 Vt swaps), estimate -1.1 ps ("unable to reach margin"); it
       was routing 34 nets when the machine was stopped, so it has no extracted figure

The last miss is the path from ``lkp_data[34]`` to ``u_lookup_control.c0_base_q[23]``: the input
buffer place7434 (BUFx4f) drives 23 loads in 82.7 ps, and the input delay of 470 ps counts from
the tree's mean arrival (520.1 ps) while the capturing register's clock arrives at 458.2 ps,
62 ps earlier. Sizing alone did not close it.

Commit ``519a981`` puts both passes into the top's final stage after the threshold swap: the
repeaters (``split_rounds`` 2) and one size-up round. The stage has not yet run inside
``make signoff``; its figures above are the hand runs'. No sign-off run was made on the
hand-run layouts, so the figures are the flow's own OpenSTA reports on the extracted layout,
not sign-off's.

Left open
---------

- ``erc_top`` slack and electrical as in the run above, until ``make signoff`` runs the new
  stage.
- The top's ECO of the next stepping, its sign-off run, and flat timing and the target checks
  of both revisions have no figure from this run.
- The column's ``access_*`` inputs have a minimum input delay of 0 in its SDC, so the column's
  hold repair puts delay cells at them; flat timing's -8.4 ps setup path passes such a cell at
  ``access_way`` (``flat_timing.rst``). A minimum delay taken from the top's arrivals was not
  tried.
