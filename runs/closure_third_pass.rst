Third closure pass
==================

This pass changes the RTL at two places after the freeze (design review cases S-2 and S-3),
moves the columns' scan pins, turns the top's final round off by default (in effect only
from d5d9def, see below), gives the top's hold repair on global routes more room, repairs the scan enable tree with a slew margin, and ends each final stage
and each ECO with a threshold swap on the extracted layout. ``make signoff`` now runs its steps
in two lanes of cores. It was started from clean checkouts four times in this pass, and each
run found a fault that stopped it (see "Runs of make signoff" below), so no run of it went
through. Trials marked *scratch* ran on copies of the second closure pass's databases.

Result stream handshake into the bag records (S-2)
--------------------------------------------------

Without the final round, the second pass's top missed setup only on paths from
``m_axis_tready`` (scratch sign-off, ``--only slack,electrical``)::

   setup/func/SS: -0.043049 ns, m_axis_tready to u_bag_control.bag_valid[0]$_SDFFE_PN0P_/D;
   40 of 8822 endpoints miss

The port entered the drain sequencer's slot compare (``beat_sent`` into ``issue``), so twelve
cells and five wire buffers lay between the pin at x = 187 um and the bag records at
x = 86 um, a path of 480 ps behind the 380 ps input budget. The sequencer now forms the issue decision for
both values of the port from registered state (``beat_offered``, the beat on offer) and the
port selects between them, with keep attributes on both decisions. Yosys proved the old and
new ``erc_bag_control`` equal::

   equiv_make gold gate equiv; equiv_simple -seq 2; equiv_induct; equiv_status -assert
   Found 3590 $equiv cells in equiv: Of those cells 3590 are proven and 0 are unproven.

With the two decisions swapped in a copy, the same script ends with
``ERROR: Found 1 unproven $equiv cells``. The top's bench passes on the change (sign-off
``design`` and ``bench``, 15 of 15 runs).

Drain select of the column (S-3)
--------------------------------

The column's worst path in the second pass (sign-off, SS)::

   request_group[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)   0.3673
   _22398_/Y (OR3x4_ASAP7_75t_SL)                        0.4489
   place5775/Y (BUFx24_ASAP7_75t_SL)                     0.5063
   ... three multiplexer cells, two wire buffers, the sign XNOR and 11 AND cells
   u_normalizer.stage_magnitude[95]$_DFF_P_/D            1.1984   slack -0.0251

One bank and group register chose the read of all 256 drained bits through a decoder and a
``BUFx24``. Moving the normalizer's clock later was ruled out first: paths out of its first
stage had 3.8 ps. The bank and group are now decoded ahead of the boundary registers, where
the drain inputs had 350 to 386 ps of slack, into one eight-bit one-hot copy per lane (64
flops, kept apart), each driving only its own 32 bits. The column bench passes on the change.

Threshold swap on the extracted layout
--------------------------------------

Resizing or buffering on a routed layout needs a new route, and the second pass showed what
a full route again costs (26 ps on the top). Cells of one size in the L and SL flavors share
their layout but for the implant layers, so ``flow/lib/swap.tcl`` runs ``repair_timing`` with
the ``vt_swap`` move alone (``-match_cell_footprint -skip_last_gasp``, hold delay cells
untouched) on the final layout and its own extraction, checks that every changed cell keeps
its pins and obstructions on the routing and cut layers, and writes the layout views again.
The extraction stands. Scratch trials on the second pass's layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Before
     - After
     - Cells swapped
   * - column, final (sign-off parasitics)
     - -25.1 ps
     - +1.4 ps (flow); sign-off ``slack`` passes, worst +0.5 ps (``access_write`` input)
     - 95
   * - top, routed without the round (flow parasitics)
     - -35.9 ps
     - +0.8 ps (flow)
     - 88

The first trial stopped on the script's own check: the resizer had replaced an
``HB4xp67`` hold cell by a ``BUFx4`` of the same footprint, which would have undone a hold
repair. The hold cells are now ``dont_touch`` in the swap.

The sign-off figure in that table is not a valid one. In the session that chose the swaps, the
resizer also took up the wires of every net on a swapped cell, and the script wrote that
database. Sign-off's ``slack`` check then extracted a layout in which those nets had no wires,
and only a later run with the ``routing``, ``lvs`` and ``parasitics`` checks showed it (89 open
nets on the column of ``make signoff``, below). The swap now runs in two sessions: the first
chooses the cells with the resizer and lists them, and the second reads the final layout
afresh, swaps the listed cells with odb alone, stops if a routed net has lost its wires, and
writes the views. On the second pass's column it swapped the same 95 cells, kept every wire
(0 routed nets without wires, against 89 before) and gave +1.4 ps at SS in the flow. Sign-off
on that layout (``--only routing,parasitics,slack,electrical``) passed routing and
parasitics and read -4.8 ps at SS on the ``access_set`` inputs, whose budgets count from the
clock's mean arrival: the swap had read its constraints before the extracted parasitics and
saw those inputs 5 ps better. It now reads them again after the parasitics, and then sees
-5.0 ps there as sign-off does (9f1abe6).

