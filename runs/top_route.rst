Top routing
===========

These runs routed ``erc_top`` (``make top-route`` and ``make top-final``: ``flow/lib/route.tcl``
and ``flow/lib/final.tcl`` with the settings of ``flow/erc_top/setup.tcl``). Signals use M2 to
M7, clock nets M4 to M7. Over a column only M7 is free, and M7 runs north to south, so every
east-west wire of the top must stay in the strip under the columns.

Congestion in the strip
-----------------------

The first global route, on the clock tree database of the 80-row strip (21.6 um), was still in
its overflow rounds after 8 minutes. A diagnosis run with 8 rounds ended::

   M2              477471        165214           34.60%            13 /  1 / 30052
   M4              438938        146908           33.47%            11 /  1 / 14888
   M6              281537         90815           32.26%             9 /  0 / 8771
   Total          2462952        663992           26.96%            39 / 21 / 57073

The congestion report put about 21,600 of the overflow on east-west wires, half of it in the
strip between x = 80 and 190 um and half forced over the columns, where no east-west track
exists. Three things meet there: the three regfile macros, which block M1 to M4 over 8.4 um of
the strip's height, the fill bus, which leaves the R pins at x = 145 to 187 um for all four
columns, and the result buses of columns 1 and 2, whose ``tdata`` pins span only half of each
column because the lookup, AR and R pins take the other half.

The strip was raised to 120 rows (32.4 um, die 299.872 by 250.29 um), and the regfile macro
grid's M6 straps were spread from 1.536 to 3.072 um, because M6 is the only east-west layer
over those macros. The same diagnosis on the new placement left an overflow of 658. A lower
placement density (0.42 in place of 0.55) made it worse (1,676), so the density stayed.

Layer adjustment
----------------

``route.tcl`` holds back a share of each layer's tracks (0.25 by default). On the top with its
clock tree, 0.15 still ended after 50 rounds and 20 minutes with one overflow, and global
routing stops on any::

   Total          3289807        611173           18.58%             1 /  0 /  1
   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 9%
   [ERROR GRT-0116] Global routing finished with congestion.

With 0.10 the same database routed globally without overflow (usage 17.2%), at WNS -60.6 ps,
TNS -6,887.5 ps and hold -9.0 ps on global-route parasitics.

Pin access of the regfile macros
--------------------------------

Detailed routing then stopped in pin access::

   [ERROR DRT-0073] No access point for u_lookup_control.u_replay_queue.u_queue.u_macro/rdata_out[0] (fakeregfile_128x64).

The pin is the corner pin of the macro's pin edge, 24 nm square on M4 between the ends of the
macro's M4 supply stripes. The regfile macro grid had put a VSS M6 strap 0.156 um inside that
edge, with a stacked via on the corner stripe 24 nm from the pin. The macro grid's straps now
start 1 um inside the macro.

The counting run
----------------

The run on the views of the routed column (``make top-final FINAL_REPAIR=0``, 4 threads on
cores 0 to 3) reached global routing with 2,328 hold buffers from its clock tree stage (780 on
the placed views) and stopped there after 50 rounds and about 20 minutes::

   Total          3329605        635661           19.09%             4 /  3 / 36
   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

No ``route.odb``, ``final.*`` or ``final.gds`` of the top exists from this pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip rows
     - Adjustment
     - Rounds
     - Overflow
     - Reached
   * - placed views, diagnosis
     - 80
     - 0.25
     - 8
     - 57,073
     - global route
   * - placed views, diagnosis
     - 120
     - 0.25
     - 8
     - 658
     - global route
   * - placed views
     - 120
     - 0.15
     - 50
     - 1
     - global route (stopped)
   * - placed views
     - 120
     - 0.10
     - 50 at most
     - 0
     - detailed route, stopped in pin access
   * - routed column views
     - 120
     - 0.10
     - 50
     - 36
     - global route (stopped)

Last attempt on the routed column's views
-----------------------------------------

The route stage was then run again on the same clock tree database with ``-allow_congestion``
and ten congestion rounds (``make top-final FINAL_REPAIR=0 TOP_CPUS=0-11 TOP_THREADS=12``,
commit ``4f5ad86``), so that the detailed router would take the remaining edges. Global routing
ended with 50 overflowed edges, 36 of them on M5, and timing on its parasitics read::

   global route: WNS -140.0 ps, TNS -12439.6 ps at SS; 30073 cells (SL 8.2%, L 91.8%)

The detailed router then stopped in pin access::

   [ERROR DRT-0073] No access point for u_lookup_control.u_replay_queue.u_queue.u_macro/rdata_out[0] (fakeregfile_128x64).

The pin is a 24 nm square of M4 at the east corner of the turned macro's pin edge, at x 113.232
um and y 21.600 um, 48 nm from the macro's east side and on the row boundary under it. No
supply wire lies within 0.6 um of it in the clock tree database, so the regfile straps, which
the earlier fix moved 1 um into the macro, are not the cause this time. The cause was not found
before the end of this pass. Moving the macro by a track or turning it the other way (``R270``)
so that this pin does not sit at the corner next to the tag macro are the first things to try.

Not checked
-----------

No detailed route of the top has finished, so the fix for the regfile pin access, wire length,
DRC, antennas, extracted timing and IR drop are all open. A scratch global route of the same
clock tree database at an adjustment of 0.05 was stopped at its 39th round to free the cores
for the last attempt above, so its result is not known. The residual overflow sits in the strip around the regfile macros, where the wider
strip and the lower adjustment have only narrowed it; the next steps are to move the lookup,
AR and R pins so that each column's ``tdata`` pins span the whole column, and to time the
``lite_clk`` to ``clk`` hold misses (see the clock tree record) with one corner loaded, since
the hold buffers of the counting run tripled and they all sit in the strip.
