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
moved cells and routes them again incrementally, so the full detailed route is not repeated.

Not checked here
----------------

Sign-off's own extraction and timing of both modes, clock-pin slew at the typical corner and
the port-register spread are read from the early sign-off run of the final column.
