Gate-level simulations
======================

Two simulations check the netlists that layout writes, beside the sign-off command: a scan
shift through every chain of both levels, and a four-state run of the top from reset. Both run
in Icarus Verilog without delays. The standard cells take their function from the kit's
Liberty, which Yosys ``read_liberty`` turns into Verilog models in the build folder. The
integrated clock gate, which ``read_liberty`` leaves out, and the two macros use the models in
``tb/models``.

You run them with::

   make gate-sims        # both simulations, both levels
   make scan-shift       # scan-shift-column and scan-shift-top
   make four-state

They read ``build/erc_column/final.v`` and ``build/erc_top/final.v``, or the netlists that
``GATE_COLUMN_NETLIST`` and ``GATE_TOP_NETLIST`` name, and write to ``build/gate``
(``GATE_BUILD``). A missing netlist, a cell without a model, a time-out (one hour for each
simulation) or a failed check stops the target with an error, and ``gate-sims`` runs all three
parts and fails when one of them fails.

Scan shift
----------

``tb/gate/scan_chains.py`` follows each chain in the netlist from ``scan_in[k]`` through the
scan flops (SI to QN), buffers, hold buffers, inverters and assignments, and at the top through
each ``erc_column`` instance into the column's own netlist. It fails when a chain ends, forks,
loops or reaches any port other than ``scan_out[k]``, when a net of a chain has more than one
driver, and when a scan flop is on no chain. Each chain's length and whether its output is
inverted go to the testbench. ASAP7's SDFH has only QN, so every flop inverts, and a chain of
odd length returns its input inverted.

The testbench holds ``scan_en`` at 1 (and ``scan_mode`` at 1 at the top), runs ``clk`` at
100 MHz and drives every functional input, both resets included, with random values in every
cycle. It shifts 256 bits into each chain, a different sequence for each: 64 alternating bits,
a walking one in 64 zeros, a walking zero in 64 ones and 64 pseudo-random bits. Every bit must
come out of ``scan_out[k]`` exactly the chain's length later, with the chain's inversion, so a
chain that is longer or shorter by one flop, drops a bit or gives an unknown value fails. The
run lasts the longest chain plus 256 cycles.

Four-state run
--------------

``tb/gate/erc_top_four_state_tb.sv`` runs the top netlist, with the column netlist in its four
instances, from power-up, where every flop and macro word is unknown. Both resets are held for
20 cycles and released together. The run then programs table 0 and sets ENABLE, sends a bag of
two misses and a merge, answers both reads, sends a bag of four hits, reads HIT_COUNT (it must
be 4) and STATUS, asserts the core reset alone with a read outstanding, sends a bag once
``lkp_ready`` returns, asserts the control reset alone, sets ENABLE again and sends one more
bag. Every result must arrive.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Checked
     - Outputs
   * - in every cycle after the release
     - ``lkp_ready``, ``m_axi_arvalid``, ``m_axi_arlen``, ``m_axi_arsize``,
       ``m_axi_arburst``, ``m_axi_rready``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``,
       ``s_axil_rvalid``
   * - while the channel's valid is high
     - ``m_axi_araddr``, ``m_axis_tuser``, ``m_axis_tdata``, ``s_axil_bresp``,
       ``s_axil_rresp``, ``s_axil_rdata``
   * - not checked
     - ``scan_out``, whose last flop in each chain holds state without a reset in
       functional operation, and the payloads while their valid is low

Every ready input (ARREADY, TREADY, BREADY, RREADY) is held low for 30 cycles after the
release and then takes about three transfers in four cycles. A valid flop that lost its reset
therefore keeps its unknown value long enough to be seen. In a first version of the run, with
every ready held high, such a flop cleared itself at its first edge and the run passed on a
netlist with the reset of ``m_axi_arvalid`` cut. The run stops at the twentieth unknown value.

Results
-------

The final netlists are those that the layout flow writes at its last stage. The runs below
used ``GATE_BUILD`` and the netlist variables to keep their results apart.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Check
     - Result
     - CPU time
   * - column, ``final.v`` of 06:35
     - ``make scan-shift-column``
     - pass: 1183, 1184, 1183 and 1184 flops, chains 0 and 2 inverted, 4,734 scan flops all
       on chains
     - 1 min 41 s
   * - top, after the clock tree (``cts.odb`` of 04:54), with the column's ``final.v``
     - ``make four-state``
     - pass: 605 cycles, 7 reads, 4 results
     - 58 s with compilation
   * - top, after the clock tree (``cts.odb`` of 05:34), with the column's ``final.v``
     - ``make scan-shift-top``
     - pass: chains 0 to 15 of 1183 and 1184 flops through the columns, 16 to 19 of 898,
       22,528 scan flops all on chains
     - 8 min 33 s
   * - top, placed on the final column views (``place.odb`` of 06:54), with the column's
       ``final.v``
     - ``make scan-shift-top``
     - pass: all 20 chains as above, 22,528 scan flops all on chains
     - 8 min 6 s
   * - the same
     - ``make four-state``
     - pass: 605 cycles, 7 reads, 4 results
     - about 1 min with compilation
   * - top, after the clock tree on the final column views (``cts.odb`` of 07:11, 2,311 hold
       buffers), with the column's ``final.v``
     - ``make scan-shift-top``
     - pass: all 20 chains as above, 22,528 scan flops all on chains
     - 9 min 28 s
   * - the same
     - ``make four-state``
     - pass: 605 cycles, 7 reads, 4 results
     - about 1 min with compilation

