Column routing
==============

These runs routed ``erc_column`` from the clock tree stage (``make column-route``,
``flow/lib/route.tcl``) and closed it on extracted wires at the start of the final stage
(``make column-final``, ``flow/lib/final.tcl``). Signals route on M2 to M6, and clock nets on
M4 to M6, where the tree was estimated. Parasitics are extracted with OpenRCX and the kit's
``rcx_patterns.rules``. The macros have a typical view only, derated by 10%.

Scan enable
-----------

The functional constraints hold ``scan_en`` at 0, so neither placement nor the tree stage
buffered it, and the port drove all 4,748 scan flops directly. The route stage now lifts the
case analysis for one ``repair_design`` after a buffer at the port, and sets it again. Without
a fanout limit that gave 146 buffers. With ``set_max_fanout 24`` in force, the same repair
strung the net into 2,113 buffers and global-route timing fell to -98.7 ps, so that run was
stopped and the limit left out.

Global and detailed route
-------------------------

A quarter of every layer's tracks is held back in global routing. There was no overflow::

   M2   36.71%   M3   58.71%   M4   20.55%   M5   36.34%   M6    5.04%   overflow 0

Timing on global-route parasitics was much worse than the placement estimate of the same
database (WNS -55.2 against -1.0 ps). A setup repair with incremental global routing, tried on
an earlier database, had not finished after 22 minutes on 2,238 endpoints and was stopped, so
the stage goes on to detailed routing without it. The detailed router ran four iterations on
eight threads in 27 minutes, from 9,051 markers to none. ``check_antennas`` found no violation,
as expected with a kit that has no antenna rules.

Extracted timing and the repair round
-------------------------------------

The extracted column missed by much more than any estimate had shown::

   detailed route: WNS -69.0 ps, TNS -28587.9 ps at SS
   worst slack min -23.69

Two causes were read from the reports. The clock tree is slower and more uneven on real wires
than with the M5 estimate: registers arrive between 343.5 and 433.9 ps at SS instead of 326.7 to
377.7 ps, and the normalizer's gate alone spans 91 ps. The enables of the clock gates also reach
267 ps of slew, because the tree builder moved each gate to the middle of its registers, far
from the logic that drives its enable.

The repair round at the start of the final stage runs only when the routed column misses. It
repairs slew, setup and hold on the extracted wires, legalizes, takes up the wires of new and
moved cells and routes them again incrementally. On this column the round fixed 1,953 setup and
153 hold endpoints (190 cells resized, 21 cloned, 156 hold buffers, 797 cells new or moved), but
the detailed route after it is a full pass of 13 iterations (9,051 markers to none, about 25
minutes). The first final run with the round then stopped at the fillers ("No fillers found for
SLVTN": every flavor in use needs its own), before it had saved anything, so the stage now saves
``repaired.odb`` right after the round.

The views for the top were needed before a second run could end, so the final column of this
pass was built with the round turned off (``make column-final FINAL_REPAIR=0``). Its figures,
from ``flow/lib/final.tcl`` on ``final.spef``, and from the early sign-off run of the same
database (``signoff run ... --only placement,macros,grid,routing,antenna,corners,parasitics,
slack,clocks,electrical``), agree to the tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree stage (estimate)
     - Routed, extracted
     - Sign-off
   * - setup WNS at SS
     - +1.5 ps
     - -69.0 ps (1,950 endpoints)
     - -69.0 ps, 1,950 of 10,178 endpoints
   * - hold at FF
     - +7.7 ps
     - -23.7 ps
     - -23.7 ps, 18 endpoints
   * - hold at SS
     - not reported
     - -6.7 ps
     - -6.7 ps, 6 endpoints
   * - setup WNS at FF
     - not reported
     - +81.6 ps
     - passed
   * - data slew over 150 ps
     - none
     - 38 pins at SS, 4 at FF
     - 38 at SS, 7 at TT, 4 at FF
   * - clock arrival at SS
     - 326.7 to 377.7 ps
     - 343.5 to 433.9 ps
     - see the clocks check

The database has 31,460 cells without taps and fillers (4,550.5 um2), 9.6% of them SLVT, and
2,603 hold buffers of 265.7 um2, 5.8% of the cell area. Routing, antenna, placement, grid,
macros, parasitics and corners passed in the early sign-off run.

Repair round, measured in a scratch folder
------------------------------------------

With both faults fixed, ``flow/lib/final.tcl`` ran whole with the round on, in a scratch folder
on a copy of this ``route.odb`` and ``route.spef`` (eight threads, 44 minutes). Its database
is not the column of this pass, whose views the top used. The round resized 190 cells,
cloned 21 and added 156 hold buffers (797 cells new or moved), and the detailed route after it
went from 9,051 markers to none. Extracted again, the column gives::

   final: SS setup WNS -44.5 ps, hold worst 11.6 ps
   final: FF setup WNS 94.9 ps, hold worst 10.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, no repair
     - After the repair round
   * - Setup WNS at SS
     - -69.0 ps
     - -44.5 ps
   * - Hold worst at SS and FF
     - -6.7 ps, -23.7 ps
     - +11.6 ps, +10.1 ps
   * - Pins over 150 ps at SS
     - 38, worst 266.7 ps
     - 11, worst 180.0 ps
   * - Cells without taps and fill
     - 33,748
     - 33,938

The round was timed on estimated wires and ended at 0.0 ps, so the last 44.5 ps are lost
between that estimate and the extraction. The worst path is the accumulation loop again, from
``u_align.aligned_keep[1]`` into ``half_sums[0]`` of bank 1, whose keep bit reaches 1,024 gates
through a buffer tree. The remaining slew misses are the enables of three clock gates and the
two wire buffers beside them.

Column of the second pass, with the repair round
------------------------------------------------

The column was built again from a clean build folder with ``make column-final column-picture``
(eight threads, commit ``2c6e6d0`` for the column's files, 88 minutes from synthesis to the
picture), so with the repair round on. Every stage came out as in the first pass up to the
route database (33,748 cells, routed -69.0 ps setup at SS and -23.7 ps hold at FF), and the
round then gave exactly the figures of the scratch run above::

   final: routed setup WNS -69.0 ps at SS, hold worst -23.7 ps at FF
   final: 797 instances new or moved
   repair round: WNS 0.0 ps, TNS 0.0 ps at SS; 33938 cells (L 90.8%, SL 9.2%)
   final: SS setup WNS -44.5 ps, hold worst 11.6 ps
   final: FF setup WNS 94.9 ps, hold worst 10.1 ps

This database is the column of the top of this pass and of its sign-off run (``signoff.rst``).

Not met or not checked
----------------------

- In the first pass, setup at SS (-69.0 ps), hold at SS and FF and 38 slew misses stood in the
  final column, built without the repair round. Two earlier runs of
  it stopped before writing anything, first at the fillers and then because the stage wrote its
  DRC report before creating the reports folder.
- DRC and LVS of the GDS, power, IR drop and the functional checks were not run here.
- The route log of the run that made ``route.odb`` was overwritten by a stopped rerun. The
  figures above were taken from it while it ran.
