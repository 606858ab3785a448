Column clock tree
=================

These runs built the clock tree of ``erc_column`` on the placed column (``make column-cts``,
``flow/lib/cts.tcl`` with the hook ``flow/erc_column/clock.tcl``). The slow (SS) and fast (FF)
corners were loaded together, clock wires were estimated with M5 resistance and capacitance,
and signal wires from placement. The macros have a typical view only, derated by 10%, so every
figure here is an estimate until the routed column is extracted.

The column has one clock, ``clk``. It reaches 40 ungated registers in the south band, 14 clock
gates and six macro clock pins. The gates drive trees of 8 to 1,027 registers, and most of them
span the whole 217 um height of the column.

Macros and the latency balancer
-------------------------------

The earlier trial left the macro clock pins on ``clk`` and got 313 ps of skew. With the six
macro pins taken off the net first, the tree builder runs its latency balancer by itself::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 22 delay buffers

It adds delay buffers ahead of the smaller gated branches. ``-balance_levels`` made no
difference, since the column has a single level of gating. The macro pins are then hung on the
ungated part of the tree, one BUFx8 for each group of pins (lower pair, exponent macro, upper
pair), fed from the net whose arrival brings the pins 120 ps ahead of the registers' mean. That
lead meets the 50 ps hold time of the macro inputs with the clock instead of delay cells, and
the 218 ps read still leaves the C3 registers hundreds of picoseconds of setup slack::

   clock: u_mantissa_store.u_macro0.u_macro/clk at 207.3 ps (target 198.6 ps)
   clock: u_mantissa_store.u_macro1.u_macro/clk at 208.4 ps (target 198.6 ps)

Spread inside the large gated trees
-----------------------------------

The first full run started setup repair at -69.7 ps, with 1,979 failing endpoints, and was
stopped after 8 minutes in repair. The misses were not between branches but inside them: the
registers of one accumulator bank gate arrived between 294 and 364 ps, and those of the C4
gate between 293 and 366 ps. The C5 loop (C4 register, 185 ps of fanout buffers, a 16-level
ripple add, bank register) had no room for that. Four tree settings were compared on the
arrival spread, in scratch runs from the same placement:

.. list-table::
   :header-rows: 1

   * - Setting (with BUFx4/8/12 and sink clustering unless noted)
     - Registers (ps at SS)
     - Port registers from the mean (ps)
     - WNS before repair (ps)
   * - as first run
     - 294 to 380
     - -10 to +22
     - -68.8
   * - no sink clustering
     - 281 to 349
     - +1 to +40
     - -45.0
   * - clusters of 10, 20 um across
     - 302 to 391
     - -12 to +19
     - not timed
   * - ``-no_obstruction_aware``
     - 323 to 369
     - -12 to +21
     - -47.6
   * - buffers every 40 um
     - 297 to 392
     - -13 to +20
     - not timed

Detours around the macros spread the registers in the channels, so the tree is built without
them (``-no_obstruction_aware``). Its wires cross the macros on M5 and M6. The leaves of one
bank gate then lie within 26 ps of each other. Much of the remaining loss is on-chip variation,
since 5% on about 340 ps of insertion, with only the first buffer in common, costs some 30 ps
on every path between two gates.

Ungated registers on the ports
------------------------------

The balancer aligns the ungated registers with the slowest gated branch, not with the mean.
They hold the access, row and drain boundary registers, so they were 22 to 29 ps late against
the port budgets, and the access inputs missed hold by up to 62 ps. ``clock.tcl`` now bypasses
single-fanout buffers above them until they lie within half a buffer of the mean::

   clock: 40 ungated registers +16.7 ps from the mean
   clock: removed clkbuf_regs_0_clk (23.4 ps)
   clock: 40 ungated registers -6.6 ps from the mean

Repair and hold
---------------

After the tree the SDC is read again with ``clock_tree_built`` set, so the port delays count
from the mean arrival. Setup is repaired at SS, hold to a 10 ps margin with the HB delay cells
allowed, the column is legalized, and both are repaired once more. ``repair_timing`` left one
hold miss of -26 ps, from the earliest register (``aligned_keep[0]``, 300 ps) into the scan
input of its chain neighbour, because it does not buffer a net whose driver is setup critical.
Scan inputs still under the margin now get a delay cell of their own.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at SS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Hold buffers
     - SLVT
     - Port registers from the mean (ps)
   * - first (tree only, stopped in repair)
     - -69.7
     - -50,478
     - not reached
     - not reached
     - 9.5%
     - -13.0 to +24.6
   * - second (without obstruction avoidance)
     - -16.8
     - -25.1
     - -26.2
     - 2,593, 5.8% of cell area
     - 9.2%
     - -11.5 to +28.9
   * - fourth (ungated registers advanced, second repair pass)
     - +1.5
     - 0
     - +7.7
     - 2,603, 5.8% of cell area
     - 9.0%
     - -11.3 to +12.9

In the fourth run the registers arrive between 326.7 and 377.7 ps at SS (mean 348.9 ps) and the
macros between 198 and 211 ps. The stage took 15 minutes on eight threads, and the third and
fourth runs gave the same figures up to the last step, which changed.

Not met or not checked
----------------------

- Worst hold after the last legalization is +7.7 ps against the 10 ps margin (13.7 ps with
  the 6 ps uncertainty instead of 16 ps).
- The M5 wire estimate of the tree is optimistic. On the extracted routed column the registers
  arrive between 343.5 and 433.9 ps at SS (mean 381.3 ps), the normalizer's gate alone spans
  91 ps, and the registers on port paths lie -37.8 to +9.1 ps from the mean: the gated trees
  slowed by about 30 ps and the ungated one did not. The next tree should be estimated with
  wires closer to the routed ones and checked on global-route parasitics before repair.
- The tree builder moves each clock gate to the middle of its registers, so the enables reach
  up to 267 ps of slew on the routed column.
- Shift-mode hold was timed once, on the second run's database (worst +11.8 ps at FF).
