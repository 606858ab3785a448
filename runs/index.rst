Runs
====

Each row is one run of the flow on the full design. Every figure is at the SS corner with an
ideal clock, placement parasitics and the typical-only SRAM models, so all are estimates. Hold,
routing overflow and DRC are not reached at placement. The records beside this table give the
cause and fix behind each change.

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

Other records: ``synthesis_counts.rst`` (the cell counts behind ``NORM_LANES``),
``protocol_models.rst`` (the Murphi runs), ``bench.rst`` (the testbench and mutants),
``ci_checks.rst`` (each check of the flow seen to fail once), ``column_clock_tree_trial.rst``
(the first clock tree trials of the column).
``erc_top_placed.png`` is the final top placement (``make top-picture``).
