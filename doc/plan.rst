======================
Ambriz-ERC design plan
======================

Ambriz-ERC caches embedding rows and reduces bags of them to BF16 sums for a
recommendation inference accelerator, which carries 32 copies of it. It is built in
ASAP7 for a core clock of 1.06 GHz (943 ps at SS, 0.63 V, 100 C). A lookup names a row
of one of 16 tables. The block probes a 4-way, 128-set tag array, fetches missing rows
over a 256-bit AXI4 read port, shifts each element of the row to the table's anchor
exponent, and adds it into a 32-bit sum per element. When the last lookup of a bag has
been added, the 128 sums are converted to BF16 and leave on a 512-bit AXI4-Stream port in
four beats.

This document is the specification of the design, with its floorplan and clocking. The
ports, registers and the outcome of each collision that you can see from outside are
specified in the interface document (Ambriz-ERC interface). What the chip must provide is
in the integration notes (Integrating Ambriz-ERC).

Structure
=========

The design has two levels. The top level ``erc_top`` holds the lookup pipeline, the tags,
the miss table, the AXI4 ports and the control registers. It contains four copies of one
hardened partition, ``erc_column``. Each column holds one 32-element block of every cached
row, so a lookup reads all four columns in the same cycle and each column produces 32
of the 128 results.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - Level
     - Module
     - Instances
     - Memories
   * - top
     - ``erc_top``
     - one
     - two tag macros and one replay-queue macro (``fakeregfile_128x64``)
   * - partition
     - ``erc_column``
     - ``u_column0`` to ``u_column3``
     - four mantissa macros (``fakeram_256x128``) and one exponent macro
       (``fakeregfile_128x64``)

The design holds 23 SRAMs. Each macro is reached through a wrapper (``erc_sram_256x128``,
``erc_regfile_128x64``), and so are the clock gates (``erc_clock_gate``, the ASAP7 ICG)
and the reset synchronizers (``erc_reset_sync``).

The top is divided into four units: ``erc_control_regs`` (AXI4-Lite registers, status and
counters), ``erc_fill_master`` (AXI4 read port and fill bus), ``erc_lookup_control`` (stages
C0 to C2, tags, miss table, replay queue, invalidation walk and flush) and
``erc_bag_control`` (banks, drain and result stream).

The normalizer width ``NORM_LANES`` is a parameter of ``erc_column`` set once in
``erc_pkg`` and not overridden at an instance. It is 8. Only 8 and 16 keep the hit rate,
because a bag of four lookups must drain in four cycles, and 8 is the smaller of the two.
The column synthesis run gives 26,091 cells at 8 lanes and 30,878 at 16, so 16 lanes would
add about 4,800 cells to each column while the placed total already lies above the planned
117,000 cells (see Floorplan). At 16 lanes the drain request would also leave bag control
through logic from ``m_axis_tready`` in the same cycle (see Bags, banks and drain), and
that input arrives 380 ps after the edge, later than the 300 ps budget of the column's
drain pins.

Number format
=============

The format is block floating point, as described in section 2.2 of the article
"Efficient accelerator design for large language models based on bidirectional block
floating point quantization". The sections below define it exactly for this design.

Rows
----

A row has 128 elements in four blocks of 32. Element ``j`` of block ``c`` has an 8-bit
two's-complement mantissa ``m`` (-128 to 127), and the block has one 8-bit unsigned
exponent ``e`` (0 to 255). The value of the element is

.. math::

   x = m \cdot 2^{e - 133}

which reads ``m`` as a fraction with six bits after the point and an exponent bias of 127.
The exponent has no special codes, so ``e = 0`` and ``e = 255`` are ordinary values.

Anchor shift
------------

Each table ``t`` has an 8-bit anchor exponent ``A`` (register ``ANCHOR[t]``). A bag takes
the anchor of the table of its first lookup, sampled when that lookup is accepted. Every
row of the bag, replays included, is shifted to that anchor, and the normalizer uses the
same value. At stage C4 each element becomes a 32-bit two's-complement number ``a`` with
the shift ``k = (e - A) + 8``, which lies between -247 and 263.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Shift
     - Aligned value ``a``
   * - 0 to 24
     - ``m * 2^k``, exact. The extreme ``m = -128, k = 24`` gives exactly -2^31.
   * - above 24
     - saturated: 2^31 - 1 for ``m > 0``, -2^31 for ``m < 0``, 0 for ``m = 0``
   * - below 0
     - ``floor(m / 2^-k)``, an arithmetic right shift that rounds toward minus infinity.
       For ``k <= -8`` the result is 0 for ``m >= 0`` and -1 for ``m < 0``.

The sum is therefore a fixed-point number in units of 2^(A - 141).

Accumulation
------------

At stage C5 the first row of a bag to reach its bank loads the sum (``S = a``). Each later
row adds into it with saturation at 2^31 - 1 and -2^31. The sum never wraps and no flag
records a saturation. Because saturating addition is not associative, the order of the
adds matters when a partial sum saturates. Rows that hit are added in the order in which
they were accepted. A row that misses or merges is added when its replay passes C2, so it
can follow rows accepted after it.

Conversion to BF16
------------------

At the drain each lane's sum ``S`` stands for ``S * 2^(A - 141)`` and is converted as
follows:

#. ``S = 0`` gives +0 (0x0000).
#. Otherwise the sign is that of ``S`` and ``M = |S|`` (``M = 2^31`` for ``S = -2^31``).
   Let ``p`` be the position of the leading one of ``M`` (0 to 31).
#. For ``p <= 7`` the 8-bit significand is exact. For larger ``p``, ``M`` is rounded to a
   multiple of 2^(p - 7), to nearest with ties to even. If the rounding carries to
   2^(p + 1), ``p`` grows by one.
#. The biased exponent is ``E = p + A - 14``, and the fraction is the seven bits below the
   leading one.
#. ``E >= 255`` gives a signed infinity (0x7F80 or 0xFF80). ``E <= 0`` gives a signed zero
   (0x0000 or 0x8000), so no subnormal is produced. Otherwise the result is
   ``{sign, E[7:0], fraction[6:0]}``.

The most negative sum, -2^31, converts with ``p = 31`` to -2^(A - 110) exactly, or to
negative infinity when ``A + 17`` reaches 255.

