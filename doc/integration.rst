======================
Integrating Ambriz-ERC
======================

Ambriz-ERC is a rectangular hard block with all of its pins on the south edge. It is
placed with that edge against the NoC router, whose pins follow the order given in the
interface document (Ambriz-ERC interface, South-edge pin order). The lookup distributor
sits across the die, which is why the lookup port has the largest budget outside the
block. This page lists what the chip must provide for the block to work as specified.

Clocks
======

``clk`` is the core clock, 1.06 GHz (943 ps) in functional mode and 100 MHz in scan shift.
The block balances its clock tree from the ``clk`` pin. Its port budgets count from the mean
clock arrival at the top's own registers, and the hand-off constraints give each budget
against the one register whose arrival is nearest that mean at SS (its ``-reference_pin``).
A chip timing run that reads them needs no script of its own to place the budgets, and the
chip balances its clock to the arrival at that register.

Each column has its own clock tree below its ``clk`` pin. The column's timing views carry
that tree as the insertion arcs of ``clk`` (``min_clock_tree_path`` and
``max_clock_tree_path``), so a run that reads the columns through their Liberty views
includes it. In the base revision's ``erc_column_slow.lib`` (``make signoff`` of commit
b88711e, fourth closure pass) the registers' insertion is 304.7 ps for a rising clock
(``max_clock_tree_path``) and the macros' is 110.1 ps (``min_clock_tree_path``). The top
delays its own register tree by 251.8 ps to meet the columns' registers, so you balance the
chip's clock to ``clk`` of the top and never to a column.

The AXI4-Lite port runs on ``lite_clk``, which the block makes by gating ``clk`` on every
other cycle. The chip's clock controller drives ``lite_phase`` and clocks the AXI4-Lite
master, and both must agree on the edges:

* When ``lite_phase`` is sampled high at ``clk`` edge ``n``, ``lite_clk`` rises at edge
  ``n + 1``, and the master's clock must rise at edge ``n + 1`` too.
* ``lite_phase`` must never be high at two consecutive edges, because the AXI4-Lite paths
  are timed for a period of 1886 ps. While the port is in use it alternates, high at every
  second edge, which gives 530 MHz.
* ``lite_phase`` is timed like a lookup input (470 ps after the edge at most).

.. list-table:: ``lite_phase`` and the two clocks
   :header-rows: 1

   * - ``clk`` edge
     - n
     - n + 1
     - n + 2
     - n + 3
     - n + 4
   * - ``lite_phase`` sampled
     - 1
     - 0
     - 1
     - 0
     - 1
   * - ``lite_clk`` and the master's clock rise
     -
     - yes
     -
     - yes
     -

The master's outputs must reach the block's pins within 850 ps of the clock edge. The
block's outputs are valid at its pins 1008 ps after the edge (1886 - 850 - 28), which
leaves the master's side 850 ps before the next edge. Where the master's clock is a divided
clock with a 50% duty cycle, only its rising edges need to match.

Resets
======

``rst_n`` resets the core. It is also ARESETn of the AXI4 read port and of the result
stream, so the NoC router must reset its side of both interfaces with it. A read that the
router accepted before ``rst_n`` fell must not return data after the reset, and a result
that was partly sent is discarded. ``lite_rst_n`` resets the configuration registers and
the AXI4-Lite port, and should also reset the AXI4-Lite master, or the master must have no
transfer outstanding when it is asserted.

Both resets are active low, asserted asynchronously and released through the block's own
synchronizers, so the chip needs no timing relation between a reset edge and ``clk``. Each
reset must be held low for at least 8 cycles of its own clock with the clock running
(``lite_phase`` alternating for ``lite_rst_n``). At power-on you assert both. They may be
released in either order, and either may later be asserted alone. What each reset alone
does is specified in the interface document.

Software
========

After a control reset the registers hold 0 and a flush starts by itself. Write ``BASE``
and ``ANCHOR`` of every table in use, then write ``CTRL`` with ENABLE set. Lookups are
accepted once the flush has ended.

A cached row is found by table and row alone, so the block does not notice a new base.
After you change ``BASE[t]`` of a table that may be cached, or change its rows in memory,
you must write ``CTRL.FLUSH``. Note that ``CTRL`` also holds ENABLE, so write 0x3 to flush
and stay enabled. Lookups are held off until the flush walk ends, and ``CTRL.FLUSH`` reads
0 then. A new ``ANCHOR`` needs no flush and applies to bags that start after the write.

Scan
====

In scan shift ``scan_mode`` and ``scan_en`` are 1 and ``clk`` runs at 100 MHz. All clock
gates are forced on, so ``lite_clk`` follows ``clk`` and ``lite_phase`` has no effect. The
reset synchronizers are outside the chains, and with ``scan_mode`` at 1 the reset pins
drive the logic directly, so the tester controls ``rst_n`` and ``lite_rst_n``. In
functional mode ``scan_mode`` and ``scan_en`` must be 0.

