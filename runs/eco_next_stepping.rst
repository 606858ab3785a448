Next stepping ECO
=================

The next stepping takes 10 ps of hold uncertainty and a 110 ps limit on data nets, at SS and
FF and in both modes, where the base revision has 6 ps and 150 ps. Clock nets keep 80 ps.
Each level is changed by a script on its routed base database (``make column-eco`` and
``make top-eco``, ``flow/erc_column/eco.tcl`` and ``flow/erc_top/eco.tcl`` with the procedures
of ``flow/lib/eco.tcl``), with the constraints ``constraints/LEVEL/eco_func.sdc`` and
``eco_shift.sdc``. The stepping is judged by ``signoff/erc_column_eco.toml`` and
``signoff/erc_top_eco.toml``, and by ``make targets`` and ``make flat-timing`` with
``CHECK_REVISION=next``.

How the ECO runs
----------------

The ECO reads the level's ``final.odb`` and the parasitics of the base sign-off run
(``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``, one per corner). It takes out the
fill, repairs slew with ``repair_design``, delays the hold endpoints that the timing sessions
listed, legalizes only new and resized cells (every other cell is LOCKED around
``detailed_placement``), routes the changed nets globally with the incremental router, and
then routes every signal net again in detail from its global route, the clock nets keeping
their wires (``flow/lib/reroute.tcl``). An incremental detailed route did not converge on this
design (see the runs below). It then fills, connects the supplies, writes the database,
DEF, netlist and SDC, and extracts the SPEF. The threshold swap follows, and then a mend pass
(``flow/lib/mend.tcl``) that repairs what the extracted ECO still misses and routes only the
nets on the cells that it changes (see the fourth closure pass's run below). ``flow/eco.mk``
writes the GDS with
``flow/lib/gds.py``, the top's with the column's ECO GDS merged in, and the column's views for
the top from the column's ECO database with ``flow/erc_top/abstract.tcl``.

Hold is timed in sessions of one mode and one corner each (``flow/lib/hold_list.tcl``) before
and after the ECO. Two findings forced this:

- The input delays of both modes count from a reference pin (``at_mean_arrival``), and OpenSTA
  can neither replace nor unset them (the SDC helper stops with "access_read already has an
  input delay with a reference pin"). Deleting the clocks first crashed the next timing update
  in ``enqueueRefPinInputDelays``. One session therefore holds one mode. A session with both
  modes as OpenSTA scenes (``read_sdc -mode``, ``define_scene``) lost the paths of the first
  mode, and ``repair_timing -hold`` crashed in it.
- With both corners loaded, the base column's hold at SS read 7.6 ps, and 1.2 ps with SS alone,
  which agrees with the base sign-off run (5.4 ps with 6 ps of uncertainty). At the top, both
  corners together gave hold misses of up to 125 ps between the control registers, on the
  divided ``lite_clk``, and the core, which sign-off does not report. So the ECO does not call
  ``repair_timing -hold``, and delays each listed endpoint with HB4 cells instead, bounded by
  its setup slack at SS in the functional mode.

In shift mode, OpenSTA passes no clock through a clock gate whose test enable is held at 1.
The sessions set each ICG's SE pin to 0 before the constraints are read, so every register is
timed and the port budgets count from the mean over all registers. Setting it after the
constraints, as flat timing does, moved the mean and showed 152 column endpoints down to
-24 ps, which the functional mode and the base sign-off run (5.4 ps over both modes) do not
show.

Column run
----------

The column's ECO ran once end to end on the base ``final.odb`` of commit ``4540f46`` (``make column-eco``
on cores 12 and 13, two threads), with an earlier form of the hold step: ``repair_timing
-hold`` in the two-corner session, and a shift list from a two-corner session. Its results
led to the present scripts, which have not yet run on the column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, next stepping's constraints
     - After the ECO
   * - Setup WNS at SS (sign-off)
     - -44.5 ps
     - -161.7 ps, 1,799 of 10,178 endpoints
   * - Hold worst (sign-off)
     - 5.4 ps with the base's 6 ps of uncertainty (base run); 1.2 ps at SS with 10 ps
       (OpenROAD, SS alone)
     - -3.5 ps at FF, 3 endpoints, both modes
   * - Pins above 110 ps at SS / TT / FF (sign-off)
     - 387 / not measured / 18 (OpenROAD)
     - 254 / 62 / 19, worst 333 ps
   * - Cells added, resized, moved
     - 
     - 365, 115, 52 (1.52% of 31,650 cells)
   * - Run time
     - 
     - 102 min for the ECO session, 105 min with the shift sessions

``repair_design`` fixed 327 slew violations with 359 buffers and 115 resized cells, and hold
repair added 6 buffers. Three things went wrong:

- The HB delay cells were free during ``repair_design``, which took 106 HB1xp67 cells as
  repeaters. The worst setup path runs through two of them (77 and 63 ps). The scripts now
  free HB4 only for the hold step.
- The incremental detailed route of 997 nets stopped once with DRT-1231 on
  ``u_result_register.gen_group[3].group_lanes[106]$_DFF_P_/D``, a pin that the ECO did not
  touch. The script took up that net and routed again, which cost another 40 minutes. The
  scripts now also route again the nets of the cells beside each changed cell.
- The second route kept 2,788 violations (1,068 shorts, 720 end-of-line keep-outs) from its
  third round to its 64th. The extracted layout then holds the 333 ps transitions and much of
  the setup loss. The scripts now route every signal net again, globally and in detail, when
  the incremental route leaves violations. This path has not run.

Sign-off of the column's ECO (``signoff run signoff/erc_column_eco.toml --only
frozen,timing,equiv``) ended SIGNOFF FAIL. ``frozen`` (clock tree, pins, pin order and outline
kept; 365 cells added, 115 resized, 52 moved, none removed, 1,300 nets rerouted), ``equiv``
(with scan_en at 0), ``sdc``, ``constrained``, ``clocks``, ``exceptions``, ``corners`` and
``parasitics`` passed, and ``slack`` and ``electrical`` failed with the figures above. The
column's views for the top were written from this database.