Worked examples
---------------

In the first example one element of a bag of four rows is followed with ``A = 127``, so the
sum counts units of 2^-14. The fourth row is far below the anchor and is lost in the right
shift.

.. list-table::
   :header-rows: 1

   * - Row
     - ``m``
     - ``e``
     - Value
     - ``k``
     - Aligned
   * - 1
     - 64
     - 127
     - 1.0
     - 8
     - 16384
   * - 2
     - -96
     - 125
     - -0.375
     - 6
     - -6144
   * - 3
     - 100
     - 130
     - 12.5
     - 11
     - 204800
   * - 4
     - 37
     - 110
     - 4.41e-6
     - -9
     - 0

The sum is 215040 (13.125). Its leading one is at ``p = 17``, and 215040 / 2^10 = 210
exactly, so no rounding is needed. ``E = 17 + 127 - 14 = 130`` and the result is 0x4152
(13.125).

In the second example two rows give ``S = 131072 + 1536 = 132608`` (8.09375) with
``A = 127``. With ``p = 17`` the significand is 132608 / 2^10 = 129.5, a tie, which rounds
to the even 130. The result is 0x4102 (8.125). The same rows with negated mantissas give
0xC102 (-8.125), because the rounding acts on the magnitude.

In the third example two rows with ``m = 127, e = 143`` and ``A = 127`` each align exactly
to 127 * 2^24 (``k = 24``). Their sum, 4261412864, saturates to 2^31 - 1. That sum has
``p = 30`` and rounds up to 2^31, which carries to ``p = 31``, so ``E = 144`` and the result
is 0x4800 (131072) where the exact sum is 260096. A single row with ``m = -128, e = 144``
has ``k = 25`` and saturates in the shift to -2^31, which converts to 0xC800 (-131072). If
you set an anchor too small for the rows of a table, the sums saturate in this way. For
the limits of the output, ``A = 250`` with one row ``m = 64, e = 255`` gives ``S = 2^19``
and ``E = 255``, so the result is +infinity (0x7F80), and ``A = 0`` with ``m = 1, e = 0``
gives ``E = -6`` and a result of +0.

Lookup pipeline
===============

A lookup accepted in cycle A reaches C2 in cycle A + 2 and is added into its bank at the
end of cycle A + 6. The add is therefore six cycles after acceptance, within the
specification's limit of seven cycles from port to accumulator. The cycle between C2 and C3
is taken by a register at the column boundary on the access path (see Stage C2 under
Timing budgets for the reason).

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 66

   * - Stage
     - Cycle
     - Where
     - Work
   * - C0
     - A
     - top
     - Register the accepted lookup with its table's base and, for the first lookup of a
       bag, its anchor.
   * - C1
     - A + 1
     - top
     - Form the set index, drive the read address of the tag macros, compare the key with
       the miss table. A lookup that does not get the next C2 slot waits here in a hold
       register.
   * - C2
     - A + 2
     - top
     - Compare four tags, choose the way, drive the read or write with its set and way to
       the access pins of all four columns.
   * - Access
     - A + 3
     - column
     - The access register at the column boundary drives the mantissa and exponent macros,
       which are clocked at the end of the cycle.
   * - C3
     - A + 4
     - column
     - Register the 256 mantissa bits and the shift that the way's exponent and the row's
       anchor give.
   * - C4
     - A + 5
     - column
     - Shift the 32 mantissas to the anchor (32-bit two's complement).
   * - C5
     - A + 6
     - column
     - Load or add into the sums of the bag's bank.

The set index is defined in the interface document, and the tag holds the valid bit, the
table and ``row[31:7]``. Two tags of 30 bits share one 64-bit word of a tag macro, so
the two macros hold the four ways.

Each mantissa macro holds 16 lanes of two ways. Macro ``q = {way[1], lane half}`` holds
lanes 0 to 15 (half 0) or 16 to 31 (half 1) of ways ``{way[1], 0}`` and ``{way[1], 1}``,
at address ``{way[0], set}``, with lane ``j`` in bits ``8*(j mod 16)`` upward. A read
enables the two macros of one pair. The exponent macro holds the four ways' exponents of a
set in bytes 0 to 3 of the set's word, and bits 63:32 are unused.

Bag control drives a row's bank, load flag and anchor (``row_bank``, ``row_first``,
``row_anchor``) in the cycle after its C2, and the column registers them in the access
cycle beside the macro read. A fill commit at C2 writes the macros at the end of the access
cycle from the staging registers, which stay stable until then because the next fill beat
reaches them one cycle later at the earliest.

The input ``hold`` stops C3 and C4 and the bank write for one cycle. The top never reads at
C2 in the cycle before a hold cycle, but a row read two cycles before a hold cycle leaves
the macros while C3 is held full. The column takes that row into a one-entry skid register
(mantissas, shift and attributes) and passes it to C3 when the hold ends, so no row is lost
and the order of rows is kept.

Misses, fills and replay
========================

The miss table has 16 entries, each with the key, set, way, a committed flag and a count of
the lookups that wait on it. A lookup that misses both the tags and the miss table
allocates an entry and a victim way, writes the new tag at once and issues one AXI4 read.
A lookup whose key matches an entry that has not committed is merged into it. Both kinds
are written to the replay queue, a FIFO of 128 entries in the top's replay macro, with the
entry number and the bank.

All reads use one ID, so fills return in order and their beats never interleave. Each
column captures its mantissa beat and its byte of the exponent beat into a staging
register. After the fifth beat the fill takes one C2 slot, in which no lookup reads, and
all columns write their staged blocks into their macros from the access register one cycle
later. ``m_axi_rready`` is held low
from the last beat until that slot has passed. The replays of the entry then enter at C2
with its set and way, without another tag probe. A C2 slot goes to a fill commit first,
then to a replay, then to a new lookup. The slot after a commit always goes to a replay,
because the committed entry's first replay is eligible then.

