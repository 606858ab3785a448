Closure pass
============

This pass took both levels through the flow again to close the open items of the first full
pass by class, each at its cause. The column was rebuilt from synthesis (commit ``24d1596``,
final stage of ``b2124c3``), and the top from synthesis on that column's final views (commit
``b2124c3``). All runs used 8 threads on cores 0 to 7. Figures marked *flow* come from the
flow's own logs with OpenRCX parasitics, and figures marked *sign-off* from ``signoff run``.

Column
------

Accumulation loop
~~~~~~~~~~~~~~~~~

The column's whole sign-off run of the first full pass missed setup by 44.5 ps at SS on 1,019
endpoints, all ending in the bank sums of the one-cycle C5 loop. One register,
``u_align.aligned_keep[1]``, chose the kept bank for all 32 lanes, so it drove 1,024 gates
through a buffer tree inside the loop. The two keep bits are now registered once for each lane
(design review case S-1). Synthesis merged the copies until each lane's pair was written in an
``always_ff`` block of its own with a ``keep`` attribute, after which the netlist holds all 64
flops (26,221 cells, was 26,110). The loop is no longer among the worst paths. The worst routed
path now runs from ``request_group[0]`` through the drain's group select into the first
normalizer stage::

   detailed route: WNS -18.0 ps, TNS -82.8 ps at SS; 33809 cells (L 90.4%, SL 9.6%)
   Startpoint: request_group[0]$_DFFE_PP_
   Endpoint: u_normalizer.stage_leading[10]$_SDFF_PP1_

The outline of the RTL freeze holds: the floorplan now stops at 216.81 um and the 64 flops
raise the start utilization from 51.6% to 52.0%. A first floorplan without that bound grew
the die to 64.00 x 217.62 um, over the locked 13,900 um2, and was stopped.

Clock tree
~~~~~~~~~~

The tree is built from SLVT buffers, and each macro clock pin has a buffer of its own, fed from
a tree net whose driver lies within 30 um. On the final database with OpenRCX wires:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - First full pass
     - Closure pass
   * - Register insertion delay
     - 343 to 434 ps
     - 290.9 to 379.0 ps, mean 333.7 ps
   * - Spread between registers
     - 91.3 ps
     - 88.0 ps
   * - Macro clock pins
     - 207.8 to 245.6 ps
     - 173.5 to 230.3 ps
   * - Clock nets above 80 ps (SS / FF)
     - 5 / 1
     - 5 / 5
   * - Hold buffers
     - 2,764 (6.2%)
     - 2,776 (6.2%)

The mean came down by about 50 ps, less than the 300 ps of the plan's budget. The clock nets
above 80 ps are now the upper nets of the gated ``u_align`` row and skid branches and one
normalizer net (96 to 142 ps), where a level buffer drives many leaf buffers over long wires.
The two macro nets of the first pass are gone. These items stay open.

Slew
~~~~

The tree stage now repairs slew with a 20% margin right after the tree is built. It found 22
violations and buffered 21 nets, among them the enables of the clock gates that the tree
builder had moved to the middle of their registers (180 ps in the first pass). The routing
stage repairs slew, setup and hold on the global routes before detailed routing::

   global route: WNS -72.3 ps, TNS -74811.1 ps at SS; 32836 cells
   global route repaired: WNS -7.2 ps, TNS -159.9 ps at SS; 33809 cells

The first try of that repair stopped with GRT-0232 in ``global_route -end_incremental``, since
the first global route had left 16 overflowed edges (one track each, scattered), which
``-allow_congestion`` now lets through to the detailed router. The router cleared them (0
markers).

Final round, a failed attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed column missed by -18.0 ps, hold -2.8 ps at FF and 28 slew misses, so the final
stage ran its repair round on the extracted wires. With only the touched nets unrouted, the
detailed router stopped ten minutes in::

   [ERROR DRT-1231] Pin u_align.aligned_keep\[17\]$_DFF_P_/SE does not have access point

With every signal net unrouted instead, the round finished, but after extraction::

   final: SS setup WNS -86.2 ps, hold worst 13.1 ps
   final: FF setup WNS 110.5 ps, hold worst 2.2 ps

The worst nets were the round's own wire buffers. ``repair_design`` had used ``HB1xp67`` cells,
which the final stage frees for hold repair, as buffers on long wires, and those nets reached
360 ps (46 slew misses, was 28). The round now keeps the HB cells out of its slew and setup
repair. It has not been run again on the column, so the column goes to its views as routed
(``FINAL_REPAIR ?= 0`` in the Makefile).

