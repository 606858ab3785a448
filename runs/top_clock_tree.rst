Top clock tree
==============

These runs built the clock tree of ``erc_top`` (``make top-cts``: ``flow/lib/cts.tcl`` with
``flow/erc_top/clock.tcl``), with both corners (SS and FF) loaded, the tree on M5 wire RC and
LVT BUFx4, BUFx8 and BUFx12. The figures come from placement parasitics and the typical-only
regfile views, so they are estimates. Unless a section says otherwise they rest on column views
written from the placed column, which has no tree of its own.

How the tree is built
---------------------

The tree builder gets the registers and the lite gate only. The regfile and column clock pins
are taken off ``clk`` first, because the tree builder would put them on a macro tree of their
own. After the tree is built, ``clock.tcl``

* moves the root buffers beside the ``clk`` pin,
* hangs each column's pin where the column's registers line up with the top registers that talk
  to it, which is the mean arrival of those registers less the column's latency (the midpoint
  of the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the slow view),
* re-hangs the lite gate so that the ``lite_clk`` registers meet the mean of the ``clk``
  registers,
* hangs each regfile on a buffer of its own, fed from the tree net that clocks it with the
  registers that it talks to.

Each pin tries the nearby tree nets that come closest to its target and keeps the best, and an
early pin gets BUFx2 delay buffers. A view from a column with a tree asks for a clock earlier
than any net of the top's tree gives, so the columns then get a trunk of their own from the
``clk`` pin and the register tree below the pin is delayed by the latest column's lateness.

First run: lite gate and root
-----------------------------

The stock tree kept the ``clk`` registers within about 40 ps of each other, but hung the lite
gate one buffer below the port, so the 752 ``lite_clk`` registers came about 90 ps ahead of the
2,848 ``clk`` registers. It also placed the register tree's root at the middle of the strip,
80 um from the ``clk`` pin, so the port's driver drove that wire::

     2   27.7   94.2   64.6   64.6 ^ clk (in)
     1    1.3   17.4   48.0  112.5 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)

The 94 ps slew is over the 80 ps clock limit. ``clock.tcl`` now moves the roots beside the pin
and re-hangs the lite gate: ``lite_clk`` then came to 313.0 ps against 314.9 ps for ``clk``.

Second run: macros hung straight on the tree
--------------------------------------------

With the regfile clock pins hung straight on level-5 nets, the wire to a macro up to 40 um away
made every leaf under those nets late::

   clock tree repaired: clock arrival at SS over 3600 registers 289.3 to 374.2 ps, mean 315.1 ps
   clock tree repaired: 2074 registers on port paths -25.8 to +59.1 ps from the mean

The port registers must stay within 47 ps of the mean (5% of 943 ps). Every hung pin now goes
through a buffer placed where it taps the tree, both pins of a regfile share one buffer, and
delay buffers sit at the tap as well.

Scan enable
-----------

The functional constraints hold ``scan_en`` at 0, and ``repair_design`` leaves a constant net
alone, so all 3,597 scan flops still hung on the port after placement, a net that the shift
mode times from a BUFx4. ``clock.tcl`` lifts the case analysis for one ``repair_design`` before
the tree: 420 buffers in 7 nets, and the port then drives one buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
     - Registers (ps)
     - Port registers from the mean (ps)
   * - second, macros straight on the tree
     - -0.6
     - -0.9
     - n/r
     - 906, 92.3 um2, 2.6%
     - 289.3 to 374.2
     - -25.8 to +59.1
   * - third, macros on buffers
     - +1.9
     - 0
     - +2.7
     - 880, 89.8 um2, 2.5%
     - 301.2 to 348.8
     - -16.0 to +31.6
   * - fourth, 120-row strip, scan enable buffered
     - +2.1
     - 0
     - +6.0
     - 780, 79.6 um2, 2.2%
     - 299.6 to 334.2
     - -12.9 to +17.0

Hold is repaired to 12 ps in all (6 ps of SDC uncertainty and a 6 ps margin). SLVT stayed at
6.7 to 7.8% of cells. In every run the placed view's column ``clk`` pin loads 198.6 fF, so the
BUFx12 that drives it is slow and column 3 could not reach its target (up to 73 ps late in the
fourth run).

Final column views
------------------

The counting run (``make top-final`` from synthesis on the views of the routed column) read a
slow view whose ``clk`` pin gives ``min_clock_tree_path`` 166.8 ps, the column's macros, which
the column clocks early on purpose, and ``max_clock_tree_path`` 386.2 ps, its registers. So
``clock.tcl`` takes the maximum as the column's latency. No net of the top's tree is early
enough for that, so the columns got their trunk and the register tree was delayed::

   clock: column latency 386.2 ps (macros from 166.8 ps in its view)
   clock: u_column0/clk at 80.6 ps on the column trunk, target -74.6 ps
   clock: u_column3/clk at 228.8 ps on the column trunk, target -59.3 ps
   clock: register tree delayed by 269.2 ps with 10 buffers, mean arrival 587.1 ps
   clock: 752 registers behind u_lite_gate.u_icg, mean arrival 590.4 ps
   clock tree: 2074 registers on port paths -17.1 to +14.6 ps from the mean

After setup and hold repair::

   clock tree repaired: WNS -101.4 ps, TNS -2929.0 ps at SS; 30073 cells (SL 8.2%, L 91.8%)
   worst slack min -128.94
   hold: 2328 hold buffers, 237.1 um2, 6.2% of cell area
   clock tree repaired: 2074 registers on port paths -19.0 to +17.8 ps from the mean

.. list-table::
   :header-rows: 1

   * - Column views
     - Top mean (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
   * - placed column, no tree
     - 312.5
     - +2.1
     - 0
     - +6.0
     - 780, 2.2%
   * - routed column
     - 596.5
     - -101.4
     - -2,929.0
     - -128.9
     - 2,328, 6.2%

The 91 hold endpoints left under the margin all lie on paths between ``lite_clk`` and ``clk``
registers (``c0_base_q`` from ``table_base`` at -125.8 ps, ``bag_anchor`` at -42.3 ps,
``s_axil_rdata`` at -95.0 ps). With both corners loaded, a generated clock takes the slow
corner's latency up to its gate at the fast corner as well, and the lite gate now sits 447 ps
down the tree, so these may not be real. They were not timed with one corner loaded. The setup
misses include ``scan_in[13]`` to ``scan_in[15]`` into ``u_column3`` (-53.8 ps), which the
functional mode times against the column view, and the tag macro into ``u_column0``
(-28.2 ps).

Not checked
-----------

The trunk for a column view with a tree was tried only on a doctored copy of the placed view
(pin capacitance and clock tree path changed by hand). It gave trunk arrivals of 66.6 to
214.9 ps and delayed the register tree by 214.6 ps with 8 BUFx4, but that view's arcs still
counted from an ideal clock, so its timing meant nothing. Clock slew at the typical corner, the
port skew at the fast corner and the clock nets' slew on extracted wires were not measured
here. The counting run stopped in global routing (see the routing record), so none of these
figures was confirmed on routed wires.