A lookup at C1 must see the allocation that the lookup at C2 makes in the same cycle, so
that a second lookup of the same key merges instead of allocating again, and the new way
counts as locked. ``erc_lookup_control`` does this with a stall rather than a forward: a
lookup at C1 is not granted the next C2 slot while the lookup at C2 allocates in its set,
and it probes again in the next cycle, when the new entry and the new tag are in place.
The stall keeps the miss table's match and lock logic out of the path behind the tag
compare, but the grant itself depends on the allocate flag of the lookup at C2 (a miss
that is no merge, in the same set). That flag comes from the tag compare through one AND
gate. The path is part of the timed design and is met at placement (top placement, final),
where the worst slack of the top is +9.7 ps and the C2 paths into the columns keep +34.7
to +139.3 ps. Only a lookup of the same set right after a miss waits a cycle. Hits in one
set do not stall, so bags of four cached rows of one set run at one row per cycle.

The C2 slot is granted one cycle ahead. A lookup that will not get it stays in C1, where
it reads the tags and compares with the miss table again every cycle, so its decision is
at most one cycle old when it enters C2.

A way is locked from its allocation until its last replay has read it. The victim choice
(pseudo-LRU in flops) skips locked ways. The pseudo-LRU bits and the locks are read at C1
and used at C2. The update of a hit or allocation at C2 is forwarded to the lookup at C1
in the same cycle, so a miss right after a hit in its set sees that hit. The locks come
from the live entries of the miss table, so a way whose last replay passes C2 in the cycle
of the C1 read still counts as locked for that lookup and is free from the next cycle. Nothing that waits on a fill may stall C2, or the
fill that would release it could never commit. A lookup is therefore admitted to C1 only
while the miss table and the replay queue have room for all lookups in flight, and a
lookup that matches no uncommitted entry while all four ways of its set are locked waits in
C1. An entry that has committed, with or without an error, counts as no match. The wait is
decided at C1, before the tag compare, so a lookup that would hit a row whose way is still
locked by pending replays waits as well.

A read that returns an error still commits, but the same commit slot invalidates the tag,
so later lookups fetch the row again. The replays of that entry still read the locked way,
and every bag that used the row is flagged. A later lookup of the same key misses the
tags, matches no uncommitted entry and allocates a new one (or waits in C1 while its set
is fully locked). Two live entries can then hold one key, and only the uncommitted one
takes merges.

Bags, banks and drain
=====================

Each column has two banks of 32 sums. Bags take the banks in turn (0, 1, 0, 1), so one bag
accumulates while the previous one drains. The top counts, for each bank, the lookups that
still wait for a replay. A bag is complete when its last lookup has passed C2 and that
count is zero. Bags drain and leave in the order in which they arrived.

Bag control keeps four bag records, each with the bag number, the anchor, the error flag
and a completion flag. A record is indexed by a generation bit and the bank, so the records
are used in bag order and alternate between the banks like the bags. A record is written
when the bag's first lookup is accepted and is freed when the bag's drain starts. A new bag
needs a free record and a bank whose previous bag is complete, which for a bag of hits is
four cycles before its last add. The sums themselves stay in the bank until the drain has
read them.

The drain serves the head record, the oldest, once its bag is complete. It asks for one
group of ``NORM_LANES`` lanes per cycle, starting in the cycle of the last add at the
earliest, and a group is asked for only when the result slots that it overwrites
have been sent (a beat sent in the same cycle counts). The column registers each drain
request at its boundary, as it does the access. A group requested in cycle D is read from
the bank in D + 1 and its lanes are on ``result_data`` from D + 3. The read in D + 1 sees
the sums before any add at the end of D + 1, so the first row of the next bag in that bank
may load it in the cycle after the last request.

A first row that reaches a bank whose previous bag has not made its last drain request is
held at C4 (the hold) until it may load. The sums of a completed bag are therefore never
overwritten before its drain reads them. The drain of the previous bag can be late for two
reasons. While ``m_axis_tready`` is low the beats of earlier bags are not sent, so their
result slots stay busy. Short bags, with fewer lookups than 32 / ``NORM_LANES``, hold the
first row even with the stream always ready, because their drain takes longer than their
adds and each drain waits for the beats of the bag before it.

You can follow bags of four hits in the table below, with ``NORM_LANES = 8`` and the
stream always ready. Cycle 0 is the acceptance of the first lookup, and the entries are
ranges of cycles.

.. list-table::
   :header-rows: 1

   * - Bag
     - Bank
     - Accepted (C0)
     - C2
     - Adds (C5)
     - Drain requests
     - Bank reads
     - Stream beats
   * - 0
     - 0
     - 0-3
     - 2-5
     - 6-9
     - 9-12
     - 10-13
     - 12-15
   * - 1
     - 1
     - 4-7
     - 6-9
     - 10-13
     - 13-16
     - 14-17
     - 16-19
   * - 2
     - 0
     - 8-11
     - 10-13
     - 14-17
     - 17-20
     - 18-21
     - 20-23

Bag 0 is complete once its last lookup passes C2 in cycle 5, and bag 2 may take bank 0
from cycle 7. Its first row loads bank 0 in cycle 14, one cycle after the last read of
bag 0, so nothing is held, the port accepts a lookup every cycle and the stream sends a
beat every cycle from cycle 12. Group ``g`` of a bag is decided in the cycle in which beat
``g`` of the bag before it is sent, and bag control requests it from a register in the
next cycle. At 8 lanes the bank has one cycle to spare and the result slots none.

With ``NORM_LANES = 16`` a group covers two beats, and each request is made in the cycle
in which the second of those beats of the previous bag is sent (cycles 13 and 15 for bag
1). Here ``drain_valid`` is decided in that cycle, from ``m_axis_tready``, and not
registered in bag control. A registered request would put the lanes on ``result_data`` one
cycle after their beat is due, and a bag of four would then take five cycles (0.8 rows a
cycle).

With bags of one, two and three lookups the drain of four cycles per bag limits the rate
to 0.25, 0.5 and 0.75 rows a cycle, which the specification allows for bags shorter than
32 / ``NORM_LANES``.

Two bags of one bank can need their own anchors at once (the first rows of bag 2 are
shifted while the last group of bag 0 is normalized). Each row therefore carries its bag's
anchor, read from the bag record, from the access cycle through C4 (``row_anchor``). When a
drain starts, the head record's bank, anchor, number and error flag are copied into drain
registers, which supply ``drain_bank`` and ``drain_anchor`` for the bag's four requests.

