Runs
====

Each row is one run of the flow on the full design. Placement and clock tree rows are at the
SS corner with placement parasitics and the typical-only SRAM models, so they are estimates.
Rows from routing on use parasitics extracted with OpenRCX, and sign-off rows are the
``signoff`` command's own extraction; both still rest on typical-only SRAM models. Hold is the
worst slack at FF. The records beside this table give the cause and fix behind each change.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2, with taps)
     - Record
   * - column placement, first
     - erc_column
     - placement
     - -174.7
     - -339,800
     - not run
     - not run
     - not run
     - not kept
     - column_placement.rst
   * - column placement, fourth
     - erc_column
     - placement
     - -66.7
     - -1,680
     - not run
     - not run
     - not run
     - 4,219.9
     - column_placement.rst
   * - column placement, final (bcb046e)
     - erc_column
     - placement
     - +11.7
     - 0
     - not run
     - not run
     - not run
     - 4,133.8
     - column_placement.rst
   * - top placement, first
     - erc_top
     - placement
     - -277.5
     - -209,777
     - not run
     - not run
     - not run
     - not kept
     - top_placement.rst
   * - top placement, third
     - erc_top
     - placement
     - -88.6
     - -2,579
     - not run
     - not run
     - not run
     - 3,472.4
     - top_placement.rst
   * - top placement, final (bcb046e)
     - erc_top
     - placement
     - +9.7
     - 0
     - not run
     - not run
     - not run
     - 3,387.6
     - top_placement.rst
   * - column clock tree (995101a)
     - erc_column
     - clock tree
     - +1.5
     - 0
     - +7.7
     - not run
     - not run
     - 4,591.6
     - column_clock_tree.rst
   * - column route (995101a)
     - erc_column
     - detailed route
     - -69.0
     - -28,588
     - -23.7
     - 0
     - 0 markers
     - not kept
     - column_route.rst
   * - column final, ``FINAL_REPAIR=0`` (995101a)
     - erc_column
     - GDS
     - -69.0
     - -28,588
     - -23.7
     - 0
     - 0 markers
     - 4,550.5 (sign-off, no taps or fill)
     - column_route.rst
   * - column sign-off, whole run (995101a)
     - erc_column
     - sign-off
     - -69.0
     - -28,530
     - -23.7
     - 0
     - drc PASS
     - 4,550.5
     - signoff.rst

Other records: ``synthesis_counts.rst`` (the cell counts behind ``NORM_LANES``),
``protocol_models.rst`` (the Murphi runs), ``bench.rst`` (the testbench and mutants),
``ci_checks.rst`` (each check of the flow seen to fail once), ``column_clock_tree_trial.rst``
(the first clock tree trials of the column).
``erc_top_placed.png`` is the final top placement (``make top-picture``).