Top run
-------

The top's ECO ran on the column's ECO views with the present scripts, on cores 12 and 13 with
two threads. The sessions of one mode and corner timed the base top at:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold worst (10 ps)
     - Pins above 110 ps
     - Hold endpoints below 6 ps
   * - func, SS
     - -173.4 ps
     - 5.0 ps
     - 2,871
     - 1
   * - func, FF
     - 153.5 ps
     - -11.5 ps
     - 292
     - 282
   * - shift, SS
     - 2,210.4 ps
     - -37.1 ps
     - 2,871
     - 32
   * - shift, FF
     - 2,518.3 ps
     - -21.2 ps
     - 292
     - 222

These agree with the base sign-off run (setup -173.4 ps, hold -7.2 ps at FF and -31.2 ps at
SS in shift, with 6 ps of uncertainty). The same top with both corners in one session read
hold at -125.6 ps. ``repair_design`` at the 110 ps limit inserted 617 buffers in 649 nets and
resized 220 cells, and 278 HB4 cells went on 268 listed hold endpoints. 43 endpoints were left
because their setup slack at SS is below 60 ps, among them ``u_bag_control.bag_number[*]``,
which miss hold in shift mode and have -12 to 31 ps of functional setup slack. That makes
1,115 changed cells, 4.3% of the top's 25,988, over the 3% budget: the 697 data nets above
110 ps at the base (``make targets``) take a buffer or a new size each. Legalizing moved no
locked cell (1,115 cells placed, largest move 8.9 um), and 4,001 nets went to the detailed
router. The route had not finished when this record was written.

What failed or was not run
--------------------------

- Neither level meets the stepping. The column's ECO database misses setup, hold and slew, for
  the reasons above, and has to be made again with the present scripts.
- The column has not run with the present scripts: the per-corner hold lists in place of
  ``repair_timing -hold``, HB cells held out of ``repair_design``, the neighbours' nets routed
  again, and the full route after a dirty incremental one.