The requests of a bag start while beats of the bag before it are still on the port, so
``m_axis_tuser`` has a register of its own. The bag's number and flag are taken with its
group 0 request and loaded into ``m_axis_tuser`` at the bag boundary, when beat 3 of the
previous bag is sent or the port is empty, before beat 0 is presented. All four beats of a
bag therefore carry its own number and flag.

Timing budgets
==============

The budgets below were first set by hand and then checked in the synthesis and placement
runs named with each figure. Every figure from a placement run is an estimate, because the
runs use placement parasitics and an ideal clock, and the macros have only the kit's
typical Liberty models (218 ps clock to output, 50 ps setup), which timing derates by 10%.
Cell delays are at SS.

Stage C2
--------

C2 is the tightest stage of the top. The way leaves the tag compare and must reach all four
columns. The first budget gave the whole path from the tag macro to the mantissa macros
one cycle, split as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - ps
     - Left
   * - Period
     - 943
     - 943
   * - Setup uncertainty
     - 28
     - 915
   * - Tag macro clock to output, 218 ps typical plus 10%
     - 240
     - 675
   * - Mantissa macro address setup, 50 ps typical plus 10%
     - 55
     - 620
   * - 5% on-chip variation on the unshared clock paths (about 150 ps each)
     - 15
     - 605
   * - 5% late derate on the logic and wires below (605 / 1.05 = 576)
     - 29
     - 576
   * - Four 30-bit tag compares
     - 120
     - 456
   * - Hit and way select, merge check, C2 slot multiplexer
     - 120
     - 336
   * - Wire in the top to the farthest column pin (about 125 um, repeated)
     - 100
     - 236
   * - Column pin to the farthest of its macros (about 150 um and 44 address and enable pins)
     - 120
     - 116

That split left 116 ps of margin, but it assumed 120 ps inside the column, and placement
did not bear this out. The address pins of the upper macro pair stand about 130 um north
of the column's pins, and the way also drives a decode to the write-mask pins of the
exponent macro. The
column's views therefore asked for 204 to 320 ps of setup at the access pins against the
215 ps that an arrival of 700 ps leaves, and the top missed C2 at its column pins.

The spare cycle of the pipeline was used to fix this. The column registers
``access_read``, ``access_write``, ``access_set`` and ``access_way`` in its south band and
drives the macros from that register in the next cycle. The column's path from its access
pins is then a short wire to a flop, and the top keeps the cycle up to the column pin for
its tag compare and way select.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure at SS
     - Without the access register
     - With the access register
   * - Setup asked at the column's access pins
     - 204 to 320 ps (column placement, run of 23:18)
     - 55 to 103 ps (column placement, run of 00:07)
   * - Worst C2 slack at the column pins, in the top
     - -50.0 ps (top placement, run of 00:07)
     - +1.8 ps (top placement, run of 00:20)

The worst C2 path now ends at ``access_read`` of column 3, which waits for the hit, the
merge flag and the replay flag. The 29-bit tag compare was mapped as a chain of seven gate
levels (top placement, run of 00:07), so a balanced compare is the first thing to change if that margin shrinks.

Other stages
------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Path
     - Content
     - Budget
   * - ``lkp_*`` in
     - pin to the C0 register
     - 943 - 470 - 28 = 445 ps
   * - ``lkp_ready`` out
     - register to the pin
     - 445 ps
   * - C1
     - set index and tag macro read address, 16-entry key compare
     - 943 - 28 - 55 = 860 ps to the macro
   * - Access
     - access register to the macro address, enable and write-mask pins
     - 943 - 28 - 55 = 860 ps
   * - C3
     - mantissa macro output (240 ps), exponent byte select, shift amount
     - about 620 ps after the macro
   * - C4
     - 32 shifts of 8 to 32 bits with saturation
     - one cycle
   * - C5
     - 32-bit saturating add with load, a one-cycle loop that is never pipelined
     - one cycle
   * - Drain
     - request registered at the column boundary in D, group select, magnitude and
       leading one in D + 1, shift, rounding and exponent in D + 2
     - one cycle each
   * - Fill bus
     - R beat register at the port to the staging registers of all four columns
     - one cycle, up to about 150 um
   * - ``m_axi_*``
     - port registers
     - 943 - 380 - 28 = 535 ps
   * - ``m_axis_*``
     - column result register, beat multiplexer, pin
     - 535 ps in total
   * - ``s_axil_*``
     - port registers on ``lite_clk``
     - 1886 - 850 - 28 = 1008 ps

The first stage of the normalizer did not fit one cycle while it took ``drain_bank`` and
``drain_group`` straight from the column pins. It selects a group from 2,048 bits of sums,
forms the magnitude with a 32-bit increment and finds the leading one. The column stage
estimate (synthesis, ideal clock, no wires) put it at -198 ps, and the column's views asked
for 754 ps of setup at ``drain_bank`` (column views, run of 23:50) against the 615 ps that
an arrival of 300 ps leaves. The column therefore registers ``drain_valid``,
``drain_bank``, ``drain_group`` and ``drain_anchor`` at its boundary, which moves the bank
read to D + 1 and the lanes to D + 3. The same estimate then gives the stage +3.8 ps.

.. list-table:: Column placement, run of 01:08 (``NORM_LANES = 8``, access and drain registers)
   :header-rows: 1
   :widths: 60 40

   * - Result at SS
     - Value
   * - Worst setup slack, total negative slack
     - -2.1 ps, -13.9 ps
   * - Failing endpoints
     - 24 (21 in the C5 loop, 3 in the first normalizer stage at -0.6 ps at worst)
   * - SLVT share of cells
     - 8.4%

Column port budgets
-------------------

The column is hardened, so its ports carry budgets that split each path between the top
and the column. Times count from the mean clock arrival at the registers. An input budget
is the latest arrival at the column pin, and the column meets setup in the rest of the
cycle less 28 ps of uncertainty. An output budget is the time that the top needs after the
column pin, before the next edge. Every input of the column except ``hold`` ends in a
register at the boundary or in the staging registers.

