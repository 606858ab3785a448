====================
Ambriz-ERC interface
====================

``erc_top`` has five interfaces, all on the south edge of the block: a lookup input, an
AXI4 read master that fetches rows, an AXI4-Stream result output, AXI4-Lite control
registers, and the clock, reset and scan pins. Everything except the AXI4-Lite port is
synchronous to ``clk``. The AXI4-Lite port is synchronous to ``lite_clk``, which the block
derives from ``clk`` and ``lite_phase``. The number format, the pipeline and the clocking
are defined in the design plan (Ambriz-ERC design plan). This document gives what you see
at the ports and registers.

Ports of erc_top
================

.. list-table:: Lookup input (``clk``)
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Description
   * - ``lkp_valid``
     - in
     - 1
     - a lookup is offered
   * - ``lkp_ready``
     - out
     - 1
     - the block accepts a lookup in this cycle (never depends on ``lkp_valid``)
   * - ``lkp_data``
     - in
     - 64
     - lookup word (see Lookups)

.. list-table:: AXI4 read master (``clk``, AR and R channels only)
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1
     - read address handshake
   * - ``m_axi_araddr``
     - out
     - 40
     - byte address of the row
   * - ``m_axi_arlen``
     - out
     - 8
     - constant 4 (five beats)
   * - ``m_axi_arsize``
     - out
     - 3
     - constant 5 (32 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - constant 1 (INCR)
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1
     - read data handshake
   * - ``m_axi_rdata``
     - in
     - 256
     - read data
   * - ``m_axi_rresp``
     - in
     - 2
     - a value other than OKAY on any beat fails the fill
   * - ``m_axi_rlast``
     - in
     - 1
     - must be high on the fifth beat only, or the fill fails

There are no ID, PROT, CACHE, LOCK, QOS or write-channel ports. All reads have the same ID,
and the router must return them in order with their beats not interleaved.

.. list-table:: AXI4-Stream result (``clk``)
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - beat handshake
   * - ``m_axis_tdata``
     - out
     - 512
     - 32 BF16 elements of the result (see Results)
   * - ``m_axis_tlast``
     - out
     - 1
     - high on the fourth beat of a result
   * - ``m_axis_tuser``
     - out
     - 17
     - bits 15:0 bag number, bit 16 error, the same on all four beats

.. list-table:: AXI4-Lite control (``lite_clk``)
   :header-rows: 1
   :widths: 40 8 8 44

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - byte address of a word, bits 1:0 zero
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - write data handshake
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - write data and byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - always OKAY
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - byte address of a word, bits 1:0 zero
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - always OKAY

.. list-table:: Clock, reset and test
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps (10 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, and ARESETn of the AXI4 read port
       and the stream
   * - ``lite_rst_n``
     - in
     - 1
     - reset of the configuration registers and the AXI4-Lite port, active low, asserted
       asynchronously
   * - ``lite_phase``
     - in
     - 1
     - sampled high at ``clk`` edge n, it makes ``lite_clk`` rise at edge n + 1
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - scan chains, 4c to 4c + 3 in column c and 16 to 19 in the top

Lookups
=======

.. list-table:: Lookup word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - row
     - row index in the table
   * - 35:32
     - table
     - table number, 0 to 15
   * - 51:36
     - bag
     - bag number, reported in ``tuser`` for the bag's first lookup
   * - 52
     - last
     - this lookup ends its bag
   * - 63:53
     -
     - ignored

You offer a lookup by raising ``lkp_valid``, and it is accepted in a cycle with
``lkp_valid`` and ``lkp_ready`` both high. ``lkp_valid`` may fall and ``lkp_data`` may change
before the handshake, and the lookup is the word on ``lkp_data`` in the cycle of the
handshake. A bag is the run of accepted lookups up to and including one with ``last`` set.
Its number and its anchor come from its first lookup, and the bag numbers of the later
lookups are ignored. Results leave in the order of the bags.

``lkp_ready`` is low while any of these holds:

* Either reset is asserted, or its release has not yet passed the synchronizer.
* A tag walk runs (after a core reset or for a flush, ``STATUS.WALK``).
* ``CTRL.ENABLE`` is 0.
* A flush is pending or running (``CTRL.FLUSH`` reads 1).
* The miss table or the replay queue lacks room for the lookups in flight.
* The next lookup would start a new bag and neither bank is free.
* The pipeline is stalled (a lookup waiting on a locked set, or a bag's first row waiting
  for a drain).

Each lookup samples ``BASE[table]`` when it is accepted, and the first lookup of a bag also
samples ``ANCHOR[table]``. A lookup keeps these values to the end, so a later register write
does not change it.

The key of a lookup is (table, row). Its set index is ``row[6:0] XOR {table[3:0], 3'b000}``,
so rows of one table that differ only in bits 31:7 share a set, and so do, for example,
row 8 of table 0 and row 0 of table 1.

Rows in memory
==============

Row ``r`` of table ``t`` starts at byte address ``{BASE[t], 8'h00} + r * 256``, modulo
2^40, so bits 39:8 of the address are ``BASE[t] + r`` modulo 2^32. The block reads the
first 160 bytes of the 256-byte slot as one INCR burst of five 32-byte beats. A slot never
crosses a 4 KB boundary.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Beat
     - Bytes
     - Content
   * - 0 to 3
     - byte j of beat c
     - mantissa of element 32c + j (block c)
   * - 4
     - byte c (0 to 3)
     - exponent of block c
   * - 4
     - bytes 4 to 31
     - ignored

The block never writes memory and does not observe writes to it. A cached row keeps the
content that its fill returned until it is replaced or flushed, so you must flush after
changing rows in memory or a ``BASE`` register.

A fill fails when any beat has ``RRESP`` other than OKAY, or ``RLAST`` is not high on the
fifth beat alone. The block counts five beats in either case. A failed fill still delivers
its row to the lookups that wait on it, and every bag that used it is flagged (``tuser``
bit 16). The row is not kept in the cache, ``STATUS.FILL_ERROR`` is set and
``ERROR_COUNT`` counts it.

Results
=======

Each bag gives one result of 128 BF16 elements in four beats. Beat ``b`` (0 to 3) carries
the elements ``32c + 8b + i`` for column ``c`` (0 to 3) and index ``i`` (0 to 7).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Content on beat b
   * - ``tdata[128c + 16i + 15 : 128c + 16i]``
     - BF16 of element 32c + 8b + i
   * - ``tlast``
     - 1 on beat 3, else 0
   * - ``tuser[15:0]``
     - bag number of the bag's first lookup
   * - ``tuser[16]``
     - 1 if any row of the bag came from a failed fill

Each element is the BF16 conversion of the saturating sum of that element over the bag's
rows, shifted to the bag's anchor, as the design plan defines under Number format. The
elements of a result with ``tuser[16]`` set are undefined, so you can rely only on its bag
number and its flag. While ``m_axis_tready`` is low the beat on the port stays as it is.

Registers
=========

The registers are 32 bits wide at 12-bit byte addresses. Addresses that are not listed
read 0 and ignore writes. A read or write takes one word. The whole byte address is
decoded, so an address with bits 1:0 set matches no register: it reads 0, and a write to it
is ignored with an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 12 44

   * - Offset
     - Name
     - Access
     - Clock
     - Content
   * - 0x000
     - CTRL
     - RW
     - ``lite_clk``
     - bit 0 ENABLE, bit 1 FLUSH
   * - 0x004
     - STATUS
     - RO, W1C
     - ``clk``
     - bit 0 BUSY, bit 1 WALK, bit 2 FILL_ERROR
   * - 0x010
     - HIT_COUNT
     - RO, write clears
     - ``clk``
     - lookups that hit the tags
   * - 0x014
     - MISS_COUNT
     - RO, write clears
     - ``clk``
     - lookups that allocated a miss entry (one read each)
   * - 0x018
     - MERGE_COUNT
     - RO, write clears
     - ``clk``
     - lookups merged into an outstanding fill
   * - 0x01C
     - BAG_COUNT
     - RO, write clears
     - ``clk``
     - results sent, counted in the cycle after the handshake of the beat with ``tlast``
   * - 0x020
     - ERROR_COUNT
     - RO, write clears
     - ``clk``
     - failed fills
   * - 0x100 + 4t
     - BASE[t]
     - RW
     - ``lite_clk``
     - bits 39:8 of the address of row 0 of table t
   * - 0x200 + 4t
     - ANCHOR[t]
     - RW
     - ``lite_clk``
     - bits 7:0 anchor exponent of table t

The RW registers reset to 0 with the control reset, except that CTRL.FLUSH reads 1 while
the flush that follows a control reset is pending or running (see Resets). The counters and
STATUS reset to 0 with the core reset only.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Behaviour
   * - CTRL.ENABLE
     - While 0, no lookup is accepted. Lookups already accepted finish.
   * - CTRL.FLUSH
     - Writing 1 requests a flush (see Flush), and writing 0 has no effect. Reads 1 while
       any flush is pending or running, the one that follows a control reset included.
       After a write it reads 1 from the write's B response until the flush walk has
       ended, except for a write made while the core is in reset (see Requests that meet).
   * - STATUS.BUSY
     - A lookup, miss, replay, read or bag is inside the block. A bag counts from its first
       lookup until its result has been sent, whether or not its last lookup has arrived.
   * - STATUS.WALK
     - A tag walk is running.
   * - STATUS.FILL_ERROR
     - Set by a failed fill. Writing 1 (with ``wstrb[0]``) clears it.
   * - counters
     - 32 bits, wrapping. A write of any data clears the counter.

Write strobes are honoured per byte on CTRL (byte 0), BASE (bytes 0 to 3) and ANCHOR
(byte 0). The FLUSH request and the FILL_ERROR clear need ``wstrb[0]``, and a counter write
clears the counter whatever its data and strobes. Each write clears or requests exactly
once.

The AXI4-Lite slave takes one write and one read at a time. AW and W may arrive in either
order. Cycles after a handshake are counted in ``lite_clk`` from the edge of the handshake,
so one cycle after it is the first ``lite_clk`` edge after that edge. The write is
performed one cycle after both AW and W have been taken, when BVALID rises, and the readies
come back in the cycle after the B handshake. RVALID rises one cycle after the AR handshake,
the same distance, with the register's value in the cycle before that edge.

Writes that clear a counter, clear FILL_ERROR or request a flush act one ``lite_clk`` cycle
later than the configuration registers, in the ``clk`` cycle that ends on the ``lite_clk``
edge after the one at which BVALID rises. BAG_COUNT counts a result in the ``clk`` cycle
after the handshake of its beat with ``tlast``. A ``tlast`` handshake at the edge at which
BVALID rises is therefore cleared by a BAG_COUNT write, and one a ``clk`` edge later reads 1.

Each accepted lookup is counted once, as a hit, a miss or a merge, in the cycle after it
passes C2. After the block is idle, HIT_COUNT + MISS_COUNT + MERGE_COUNT equals the number
of lookups accepted since the counters were cleared, and MISS_COUNT equals the number of
AR handshakes.

Flush
=====

Writing CTRL.FLUSH = 1 stops the admission of lookups. The flush waits until every accepted
lookup has passed C2, no fill is outstanding and the replay queue is empty. It then
invalidates all ways of the 128 sets in 128 cycles, with STATUS.WALK set, and admission
resumes. The flush does not wait for an open bag to close or for results to leave, so a
bag that was open stays open and continues with the lookups accepted after the walk. A
lookup accepted after the walk misses at first.

You must flush after changing a BASE register of a table that may be cached, and after
changing rows of such a table in memory. Until the walk ends, lookups can be served with
rows fetched under the old base. A change of an ANCHOR needs no flush. A control reset
alone starts a flush by itself when it ends.

Replacement
===========

A miss takes, in its set, the lowest-numbered way that is invalid and not held by an
outstanding fill or pending replay. If every way is valid or held, the way comes from three
pseudo-LRU bits per set, which a core reset clears. Bit 0 names the pair of ways (0 and 1, or
2 and 3) to replace from, bit 1 the way within ways 0 and 1, and bit 2 the way within ways 2
and 3. A pair whose two ways are held is passed over for the other pair, and a held way for
the other way of its pair. Every hit and every allocation then points the bits on its way's
path away from that way: bit 0 to the other pair, and the pair's own bit to the other way of
the pair. A flush leaves the bits as they are.

As an example, after a core reset four cold keys of one set take ways 0, 1, 2 and 3 in turn
and leave the bits at 0. A hit on way 1 then sets bit 0 to 1 and bit 1 to 0, so the next miss
in that set replaces way 2.

A miss reads the bits and the holds of its set at C1, one cycle before its C2 (see the
design plan, Lookup pipeline). The update of a hit or allocation at C2 is forwarded to the
lookup at C1 in the same cycle, so a hit followed at once by a miss in the same set is seen
by the miss, and the example above holds for two lookups back to back. The holds are read
from the live entries of the miss table. A way whose last replay passes C2 in the cycle of
that read still counts as held for that miss, and it is free from the next cycle.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one key, set, macro, bank or
register. Where the order is free, the table says so, and you must accept each outcome
that it allows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Lookups of one key while its fill is outstanding, including lookups in consecutive
       cycles of a key that is not cached
     - The first allocates and issues one read. The others merge into it and issue no read.
       All of them are served with the filled row.
   * - A lookup of a key in the cycles around the commit of the key's fill
     - The commit takes the C2 slot and the next slot goes to a replay. The order is free.
       The lookup either merges into the entry before the commit takes effect, or is decided
       after it. After a good fill it is served with the new row as a merge or a hit. After
       a failed fill it either merges and its bag is flagged, or misses and issues a new
       read.
   * - A lookup of a key whose fill failed, while that fill's replays are still pending
     - It misses, allocates a new entry and issues a new read. Only the new entry takes
       merges from then on.
   * - Lookups of different keys in one set
     - Each miss takes a way that no outstanding fill or pending replay holds, chosen by the
       replacement rule below. Results do not depend on the choice, but the split between
       hits and misses does.
   * - A lookup that matches no outstanding fill while all four ways of its set are held
     - It waits, and the lookups behind it wait too (``lkp_ready`` falls when the pipeline
       fills), until a replay releases a way. This holds also for a lookup that would hit a
       row whose fill has committed, because the wait is decided before the tag compare. A
       lookup that merges does not wait for this reason.
   * - A fill commit, a replay and a new lookup in one cycle
     - The commit goes first, then the replay, then the new lookup. The lookup waits and is
       decided again.
   * - Rows of one bag and their order of addition
     - Hits are added in acceptance order. A row that missed or merged is added at its
       replay, which can follow rows accepted after it. The result is the saturating sum in
       that order, so it is exact whenever no partial sum saturates.
   * - A write of BASE or ANCHOR and the lookups around it
     - A lookup accepted before the write's AW and W handshakes are both complete uses the
       old value. A lookup accepted more than two ``clk`` cycles after BVALID rises uses the
       new one. In between the order is free and either value is used, never a mix. A bag
       keeps the anchor of its first lookup.
   * - A write of ENABLE = 0 during a bag
     - No lookup is accepted later than two ``clk`` cycles after BVALID rises. Accepted
       lookups finish, and the open bag waits for its remaining lookups after ENABLE
       returns to 1.
   * - ``m_axis_tready`` held low
     - The beat stays on the port and the drain stops. Lookups are still accepted until
       the first row of a bag must wait for a bank that is still draining. The pipeline
       then stops and ``lkp_ready`` falls. Nothing is lost or reordered.
   * - A FLUSH write while lookups flow
     - No lookup is accepted later than three ``clk`` cycles after BVALID rises. Lookups
       accepted before admission stops are served normally, and the rows that they bring
       in are invalidated by the walk.
   * - A FLUSH write while a walk or a flush runs
     - Another flush follows the running one. CTRL.FLUSH reads 1 until the last walk ends.
   * - A FLUSH write while the core is in reset
     - It is dropped, and so is a flush that is pending or running when ``rst_n`` is
       asserted. CTRL.FLUSH reads 0 once the B response of a FLUSH write made during the
       reset has been given. The walk that follows the core reset invalidates all tags.
   * - A counter clear and a counted event in the same ``clk`` cycle
     - The counter reads 1.
   * - A FILL_ERROR clear and a failed fill in the same ``clk`` cycle
     - FILL_ERROR stays 1.
   * - A read of STATUS or a counter while events occur
     - The value at one ``clk`` edge between the AR handshake and RVALID.

Resets
======

Each reset may be asserted alone at any time, also in the middle of traffic. Outputs reach
their reset values within 5 cycles of the reset's own clock (``clk`` for ``rst_n``,
``lite_clk`` for ``lite_rst_n``). No port accepts a transfer while the logic behind it is
in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Core reset alone (``rst_n``)
     - Control reset alone (``lite_rst_n``)
   * - Cleared
     - pipeline, miss table, replay queue, banks, drain, both AXI4 ports, STATUS and
       counters
     - CTRL, BASE and ANCHOR (ENABLE becomes 0), the AXI4-Lite port
   * - Kept
     - CTRL, BASE, ANCHOR
     - STATUS, counters, the lookups and bags inside
   * - Traffic inside
     - Lost. A result partly sent is cut, and the router resets its side of both AXI4
       interfaces with ``rst_n``, so no burst survives.
     - Accepted lookups finish with the values they sampled, and their results leave.
       A write or read in progress on the AXI4-Lite port is dropped.
   * - Outputs during reset
     - ``lkp_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and ``m_axis_tvalid`` low
     - ``s_axil_awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low.
       ``lkp_ready`` is low within 5 ``lite_clk`` cycles of ``lite_rst_n`` falling, and a
       lookup accepted before it falls uses BASE and ANCHOR from before the reset.
   * - After release
     - A walk invalidates the 128 sets (STATUS.WALK is 1). ``lkp_ready`` rises within 140
       ``clk`` cycles of ``rst_n`` rising, if ENABLE is 1 and no flush is pending.
     - A flush starts by itself, and CTRL.FLUSH reads 1 until its walk has ended. The
       readies rise within 6 ``lite_clk`` cycles of ``lite_rst_n`` rising. ``lkp_ready``
       stays low until you set ENABLE and the flush has ended.

A transfer offered in the first cycle after a reset ends is accepted at the first edge at
which its ready is high. After a core reset the first lookup accepted starts a new bag and
misses. After a control reset the first AXI4-Lite write is performed normally. The RW
registers hold 0 until you write them, except CTRL.FLUSH, which reads 1 until the
automatic flush has ended. No flush follows if the core reset was also asserted while the
control reset was, because the core's walk clears the tags, and CTRL then reads 0. While
the control reset is asserted CTRL cannot be read, because the AXI4-Lite port accepts no
transfer.

South-edge pin order
====================

All pins are on the south edge. The order below is the NoC router's order, from west to
east. The columns stand west to east, and the tag and replay macros are at the middle
under the channel between columns 1 and 2. Within a bus the bits run from bit 0 in the
west.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Positions
     - Pins
     - Under
   * - 0 to 11
     - ``scan_mode``, ``scan_en``, ``scan_in[19:16]``, ``scan_out[19:16]``,
       ``lite_rst_n``, ``lite_phase``
     - column 0, west end
   * - 12 to 117
     - AXI4-Lite AW (valid, ready, ``awaddr``), W (valid, ready, ``wdata``, ``wstrb``),
       B (valid, ready, ``bresp``), AR (valid, ready, ``araddr``), R (valid, ready,
       ``rdata``, ``rresp``)
     - column 0, west half
   * - 118 to 127
     - ``scan_in[3:0]``, ``scan_out[3:0]``, ``rst_n``, ``clk``
     - column 0, middle
   * - 128 to 255
     - ``m_axis_tdata[127:0]``
     - column 0, east half
   * - 256 to 383
     - ``m_axis_tdata[255:128]``
     - column 1, west half
   * - 384 to 391
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - column 1, middle
   * - 392 to 457
     - ``lkp_valid``, ``lkp_ready``, ``lkp_data[63:0]``
     - column 1, east half
   * - 458 to 512
     - AR: ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_araddr[39:0]``,
       ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``
     - column 1, east end
   * - 513 to 773
     - R: ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rdata[255:0]``, ``m_axi_rresp``,
       ``m_axi_rlast``
     - the channel between columns 1 and 2, and the west half of column 2
   * - 774 to 781
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - column 2, middle
   * - 782 to 801
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser[16:0]``
     - column 2, middle
   * - 802 to 929
     - ``m_axis_tdata[383:256]``
     - column 2, east half
   * - 930 to 993
     - ``m_axis_tdata[447:384]``
     - column 3, west half
   * - 994 to 1001
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - column 3, middle
   * - 1002 to 1065
     - ``m_axis_tdata[511:448]``
     - column 3, east half

The scan pins of column N (``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]``) stand at the
middle of that column's span, below the column's own scan pins, and the top's four chains
(bits 16 to 19) start and end at the west end.
Each column's quarter of ``tdata`` lies under that column, so no result bit crosses into
another column's span. The pin script keeps each group inside the span given here.

Ports of erc_column
===================

``erc_column`` is the hardened partition, placed four times (``u_column0`` to
``u_column3``). Its parameter ``NORM_LANES`` comes from ``erc_pkg`` and is not overridden.
All ports are synchronous to ``clk``, and ``rst_n`` is the top's synchronous core reset.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset. ``rst_n`` clears the valid bits of the pipeline (access,
       alignment, drain and normalizer registers). The banks, the staging registers and
       ``result_data`` keep their contents until written.
   * - ``column_index``
     - in
     - 2
     - tied to 0 to 3 at the top
   * - ``access_read``
     - in
     - 1
     - read the row at ``access_set``, ``access_way`` (C2 cycle)
   * - ``access_write``
     - in
     - 1
     - commit the staged fill to ``access_set``, ``access_way`` (C2 cycle)
   * - ``access_set``, ``access_way``
     - in
     - 7, 2
     - set and way of the access
   * - ``row_bank``, ``row_first``
     - in
     - 1
     - the row's bank, and load (1) or add (0), one cycle after its read
   * - ``row_anchor``
     - in
     - 8
     - the anchor of the row's bag, one cycle after its read
   * - ``hold``
     - in
     - 1
     - C3 and C4 keep their contents and no bank is written
   * - ``fill_valid``, ``fill_beat``
     - in
     - 1, 3
     - a fill beat and its number
   * - ``fill_data``
     - in
     - 256
     - fill beat data
   * - ``drain_valid``, ``drain_bank``
     - in
     - 1
     - request the normalization of one group of a bank
   * - ``drain_group``
     - in
     - 2
     - group g holds lanes g * ``NORM_LANES`` upward
   * - ``drain_anchor``
     - in
     - 8
     - the anchor of the draining bag
   * - ``result_data``
     - out
     - 512
     - lane l's BF16 at bits 16l + 15 to 16l, registered
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan chains (``scan_out`` is tied low in the RTL and connected by scan insertion)

Every input except ``hold`` ends in a register at the column boundary or in the staging
registers. The table gives the cycles of a row read in the top's C2 cycle ``t`` and of a
drain request in cycle ``D``.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Cycle
     - At the column pins
     - Inside the column
   * - ``t`` (C2)
     - ``access_read`` (or ``access_write``) with ``access_set`` and ``access_way``
     - The access register captures them at the end of ``t``.
   * - ``t + 1``
     - ``row_bank``, ``row_first`` and ``row_anchor`` of the row
     - The access register drives the mantissa pair ``way[1]`` at address
       ``{way[0], set}`` and the exponent macro at address ``set``, which are clocked at the
       end of ``t + 1``. The row's attributes are registered.
   * - ``t + 2`` (C3)
     -
     - The C3 register captures the macro outputs, the way's exponent and the attributes
       at the end of the cycle.
   * - ``t + 3`` (C4)
     -
     - The 32 shifts are made and registered.
   * - ``t + 4`` (C5)
     -
     - The row is loaded or added into bank ``row_bank`` at the end of the cycle.
   * - ``D``
     - ``drain_valid`` with ``drain_bank``, ``drain_group`` and ``drain_anchor``
     - The drain register captures them at the end of ``D``.
   * - ``D + 1``
     -
     - The group's sums are read as they are in ``D + 1``, before any add at the end of
       ``D + 1``, and the first normalizer stage runs.
   * - ``D + 2``
     -
     - The second normalizer stage runs, and the result register takes the group's lanes
       at the end of the cycle.
   * - ``D + 3``
     - ``result_data`` shows the group's lanes
     - The other lanes keep their values.

The top and the column keep these rules:

* In a cycle with ``hold`` high the C3 and C4 registers keep their data and valid bits and
  no bank is written. The top never sets ``access_read`` in the cycle before a cycle with
  ``hold`` high. A row read two cycles before a hold cycle reaches the macro outputs while
  C3 is held, and the column keeps it in a one-entry skid register until C3 takes it when
  the hold ends.
* A beat with ``fill_beat`` equal to ``column_index`` is captured into the mantissa staging
  register (lane l is byte l), and beat 4 gives byte ``column_index`` to the exponent
  staging register. ``access_write`` in cycle ``t`` writes the staged lanes into the pair
  ``way[1]`` at ``{way[0], set}`` and the staged exponent into byte ``way`` of word ``set``
  at the end of ``t + 1``. The top keeps the staging stable from beat 4 until then, and
  ``access_read`` and ``access_write`` are never high together.
* A first row of a bag may be loaded into a bank in cycle ``h`` when the last drain request
  of the bank's previous bag was made in ``h - 1`` or earlier, because that request's read,
  in ``h`` at the latest, comes before the load at the end of ``h``.
