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

Cause of the missing access point
---------------------------------

The regfile's pins are 24 nm squares of M4 at a pitch of 144 nm along one long edge of the
macro, and its M4 supply stripes are 96 nm wide and end 24 nm inside that edge. Turned
``R90``, the pin edge runs east to west, across M4's direction, so a pin can only be reached
by a via from M5, whose M4 landing (46 by 24 nm) must keep the wide-metal spacing of 72 nm from
the stripes. Only ``rdata_out[0]`` lies beside the end of a stripe (the ``VSS`` stripe at the
macro's corner, 24 nm away), which is why it alone had no access point, at any position of the
macro. Upright (``R0``) the pin edge runs north to south and every pin is reached along M4,
as in the column, where the exponent regfile stands upright and routed clean.

Upright register files in a 200-row strip
-----------------------------------------

Upright, the macros are 33.6 um tall, so the strip grew from 120 to 200 rows (54 um; die
299.872 by 271.89 um). The three macros stand one halo below column 1, 18 um apart, pins to
the west, which leaves about 18 um of M2 to M4 under them for east-west wires. Their macro
grid now joins their M4 supply pins with M5 straps, as in the column. The runs below used
scratch folders and views of the column from its power-grid or placed database, so their
timing is not representative (those views have no clock tree, and with them the top's clock
stage left column 3's clock pin at 1,422 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - pin access only, on the power-grid database
     - upright macros
     - ``pin_access`` reported 1,870 pins complete without DRT-0073, then ran on in the
       standard cells' patterns and was stopped by its 20-minute time-out
   * - global placement
     - upright macros, 18 um apart
     - the routability mode kept a weighted congestion of 1.16 through 44 rounds, then
       ``[ERROR GPL-0305] RePlAce diverged during gradient descent calculation``
   * - global placement
     - macros 28 um apart
     - still 1.18 after 33 rounds, stopped
   * - global placement to detailed route
     - routability mode off (``place_routability 0`` in the top's setup)
     - converged in 412 iterations; global routing left 13 overflowed edges at the west
       edge of the second tag macro; the detailed router passed pin access and was stopped
       in its first iteration when the real run overtook it

The congestion that the placer's routability mode measured did not fall with inflation, so
the top now places for timing and density only and global routing judges the congestion.

Routed top
----------

The top was then built on the column's final views (``make top-final top-final-picture
TOP_CPUS=0-7 TOP_THREADS=8``, commit ``4540f46``). The clock stage read a column latency of
386.7 ps from the slow view, delayed the register tree by 328.3 ps and balanced the columns,
the lite gate and the three regfile macros to it. Global routing passed without overflow in
its first pass::

   M2              848095        136306           16.07%             0 /  0 /  0
   M4              761376         80760           10.61%             0 /  0 /  0
   M6              559387         74534           13.32%             0 /  0 /  0
   Total          4484729        516341           11.51%             0 /  0 /  0

The detailed router ended with no violation after 25 minutes on eight threads, and
``check_antennas`` found none. Timing on OpenRCX extraction at the final stage::

   final: SS setup WNS -173.4 ps, hold worst -116.4 ps
   final: FF setup WNS 923.9 ps, hold worst -121.6 ps

(The stage printed +907.7 ps for SS setup at first: it took the first path group's worst path,
which was the reset group. ``final.tcl`` now takes the least over the groups.)

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Cells
   * - global placement
     - -154.1
     - -8,817
     - 25,435
   * - placement, repaired
     - +10.1
     - 0
     - 26,471
   * - clock tree, repaired
     - -115.9
     - -4,114
     - 30,164 (2,403 hold buffers, 6.6% of cell area)
   * - global route
     - -149.8
     - -22,898
     - 30,164
   * - detailed route (extracted)
     - -173.4
     - -22,745
     - 30,164

The worst setup path runs from ``scan_in[16]`` into ``u_control_regs.s_axil_rdata[30]``, a
shift path that the flow times because its SDC leaves ``scan_en`` free, followed by transfers
from ``clk`` registers (event counters, the miss and hit events) into the ``lite_clk``
registers of the control block at about -60 ps. The worst hold misses at FF are the same
kinds: ``scan_in[16]`` at -121.6 ps, ``slot_busy[0]`` into ``s_axil_rdata[0]`` at -81.9 ps, and a few
scan-input paths within 8 ps. The top's final stage has no repair round, so these and the slew
misses (worst ``u_column2/scan_in[3]`` at 410 ps, then fill-bus buffers near 280 ps) go to
sign-off as they are. The layout picture is ``erc_top_final.png``.

Denser strip straps, scratch run
--------------------------------

The top's IR drop misses in the slots between the regfile macros (``signoff.rst``). In a
scratch copy of the flow, the core grid's M5 and M6 straps in the strip were set to a pitch of
2.7 um in place of 5.4 um, and the top was rebuilt from its power stage on the same column
(``make top-final``, ten threads, 50 minutes). Placement and the clock tree came out as before,
global routing passed without overflow (12.3% usage) and the detailed router ended with no
violation, but timing lost ground, because the straps take tracks from the strip's east-west
wires::

   global route: WNS -184.2 ps, TNS -53232.7 ps at SS
   final: SS setup WNS -225.1 ps, hold worst -170.3 ps
   final: FF setup WNS 105.4 ps, hold worst -68.7 ps

The same scratch configuration of ``signoff --only power,ir`` as for the committed top then
measured the drop within the top's limit, with the worst points over the columns rather than in
the slots::

   Percentage drop  : 2.38 %     (VDD, at u_column3, 261.4 um, 161.3 um)
   Percentage drop  : 2.07 %     (VSS, at u_column0, 38.5 um, 160.9 um)
   figures: power_mw=253.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Straps at 5.4 um (``4540f46``)
     - Straps at 2.7 um (scratch)
   * - IR drop, VDD and VSS
     - 2.588%, 3.094%
     - 2.38%, 2.07%
   * - Setup WNS at SS (flow extraction)
     - -173.4 ps
     - -225.1 ps
   * - Hold worst at SS and FF (flow extraction)
     - -116.4 ps, -121.6 ps
     - -170.3 ps, -68.7 ps

The committed flow keeps the 5.4 um pitch, because the trade was not worth 52 ps of setup. The
next change is narrower: straps only where the drop is, in the slots between the regfile
macros and along the top rows of the strip under column 1. No whole sign-off run was made on
the scratch top.