Smaller changes
---------------

* The top's final round is off by default (``TOP_FINAL_REPAIR=0``), because in the second
  pass it took the top from -43.0 to -68.8 ps and from 71 to 115 slew pins (sign-off). The
  top's setup file still set ``final_repair 1``, which ``final.tcl`` takes first, so every
  top build of this pass ran the round; the line is gone in d5d9def.
* The scan pins of each column stand at the middle of its span. ``scan_out[15]`` missed its
  functional output budget by 7.3 ps from column 3 at the west end.
* The top's hold repair on global routes works to 18 ps in all, after the routed top lost
  7.5 ps of hold against that estimate on ``s_axil_wdata`` (-1.5 ps at FF in sign-off).
* The scan enable is buffered with the slew margin of the other repairs. 44 of the 71 slew
  pins of the top without the round were SE pins at 150 to 155 ps.

Trials that did not help
------------------------

* A setup margin of 30 ps in the routing stage's repair (scratch, from the second pass's
  column clock tree): setup on the second global route -7.9 ps against -35.6 ps in the
  second pass, with SLVT at 10.9% against 9.5%. Two global routes of one netlist differ by up
  to 29 ps here (below), so this does not separate the margin's share, and the run was
  stopped before the detailed route.
* ``clock_tree_synthesis -distance_between_buffers 40`` on the column: 23 leaf buffer inputs
  over 70 ps at the tree's estimate, worst 86.1 ps, exactly as without it.
* ``clock_tree_synthesis -distance_between_buffers 40 -branching_point_buffers_distance 40``
  on the column: the registers' insertion delay rose from about 320 to 390 ps and the worst
  leaf buffer input from 86.1 to 104.6 ps at the tree's estimate.