There are 20 chains. Chains ``4c`` to ``4c + 3`` (``scan_in[4c+3:4c]`` and
``scan_out[4c+3:4c]``) serve column ``c``, and chains 16 to 19 serve the top. The scan
pins of column ``c`` stand at the middle of its span on the south edge, and those of the top's
chains at the west end (see the interface's section "South-edge pin order"). The lengths
below were counted in the final netlists of the base revision by following each chain from
its ``scan_in`` port through the SI and QN pins of the scan flops to its ``scan_out`` port.
Every scan flop of both netlists is on a chain.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Chains
     - Level
     - Flops in each chain
     - ``scan_out`` against ``scan_in``
   * - 0 to 15
     - column ``c`` for chains ``4c`` to ``4c + 3``
     - 1,199
     - inverted
   * - 16 to 19
     - top
     - 898
     - not inverted

The ASAP7 scan flops have only an inverted output, and no inverter sits between two flops of
a chain, so a chain with an odd number of flops returns the complement of what was shifted
in. The reset synchronizers and the two flops that follow each of them stay out of the
chains. Capture runs at the shift clock. The ECO of the next stepping adds no flop, so its
chains hold the same flops in the same order.

Power
=====

The block expects VDD and VSS bumps over its area, connected to the top's M9 straps. The
top's mesh is on M8 and M9 (1.6 um straps at a 10 um pitch, VDD on M9 at x = 10, 20, ...,
290 um and VSS at x = 5, 15, ..., 295 um), and each column takes its supply from its M6
straps through M7 vias. The static IR drop from the bumps to the cells is held to 3% of the
supply per rail, with 2.5% in the top's grid and 0.5% inside a column. The drop above the
bumps is the chip's own.

The top's IR budget assumes 16 um pads on a 50 um grid for each rail, VDD pads on the VDD
straps at x = 50, 100, 150, 200 and 250 um and VSS pads on the VSS straps at x = 25, 75,
..., 275 um, in rows at y = 25, 75, 125, 175 and 225 um. The analysis feeds the grid at
points every 2 um along the M9 strap within each pad, not at one point per bump. If the
chip's bump map differs, the top's IR analysis must be run again with its positions.

Sign-off's power analysis of the workload run gives 257.4 mW for the block, 3.2 W/mm2 over
the die of 0.0815 mm2 (the top's run in ``make signoff`` at b88711e): 242.3 mW in the blocks
and macros below the top (the four columns and the seven register files) and 15.1 mW in the
top's own cells. A column draws 54.7 mW, of which its four SRAM macros draw 39.8 mW (the
column's run in ``make signoff`` at c22a6f6). These figures rest on the kit's fake macro
models and are estimates. The plan's earlier estimate was 2.4 W/mm2.

Timing at the boundary
======================

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Ports
     - Clock
     - Budget outside the block
   * - ``lkp_*``
     - ``clk``
     - 470 ps input and output delay
   * - ``m_axi_*``
     - ``clk``
     - 380 ps
   * - ``m_axis_*``
     - ``clk``
     - 380 ps
   * - ``s_axil_*``
     - ``lite_clk``
     - 850 ps
   * - ``lite_phase``
     - ``clk``
     - 470 ps input delay
   * - ``scan_in``, ``scan_out``
     - ``clk`` in shift
     - 3 ns at 10 ns
   * - ``rst_n``, ``lite_rst_n``
     - none
     - asynchronous, no relation to ``clk`` needed

Hand-off views
==============

``make handoff`` collects both revisions from the builds as they stand, the base revision
into ``build/handoff/base`` and the next stepping into ``build/handoff/next``.
``make handoff-base`` and ``make handoff-next`` collect one revision each. The target never
rebuilds a layout, because each level's sign-off extraction and verdict belong to exactly
the layout that was signed off, so you run ``make signoff`` first. If any product of a
revision is missing, a sign-off extraction included, the target names the file and fails.
``make handoff`` still collects the other revision before it fails.

Each revision's folder holds the files below, under the same names in both revisions, and a
``MANIFEST.sha256`` of all of them. The target fails if a file is missing, empty, not listed
or changed. Use the files of one revision together, because its top was placed and timed
against exactly its column views.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - View
     - File
     - Source
   * - Column layout
     - ``erc_column.gds``
     - the column's final GDS (``make column-final``, ``make column-eco`` for the next
       stepping), streamed out with KLayout from the final DEF
   * - Column netlist
     - ``erc_column.v``
     - the column's final netlist, OpenROAD ``write_verilog`` without supply pins
   * - Column abstract
     - ``erc_column.lef``
     - ``make top-abstract`` (``make top-eco-abstract``), from the column's final database
   * - Column timing
     - ``erc_column_slow.lib``, ``erc_column_typical.lib``, ``erc_column_fast.lib``
     - the same targets, from the column's final database and parasitics, one corner per
       OpenROAD session
   * - Column parasitics
     - ``erc_column_SS.spef``, ``erc_column_FF.spef``
     - the column's sign-off run, its extraction at each corner
   * - Column constraints
     - ``erc_column_func.sdc``, ``erc_column_shift.sdc``
     - OpenROAD ``write_sdc`` of each mode, on the column's netlist and SS parasitics
   * - Block layout
     - ``erc_top.gds``
     - the top's final GDS (``make top-final``, ``make top-eco``), with the column's layout
       of the same revision merged into ``erc_column``
   * - Block netlist
     - ``erc_top.v``
     - the top's final netlist, with the four columns as instances of ``erc_column``
   * - Block parasitics
     - ``erc_top_SS.spef``, ``erc_top_FF.spef``
     - the top's sign-off run, its extraction at each corner, the top's own nets only
   * - Block constraints
     - ``erc_top_func.sdc``, ``erc_top_shift.sdc``
     - OpenROAD ``write_sdc`` of each mode, on the top's netlist and SS parasitics
   * - Timing reports
     - ``timing/LEVEL_MODE_CORNER_setup.rpt``, ``_hold.rpt`` and ``_transition.rpt``, and
       ``timing/summary.txt``
     - OpenSTA, one session for each level, mode and corner, on the files above