.. list-table::
   :header-rows: 1
   :widths: 38 17 45

   * - Ports
     - Budget
     - Inside the column
   * - ``access_read``, ``access_write``, ``access_set``, ``access_way``
     - arrival 700 ps
     - 215 ps to the access register
   * - ``hold``
     - arrival 200 ps
     - 715 ps to the enables of the C3, C4, skid and bank clock gates
   * - ``row_bank``, ``row_first``, ``row_anchor``
     - arrival 300 ps
     - 615 ps to their registers
   * - ``fill_valid``, ``fill_beat``, ``fill_data``
     - arrival 300 ps
     - 615 ps to the staging registers
   * - ``drain_valid``, ``drain_bank``, ``drain_group``, ``drain_anchor``
     - arrival 300 ps
     - 615 ps to the drain register
   * - ``rst_n``, ``column_index``, ``scan_en``, ``scan_in``
     - arrival 300 ps
     - 615 ps
   * - ``result_data`` (output)
     - 480 ps before the edge
     - 435 ps from the result register to the pin, which leaves the top 100 ps for the
       beat multiplexer and the wire to ``m_axis_tdata``
   * - ``scan_out`` (output)
     - 300 ps before the edge
     - 615 ps
   * - every port in shift mode
     - 3 ns at 10 ns
     -

The top is repaired against the setup times in the column's views, not against these
budgets. In the top placement run of 00:20 the latest arrivals at the column pins were
810.6 ps on the access pins, 240.0 ps on ``hold``, 301.3 ps on the row pins, 353.1 ps on
the drain pins, 384.3 ps on the fill pins and 417.3 ps on ``rst_n``, each above its budget.
They hold only while the column keeps the slack that its view shows, so the column budgets
are confirmed only by flat timing, which has not been run. The worst endpoint of that run
was ``m_axis_tdata[135]`` at -54.6 ps, on the 100 ps that the result path leaves the top.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - port ``clk``
     - 943 ps (func), 10 ns (shift)
     - all flops except the configuration registers
   * - ``lite_clk``
     - output of the clock gate ``u_lite_gate``
     - 1886 ps
     - configuration registers and the AXI4-Lite port

``lite_clk`` is ``clk`` gated on every other cycle. The enable of ``u_lite_gate`` is the
registered input ``lite_phase``: when ``lite_phase`` is sampled high at core edge ``n``,
``lite_clk`` rises at edge ``n + 1``. The chip clocks the AXI4-Lite master on the same
edges. In the constraints ``lite_clk`` is a generated clock on the gate output, with
edges 1, 2 and 5 of ``clk`` (period 1886 ps, high for 471.5 ps). Because it shares the
core tree and is synchronous, no path inside the block crosses clock domains. The test
enable of the gate is ``scan_en``.

Only the configuration (enable, bases, anchors) is clocked by ``lite_clk``. Status bits and
event counters are clocked by ``clk``, because a core event lasts one ``clk`` cycle and a
``lite_clk`` register would see only half of them. The AXI4-Lite read path reads them over
the synchronous path. Writes that clear a counter, clear a status bit or request a flush
are registered at the ``lite_clk`` edge at which BVALID rises and act in the ``clk`` cycle
that ends on the next ``lite_clk`` edge, so each acts once per write.

There are two resets, ``rst_n`` for the core and ``lite_rst_n`` for the configuration
registers and the AXI4-Lite port. Each passes an ``erc_reset_sync`` of its own domain,
which asserts at once and releases after two flops. Its output then passes two further
plain flops of the domain before it drives any synchronous reset, so the logic enters and
leaves reset on a clock edge. The synchronized control reset also closes the lookup port,
one ``lite_clk`` cycle before it clears ENABLE, BASE and ANCHOR, so no lookup is accepted
with a cleared value. The other flops have a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. When ``scan_mode`` is 1 the reset port drives
the logic directly and the synchronizer flops are left out of the chains. What each reset
alone does is specified in the interface document.

The modes are ``func`` and ``shift``. In ``shift`` the constraints hold ``scan_en`` and
``scan_mode`` at 1, the clock gates are on through their test enables, and ``clk`` runs at
100 MHz. Full scan is inserted on the netlist with ASAP7 ``SDFH`` flops, which have only an
inverted output, so chains invert. Each column has four chains stitched by location, and
the top has four of its own (``scan_in[19:0]``, chains ``4c`` to ``4c + 3`` in column
``c`` and 16 to 19 in the top).

Column clock tree
-----------------

Every register of a column is clocked through the column's own tree, so its insertion delay
``L`` appears twice in the timing of the design. Sign-off derates the late launch and the
early capture clock by 5% each, so a path between two registers whose branches share only
the first buffers loses about 0.05 x 2 x (L - shared delay). With ``L`` at 387 ps (first full
pass, LVT tree buffers) that was about 30 ps on every path between two gated branches, and
the top had to delay its own register tree by 328 ps to meet the column's registers, which
added the same derate there. The column's budget is therefore:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - Budget at SS
     - Closure run (final database, OpenRCX wires)
     - Second closure run (sign-off parasitics)
     - Fourth closure run (sign-off, scratch column of abebc4a)
   * - Mean insertion delay of the registers
     - at most 300 ps
     - 333.7 ps
     - 341.4 ps
     - 290.0 ps
   * - Spread over the registers
     - at most 60 ps
     - 88.0 ps (290.9 to 379.0 ps)
     - 82.6 ps (302.5 to 385.1 ps)
     - sign-off's clock skew 54.4 ps; 272.4 to 313.8 ps at the tree stage (placement
       estimates)
   * - Macros ahead of the registers' mean
     - 120 ps
     - 103 to 160 ps
     - 93 to 161 ps (macros at 180.8 to 248.4 ps)
     - not measured
   * - Clock transition
     - 80 ps
     - 5 nets over (96 to 142 ps)
     - 4 nets over
     - sign-off's clocks check passes (register clock pins at most 39.8 ps at TT); the own
       80 ps net check was not run on this column

At 300 ps the derate costs about 25 ps, 2.7% of the period, and a spread of 60 ps keeps the
skew between port registers within the sign-off's 5% of the period. The tree is built on M5
from SLVT buffers, which took the mean from 387 to 334 ps, and its nets are routed on M5 and
M6 only, which took it to 290 ps and the register clock pins from 63.7 to 39.8 ps at TT
(fourth closure pass). The mean meets its budget in sign-off's figures, and sign-off's clock
skew (54.4 ps) lies within the spread's.

