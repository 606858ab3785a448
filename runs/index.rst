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
   * - top clock tree on the routed column's views (4f5ad86)
     - erc_top
     - clock tree
     - -101.4
     - -2,929
     - -128.9
     - not run
     - not run
     - not kept
     - top_clock_tree.rst
   * - top route, 50 rounds at 10% (4f5ad86)
     - erc_top
     - global route, stopped
     - not timed
     - not timed
     - not run
     - 36
     - not run
     - not kept
     - top_route.rst
   * - top route, ten rounds, congestion allowed (4f5ad86)
     - erc_top
     - detailed route, stopped in pin access
     - -140.0 (global route)
     - -12,440
     - not run
     - 50
     - not run
     - not kept
     - top_route.rst
   * - column final with the repair round (second pass)
     - erc_column
     - final, repair round
     - -44.5
     - not kept
     - +10.1
     - 0
     - 0 markers
     - 4,572.3 (sign-off, no taps or fill)
     - column_route.rst
   * - column sign-off, whole run with ``--record`` (4540f46)
     - erc_column
     - sign-off
     - -44.5
     - -14,650
     - +5.4
     - 0
     - drc PASS
     - 4,572.3
     - signoff.rst
   * - top global placement, upright regfiles, routability mode (scratch)
     - erc_top
     - global placement, diverged
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not kept
     - top_route.rst
   * - top, upright regfiles, placed column's views (scratch)
     - erc_top
     - detailed route, stopped
     - not representative
     - not representative
     - not run
     - 13
     - not run
     - not kept
     - top_route.rst
   * - top route on the column's final views (4540f46)
     - erc_top
     - final and GDS
     - -173.4
     - -22,745
     - -121.6
     - 0
     - 0 markers
     - 3,610.9 (no taps or fill)
     - top_route.rst
   * - top sign-off, whole runs, the first with ``--record`` (4540f46)
     - erc_top
     - sign-off
     - -173.4
     - -19,010
     - -7.2 (func), -31.2 (shift)
     - 0
     - drc PASS
     - 3,610.9
     - signoff.rst
   * - top with strip straps at 2.7 um (scratch)
     - erc_top
     - final, power and ir only
     - -225.1
     - -79,134
     - -68.7
     - 0
     - 0 markers
     - not kept
     - top_route.rst
   * - column, closure pass, routed (57220b0, 24d1596)
     - erc_column
     - detailed route
     - -18.0
     - -82.8
     - -2.8
     - 16 edges at global route, cleared
     - 0
     - 4,577.4
     - closure.rst
   * - column, closure pass, final round (not kept)
     - erc_column
     - final with repair round
     - -86.2
     - not kept
     - +2.2
     - not kept
     - 0
     - not kept
     - closure.rst
   * - column, closure pass, sign-off (b2124c3)
     - erc_column
     - whole sign-off run, SIGNOFF OPEN (ir, slack, electrical)
     - -18.0
     - -109.2
     - -2.8
     - 0
     - 0 (drc passes)
     - 4,577.4
     - closure.rst, signoff.rst
   * - top, closure pass, routed (b2124c3)
     - erc_top
     - detailed route
     - -30.5
     - -1,415.3
     - -5.1
     - 0
     - 0
     - not kept
     - closure.rst
   * - top, closure pass, final with the repair round (b2124c3)
     - erc_top
     - final and GDS
     - -72.3
     - not printed
     - -0.8
     - 0
     - 0
     - not kept
     - closure.rst
   * - top, closure pass, sign-off (b2124c3)
     - erc_top
     - whole sign-off run
     - -72.3
     - -844.4
     - -0.8 (func), -1.6 (shift)
     - 0
     - see signoff.rst
     - not kept
     - closure.rst, signoff.rst
   * - column ECO of the next stepping, first (10 ps hold, 110 ps data slew)
     - erc_column
     - ECO final, sign-off of frozen, timing and equiv
     - -161.7
     - -77,540
     - -3.5
     - not run
     - 2,788 router violations
     - not kept
     - eco_next_stepping.rst
   * - top ECO of the next stepping, first
     - erc_top
     - detailed route, not finished when recorded
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
     - eco_next_stepping.rst
   * - column, second closure pass, routed (5dd8b18)
     - erc_column
     - detailed route
     - -30.4
     - -2,106.3
     - -10.0
     - 0
     - 0 router violations
     - not kept
     - closure_second_pass.rst
   * - column, second closure pass, final and sign-off (5dd8b18)
     - erc_column
     - final round, sign-off
     - -25.1
     - -178.4
     - +0.3
     - 0
     - drc passes
     - 4,573.1
     - closure_second_pass.rst, signoff.rst
   * - top, second closure pass, routed (5dd8b18)
     - erc_top
     - detailed route
     - -35.9
     - -402.4
     - -1.0
     - 0
     - 0 router violations
     - not kept
     - closure_second_pass.rst
   * - top, second closure pass, final and sign-off (5dd8b18)
     - erc_top
     - final round, sign-off
     - -68.8
     - -374.5
     - +4.1
     - 0
     - drc passes
     - 3,563.8
     - closure_second_pass.rst, signoff.rst
   * - column, third closure pass, final, swap and sign-off (080e216 build, final stage at 9f1abe6)
     - erc_column
     - final round, threshold swap, whole sign-off
     - +10.5
     - 0
     - -1.4
     - not read
     - 0 router violations, drc passes
     - 4,587.6
     - closure_third_pass.rst
   * - top, third closure pass, final, swap and sign-off --only (080e216 build, final stage at 9f1abe6)
     - erc_top
     - final round, threshold swap, partial sign-off
     - +7.9
     - 0
     - +2.5
     - not read
     - 0 router violations, drc not run
     - not kept
     - closure_third_pass.rst
   * - column ECO of the next stepping, on the second pass's column (5dd8b18)
     - erc_column
     - ECO final, whole sign-off
     - -49.2
     - -2,117
     - -7.8 (10 ps)
     - 0
     - 0 router violations
     - 4,618.8
     - eco_next_stepping.rst
   * - column, make signoff of b88711e (clean checkout, every step)
     - erc_column
     - final round, threshold swap, whole sign-off
     - -2.6
     - -2.6
     - +5.0
     - 0
     - 0 router violations, drc passes
     - 4,583.8
     - closure_fourth_pass.rst
   * - top, make signoff of b88711e (clean checkout, every step)
     - erc_top
     - final round, threshold swap, whole sign-off
     - -0.6
     - -1.3
     - +4.8
     - 0
     - 0 router violations, drc passes
     - 3,529.1
     - closure_fourth_pass.rst
   * - column of abebc4a, final stage on the routed column of b88711e (scratch)
     - erc_column
     - final round, threshold swap, whole sign-off (SIGNOFF PASS)
     - +10.0
     - 0
     - +4.4
     - 0
     - 0 router violations, drc passes
     - 4,581.5
     - closure_fourth_pass.rst
   * - column ECO of the next stepping, scripts of c3ff4c6 on the column of abebc4a (scratch)
     - erc_column
     - ECO, threshold swap, mend twice, whole sign-off (SIGNOFF PASS)
     - +8.3
     - 0
     - +3.1 (10 ps)
     - 0
     - 0 router violations, drc passes
     - 4,629.8
     - eco_next_stepping.rst
   * - column, make signoff of c22a6f6 (clean checkout)
     - erc_column
     - final round, threshold swap, whole sign-off (SIGNOFF PASS)
     - +10.0
     - 0
     - +4.4
     - 0
     - 0 router violations, drc passes
     - 4,581.5
     - closure_fifth_pass.rst
   * - column ECO of the next stepping, make signoff of c22a6f6
     - erc_column
     - ECO, threshold swap, mend, whole sign-off (SIGNOFF PASS)
     - +6.0
     - 0
     - +4.2 (10 ps)
     - 0
     - 0 after the ECO's route, 29 in the mend's router report; routing and drc pass
     - 4,629.9
     - closure_fifth_pass.rst
   * - top, routed top of make signoff at c22a6f6, final round of 60e8bf8 and swap by hand, 8 threads (scratch)
     - erc_top
     - final round, threshold swap, whole sign-off (SIGNOFF OPEN: slack, electrical)
     - -4.9
     - -12.8
     - +3.7
     - 0
     - 0 router violations; routing and drc pass
     - not read
     - closure_sixth_pass.rst
   * - top with the regfiles lower (flow of 31613c5), rebuilt from its floorplan, 7 threads (scratch)
     - erc_top
     - final round, threshold swap, sign-off stopped in drc (slack passes; clocks and electrical fail)
     - +10.0
     - 0
     - +5.5
     - 0
     - 0 router violations; routing passes
     - not read
     - closure_sixth_pass.rst
   * - column, make signoff of 324b138 (clean clone; the run did not reach its end)
     - erc_column
     - final round, threshold swap, whole sign-off (SIGNOFF PASS, 28 passed)
     - +10.0
     - not read
     - not read
     - 0
     - drc passes
     - not read
     - closure_seventh_pass.rst
   * - top, make signoff of 324b138 (same run)
     - erc_top
     - final round, threshold swap, whole sign-off (SIGNOFF OPEN, 26 passed: slack, electrical, goals)
     - -4.9
     - not read
     - +3.7
     - 0
     - routing and drc pass
     - not read
     - closure_seventh_pass.rst
   * - column ECO of the next stepping, make signoff of 324b138 (same run)
     - erc_column
     - ECO, threshold swap, mend, whole sign-off (SIGNOFF PASS, 29 passed)
     - +6.0
     - not read
     - +4.2 (10 ps)
     - 0
     - routing and drc pass
     - not read
     - closure_seventh_pass.rst
   * - top of make signoff at 324b138, repeaters and size-up of 519a981 by hand, 4 threads (scratch, flow's own timing, no sign-off)
     - erc_top
     - repeaters, size-up, extraction
     - -1.8
     - -3.0
     - +3.5
     - 0
     - 0 router violations after each pass
     - not read
     - closure_seventh_pass.rst
   * - column, make signoff of 6a88a22 (clean clone, every step ended)
     - erc_column
     - final round, threshold swap, whole sign-off (SIGNOFF PASS, 28 passed)
     - +10.0
     - 0
     - +4.4
     - 0
     - routing and drc pass
     - 4,581.5 (sign-off's cell area)
     - closure_eighth_pass.rst
   * - top, make signoff of 6a88a22 (same run)
     - erc_top
     - final round, swap, repeaters, size-up, whole sign-off (SIGNOFF FAIL, 26 passed: electrical only on a stale pending row; open: slack, goals)
     - -2.1
     - -3.8
     - +3.5
     - 0
     - routing and drc pass
     - 3,533.6
     - closure_eighth_pass.rst
   * - column ECO of the next stepping, make signoff of 6a88a22 (same run)
     - erc_column
     - ECO, swap, mend, whole sign-off (SIGNOFF PASS, 29 passed)
     - +6.0
     - 0
     - +4.2 (10 ps)
     - 0
     - routing and drc pass
     - 4,629.9
     - closure_eighth_pass.rst
   * - top ECO of the next stepping, make signoff of 6a88a22 (same run)
     - erc_top
     - ECO, swap, mend, whole sign-off (SIGNOFF FAIL, 26 passed: electrical, slack, macros, goals)
     - -3.0
     - -5.7
     - -18.3 (10 ps)
     - 0
     - routing and drc pass
     - 3,580.2
     - closure_eighth_pass.rst
   * - top of make signoff at 6a88a22, clock leaves of the endpoints that miss (flow of e7bb332) by hand, 4 threads (scratch, flow's own timing, no sign-off)
     - erc_top
     - leaf step, route of 4 nets, extraction
     - -1.2
     - -1.2
     - +4.8
     - 0
     - 0 router violations
     - not read
     - closure_eighth_pass.rst
   * - top, make signoff of 1cb0de5 on the column of 6a88a22 (its build folder; not a clean run)
     - erc_top
     - final round, swap, repeaters with the tag regfile's clock buffer, size-up and leaf step, whole sign-off (SIGNOFF OPEN, 27 passed: slack, goals)
     - -0.7
     - -1.0
     - -15.2
     - 0
     - routing and drc pass
     - not read
     - closure_eighth_pass.rst
   * - column, make signoff of 3093f99 (clean clone)
     - erc_column
     - whole sign-off (SIGNOFF PASS, 28 passed)
     - +10.0
     - 0
     - +4.4
     - 0
     - routing and drc pass
     - not read
     - closure_ninth_pass.rst
   * - top, make signoff of b918c0f (clean clone), column views with input transition tables
     - erc_top
     - whole sign-off (SIGNOFF FAIL only on the stale slack row, 27 passed)
     - +9.5
     - 0
     - +1.9
     - 0
     - routing and drc pass
     - not read
     - closure_ninth_pass.rst
   * - top, make signoff of 3093f99 (clean clone)
     - erc_top
     - whole sign-off (SIGNOFF OPEN, 28 passed: goals, the tool row)
     - +11.2
     - 0
     - +4.8
     - 0
     - routing and drc pass
     - not read
     - closure_ninth_pass.rst
   * - top, by hand from the placed top of b918c0f with the buffer side rule (not committed)
     - erc_top
     - final round and threshold swap, stopped in the repeater pass
     - -29.3
     - -29.3
     - +4.4
     - 0
     - 0 router violations
     - not read
     - closure_ninth_pass.rst
   * - top ECO, make signoff of 3093f99 (clean clone)
     - erc_top_eco
     - ECO, swap, mend and second mend, whole sign-off (SIGNOFF FAIL, 27 passed: slack, electrical, goals)
     - -2.9
     - -2.9
     - +1.1 (10 ps)
     - 0
     - routing and drc pass
     - not read
     - closure_ninth_pass.rst
   * - column, make signoff of 0e5d277 (clean clone)
     - erc_column
     - whole sign-off (SIGNOFF PASS, 28 passed)
     - +10.0
     - 0
     - +4.4
     - 0
     - routing and drc pass
     - not read
     - closure_tenth_pass.rst
   * - top, make signoff of 0e5d277 (clean clone), column views with derated checks, trunk repeaters
     - erc_top
     - whole sign-off (SIGNOFF OPEN, 28 passed: goals, the tool row)
     - +4.5
     - 0
     - +1.9
     - 0
     - routing and drc pass
     - 3,553.3 (sign-off's cell_area_um2)
     - closure_tenth_pass.rst
   * - column, make signoff of b744ec9 and of daa252e (one clone, column built from 4c7c3a7)
     - erc_column
     - whole sign-off (SIGNOFF PASS, 28 passed)
     - +10.0
     - 0
     - +4.4
     - 0
     - routing and drc pass
     - not read
     - closure_eleventh_pass.rst
   * - top, make signoff of b744ec9 (control-reset change), stopped in the top's sign-off
     - erc_top
     - final stage with swap, repeaters and size-up
     - -95.1
     - not read
     - +6.2 (flow)
     - 0
     - 0 router violations
     - not read
     - closure_eleventh_pass.rst
   * - top, make signoff of daa252e (regfile clock buffers on the pins' side, 40 ps lead)
     - erc_top
     - whole sign-off (SIGNOFF FAIL, 27 passed: slack; goals open on the tool row)
     - -29.2
     - -64.5
     - -3.9
     - 0
     - routing and drc pass
     - 3,624.9 (sign-off's cell_area_um2)
     - closure_eleventh_pass.rst
   * - top, scratch build from the eleventh pass's placement (regfile taps, lite_clk lag)
     - erc_top
     - final stage through the threshold swap, then stopped
     - -33.0
     - -52.8
     - +4.9 (flow)
     - 0
     - not read
     - not read
     - closure_twelfth_pass.rst
   * - top, scratch build with the columns' lag as well (the clock script of 0098512)
     - erc_top
     - final stage with swap, repeaters and size-up
     - -1.3
     - -1.3
     - +4.6 (flow)
     - 0
     - 0 router violations
     - not read
     - closure_twelfth_pass.rst
   * - column, make signoff of bcbf4fa (column of the tenth pass, from its content stamps)
     - erc_column
     - whole sign-off (SIGNOFF PASS, 28 passed)
     - +10.0
     - 0
     - +4.4
     - 0
     - routing and drc pass
     - 4,581.5 (sign-off's cell_area_um2)
     - closure_twelfth_pass.rst
   * - top, make signoff of bcbf4fa, its sign-off run again after d245111
     - erc_top
     - whole sign-off (SIGNOFF OPEN, 28 passed: goals open on the tool row)
     - +0.5
     - 0
     - +4.6
     - 0
     - routing and drc pass
     - 3,570.8 (sign-off's cell_area_um2)
     - closure_twelfth_pass.rst
   * - top ECO of the next stepping, make signoff of bcbf4fa
     - erc_top (next)
     - whole sign-off (SIGNOFF OPEN, 27 passed: slack, electrical; goals open on the tool row)
     - -15.6
     - -19.0
     - +3.7 (10 ps)
     - 0
     - routing and drc pass (47 in the router's report)
     - 3,650.7 (sign-off's cell_area_um2)
     - closure_twelfth_pass.rst
   * - column, build steps of make signoff at a81a777 from an empty build folder
     - erc_column
     - whole sign-off (SIGNOFF PASS, 28 passed)
     - +7.2
     - 0
     - +4.1
     - 0
     - routing and drc pass
     - 4,585.5 (sign-off's cell_area_um2)
     - closure_thirteenth_pass.rst
   * - top, build steps of make signoff at a81a777 from an empty build folder
     - erc_top
     - whole sign-off (SIGNOFF FAIL, 26 passed: slack, routing; goals open on the tool row)
     - -26.8
     - -29.0
     - +6.6
     - 0
     - 1 router marker (end-of-line keep-out on M4), drc pass
     - 3,595.1 (sign-off's cell_area_um2)
     - closure_thirteenth_pass.rst
   * - top, repeaters and size-up of 4360865 on a copy of that build after the threshold swap
     - erc_top
     - whole sign-off (SIGNOFF FAIL, 27 passed: routing; goals open on the tool row)
     - +0.1
     - 0
     - +5.7
     - 0
     - 1 router marker (the same), drc pass
     - 3,595.3 (sign-off's cell_area_um2)
     - closure_thirteenth_pass.rst
   * - column, make signoff at cdea527 (final stage again, with the repeater pass)
     - erc_column
     - whole sign-off (SIGNOFF PASS, 28 passed)
     - +7.2
     - 0
     - +4.1
     - 0
     - routing and drc pass
     - 4,585.5 (sign-off's cell_area_um2)
     - closure_fourteenth_pass.rst
   * - column ECO, make signoff at cdea527
     - erc_column_eco
     - whole sign-off (SIGNOFF PASS, 29 passed; 1.7839% of cells changed)
     - +8.1
     - 0
     - +1.7 (10 ps uncertainty)
     - 0
     - routing and drc pass
     - 4,631.1 (sign-off's cell_area_um2)
     - closure_fourteenth_pass.rst
   * - top, make signoff at cdea527 (final stage again, route mends, repeaters and clock mends)
     - erc_top
     - whole sign-off (SIGNOFF FAIL, 27 passed: routing, only on its stale pending row; goals open on the tool row)
     - +0.018
     - 0
     - +3.9
     - 0
     - routing and drc pass, 0 in the router's report
     - 3,596.9 (sign-off's cell_area_um2)
     - closure_fourteenth_pass.rst
   * - top, sign-off again at 5c72fba on the same layout
     - erc_top
     - whole sign-off (SIGNOFF OPEN, 28 passed; goals open on the tool row)
     - +0.018
     - 0
     - +3.9
     - 0
     - routing and drc pass
     - 3,596.9 (sign-off's cell_area_um2)
     - closure_fourteenth_pass.rst
   * - top ECO, make signoff at cdea527, stopped after the repeater pass's second round
     - erc_top (next stepping)
     - repeaters of the ECO (flow, extracted)
     - -4.2
     - -4.2
     - +5.8 (flow, 10 ps uncertainty)
     - 0
     - 145 in the router's report
     - not kept
     - closure_fourteenth_pass.rst

   * - column, fifteenth pass (empty build folder; make signoff at 84ad71c)
     - erc_column
     - whole sign-off (SIGNOFF PASS, 27 passed)
     - +10.0
     - 0
     - +4.4
     - 0
     - routing and drc pass
     - 4,581.5 (sign-off's cell_area_um2)
     - closure_fifteenth_pass.rst
   * - column ECO, fifteenth pass (make signoff at 84ad71c)
     - erc_column_eco
     - whole sign-off (SIGNOFF PASS, 28 passed; 1.9077% of cells changed)
     - +6.0
     - 0
     - +4.2 (10 ps uncertainty)
     - 0
     - routing and drc pass
     - 4,629.9 (sign-off's cell_area_um2)
     - closure_fifteenth_pass.rst
   * - top, fifteenth pass (final stage at 84ad71c, last repeater pass and swap at 47a77b7)
     - erc_top
     - whole sign-off (SIGNOFF OPEN, 26 passed; slack open on its pending row, goals on the tool row)
     - -28.0
     - -37.3
     - +2.1 (shift; +5.2 func)
     - 0
     - routing and drc pass, 0 in the router's report
     - 3,622.3 (sign-off's cell_area_um2)
     - closure_fifteenth_pass.rst

Other records: ``synthesis_counts.rst`` (the cell counts behind ``NORM_LANES``),
``protocol_models.rst`` (the Murphi runs), ``bench.rst`` (the testbench and mutants),
``ci_checks.rst`` (each check of the flow seen to fail once), ``column_clock_tree_trial.rst``
(the first clock tree trials of the column).
``signoff.rst`` (the whole sign-off runs), ``column_clock_tree.rst``, ``column_route.rst``,
``top_clock_tree.rst`` and ``top_route.rst`` (the clock trees and routing of both levels),
``gate_sims.rst``, ``flat_timing.rst`` and ``targets.rst`` (the project's own checks).
``closure.rst`` (the closure pass of both levels, by class of open item) and
``closure_second_pass.rst`` (the second closure pass) and ``closure_third_pass.rst`` (the
third, with the runs of ``make signoff``).
``eco_next_stepping.rst`` (the hold and transition ECO of both levels).
``closure_fourth_pass.rst`` (the fourth, with the first run of ``make signoff`` in which every
step ran), ``closure_fifth_pass.rst`` (the fifth, whose run of ``make signoff`` signed off the
column and its ECO) ``closure_sixth_pass.rst`` (the sixth, which made the top's final round
end) and ``closure_seventh_pass.rst`` (the seventh, with the run of ``make signoff`` at ``324b138``
and the repeater and size-up passes of the top's final stage) and ``closure_eighth_pass.rst`` (the
eighth, with the first run of ``make signoff`` at ``6a88a22`` in which every step ended) and
``closure_ninth_pass.rst`` (the ninth, whose run of ``make signoff`` at ``3093f99`` closed the
top's timing) and ``closure_tenth_pass.rst`` (the tenth, with the run of ``make signoff`` at
``0e5d277`` on column views that carry the column's derating) and ``closure_eleventh_pass.rst``
(the eleventh, with the control-reset change and the runs of ``make signoff`` at ``b744ec9`` and
``daa252e``) and ``closure_twelfth_pass.rst`` (the twelfth, which repaired the top for that
change, with the run of ``make signoff`` at ``bcbf4fa``) and ``closure_thirteenth_pass.rst``
(the thirteenth, on the top's clock nets over the 80 ps clock limit) and
``closure_fourteenth_pass.rst`` (the fourteenth, on the router marker, clock nets with several
loads and the column input wires, with the run of ``make signoff`` at ``cdea527``) and
``closure_fifteenth_pass.rst`` (the fifteenth, with timed and balanced clock mends and both
levels laid out again from an empty build folder) and
``closure_sixteenth_pass.rst`` (the sixteenth, with the mirroring in a process of its own and
one ``make signoff`` from an empty build folder at ``d03d2ac``).
``erc_top_placed.png`` is the top placement of ``bcb046e`` (``make top-picture``),
``erc_top_final.png`` the routed top of the sixteenth pass (``d03d2ac``, ``make signoff``)
and
``erc_column_final.png`` the routed column of ``abebc4a`` (scratch), both written by the
scripts of ``make top-final-picture`` and ``make column-picture``.
