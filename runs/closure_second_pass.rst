Second closure pass
===================

This pass rebuilt the column from its power grid on (synthesis and floorplan unchanged) and
the top from the column's new views, with four changes to the flow: the core straps now reach
the last rail under each column macro, the routing stage repairs on the global routes without
the incremental router, the final repair round routes every signal net again but keeps the
clock nets' wires, and that round is on by default for the column too. All runs used 8 threads
on cores 0 to 7. Figures marked *flow* come from the flow's logs with OpenRCX parasitics, and
figures marked *sign-off* from ``signoff run``.

Column
------

IR drop at the macro halo
~~~~~~~~~~~~~~~~~~~~~~~~~

The closure pass's sign-off run put the worst VSS drop at 0.793% (limit 0.5%), at
(10.6, 45.4) um, in the row just below the west mantissa macros. Binned by 8 x 12 um, the map
showed 5.5 mV in x 0 to 16 um and 3 mV in x 40 to 64 um, both in the band y 36 to 48 um,
against about 1 mV elsewhere, and VDD there was only 1.4 mV. The M5 straps of the core grid
ended at::

   VDD M5 0.972 0.787 1.092 45.113
   VSS M5 0.78  0.517 0.9   44.843
   macro u_mantissa_store.u_macro0.u_macro 0.54 46.44 17.26 130.44

pdngen cuts the core straps at the macro grid's halo (1.08 um, the placement halo), and the
last row under each macro ends exactly on that line, at 45.36 um. Its VSS rail lies on the
line, so no strap crossed it, and the cells of that row were fed along the M1 and M2 rails
from the next full-height strap at x = 19.68 um. The doubled M5 straps of the closure pass
did not reach there. The macro grid's halo is now half the placement halo, and the VSS straps
end at 45.383 um, over that rail. In sign-off:

.. list-table::
   :header-rows: 1

   * - Static drop
     - Closure pass
     - Second pass
   * - VDD
     - 0.351%
     - 0.351%, at the exponent macro's supply pins (32.0, 62.3) um
   * - VSS
     - 0.793%, at (10.6, 45.4) um
     - 0.344%, at the exponent macro's supply pins (32.0, 61.9) um

Repair on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routing stage now keeps the HB delay cells out of its slew and setup repair, as the final
round already did. In the first run of that stage ``repair_timing`` stopped inside the
incremental global route::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (46, 117) usage=65535 limit=3300

A usage of 65535 is a counter that went below zero. The repair now runs outside the
incremental router, on the global routes' parasitics, and the block is routed globally again
after legalization. The estimate after the repair is now close to the routed result, but the
routed figure is worse than the closure pass's. The two runs differ from the power stage on,
so this table does not separate the repair's share from the placement's:

.. list-table::
   :header-rows: 1

   * - Setup at SS (flow)
     - Closure pass
     - Second pass
   * - Global route
     - -72.3 ps
     - -57.4 ps
   * - Global route, repaired
     - -7.2 ps (incremental estimate)
     - -35.6 ps
   * - Detailed route
     - -18.0 ps, TNS -82.8 ps
     - -30.4 ps, TNS -2,106.3 ps

Final round
~~~~~~~~~~~