- The top's change count is over the 3% budget before any hold repair.
- WNS at SS stays below zero at both levels, as at the base.
- Sign-off of the top's ECO, ``make targets`` and ``make flat-timing`` with
  ``CHECK_REVISION=next``, ``rtl`` and the whole column run were not run.

Column run on the closure pass's base
-------------------------------------

``make column-eco`` ran on the column of the closure pass (``b2124c3``) with four threads. The
sessions before the ECO found the base at -18.0 ps of setup at SS and -6.8 ps of hold at FF
with 10 ps of uncertainty, and 450 pins above 110 ps at SS. The ECO put 153 delay cells on 153
listed endpoints (one left, ``u_access_register.macro_read``, for its 73.9 ps of setup slack),
took up 3,652 nets and routed. The detailed route stopped twice with DRT-1231, on nets that
the ECO had not changed, and the script took up their wires and routed again each time. The
run was stopped in its third route after 92 minutes, with no stepping written.

Column run on the second closure pass's base
--------------------------------------------

``make column-eco`` ran on the column of the second closure pass (commit ``5dd8b18``, eight
threads on cores 8 to 13), with the detailed route of every signal net and the clock wires
kept. The run took 47 minutes for the ECO session and 51 with the timing sessions, and its
detailed route ended with 0 violations and no DRT-1231. From ``eco_summary.txt``:

.. list-table::
   :header-rows: 1

   * - Figure (OpenROAD, one mode and corner a session)
     - Base, next stepping's constraints
     - After the ECO
   * - Setup WNS at SS, func
     - -25.1 ps, TNS -132.3 ps
     - -49.2 ps, TNS -2,070.9 ps
   * - Hold worst (10 ps), SS / FF, both modes
     - 7.3 ps / -3.7 ps
     - -9.4 ps / -20.6 ps
   * - Pins above 110 ps, SS / FF
     - 227 / 11
     - 58 / 4
   * - Cells added, resized, moved
     -
     - 518, 127, 57 (645 changed, 2.05% of 31,502 cells)

``repair_design`` inserted 417 buffers in 311 nets and resized 127 cells, and 101 HB4 cells
went on the 101 listed hold endpoints (one left for its setup slack). The count stays under
the 3% budget. Routing every signal net again, however, moved the delays that the hold lists
were made from: hold at FF fell from -3.7 to -20.6 ps although every listed endpoint had got
its cells, and setup at SS lost 24 ps. A stepping that passes needs either a detailed route
that keeps the unchanged nets' wires or a second round of hold and slew repair on the
extracted ECO database, which the script does not have yet.

The column's ECO database was signed off whole (``signoff run signoff/erc_column_eco.toml -j
4``): SIGNOFF FAIL with 27 checks passing, among them ``frozen`` (clock tree, pins, pin order
and outline kept), ``equiv``, ``rtl``, ``drc``, ``lvs`` and ``ir``. ``slack`` failed with setup
-49.2 ps at SS on 141 of 10,302 endpoints and hold -7.8 ps at FF on 7 ``fill_data`` inputs,
``electrical`` with 58 pins over 110 ps at SS, 6 at TT and 4 at FF (the last two on input pins
of leaf clock buffers, up to 116.2 ps), and ``record`` because ``runs/signoff.csv`` had no row
for the stepping yet. Sign-off's hold at FF (-7.8 ps) is better than the OpenROAD session's
(-20.6 ps). A second run with ``--record`` in a folder of its own (``-j 4``, 33 minutes), with
pending rows for ``slack`` and ``electrical``, gave the same figures::

   SIGNOFF OPEN erc_column_eco (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

The top's ECO on this base was not run. Its make target found the column's ECO products out
of date under the ``-o`` flags that were given by hand to keep the base products, started the
column's ECO again, and was stopped; stopping it removed the column's ECO database from the
build folder (the sign-off runs keep their own copies). ``make targets`` and ``make
flat-timing`` with ``CHECK_REVISION=next`` were not run either.

Column run on the fourth closure pass's column (scratch)
--------------------------------------------------------

In ``make signoff`` of commit b88711e the column's ECO stopped in its first ``repair_design``
with ``EST-0104`` (inconsistent parasitics state), four minutes in, and the top's ECO did not
run. The ECO had begun to make the placement estimate under sign-off's SPEF (so that the nets
that it changes are timed on estimates, as in the final round) before
``global_route -start_incremental``; the final round makes it after, and so does the ECO now
(``open_for_changes`` in ``flow/lib/eco.tcl``, c3ff4c6).

