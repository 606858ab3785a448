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
clock arrival at the block's port registers, so the chip balances its clock to the
insertion delay that the block's Liberty view gives for ``clk``.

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
``scan_out[4c+3:4c]``) serve column ``c``, and chains 16 to 19 serve the top. The column
floorplan run of 01:01 swapped 4,734 flops to scan flops, which gives a column four chains
of 1,183 or 1,184 flops. The top floorplan run of 00:12 swapped 3,564 flops, which gives
the top four chains of 891 flops. The reset synchronizers and the two flops that follow
each of them stay out of the chains. The ASAP7 scan flops have only an inverted output,
so a chain can invert, and the tester must take each chain's inversion from the
scan-inserted netlist. Capture runs at the shift clock.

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

The block is estimated at about 2.4 W/mm2, of which the 23 macros draw 94 mW (5 mW per
``fakeram_256x128`` and 2 mW per ``fakeregfile_128x64``). These figures rest on the kit's
fake macro models and are estimates.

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

``make handoff`` builds both levels, with the views of the column taken from the routed
column, and copies the files below into ``build/handoff``. It writes ``MANIFEST.sha256``
beside them and fails if any file is missing or empty. Use the files of one hand-off
together, because the top was placed and timed against exactly these column views.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - View
     - File
     - Produced by
   * - Column layout
     - ``erc_column.gds``
     - ``make column-final``, streamed out with KLayout from the final DEF
   * - Column netlist
     - ``erc_column.v``
     - ``make column-final``, OpenROAD ``write_verilog`` without supply pins
   * - Column parasitics
     - ``erc_column.spef``
     - ``make column-final``, OpenRCX with the PDK's extraction rules
   * - Column constraints
     - ``erc_column.sdc``
     - ``make column-final``, OpenROAD ``write_sdc`` of the functional mode
   * - Column abstract
     - ``erc_column.lef``
     - ``make top-abstract``, from the routed column
   * - Column timing
     - ``erc_column_slow.lib``, ``erc_column_typical.lib``, ``erc_column_fast.lib``
     - ``make top-abstract``, from the routed column and its parasitics, one corner per
       OpenROAD session
   * - Block layout
     - ``erc_top.gds``
     - ``make top-final``, streamed out with KLayout from the final DEF, with the column's
       layout merged into ``erc_column``
   * - Block netlist
     - ``erc_top.v``
     - ``make top-final``, OpenROAD ``write_verilog`` without supply pins, with the four
       columns as instances of ``erc_column``
   * - Block parasitics
     - ``erc_top.spef``
     - ``make top-final``, OpenRCX, the top's own nets only
   * - Block constraints
     - ``erc_top.sdc``
     - ``make top-final``, OpenROAD ``write_sdc`` of the functional mode

The PDK has no layout for its SRAM macros, so ``fakeram_256x128`` and
``fakeregfile_128x64`` are empty cells in the GDS, and their LEF is the only physical view.
The timing views of the column contain paths through its SRAMs, whose models are
typical-only, so the slow and fast figures of those paths are estimates. For timing across
both levels you link ``erc_top.v`` with ``erc_column.v`` and read ``erc_column.spef`` once
for each column instance (``u_column0`` to ``u_column3``).