Two ways of routing after the round failed before this one. With only the nets that the
repair reached, and the nets of the cells beside each changed cell, taken up (1,864 nets on
the closure pass's routed column, in a scratch run), the detailed router stopped twice with
DRT-1231 on pins of unchanged cells, and its third pass still had about 3,000 violations after
its first rounds, so the run was stopped. The change order's ECO had met the same in the
closure pass (2,788 violations through 64 rounds). Routing every net again, the clock nets
included, had cost the column 68 ps and the top 42 ps in the closure pass.

The round now takes up the wires of every signal net but the clock nets, and the detailed
router works from the global routes. The tree's wires, and so its arrivals, stay as routed::

   final: routed setup WNS -30.4 ps at SS, hold worst -10.0 ps at FF, 17 slew misses
   final: 460 instances added, 67 resized, 895 moved, 0 removed
   final: 28249 signal nets to route again
   final: 0 violations after the detailed route
   final: SS setup WNS -25.1 ps, hold worst 11.3 ps
   final: FF setup WNS 105.6 ps, hold worst 0.3 ps

The round took 29 minutes, 22 of them in detailed routing. On the closure pass's routed top,
the same round in a scratch run took setup from -30.5 to -32.5 ps at SS (it lost 42 ps there
in the closure pass) and hold from -5.1 to -1.2 ps at FF, and left 96 slew pins, most of them
on the fill bus into ``u_column0``.

Column sign-off
~~~~~~~~~~~~~~~

``signoff run signoff/erc_column.toml -j 4`` (43 minutes, sharing the machine with the top's
build) on the second pass's column, then again with ``--record`` (``-j 3``, 47 minutes), which
gave the same figures and SIGNOFF OPEN once the ``ir`` row was gone:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Closure pass
     - Second pass
   * - Verdict
     - SIGNOFF OPEN, 25 passed
     - 26 passed, ``ir`` failed only on its stale pending row, ``slack`` and
       ``electrical`` open
   * - Setup at SS
     - -18.0 ps, 18 of 10,302 endpoints
     - -25.1 ps, 29 of 10,302 endpoints
   * - Hold
     - -2.8 ps at FF
     - +0.3 ps (passes in both modes at SS and FF)
   * - Pins over 150 ps at SS
     - 28
     - 1 (167.1 ps, ``u_fill_staging.staged_mantissa[186]`` D)
   * - IR drop
     - 0.351% VDD, 0.793% VSS
     - 0.351% VDD, 0.344% VSS
   * - Power
     - 54.6 mW
     - 54.6 mW
   * - Die
     - 13,876 um2
     - 13,876 um2

The worst setup paths start at ``request_group[0]``, pass the drain's group select and two wire
buffers, and end through the 11-gate carry chain of the rounding increment in
``u_normalizer.stage_magnitude[92]`` to ``[95]``. The launch register is clocked at 315.2 ps
and the capture registers at 282.2 ps, so the gated normalizer branch costs 33 ps there. The
remaining slew pin is on a fill staging net whose extracted wire came out above the estimate
that the round buffered it by.

Top
---

The top was built from synthesis on the new column's views (``make top-final`` with
``COLUMN_DB=build/erc_column/final.odb``). The views give a column latency of 341.1 ps (338.4
ps in the closure pass), and the register tree is again delayed by 277.3 ps. The flow's own
figures at SS:

.. list-table::
   :header-rows: 1

   * - Stage (flow)
     - Closure pass
     - Second pass
   * - Clock tree, repaired
     - -0.8 ps, 806 hold buffers
     - +1.7 ps, 797 hold buffers (2.3% of cell area)
   * - Global route
     - -137.1 ps
     - -187.3 ps
   * - Global route, repaired
     - -52.6 ps
     - -36.6 ps
   * - Detailed route
     - -30.5 ps, TNS -1,415.3 ps, hold -5.1 ps at FF, 78 slew misses
     - -35.9 ps, TNS -402.4 ps, hold -1.0 ps at FF, 71 slew misses
   * - Final round
     - -72.3 ps, hold -0.8 ps at FF
     - -61.8 ps, hold +4.1 ps at FF, 115 slew pins at SS

The round added 172 cells, resized 16 and moved 359, routed the 25,955 signal nets again with
0 violations, and estimated +1.8 ps before extraction. After extraction it lost 26 ps on the
paths from ``m_axis_tready`` into ``u_bag_control.u_result_stream.beat_select``, and the fill
bus into ``u_column0`` still came out above the limit (worst 252.6 ps at ``place7516/A``). The
estimates that the top repairs against are too low for the long nets across the strip, which
the column does not show to the same degree.

A check on the routed top (before the round) timed four of these pins on a fresh global
route's estimate and on the routed stage's OpenRCX parasitics, in one session:

.. list-table::
   :header-rows: 1

   * - Pin (slew at SS)
     - Global-route estimate
     - Routed, OpenRCX
     - After the final round, OpenRCX
   * - ``place7516/A``
     - 130.5 ps
     - 148.9 ps
     - 252.6 ps
   * - ``u_column0/fill_data[244]``
     - 110.3 ps
     - 129.4 ps
     - 230.3 ps
   * - ``u_column0/fill_data[113]``
     - 152.5 ps
     - 153.7 ps
     - 192.0 ps

The estimate is 15 to 20 ps low on these nets, but most of the loss comes from the round's own
detailed route: routing every signal net again made the fill bus's wires slower than the first
detailed route had. On the top the round therefore costs more on long nets than it repairs,
and a round that keeps the better of the routed and the repaired database, or routes only the
nets it touched, is the next step there.

Own checks
----------

