Checks of the flow seen to fail
===============================

Each check that the project writes was run once on a bad input, to show that it stops.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flow/lib/check_floorplan.tcl`` (``make column-check``)
     - a scratch copy of the column's database with one mantissa macro turned to R0 and one
       scan input cut
     - ``FAIL 317 rows reach into macro halos``, ``FAIL u_macro0 placed R0: pins turn away
       from the channel, address at the north``, ``FAIL chain 1 leaves scan_in[1] and does not
       reach scan_out[1]``, ``FAIL 975 scan flops are on no chain``, exit 1
   * - constraint that matches nothing (``read_constraints``)
     - an SDC line naming ``access_sett[0]``
     - ``FLW-0001 ... port 'access_sett[0]' not found``
   * - unconstrained endpoint (``check_constraints``)
     - the column's chains database with the input delay of ``fill_data[3]`` removed
     - ``FLW-0002 check_setup is not clean`` on ``u_fill_staging.staged_mantissa[3]$_DFF_P_/D``
   * - illegal macro
     - a mantissa macro moved 7 nm off the row grid
     - ``FLW-0020 1 illegal macro placements``
   * - unconnected supply
     - one tap's VDD disconnected
     - ``FLW-0021 1 supply pins are not connected``
   * - the bench's replacement case
     - the bench's own model with the pseudo-LRU pair bit inverted
     - ``misses`` fails with 161 errors, bench 14 of 15
   * - the reading of the detailed router's report before leftover rounds
       (``drc_report_entries`` in ``flow/lib/reroute.tcl``), run by hand in ``tclsh`` with the
       procedure taken from the file and ``utl::error`` stood in by a plain error
     - a report cut after the second of three violations; a report path that does not exist
       (the column ECO mend's report of the fifth pass, 29 violations, read whole as a good input)
     - ``FLW-63 ... 3 violations, 2 read``; ``FLW-64 the detailed router wrote no report``
   * - the derating that the column's view script adds to each input check
       (``flow/erc_top/abstract.tcl``), run by hand at the slow corner on the routed column of
       ``make signoff`` at ``0e5d277``, in a scratch clone
     - the column's functional constraints with the derating turned round (early 1.05, late
       0.95), so that the derated slacks come out better than the plain ones
     - ``FLW-0088 the derating takes 29.8 ps from the hold_rising check of access_read at 0 ps``
       (1 min 51 s). The script's other checks of the same step (FLW 84 to 87: a check without
       a pin or type before it, a check type other than setup or hold, a checked pin that is no
       data input, a pin without a slack) have not been seen to fail

The unconstrained-endpoint check also caught a real fault of the scan stitching: at the top, the
tie net that drives every constant (the fixed AXI4 fields, the AXI4-Lite responses and the
column index straps) was removed together with the scan output's tie, which left 25 loads
undriven. Stitching now takes only the port off a shared tie net.

CI run of this pass
-------------------

``make ci`` ran in a clean clone of commit ``2851ba5`` with an empty home folder, through
``.ci/run``, pinned to four cores that other runs shared: 3 passed, 0 failed, in 23 minutes
46 seconds. Coverage now runs in both function targets. The same run on three cores, on commit
``ced5822``, took 29 minutes 49 seconds. The time on the whole machine was not measured in this pass.

Second pass
-----------

``make ci`` through ``.ci/run`` in clean clones with an empty ``HOME`` gave 3 passed and 0
failed on ``4540f46`` (pinned to three cores that other runs shared, about 27 minutes) and on
``d990f87`` (not pinned, 807 s, while a scratch top rebuild used ten cores). The commits after
``d990f87`` change only run records, the README and the text of open items.