The scripts of c3ff4c6 then ran in a scratch copy on the column of abebc4a (the column that
gives SIGNOFF PASS in ``closure_fourth_pass.rst``), with that column's sign-off parasitics,
eight threads. After the ECO's full route and threshold swap, the new mend pass
(``flow/lib/mend.tcl``) reads the routed ECO with its extraction, repairs slew, delays the
endpoints that the per-corner sessions list below the margin, legalizes only what it changed
and routes only the nets on the changed cells, keeping every other wire. From the sessions of
one mode and corner each (``eco_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF, 10 ps
     - Pins over 110 ps at SS
     - Cells
   * - base (abebc4a), stepping's constraints
     - +10.0 ps
     - +0.4 ps (33 endpoints below the 6 ps list margin)
     - 224
     -
   * - ECO, full route, extraction
     - -10.6 ps
     - -8.8 ps
     - 4
     - 424 added, 153 resized, 60 moved
   * - threshold swap
     - +8.3 ps
     - -8.8 ps
     - 4
     - 11 swapped
   * - mend (29 nets routed again, 0 violations)
     - +8.3 ps
     - -1.0 ps (one endpoint left)
     - 0
     - 12 added, 1 resized, 1 moved
   * - mend again, with the HB1 rule (2 nets)
     - +8.3 ps
     - +3.1 ps
     - 0
     - 1 added

The ECO session took 33 min 46 s, the whole ECO stage with its timing sessions and the first
mend 61 min 29 s, and the second mend 12 minutes. ``repair_design`` inserted 393 buffers in 281
nets and resized 153 cells; the hold step put 31 HB4 cells on 31 listed endpoints and left one,
``u_access_register.macro_write`` (a port input with 66.8 ps of setup, too little for an HB4
by the script's rule), which the full route took to -0.4 ps and the first mend to -1.0 ps. The
HB1 rule of c3ff4c6 (one HB1 where no HB4 fits and 30 ps of setup stay) gave it its cell in the
second mend. That second mend was run by hand on the lists of the first; ``make column-eco``
as committed runs one mend, with the HB1 rule, and has not run end to end. c3ff4c6 also put
``buffer_slew_misses`` into the mend; neither mend of this run had it, and it is taken out again
(``closure_fourth_pass.rst``).

Sign-off of that ECO database (``signoff run signoff/erc_column_eco.toml -j 4``, 23 minutes):
27 checks pass, among them ``frozen`` (clock tree, pins, pin order and outline kept, and the
changed-cell goal at 1.8952% against 3%), ``equiv``, ``rtl``, ``drc``, ``lvs``, ``ir``,
``gatesim`` and ``clocks``. ``slack`` and ``electrical`` failed only on their pending rows
("nothing fails under the pending row erc_column_eco:slack: remove the row", the same for
``electrical``): setup +8.3 ps at SS, hold +3.1 ps at FF with 10 ps, no pin over 110 ps. The
rows are gone. ``record`` failed on the recorded figures of the second closure pass (changed
cells 2.0144%, setup -49.2 ps). A second run with ``--record`` and without those rows (``-j
4``, 33 minutes), which wrote the stepping's rows of ``runs/signoff.csv``::

   SIGNOFF PASS erc_column_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The column of the next stepping is therefore signed off on a scratch build: its base column was
made by the final stage of abebc4a on the routed column of ``make signoff`` at b88711e, and its
ECO by the scripts of c3ff4c6 with a second mend by hand. Neither has come out of one ``make
signoff`` run.