Floorplan
=========

Column
------

Each column is a tall partition. The four mantissa macros (16.72 um by 84 um) stand in two
rows of two. In each row the left macro is placed ``S`` and the right one ``FS``, so their
pins face a lane channel between them and their address pins are at the south end. Lanes
0 to 15 sit in the lower channel and lanes 16 to 31 in the upper one. The exponent macro
(8.36 um by 33.6 um) sits at the foot of the lower channel. A band along the south edge
holds the access and drain registers, the fill staging, the normalizer and the result
register, and all signal pins of the column are on its south edge. Columns route on M1 to
M6, with their supply pins on M6 straps.

Utilization is standard-cell area, taps included, over the core area that macros do not
cover, measured after scan insertion at the floorplan. The width of a column is fixed at
64 um by the die and its channels, so the height follows from the cell area at the start
utilization of 52%, up to the height of the outline at the RTL freeze (216.81 um). The top
was planned on that outline, so later cells raise the utilization instead of the height. The
per-lane keep registers of design review case S-1 took the floorplan from 51.6% to 52.0%.

.. list-table:: Column floorplan, closure run of 14:38 (``NORM_LANES = 8``)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Cells after scan insertion, taps included
     - 28,504 cells, 3,988 um2
   * - Four mantissa macros and one exponent macro (LEF outlines)
     - 5,899 um2
   * - Core, inside a 0.54 um margin
     - 62.92 um by 215.73 um (13,572 um2)
   * - Utilization of the core outside the macros
     - 52.0%
   * - Outline
     - 64.00 um by 216.81 um (13,876 um2, at most 13,900 um2 by the locked goal)
   * - Lane channel between the macros
     - 29.5 um
   * - South band below the lower macro row
     - 46 um

The height of 183 um first estimated for the column does not hold, because it rested on
an estimate of the cell area. At that height the core outside the macros is 5,548 um2, which holds about
2,880 um2 of cells at 52%. The floorplan run needs 3,962 um2 with taps, about 37% more,
although the synthesized count of 26,091 cells is close to the estimate of 26,000 behind
the cell limit,
so the cells are larger on average than the estimate assumed. At 183 um they would fill
71% of the free core.

The 819 signal pins stand 0.077 um apart on M3 and M5 along the south edge. Lane ``l``'s
fill byte and its result half-word sit side by side, and the lanes run 0, 8, 16, 24, 1, 9
and so on, so the four lanes that feed one output of the top's beat multiplexer are
neighbours.

After placement (column placement, run of 01:08) the column holds 28,372 cells and 2,288
taps and endcaps, 4,229 um2 of cell area and 55.1% of the free core. The routed column of
commit ``995101a`` holds 33,748 cells with its clock tree, 2,603 hold buffers and the scan
enable's buffers, at 60.2% of the free core.

Top
---

The four columns are placed side by side, west to east, over a strip along the south edge.
The top's floorplan script derives each figure from the column's outline.

.. list-table:: Top floorplan
   :header-rows: 1
   :widths: 30 25 45

   * - Item
     - Value
     - Reason
   * - Column pitch and channel
     - 74.304 um, 10.304 um
     - The pitch is a multiple of 0.432 um, the least common multiple of the site width
       (0.054 um) and the M3 and M5 track pitches (0.036 um and 0.048 um), so column pins
       land on the top's tracks. A 10 um channel rounds up to 10.304 um.
   * - Side margins
     - 6.48 um
     - 15 steps of 0.432 um, which bring the width to about 300 um
   * - Strip height
     - 54.54 um
     - 200 rows of 0.27 um and the 0.54 um core margin. The strip carries every east-west
       wire of the top, because the columns leave only M7, which runs north to south. With
       80 rows, global routing overflowed where the fill bus and the columns' results
       cross, and with 120 rows and the register files on their sides it still left 36
       overflowed edges. The upright register files need 33.6 um of the strip's height.
   * - Die
     - 299.872 um by 271.89 um
     - width 2 x 6.48 + 4 x 64 + 3 x 10.304 um, height strip, column (216.81 um) and
       core margin
   * - Column origins (x)
     - 6.480, 80.784, 155.088, 229.392 um
     - at y = 54.54 um, unrotated
   * - Tag and replay-queue macros
     - ``R0``, 8.36 um by 33.6 um, at y = 19.44 um, pins facing west
     - The pins are 24 nm squares on M4 along the macro's long edge. On its side (``R90``)
       that edge runs across M4's direction, and the corner pin ``rdata_out[0]`` lies
       24 nm from the end of a 96 nm supply stripe, so no via can land on it within the
       wide-metal spacing and the detailed router stops (DRT-0073). Upright, every pin is
       reached along M4. Each macro is lowered by whole rows until its pins sit on M4
       tracks.
   * - Macro x
     - replay queue 90.774 um, tags 108.756 and 126.738 um
     - Under column 1, 18 um apart, so that the lookup logic west of each macro takes its
       pins. The strip under them keeps about 18 um of M2 to M4 for east-west wires, and M5
       to M7 pass over them.
   * - Rows
     - up to 54.0 um above the strip (200 rows), 603 rows removed
     - keeps the top's cells in the strip and the feet of the channels

The channels stay within the specification's 12 um. The rows stop 54 um above the strip
because of the first top placement (top placement, run of 23:18). With rows up to the top
of the die, global placement spread the top's cells about 217 um up the channels and the
side margins. Nets between channels then crossed the columns, and their repair buffers
landed over the columns, more than the 27 um that detailed placement may move a cell from
any row, so legalization failed. The top places at a density of 0.55 in the remaining rows.

The miss table, the C0 to C2 pipeline and the fill master sit around the tag and replay
macros, with the lookup, AR and R pins below them. The fill bus runs east and west from there
along the strip. Each column's 128 ``tdata`` pins and its beat multiplexer sit directly
below that column. The pin order is given in the interface document, and the pins
alternate between M3 and M5. The top routes on M1 to M7 and can cross the columns only on
M7. About 3,000 signal bits leave the strip toward the columns (the 256-bit fill bus to
each of four columns and four 512-bit result buses). Only the fill bus and the control run
along the strip, on the horizontal layers M2, M4 and M6, which give about 3,400 tracks
across its height and about 1,700 where they pass the register files. Each column's result
bits drop straight down through its beat multiplexer to the pins below it.