.. list-table:: Column, first full pass and closure pass
   :header-rows: 1

   * - Figure
     - First full pass (4540f46)
     - Closure pass
   * - Setup at SS, routed (flow)
     - -69.0 ps
     - -18.0 ps
   * - Setup at SS, final (flow)
     - -44.5 ps (after the round)
     - -18.0 ps (no round)
   * - Hold at FF, final (flow)
     - +10.1 ps
     - -2.8 ps
   * - Data nets above 150 ps at SS
     - 5
     - 7
   * - Cells in the final database
     - 33,938
     - 33,809

Top
---

The top was built from synthesis on the views of the closure pass's final column (``make
top-final`` with ``COLUMN_DB=build/erc_column/final.odb``, commit ``b2124c3``). The changes
below were first tried on the previous column's views in a scratch build, routed but not
taken through the final stage, whose sign-off timing is quoted as *scratch*.

Setup after the tree and the lite_clk branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first full pass the top lost 126 ps of setup between placement (+10.1 ps) and the
repaired tree (-115.9 ps), and 2,403 hold buffers were added. The clock stage had put 15
BUFx4 delay buffers ahead of the ``lite_clk`` gate ``u_lite_gate``. With both corners loaded,
OpenSTA takes the early source latency of a generated clock from the fast corner, so those
buffers counted 13 ps each at hold against 26 ps at setup, and the 752 ``lite_clk`` registers
looked 240 ps early at hold (for example ``table_base[433]`` into ``c0_base_q[17]`` at
-123.7 ps). Hold repair then buffered those paths and took setup with it. The gate now takes
its clock from the clock pin's net and the branch is delayed behind the gate's output::

   clock: 752 registers behind u_lite_gate.u_icg with 13 delay buffers, mean arrival 533.7 ps, gate at 61.4 ps
   clock tree repaired: WNS -0.8 ps, TNS -3.5 ps at SS; 28552 cells
   hold: 806 hold buffers, 82.3 um2, 2.3% of cell area

The column's lower insertion delay shows here too: the views give a column latency of
338.4 ps (386.7 ps in the first pass), and the top's register tree is delayed by 277.3 ps
with 10 buffers (328.3 ps with 12).

Hold in the shift mode
~~~~~~~~~~~~~~~~~~~~~~

Sign-off found -31.2 ps of hold at SS in the shift mode (``s_axil_awaddr[0]`` into
``write_address[0]``), which the flow's repairs, all in the functional mode, never saw. One
OpenSTA session cannot swap the modes' port budgets, because an input delay with a reference
pin can be neither replaced nor removed, so ``flow/lib/hold_mode.tcl`` repairs hold in the
shift mode in a session of its own on the saved tree database::

   hold: shift mode before repair, worst 6.1 ps
   hold: shift mode after repair, worst 6.4 ps

IR drop in the register file slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cells in the 9.6 um slots between the upright register files under column 1 were fed by
one or two M5 straps of each net, and had the top's worst drop. ``flow/erc_top/power.tcl``
now copies the strap pair in each slot, with its vias, at the register files' 2.16 um grid
pitch wherever it keeps 0.5 um clear of the straps already there::

   power: 2 strap pairs added between ...u_replay_queue.u_queue.u_macro and ...g_macro\[0\].u_tags.u_macro, 1 there before
   power: 2 strap pairs added between ...g_macro\[0\].u_tags.u_macro and ...g_macro\[1\].u_tags.u_macro, 2 there before

On the previous layout with these straps added, the scratch power and IR run (38.5 mW)
measured 2.05% on VDD and 2.03% on VSS, against 2.24% and 2.69% without them.

Repair on the global routes and the final round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routing stage now repairs on the global routes, and the top gets the final stage's repair
round (``final_repair 1``)::

   global route: WNS -137.1 ps, TNS -45934.5 ps at SS; 28552 cells
   global route repaired: WNS -52.6 ps, TNS -4369.3 ps at SS; 29225 cells

In the scratch build on the previous views the routed top measured -19.4 ps of setup at SS in
sign-off's timing (122 of 8,822 endpoints), hold -2.3 ps at FF in func and -7.7 ps in shift,
and 93 pins over 150 ps at SS (710 in the first pass).

The detailed router took the top from 12,321 markers to none in about 30 minutes on 8 threads,
and the routed top was far closer than in the first pass::

   detailed route: WNS -30.5 ps, TNS -1415.3 ps at SS; 29225 cells
   final: routed setup WNS -30.5 ps at SS, hold worst -5.1 ps at FF, 78 slew misses

The final round then ran, with the HB cells kept out of its slew and setup repair. It added
130 buffers on 135 nets for slew, repaired 96 setup endpoints and added 80 hold buffers (314
cells new or moved), and routed every signal net again from its global route, 12,693 markers
to none. After extraction::

   final: SS setup WNS -72.3 ps, hold worst 19.3 ps
   final: FF setup WNS 128.6 ps, hold worst -0.8 ps