``make targets`` and ``make flat-timing`` ran on the sign-off netlists and parasitics of both
levels. Both fail:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure pass
     - Second pass
   * - Column clock nets above 80 ps, SS / FF
     - 5 / 5
     - 4 / 4
   * - Column data nets above 150 ps, SS / FF
     - 7 / 1
     - 1 / 0
   * - Column insertion delay at SS
     - 290.9 to 379.0 ps, mean 333.7 ps
     - 302.5 to 385.1 ps, mean 341.4 ps
   * - Top clock nets above 80 ps, SS / FF
     - 3 / 2
     - 2 / 1
   * - Top data nets above 150 ps, SS / FF
     - 44 / 23
     - 26 / 5
   * - SLVT share, column / top
     - 10.3% / 9.6%
     - 10.3% / 8.3%
   * - Hold buffer area, column / top
     - 6.2% / 2.9%
     - 6.1% / 2.6%
   * - Flat timing, func SS setup
     - -154.5 ps
     - -95.4 ps (column 3's result register to ``scan_out[15]``)
   * - Flat timing, func hold SS / FF
     - -5.5 / -2.8 ps
     - -10.1 / -2.9 ps
   * - Flat timing, endpoints short of 10 ps of hold, func SS / FF
     - 4 / 107
     - 166 / 103

The flat SS hold misses are ``m_axi_rdata`` inputs into ``u_fill_master.fill_data``, which the
top's own sign-off run passes at every corner. ``flow/sta/flat_timing.tcl`` opens the clock
gates after it reads the constraints, which moves the register that the port budgets count
from, and this has not been changed.

The change order's starting figures, from these runs: with 10 ps of hold uncertainty 166
endpoints (SS, all in the top) and 103 (FF, 19 in the top and 21 in each column) miss in the
functional mode, and none at SS and 84 at FF in shift mode. Data nets above 110 ps at SS number
76 in each column and 200 in the top (208 in flat timing). At one cell each for a net and for
an endpoint, that is about 100 cells in a column (0.3% of 31,502) and at most 385 in the top
(1.5% of 25,209), under 3%. The column's ECO run above needed 645.

``make gate-sims`` passed on both final netlists of this pass (3 passed, 0 failed: the scan
shift of the column's 4 chains and of the top's 20, and the top's four-state run).

Hand-off of the base revision
-----------------------------

``make handoff-base`` (about 6 minutes on four cores) collected the 41 files of the base
revision and checked its manifest (``handoff: 41 of 41 files listed in build/handoff/base, 0
faults``). Its OpenSTA sessions, which read only the hand-off files, give
``timing/summary.txt``::

   level       mode   corner  setup_wns_ps  setup_tns_ps  hold_wns_ps  hold_tns_ps  transition_pins  clock_nets
   erc_column  func   SS      -25.1         -178.4        23.0         0.0          1                4
   erc_column  func   FF      93.4          0.0           0.3          0.0          0                4
   erc_column  shift  SS      6438.7        0.0           23.0         0.0          1                4
   erc_column  shift  FF      6669.7        0.0           0.3          0.0          0                4
   erc_top     func   SS      -68.8         -429.8        20.5         0.0          115              2
   erc_top     func   FF      124.8         0.0           4.1          0.0          5                1
   erc_top     shift  SS      2246.8        0.0           20.2         0.0          115              2
   erc_top     shift  FF      2566.3        0.0           4.1          0.0          5                1

The worst setup and hold slacks equal the sign-off runs' at SS and FF. The top's setup TNS
includes the output paths to ``scan_out``. The next stepping's hand-off was not collected,
since its products do not all exist.

The same routed top written without the round (a scratch copy with ``final_repair`` at 0 in
the top's setup) and timed by ``signoff run signoff/erc_top.toml --only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Routed top, no round
     - With the final round (committed flow)
   * - Setup at SS
     - -43.0 ps, 40 endpoints (``m_axis_tready`` into ``bag_valid``)
     - -68.8 ps, 10 endpoints
   * - Output setup at SS (``scan_out[15]``)
     - -7.3 ps
     - -48.4 ps
   * - Hold at FF
     - -1.5 ps, 3 endpoints (``s_axil_wdata`` inputs)
     - passes
   * - Pins over 150 ps, SS / TT / FF
     - 71 / 13 / 3
     - 115 / 9 / 5

The round repairs hold, but on the top it costs 26 ps of setup, 41 ps at ``scan_out`` and 44
slew pins through its detailed route. Neither database signs off, and the committed flow keeps
the round.