Cell counts
-----------

The counts below are without taps and endcaps, before clock-tree and hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Item
     - Run
     - Cells
   * - One column, ``NORM_LANES = 8``, synthesized (5 macros included)
     - column synthesis, run of 01:01
     - 26,091
   * - One column, ``NORM_LANES = 16``, synthesized
     - column synthesis, run of 01:09
     - 30,878
   * - One column, ``NORM_LANES = 8``, placed
     - column placement, run of 01:08
     - 28,372
   * - Top's own logic, synthesized (3,572 flops)
     - top synthesis, run of 00:11
     - 21,192
   * - Top's own logic, placed
     - top placement, run of 00:20
     - 23,389
   * - Four placed columns and the placed top
     -
     - 136,877

The placed total is about 17% above the planned 117,000 cells, so ``NORM_LANES`` stays at
8. Each level is within its limit, the columns at 28,372 of 52,000 and the top at 23,389
of 26,000. With its 2,633 taps and endcaps the top holds 26,022 instances, so its limit
holds only if taps and endcaps are not counted.

Power
=====

The macros draw 5 mW per ``fakeram_256x128`` and 2 mW per ``fakeregfile_128x64``, which
makes 94 mW for the 16 mantissa macros and seven register files, about 1.3 W/mm2 over the
die of 0.072 mm2. The whole block was expected at about 2.4 W/mm2 (an estimate, until the
workload run gives the activity for a power analysis). Sign-off's analysis of the workload
run has since given 257.4 mW, 3.2 W/mm2 over the built die of 0.0815 mm2, of which a column
draws 54.7 mW and its macros 39.8 mW (``make signoff`` at b88711e for the top, at c22a6f6 for
the column).

M8 and M9 form the top's mesh. It is fed from bumps on M9 and reaches each column's M6
straps through M7 vias. The static IR-drop limit of 3% per rail is shared out between the
levels, because their drops add. A column may drop 0.5% and the top 2.5%. At this density
a single feed point per bump does not meet 2.5%, so the top's analysis feeds the grid at
points along the M9 straps under each bump (``power.sources`` in the top's sign-off
configuration).