The worst path is the tag compare of C2 into ``u_column0/access_way[1]``, whose last leg is a
BUFx2 that the round's slew repair put on a long wire (207 ps out of it, 305 ps at the column
pin). As in the column, the round's own estimate (``repair round: WNS 0.1 ps``) rested on the
old extraction, and routing every net again from the global routes moved the wires that the
repair had sized for. The round helped hold (-5.1 to -0.8 ps at FF) and lost 42 ps of setup.
The next change is to route only the touched nets and to unroute, on DRT-1231, only the net of
the pin that the router names.

.. list-table:: Top, first full pass and closure pass (flow figures, OpenRCX)
   :header-rows: 1

   * - Figure
     - First full pass (4540f46)
     - Closure pass, routed
     - Closure pass, final
   * - Setup at SS after the tree
     - -115.9 ps
     - -0.8 ps
     - 
   * - Setup at SS
     - -173.4 ps (no round)
     - -30.5 ps
     - -72.3 ps
   * - Hold at FF
     - -121.6 ps
     - -5.1 ps
     - -0.8 ps
   * - Hold buffers after the tree
     - 2,403
     - 806
     - 
   * - Cells
     - 30,164
     - 29,225
     - 29,435

Sign-off and the project's checks
---------------------------------

Both levels were run whole (``runs/signoff.rst``). The column gives SIGNOFF OPEN with 25
checks passing. The top's first whole run stopped as FAIL only on two rows of the open list
that no longer failed (``erc_top:power`` and ``erc_top:ir``, which stood on the locked key
that the limits have since dropped); the rows were removed and the top was run whole again
with ``--record``.

.. list-table:: Figures of the closure pass
   :header-rows: 1

   * - Figure
     - Column
     - Top
   * - Setup at SS (sign-off)
     - -18.0 ps, 18 endpoints
     - -72.3 ps, 125 endpoints
   * - Hold (sign-off, worst over modes and corners)
     - -2.8 ps at FF, 1 endpoint
     - -1.6 ps at FF in shift, 7 endpoints
   * - Pins over 150 ps at SS (sign-off)
     - 28
     - 119
   * - IR drop VDD / VSS (sign-off)
     - 0.351% / 0.793%
     - 2.425% / 2.313%
   * - Clock nets over 80 ps at SS / FF (``make targets``)
     - 5 / 5
     - 3 / 2
   * - Data nets over 150 ps at SS / FF (``make targets``)
     - 7 / 1
     - 44 / 23
   * - SLVT share, hold-buffer area (``make targets``)
     - 10.3%, 6.2%
     - 9.6%, 2.9%
   * - Scan shift and four-state (``make gate-sims``)
     - 4 chains pass
     - 20 chains pass, four-state passes
   * - Lookup latency (``make latency``)
     -
     - 6 cycles, limit 7

Flat timing (``make flat-timing`` on the sign-off netlists and parasitics of both levels)::

   mode   corner  setup WNS    setup TNS  hold WNS   hold TNS   hold@10 holds<0@10  data>150  data>110  clock>80    untimed  base
   func   SS         -154.5      -1301.3      -5.5       -7.5      -9.5          4        73       810        23          0  FAIL
   func   FF          121.0          0.0      -2.8      -12.1      -6.8        107        27       100        22          0  FAIL
   shift  SS         2186.1          0.0      14.3        0.0      10.3          0        73       810        23          0  FAIL
   shift  FF         2542.3          0.0      -2.8      -12.1      -6.8        104        27       100        22          0  FAIL

The worst flat path is the C2 tag compare into ``u_column1/u_access_register.macro_way[1]``
at -154.5 ps, 82 ps worse than the top's own run, which times the same path to the column pin
against the setup time in the column's view (-72.3 ps). The views therefore understate the
column's input side of that path by that much; the cause is not yet found. A first flat run
of this pass read the top's parasitics while the second whole top run was emptying its
folder, so its shift mode stopped (``TOP_SPEF ... cannot be read``); the table is from the
run after.

Starting figures of the change order
------------------------------------

With the next stepping's 10 ps of hold uncertainty, flat timing finds 4 endpoints at SS and
107 at FF short in the functional mode (104 in shift at FF): 7 in the top and 25 in each
column. Data nets above 110 ps at SS number 328 in the top and about 120 in each column (48
and 13 at FF). At one cell for each endpoint and each net, the column needs about 145 cells,
0.5% of its 31,521 instances, and the top about 340, 1.2% of 29,435, both under the 3% of the
change order. The ECO's first column run on this pass's base (``make column-eco`` on four
threads) listed 154 hold endpoints at FF in the shift mode and none at SS, put 153 delay cells
on them and took up 3,652 nets. Its detailed route stopped twice with DRT-1231 (``net9368``,
then ``u_align.gen_lane[19].u_lane.aligned[20]``), each time retried by the script, and the run
was stopped in its third route after 92 minutes, so it gave no stepping.