The top's own ``final.v`` did not exist when these runs were made, because the top was still
being routed. Neither simulation has been run on it, and ``make gate-sims`` has not been run
as a whole on the two final netlists. The closest runs are those on the top's clock-tree
netlist above. Routing and the final stage are expected to add no more than buffers to the
chains, which the trace follows, but that has not been checked.

The netlists written on the way there gave the following.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Check
     - Result
     - CPU time
   * - column, placed (``place.odb`` of 01:52, written by ``write_verilog``)
     - scan shift, 4 chains
     - pass: 1183, 1184, 1183 and 1184 flops, chains 0 and 2 inverted, 4,734 scan flops all
       on chains
     - 2 min 48 s (first version, 1,248-bit pattern)
   * - top, placed (``place.odb`` of 01:59) with the column, placed
     - scan shift, 20 chains
     - fail: ``net scan_out[16] on a chain has 2 drivers``
     - 7 s (trace only)
   * - the same, with the tie net renamed by hand in a scratch copy
     - scan shift, 20 chains
     - pass: chains 0 to 15 of 1183 and 1184 flops through the columns, 16 to 19 of 898,
       22,528 scan flops all on chains
     - 8 min 0 s
   * - the same
     - four-state
     - pass in the first version (599 cycles, every ready high), and again with the readies
       held low (605 cycles, 7 reads, 4 results)
     - 32 s for the first version
   * - top, placed (``place.odb`` of 03:56) with the column, placed
     - chain trace
     - pass: all 20 chains, as above
     - 7 s
   * - column, after the clock tree (``cts.odb`` of 04:26, 2,603 hold buffers)
     - ``make scan-shift-column``
     - pass: chains as placed, traced through the hold buffers
     - 1 min 55 s
   * - top, after the clock tree (``cts.odb`` of 04:54) with the column's of 04:26
     - ``make scan-shift-top``
     - pass: all 20 chains, 22,528 scan flops
     - 8 min 55 s
   * - the same
     - ``make four-state``
     - pass: 605 cycles, 7 reads, 4 results
     - 1 min 9 s with compilation

The first top netlist shorted port bit ``scan_out[16]`` to the tie-low net. Scan stitching had
taken the port off the tie net that the constant outputs and the columns' ``column_index``
straps share, but the net kept the port's name, so ``write_verilog`` wrote both the TIELO cell
and chain 16's output buffer onto ``scan_out[16]``, and every constant load onto chain 16. The
database was right and every netlist written from it was wrong. The stitching now renames the
shared tie net, and the netlist of the next placed database traces clean.

Bad inputs
----------

Each check was run once on a scratch copy of a placed netlist with one fault put in.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - column: SI of one flop in chain 1 left open
     - ``make scan-shift-column`` stops at the trace: ``FAIL chain 1: erc_column: the chain
       from scan_in[1] ends after 426 flops``
   * - column: SE of one flop in chain 2 tied to 0
     - the trace passes and the shift fails: ``chain 2 FAIL: 251 of 256 bits wrong after
       1183 flops``, ``SCAN FAIL: 1 chains wrong``
   * - top: reset input of the gate ahead of ``u_fill_master.m_axi_arvalid`` tied inactive
     - ``four-state: cycle 21: m_axi_arvalid is X``, then ``FOUR-STATE FAIL: stopped at 20
       unknown values``
   * - top: core reset input of the gate ahead of the walk counter's bit 0 tied inactive
     - ``four-state: cycle 66: lkp_ready is X`` once ENABLE is written, then
       ``m_axi_arvalid`` and ``m_axis_tvalid``, and ``FOUR-STATE FAIL``

Not checked
-----------

Neither simulation has delays, so neither says anything about timing, and the shift of the
routed netlists at 100 MHz rests on the shift mode's own timing sign-off. The capture cycle
of a scan test (``scan_en`` at 0 with ``scan_mode`` at 1) is not simulated. The four-state run
is short and covers one table, seven reads and no failed fill.

Routed top and column, second pass
----------------------------------

``make gate-sims`` ran whole on the final netlists of this pass, the column's ``final.v`` with
the repair round and the routed top's ``final.v`` of commit ``4540f46``, on one core::

   gate: scan shift of erc_column passed
   scan: 22528 scan flops, 22528 on the chains
   gate: scan shift of erc_top passed
   four-state: cycle 585: bag after the control reset done, 7 reads in all
   FOUR-STATE PASS
   gate: 3 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Wall time
   * - scan shift, column
     - 4 chains of 1183 and 1184 flops, 256 bits through each, chains 0 and 2 inverted
     - about 2.5 min with compilation
   * - scan shift, top
     - 20 chains (0 to 15 through the columns, 16 to 19 of 898 flops), 22,528 scan flops all
       on chains
     - about 9.5 min with compilation
   * - four-state, top
     - no control output unknown after either reset, 7 reads and the bags after both resets
     - about 1 min with compilation

So both simulations have now run on the routed top's own netlist, which the earlier runs above
could not.