The column draws 54.6 mW on the workload (column sign-off of the closure pass), 78 mA at
0.7 V, of which 39.8 mW are the macros' stated power. Its share of the drop is 0.5%, 3.5 mV.
The M6 straps are the column's supply pins, so the current reaches a cell through an M5
strap, the via stack down to M2 and the M2 and M1 rails. Along a rail fed from straps on both
sides, at a pitch ``p`` and with an even load, the drop at the middle is ``I R / 8``, where
``I`` is the rail's current over the pitch and ``R`` its resistance over the pitch, so the
rail part of the drop grows with the square of ``p``. At a 5.4 um pitch the first full pass
peaked at 0.846% (VSS) beside the exponent macro and the macro clock buffers, where the lane
channel draws the most, and stayed below 0.42% elsewhere. Halving the pitch over that band
(13 to 40 um from the core's west edge) cuts the rail part there to a quarter. With it the
closure pass measured 0.351% on VDD, and 0.793% on VSS at the west end of the south band
(x 0 to 16 um, y 40 to 48 um), below the west mantissa macros. That peak was not a matter of
pitch. The core straps stop at the macro grid's halo, and the last row under each macro ends
on that line, so its VSS rail was crossed by no strap and was fed along the rails from 17 um
away. With the macro grid's halo at half the placement halo, the straps cross that rail, and
the second closure pass measured 0.351% on VDD and 0.344% on VSS, both at the exponent macro's
supply pins.

Budgets and limits
==================

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Budget
     - Value
     - Held by
   * - Setup and hold uncertainty
     - 28 ps, 6 ps at SS and FF
     - locked limits
   * - Data-net transition (base revision), clock nets
     - 150 ps, 80 ps
     - locked limits and constraints
   * - Cells
     - 52,000 a column, 26,000 for the top's own logic
     - locked limits
   * - IR drop
     - 0.5% column, 2.5% top
     - locked limits
   * - Routing layers
     - M6 column, M7 top
     - locked limits
   * - Hit throughput (``hit_rows_per_cycle``)
     - at least 1.0 in the workload run
     - locked goal
   * - Start utilization, SLVT share, hold-buffer area
     - 52%, at most 25% of cells, under 10% of cell area
     - project scripts

The cell limits stand at twice each level's estimate. ``NORM_LANES`` is held at the smallest
value that keeps the hit rate, because the placed total already lies above the planned
117,000 cells (see Cell counts under Floorplan).

The change order (10 ps hold uncertainty, 110 ps on data nets) is designed in now. Hold
inside a column reads 4 to 6 ps worse in flat timing than in the column alone, and the
change adds 4 ps, so the column's flow repairs hold to 16 ps and the top's to 12 ps, with
the HB delay cells allowed. On its global routes the top repairs hold to 18 ps, because its
routed wires lost up to 7.5 ps of hold against that estimate. The columns keep placement room for buffers, and each closure
run counts the data nets above 110 ps, so that the ECO stays under 3% of each level's
instances without moving the clock tree, macros, pins or outlines.

RTL freeze
==========

The RTL is frozen at commit ``f072810``, whose RTL files and design descriptions (``rtl/``,
``design.json`` and ``designs/erc_column.json``) built the first routed databases of both
levels. After the freeze, an RTL change needs a reason from a report, a review or a failing
test, and it is entered in the design review table with the run that covers it.

Model checking of the miss and replay protocol
==============================================

The ordering and replay rules of the lookup control are model-checked with rumur, and the
miss table and replay queue follow the rules that the models confirmed. Two Murphi models
are kept in ``model/`` and run with ``make model`` (the fragment ``model/model.mk``), which
generates each verifier, compiles it with ``cc -O2 -mcx16 -pthread``, runs it with four
threads and a limit of 300 s, and fails on a violated assertion or invariant, a failed
liveness property, a deadlock, a crash or the time limit. ``make model`` is not part of CI.
You need the Debian package ``rumur``.

Models
------

``erc_messages.m`` follows the messages between the lookup control, the fill master and
the memory: lookups, read requests, R beats with OKAY or an error response, commits,
replays, tag writes and tag invalidations. Each step is atomic. Every way has a state
(open, filling for one entry, or replaying for one entry), and a tag write, commit or
replay that reaches a way in the wrong state or for the wrong entry is an error.

``erc_pipeline.m`` follows the lookup control cycle by cycle. One rule is one clock, and
its parameters are the inputs of that cycle: the key offered at the port and its last
flag, the last R beat of the oldest read with its folded response, and ``row_allow_next``.
The model holds C0, C1 and C2, the tag array with its one-cycle read, the rows, the
pseudo-LRU bits, the miss table with committed flags and waiting counts, the replay FIFO,
the fill master's read order and commit request, and the two accumulator banks with their
waiting counts. It contains only the stalls and bypasses of ``erc_lookup_control``: the C2
slot granted a cycle ahead with commit before replay before lookup, the C1 compare repeated
every cycle, the stall of a lookup at C1 while the lookup at C2 allocates in its set, the
commit at C2 taken as the committed flag of the head replay, the admission rule and the
wait rule.

.. table:: Model sizes and runs

   ============== ===== ==== ======= ===== ================= ===== ========= =====
   Model          Sets  Ways Entries Queue Keys              Beats States    Time
   ============== ===== ==== ======= ===== ================= ===== ========= =====
   erc_messages   2     2    3       3     4 (two a set)     2     4,765,880 123 s
   erc_pipeline   2     2    3       3     3 (two in set 0)  1     3,494,208 93 s
   ============== ===== ==== ======= ===== ================= ===== ========= =====

The states and times are from one ``make model`` run with four threads on the shared build
machine, in which both models passed. Three miss entries are the least at which a set can
be fully locked while the miss table still has room.

Properties
----------

Both models check the following:

* Ownership: no two live entries hold one way, a locked way is never chosen as a victim or
  written by another entry, at most one uncommitted entry exists for a key, and no key has a
  valid tag in two ways.
* Data: every hit and every replay reads the row of its own key, or, for a replay of a failed
  fill, carries the error flag. A valid tag of a way whose fill has committed always holds its
  key's row, so no hit returns a failed row without the flag.
* Counts: each entry's waiting count and each bank's waiting count equal the replays queued for
  them.
* Progress: no reachable state is a deadlock, that is, a state in which no input changes the
  state. The message model also proves that from every reachable state a state with no lookup,
  fill or replay left can be reached.

The pipeline model also checks that no lookup is granted the C2 slot that follows a commit.
Replays of one entry leave in queue order because the queue is a FIFO, and bags complete
only when their bank's waiting count reaches zero. The order in which bags leave the
result port is not modelled.

Rules confirmed
---------------

The pipeline model passes with the rules below. A copy of the model with one of the first
five rules left out, or with rule 8 or the ``row_allow_next`` condition on merges left out,
fails with a counterexample. The testbench's ``collisions`` and ``errors`` tests hold a
directed case for each of the first five.

#. The merge compare at C1 matches only entries that have not committed. If it also matches
   committed entries, the last replay of an entry can free it in the cycle in which C1 judges a
   lookup a merge, and that lookup then merges into a free entry.
#. A lookup at C1 is not granted the next C2 slot while the lookup at C2 allocates in its set.
   It compares and reads the tags again in the next cycle, when the new entry, its lock and
   its tag are in place. Without the stall, two lookups of one cold key in consecutive
   cycles allocate two entries, and the second can choose the way that the first has just
   locked.
#. A lookup is accepted only while the free miss entries and the free replay slots each number
   at least one more than the lookups in C0, C1 and C2. Counting only C0 and C1 overflows the
   replay queue when the lookup at C2 takes the last slot.
#. The commit request of the fill master is still high in the cycle of its own commit, so the
   C2 arbiter ignores it in that cycle. Otherwise the arbiter grants a second commit slot with
   no fill behind it.
#. The commit slot of a failed fill invalidates the tag. Otherwise the next lookup of the key
   hits the failed row without the error flag.
#. A lookup that matches no uncommitted entry while every way of its set is locked waits in C1,
   even if its tag would hit, because the hit is known only at C2. This never deadlocks.
#. Every lookup, merge or probe, and every replay is granted only when ``row_allow_next`` is
   1. A commit does not need it.
#. A replay is eligible in the cycle in which its entry commits at C2. The slot after a
   commit therefore goes to a replay or stays empty, and no lookup reads the tags in the
   cycle in which a failed commit invalidates one. Without this rule, or with merges granted
   without ``row_allow_next``, a lookup judged a merge before the commit takes that slot.

Because of rules 2 and 8, no lookup reads the tags of a set in a cycle in which a tag of
that set is written, so the design does not depend on what the tag macro returns for a read
during a write. The models take the lowest free miss entry. Any choice is safe.

Limits
------

The models leave out the following:

* Sizes. Four ways, 128 sets, 16 entries and a replay queue of 128 are not checked. The
  pipeline model has two keys in set 0 and one in set 1, and a fill of one beat with the
  response folded over the burst. A first build with two keys in each set and fills of two
  beats did not finish within the limit, so it was cut to these sizes.
* Progress in the pipeline model is checked only as freedom from deadlock. Its liveness
  property (from every state a drained state is reachable) did not finish within the limit and
  was removed. The message model checks that property.
* The drain, the hold at C4 and the result stream appear only through ``row_allow_next``, which
  is free in every cycle. Bag order at the result port, anchors, flush, the tag walk and both
  resets are not modelled.
* The pipeline model passes a lookup from a C0 register to a C1 register and decides
  ``lkp_ready`` in the cycle of the offer. The C0 and hold registers of
  ``erc_lookup_control`` and its registered ``lkp_ready`` are not modelled.
* The model chooses the victim from the locks and pseudo-LRU bits at C2, and
  ``erc_lookup_control`` from those read at C1, preferring an invalid way. The locks cannot
  gain a way in between, because rule 2 keeps an allocation in the same set out of that
  cycle, and a way released in between is only treated as locked for one more lookup. The
  bits read at C1 include the update of a hit at C2 in the same cycle.