The repository's constraints measure the mean clock arrival with a script of the sign-off
tool. Each hand-off SDC is written after that script has run on the level's netlist and SS
parasitics, so it stands alone. Every clock is propagated, and every port budget names its
reference register. The sign-off runs choose that register again at each corner, so at FF a
port path in the hand-off reports can differ from the sign-off run by the few picoseconds
between the register's arrival and the FF mean. OpenSTA passes no clock through a clock gate
whose test enable is held at 1. In shift mode the hand-off sessions therefore set the SE
pins of the clock gates to 0 by case analysis, and you do the same in OpenSTA. The hand-off
SDC leaves that setting out.

The timing sessions read only the revision's hand-off files and the kit's Liberty of the
corner, and the top reads each column through ``erc_column_slow.lib`` at SS and
``erc_column_fast.lib`` at FF. Each session stops on a missing file, on a constraint that
names nothing and on a switching net without parasitics. It reports the 20 worst setup and
hold paths with the worst and total negative slack, and the pins above their transition
limit. OpenSTA holds clock pins to the design's transition limit and not to the 80 ps of
the clock path, so the transition report lists the clock nets above 80 ps apart, by their
driver. ``timing/summary.txt`` gives one line for each session.

The PDK has no layout for its SRAM macros, so ``fakeram_256x128`` and
``fakeregfile_128x64`` are empty cells in the GDS, and their LEF is the only physical view.
The timing views of the column contain paths through its SRAMs, whose models are
typical-only, so the slow and fast figures of those paths are estimates. Each input's setup
and hold checks in the views are tables over the input's own transition, written at 0, 40,
80 and 150 ps (one view of OpenSTA's ``write_timing_model`` per transition, merged by
``flow/erc_top/abstract.tcl``), so a run that drives a column input slowly sees the first
cell's extra delay; a transition above 150 ps is extrapolated. ``write_timing_model``
leaves out the column's 5% derating, so the script adds to each check, by pin, edge and
transition, the difference between the input's slack timed with that derating and without
it. Derate the views' delay arcs in your own runs as usual (the top's runs derate cell
delays, which does not touch checks); a slack read at a column input is then the column's own
derated one. For timing across
both levels you link ``erc_top.v`` with ``erc_column.v`` and read the column's SPEF of the
corner once for each column instance (``u_column0`` to ``u_column3``).

Revisions
=========

Both revisions are delivered. The next stepping is made from the base revision's routed
databases by a scripted ECO on each level, which only adds buffers and resizes cells. The
clock tree, the macros, the pins and the outlines are frozen, so the pin order, the clocking,
the resets, the scan chains, the power feed and the port budgets above hold for both. The
revisions differ in their constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Constraint
     - Base revision
     - Next stepping
   * - Hold uncertainty at SS and FF
     - 6 ps
     - 10 ps
   * - Transition limit on data nets
     - 150 ps
     - 110 ps
   * - Transition limit on clock nets
     - 80 ps
     - 80 ps
   * - Sign-off runs
     - ``erc_column``, ``erc_top``
     - ``erc_column_eco``, ``erc_top_eco``

Setup uncertainty, clocks, port budgets and timing exceptions are the same in both. The
hand-off SDC of each revision carries its own limits, so the timing reports of the next
stepping count hold with 10 ps and data transitions against 110 ps. The figures of the next
stepping come from its sign-off runs.
