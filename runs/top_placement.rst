Top placement at SS
===================

These runs placed ``erc_top`` with the four columns as hardened blocks, each timed by a
Liberty view written from the placed column, one corner per session (``make top-place``).
The figures use an ideal clock, placement parasitics and the typical-only macro views, so all
of them are estimates. The target for this stage is a placed WNS no worse than -47 ps.

First run: scan controls timed in the functional mode
------------------------------------------------------

The functional constraints left ``scan_en`` and ``scan_mode`` free, so the scan enable was timed
into every column at 943 ps (the column view asked 523 ps of setup on it, after a 470 ps input
budget) and ``scan_mode`` through the reset synchronizers' bypass into every synchronous reset.
Setup repair stopped after about 1,300 moves at -277.5 ps with 2,554 endpoints failing. The
functional SDC of both levels now holds both controls at 0 by case analysis; the shift mode
times them at 10 ns.

Second and third runs: the C2 path and the drain pins
------------------------------------------------------

With the scan controls held, the run ended at -40.7 ps, inside the target, but only because the
column's access inputs had a 700 ps budget that the column itself could not meet: the column
needed 204 to 320 ps from its access pins to the macro pins (the upper macro pair sits about
100 um north of the pins), on top of 240 ps of tag macro, 280 ps of compare and select and a
110 um wire at the top. The column now registers its access inputs at the boundary, using the
spare cycle of the pipeline (port to accumulator 6 cycles after acceptance, the limit is 7).
The third run then failed at -88.6 ps on the drain pins, which the column view asked 724 ps of
setup for; the drain request is now registered at the column boundary too.

Final run
---------

On commit bcb046e, with both boundary registers, the column views of the final column
placement and a second setup repair pass::

   global placement: WNS -194.4 ps, TNS -49788.1 ps at SS; 24684 cells
   repair timing:    WNS   -3.0 ps, TNS    -16.2 ps at SS; 26100 cells
   placement:        WNS    9.7 ps, TNS      0.0 ps at SS; 26103 cells (SL 6.9%, L 93.1%)
   floorplan: die 299.87 x 239.49 um, core 71232.6 um2, macros 56346.0 um2

The 26,103 instances are 23,470 cells and 2,633 taps and endcaps. The worst path is the stream's
beat select to ``m_axis_tdata``::

   u_bag_control.u_result_stream.beat_select[5]$_SDFFE_PN0P_/QN (SDFHx1)    56.0   56.0 ^
   place8324/Y (BUFx5_ASAP7_75t_SL)                                         35.1  109.8 v
   _20024_/Y (AO222x2_ASAP7_75t_SL)                                        130.1  354.6 v
   _20025_/Y (AO21x2_ASAP7_75t_SL)                                          72.6  489.3 v
   m_axis_tdata[234] (out)                                                        525.3
   output external delay                                                 -380.0  535.0
   slack (MET)                                                                      9.7

The C2 path from the tag compare into the columns' access registers, per column::

   u_column0/access_read (erc_column)    851.0  816.3   34.7 (MET)
   u_column1/access_read (erc_column)    851.0  801.8   49.1 (MET)
   u_column2/access_read (erc_column)    851.0  711.6  139.3 (MET)
   u_column3/access_read (erc_column)    851.0  743.4  107.6 (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Instances
   * - first (scan controls free)
     - -277.5
     - -209,777
     - 24,480
   * - second (scan controls held)
     - -40.7
     - -4,754
     - 24,083
   * - third (access register)
     - -88.6
     - -2,579
     - 26,696
   * - final (both boundary registers)
     - +9.7
     - 0
     - 26,103

The top's own synthesis holds 21,226 cells. The arrivals that the top delivers at the column
pins are timed only against the column views, not against the column's budgets, so the budgets
hold only as long as the column keeps its views' slack; flat timing across both levels was not
run. The clock tree, hold repair, routing, the fast corner and IR drop were not run.
