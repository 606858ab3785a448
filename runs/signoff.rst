Sign-off runs
=============

These are whole runs of the ``signoff`` command, each on the databases that the committed
flow built. ``runs/signoff.csv`` holds the figures of the latest runs written with
``--record``, against which the ``record`` check compares later runs.

Column, first pass
------------------

The column of commit ``995101a`` was built with ``make column-final FINAL_REPAIR=0``, so it
went to GDS as it came out of detailed routing, with no repair on extracted wires.

The first whole run (``signoff run signoff/erc_column.toml -j 6 --record``, 19 minutes) ended
``SIGNOFF FAIL``. Apart from slack, electrical and ir, every failure was a row of the list of
open items that no longer failed, for example::

   FAIL  routing      5 of 6 items passed, 800 s
           fail pending/*: nothing fails under the pending row erc_column:routing: remove the row

The list was cut to the three real misses, with their figures, and the run was repeated
without ``--record`` (20 minutes)::

   OPEN  electrical   7 of 13 items passed, 173 s
   OPEN  slack        29 of 36 items passed, 175 s
   OPEN  ir           0 of 2 items passed, 914 s
   PASS  drc          3 of 3 items passed, 1122 s
   PASS  clocks       10 of 10 items passed, 1202 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN erc_column (not signed off): 25 passed; open: ir, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Setup at SS (func)
     - -69.0 ps, 1,950 of 10,178 endpoints
     - 0
   * - Hold at FF (func and shift)
     - -23.7 ps, 18 endpoints, all scan inputs
     - 0
   * - Slew at SS
     - 38 pins over, worst 266.7 ps at the enable of ``u_align.u_aligned_gate``
     - 150 ps
   * - Static IR drop
     - 0.739% on VDD, 0.848% on VSS, beside the exponent register file
     - 0.5%
   * - Power on the workload at TT
     - 53.7 mW (macros 39.8 mW by their stated figures)
     -
   * - Cell area, die area
     - 4,550.5 um2, 13,876 um2
     -

The setup misses run from the normalizer into the result register and through the
accumulation loop. The slew misses sit on the enables of the clock gates, which the tree
builder moved to the middle of their registers. Both are what the final stage's repair round
addresses. Run whole in a scratch folder on the same route database, the round gave -44.5 ps
of setup at SS and +10.1 ps of hold at FF after extraction, with 11 pins over the slew limit
(``column_route.rst``). Sign-off has not been run on that database.

The drc check ran the kit's deck on 36 of the die's 154 windows. The SRAM macros have no
layout in the kit, so drc and lvs took them as their LEF pins, and the kit has no LVS deck:
lvs traced the GDS's metal and vias to the cells' pins. Power and IR drop use the macros'
stated figures, so both are estimates.

Column, second pass
-------------------

The column of this pass was built from a clean build folder with the repair round on
(``make column-final``, see ``column_route.rst``). The first whole run on it
(``signoff run signoff/erc_column.toml -j 4``, 30 minutes) ended ``SIGNOFF FAIL`` on the
``record`` check alone, because the repair round had moved the slack figures beyond the
record's tolerance::

   FAIL  record       16 of 18 items passed, 0 s
           fail hold_slack_ns: 0.005409, recorded as -0.023693 (within 0.0189)
           fail setup_slack_ns: -0.044505, recorded as -0.069006 (within 0.0189)

The open items were brought to the new figures and the run was repeated whole with
``--record`` (30 minutes), which wrote the new figures to ``runs/signoff.csv``::

   OPEN  electrical   11 of 13 items passed, 515 s
   OPEN  slack        35 of 36 items passed, 517 s
   OPEN  ir           0 of 2 items passed, 1182 s
   PASS  drc          3 of 3 items passed, 1759 s
   PASS  mutants      2 of 2 items passed, 1779 s
   SIGNOFF OPEN erc_column (not signed off): 24 passed; open: ir, slack, electrical; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - Second pass
     - Limit
   * - Setup at SS (func)
     - -69.0 ps, 1,950 of 10,178 endpoints
     - -44.5 ps, 1,019 of 10,178 endpoints
     - 0
   * - Hold (worst over modes and corners)
     - -23.7 ps at FF, 18 scan inputs
     - +5.4 ps
     - 0
   * - Slew at SS
     - 38 pins over, worst 266.7 ps
     - 12 pins over, worst 180.0 ps at the enable of ``u_align.u_skid_gate``
     - 150 ps
   * - Static IR drop
     - 0.739% VDD, 0.848% VSS
     - 0.751% VDD, 0.846% VSS, at ``clkbuf_macro_1`` beside the exponent register file
     - 0.5%
   * - Power on the workload at TT
     - 53.7 mW
     - 53.8 mW
     -
   * - Cell area
     - 4,550.5 um2
     - 4,572.3 um2
     -

The worst setup path is the accumulation loop, from ``u_align.aligned_keep[1]`` into the half
sums of bank 1. The drc check again ran the deck on 36 of the die's 154 windows.

Top, first pass
---------------

The routed top of commit ``4540f46`` (``runs/top_route.rst``) was run whole with
``signoff run signoff/erc_top.toml -j 8 --record`` (43 minutes), which wrote the top's figures
to ``runs/signoff.csv``. It ended ``SIGNOFF FAIL`` on power and ir, which stopped before
measuring anything::

   ERROR power        0 of 1 items passed, 622 s
           error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 622 s
   OPEN  electrical   7 of 13 items passed, 215 s
   OPEN  slack        36 of 42 items passed, 219 s
   PASS  lvs          7 of 7 items passed, 803 s
   PASS  mutants      2 of 2 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 2188 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL erc_top (not signed off): 24 passed; failed: power, ir; open: slack, electrical, levels

The locked limits of the top give ``macro_mw.fakeram_256x128 = 5.0`` as well as the regfile's
2.0 mW. The top's layout holds no ``fakeram_256x128``: all 16 lie inside the four ``erc_column``
blocks, which the power check counts with the 53.76 mW of the column's own run. The limit
therefore names a macro that this level does not have, and the check stops on it. It stays
open in ``signoff/pending`` under ``erc_top:power`` and ``erc_top:ir``. With those rows, a run of
``--only power,ir`` reads both checks as open. In their place, the same command was run with a
scratch copy of the configuration whose limits leave out only that key
(``--only power,ir --out build/signoff/top_power_scratch``)::

   PASS  power        3 of 3 items passed, 233 s
           note: each erc_column counts with the 53.76 mW of its own run
   FAIL  ir           0 of 2 items passed, 530 s
           fail drop/VDD: 2.5876 % (at most 2.5), 18.1 mV at place6740 (121.932, 52.65)
           fail drop/VSS: 3.0941 % (at most 2.5), 21.7 mV at place6690 (107.352, 52.92)
   figures: power_mw=253.51

So the top misses its IR limit as well. Every cell above 2.5% lies in the slots between the
three upright regfile macros under column 1 (x 100 to 130 um), most of them at the top of the
slots (y 50 to 53 um), and the cells above 1.7% fill those slots down to y = 20 um. The core
grid's M5 straps stop at each macro's halo and its macro grid reaches only the macro's own
pins, so the rails of a slot 7.5 um wide are fed from at most one strap of each net. M5 straps
inside those slots are the next change to the top's grid.

The top was then run whole again with those rows, without ``--record``
(``signoff run signoff/erc_top.toml -j 10``, 34 minutes)::

   OPEN  power        0 of 1 items passed, 574 s
   OPEN  ir           0 of 1 items passed, 574 s
   PASS  drc          3 of 3 items passed, 1759 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN erc_top (not signed off): 25 passed; open: power, ir, slack, electrical, levels;
   not applicable: frozen, antenna, rebuilt, faults

``levels`` is open because the column's own verdict is OPEN.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Setup at SS (func)
     - -173.4 ps, 367 of 8,822 endpoints, worst ``hold_valid_q`` into ``c2_lru_q[1]``
     - 0
   * - Output budgets at SS
     - -17.3 ps, 8 of 623 endpoints (``m_axis_tdata``)
     - 0
   * - Hold
     - -7.2 ps at FF in func (23 endpoints), -31.2 ps at SS in shift (18 endpoints)
     - 0
   * - Slew
     - 710 pins over at SS, 166 at TT, 79 at FF, worst ``u_column2/scan_in[3]`` at 410.4 ps
     - 150 ps
   * - Static IR drop (scratch configuration)
     - 2.588% VDD, 3.094% VSS, in the slots between the regfile macros
     - 2.5%
   * - Power on the workload at TT (scratch configuration)
     - 253.5 mW (each column at the 53.76 mW of its own run)
     -
   * - Cell area, die area
     - 3,610.9 um2 of the top's own cells, 81,532 um2
     -

The drc check ran the deck on 168 of the die's 840 windows, with the column's GDS merged in
and the regfile macros as their LEF pins. Every other check passed, among them lvs, equiv,
routing, clocks, crossings, the bench and gate-level simulation, coverage and mutants.

Column, closure pass
--------------------

The column of the closure pass (RTL of ``57220b0``, flow of ``24d1596``, final stage of
``b2124c3`` without a repair round) was run whole with ``signoff run signoff/erc_column.toml
-j 4 --record`` on cores 8 to 11, 35 minutes, with ``signoff`` 1.6d::

   OPEN  ir           1 of 2 items passed, 1343 s
           fail drop/VSS: 0.79343 % (at most 0.5), 5.55 mV at clkbuf_2_2__f_u_normalizer.stage_clk (10.638, 45.36)
   OPEN  electrical   7 of 13 items passed, 1412 s
           fail slew/func/SS: 28 pins over; worst u_fill_staging.staged_mantissa[37]$_DFF_P_/D 0.2044 ns (at most 0.15)
   OPEN  slack        33 of 36 items passed, 1419 s
           fail setup/func/SS: -0.017993 ns (at least 0), request_group[0]$_DFFE_PP_/QN to u_normalizer.stage_leading[10]$_SDFF_PP1_/D; 18 of 10302 endpoints miss
           fail hold/func/FF: -0.002757 ns (at least 0), u_accumulator.gen_bank[1].gen_half[1].half_sums[414]$_DFF_P_/QN to u_align.row_mantissa[189]$_DFF_P_/SI; 1 of 10302 endpoints miss
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN erc_column (not signed off): 25 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run read the list of open items of the first full pass, whose reasons it printed beside
each miss; the list now gives this run's figures. Power on the workload was 54.6 mW, of which
39.8 mW are the macros' stated power. The VDD drop passes at 0.351%. The new goal on the die
area passes (13,875.84 um2 against 13,900).

Top, closure pass
-----------------

The top of the closure pass (commit ``b2124c3``, on the closure column's final views) was run
whole with ``signoff run signoff/erc_top.toml -j 10 --record`` on cores 0 to 7, 12 and 13. A
first whole run was stopped after its power and ir checks had failed only on two rows of the
open list that no longer failed::

   FAIL  power        3 of 4 items passed, 686 s
           fail pending/*: nothing fails under the pending row erc_top:power: remove the row
   FAIL  ir           2 of 3 items passed, 979 s
           fail pending/*: nothing fails under the pending row erc_top:ir: remove the row

Both rows stood on the locked power key for the column's macro, which the limits no longer
hold, so the top's power and IR drop are now measured for real. The rows were removed and the
run was started again::

   OPEN  electrical   7 of 13 items passed, 209 s
           fail slew/func/SS: 119 pins over; worst place6404/A 0.3543 ns (at most 0.15), u_column1/fill_data[69] 0.3533 ns (at most 0.15)
   OPEN  slack        38 of 42 items passed, 211 s
           fail setup/func/SS: -0.072302 ns (at least 0), u_lookup_control.u_tag_array.g_macro[1].u_tags.u_macro/rdata_out[24] to u_column0/access_way[1]; 125 of 8822 endpoints miss
           fail output_setup/func/SS: -0.014365 ns (at least 0), u_column2/scan_out[0] to scan_out[8]; 1 of 623 endpoints miss
           fail hold/func/FF: -0.000793 ns (at least 0), u_lookup_control.walk_q$_SDFF_PN1_/QN to u_lookup_control.u_tag_array.g_macro[1].u_tags.u_macro/wmask_in[30]; 2 of 8819 endpoints miss
           fail hold/shift/FF: -0.001608 ns (at least 0), m_axi_rdata[129] to u_fill_master.fill_data[129]$_DFF_P_/D; 7 of 8814 endpoints miss
   PASS  power        3 of 3 items passed, 671 s
   PASS  lvs          7 of 7 items passed, 822 s
   PASS  ir           2 of 2 items passed, 929 s
   PASS  drc          3 of 3 items passed, 1905 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail erc_column: build/signoff/erc_column/report.json says OPEN
   OPEN  goals        2 of 3 items passed, 0 s
           error bench_lookup_latency_cycles: this run measured no figure bench_lookup_latency_cycles
   SIGNOFF OPEN erc_top (not signed off): 25 passed; open: slack, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The top drew 257.3 mW on the workload, of which 242.1 mW are the macros' stated power (each
column counted with its own run's 54.6 mW), and dropped 2.425% at most, within its 2.5%. The
goal on the lookup latency has no figure, because the sign-off bench may not reach inside the
design to see the add into a bank; ``make latency`` measures it (6 cycles, ``runs/bench.rst``),
and the goal stands open with a 'tool:' reason. The die-area goal passes (81,532 um2).

Second closure pass
-------------------

The column of commit ``5dd8b18`` (rebuilt from its power grid, with the final repair round)
was run whole twice: once with ``-j 4`` (43 minutes), which ended SIGNOFF FAIL only because the
``erc_column:ir`` row stood over a check that now passes, and then with ``--record`` and
``--out`` in a folder of its own (``-j 3``, 47 minutes) after that row was removed::

   SIGNOFF OPEN erc_column (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top, built on that column's views, ran once with ``--record`` (``-j 8``, 42 minutes)::

   SIGNOFF OPEN erc_top (not signed off): 25 passed; open: slack, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The open items with their figures are in ``signoff/pending`` and ``closure_second_pass.rst``.
The column's ECO database of the next stepping ran whole once (``-j 4``), which ended SIGNOFF
FAIL on ``slack``, ``electrical`` and on ``record``, since ``runs/signoff.csv`` had no row for
``erc_column_eco`` yet; a second run with ``--record`` followed with pending rows for the first
two and ended SIGNOFF OPEN with 27 checks passing (``eco_next_stepping.rst``).