* Clock nets routed on M5 and M6 only (scratch, from the second pass's column clock tree):
  leaf and macro buffer inputs over 80 ps on the extracted routed column fell from 27 (worst
  121.9 ps, ``clkbuf_macro_3``) to 14 (worst 125.7 ps, a normalizer leaf buffer). Not in the
  flow yet.
* A second slew repair on the second global route, with the incremental router (scratch, on
  the second pass's top clock tree): it ran without GRT-0228, but the estimated slew misses
  only fell from 232 to 185, most of them SE pins under the case analysis; after the detailed
  route 72 of the 80 slew pins were SE pins. Not in the flow.
* Swapping the driver of each slow net to the SL flavor took the column's one slow pin from
  167.1 to 158.1 ps (flow), not under 150 ps; not in the flow.

Estimates against extraction
----------------------------

Per-net comparisons on the second pass's routed databases (scratch, one thread): on the
global route that the detailed router followed, the kit's layer values put capacitance within
2% and resistance 8% high, and the slack estimate was 8 ps pessimistic on the column and
unbiased on the top. Placement estimates were 10 to 13% light on capacitance. Two global
routes of the same column netlist gave -6.8 and -35.5 ps, with a spread of 7.6 ps per
endpoint, so a repair that reaches 0 ps on one route leaves the worst endpoints some 20 to
30 ps short on the next. The kit's values were kept.

Runs of make signoff
--------------------

Each run started from a clean clone with an empty build folder. The faults that stopped them:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped at
     - Cause and fix
   * - 6a312b0
     - column routing, by hand
     - Restarted to take in S-2, S-3 and the scan pins.
   * - 653c0e3
     - column routing, by hand
     - Restarted to take in the threshold swap.
   * - 558656f
     - after the column's final stage, by hand
     - The column's synthesized netlist held 8 drain select flops, not 64, because the keep
       attribute of S-3 stood on the wire and not on the flops (fixed in 94f4c5e). Then the
       top's build rebuilt the column's final stage without its round while the column's
       sign-off run read it: the top's final stage set ``FINAL_REPAIR`` as a target variable,
       which make passes on to the prerequisites that it rebuilds (now ``private``, 080e216).
   * - 080e216 (``SIGNOFF_FLAGS=--record``)
     - after the column's sign-off run, by hand
     - ``column-final`` passed in 90 minutes; the column's sign-off run gave SIGNOFF FAIL
       on ``routing``, ``lvs`` and ``parasitics`` (89 of 31,777 signal nets open, all on the 28
       swapped cells) and ``clocks``; the column ECO stopped on ``RSZ-3006`` (a buffer before
       the loads of ``_01672_``). The open nets came from the swap, fixed in 1b67ee5.

The column of the last run, in the flow (OpenRCX parasitics, SS setup):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - global route, repaired
     - -10.1 ps
     -
   * - detailed route
     - -10.6 ps, TNS -43.6 ps (was -30.4 ps with the select flops merged)
     - -4.1 ps
   * - final round (111 added, 23 resized, 463 moved)
     - -43.2 ps
     - -4.3 ps, ``access_set`` inputs into ``macro_set``
   * - threshold swap (28 cells)
     - +10.5 ps
     - -4.3 ps

The final round lost 33 ps here, as it had on the top in the second pass; the swap made up
for it.

Column finished by hand
-----------------------

In the build folder of the last run, the column's final stage was run again by ``make
column-final`` with the two-session swap of 1b67ee5 and the constraints read again of
9f1abe6 (same round, 30 cells swapped, 0 nets without wires), and the column was signed off
by ``signoff run signoff/erc_column.toml -j 8 --record`` (18 minutes) with the pending rows of
88f0bdc:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Second pass
     - Third pass
   * - Verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 25 passed; ``slack``, ``clocks`` and ``electrical`` open
   * - Setup at SS
     - -25.1 ps, 29 endpoints
     - +10.5 ps (passes in every mode and corner)
   * - Hold
     - +0.3 ps at FF
     - -1.4 ps at FF on one scan shift path (``half_sums[347]`` QN into
       ``half_sums[348]`` SI), both modes
   * - Pins over 150 ps at SS
     - 1 (167.1 ps)
     - 3 (worst 156.3 ps)
   * - Register clock pins over 60 ps at TT
     - 0
     - 2 (63.6 ps, ``u_align.row_saturate``)
   * - IR drop, power
     - 0.351% / 0.344%, 54.6 mW
     - 0.351% / 0.344%, 54.7 mW
   * - Placed cells
     - 31,502
     - 31,358

routing, lvs, parasitics, drc, equiv, rtl, bench, gatesim, coverage and mutants pass.

Top finished by hand
--------------------

The last run had built the top's synthesis, floorplan, placement and clock tree on views of
that run's column. The top was continued in the same build folder by ``make top-final``
(``-o`` on the column's products and views, so the column was not built again). The views
are those of the column before the final stage was run again: the Liberty written from the
column's final layout after the fixed swap differs by up to 4.8 ps on the setup and hold
arcs of the ``access_*`` pins at SS (30 swapped cells against 28), and the top was neither
built nor timed again on that view. The top's setup file still set ``final_repair 1``, so
the top ran its final round despite ``TOP_FINAL_REPAIR=0`` (the setting is gone in d5d9def,
not yet run):

.. list-table::
   :header-rows: 1

   * - Stage (flow, SS setup)
     - Setup at SS
     - Hold at FF
   * - global route, repaired
     - -50.6 ps, TNS -1,396 ps
     -
   * - detailed route
     - -59.4 ps, TNS -2,872 ps (tag macro ``g_macro[1]`` read into the miss table's
       ``waiting_q``; replay queue macro into C2)
     - +0.6 ps
   * - final round (151 added, 22 resized, 52 moved)
     - -26.1 ps (-33.0 ps with the constraints read after the parasitics)
     - +6.1 ps
   * - threshold swap (142 cells)
     - +8.4 ps
     - +2.5 ps

Sign-off, ``signoff run signoff/erc_top.toml --only slack,electrical,clocks,routing,parasitics,power,ir -j 8 --record``:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Second pass
     - Third pass
   * - Setup at SS
     - -68.8 ps (``m_axis_tready``), outputs -48.4 ps (``scan_out[15]``)
     - +7.9 ps (``lkp_data[34]`` into ``c0_base_q``); outputs pass
   * - Hold at FF
     - passes
     - +2.5 ps (``table_base`` into ``c0_base_q``)
   * - Pins over 150 ps
     - 115 at SS, 9 at TT, 5 at FF
     - 84 at SS, 15 at TT, 13 at FF; worst 206.5 ps on the scan enable tree
   * - routing, parasitics, clocks
     - pass
     - pass
   * - Power, IR drop
     - 257.3 mW; 2.395% VDD, 2.314% VSS
     - 257.5 mW; 2.402% VDD, 2.327% VSS (pass)

``slack`` reads FAIL in that run only because the pending row ``erc_top:slack`` no longer had
anything under it; the row is gone. The top's whole run (drc, lvs, levels and the rest) was
not made in this pass.

Not run in this pass
--------------------

The change order's ECOs of both levels, their sign-off runs, the gate-level simulations, flat
timing, the own target checks, the latency run and the hand-off were not run on this pass's
layouts, so the rows of ``signoff/pending`` that name them keep the second pass's figures.

