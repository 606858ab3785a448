Sign-off runs
=============

These are whole runs of the ``signoff`` command, each on the databases that the committed
flow built. ``runs/signoff.csv`` holds the figures of the column's first whole run, written with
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
