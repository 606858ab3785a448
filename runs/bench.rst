Testbench and mutants
=====================

The testbench of ``erc_top`` (``tb/erc_tb.sv``) was written from the specification and runs
through ``signoff run signoff/erc_top.toml --only lock,design,bench,mutants``, which CI calls.
On the tree of commit f072810 every one of the twelve runs passed, in 45 s of bench time
including the Verilator build, and the workload run printed::

   FIGURE hit_rows_per_cycle 1.0000

that is 2160 lookups accepted in 2160 cycles while lookups were offered, for bags of four or
more hits with the stream ready. Bags of one, two and three hits ran at 0.270, 0.523 and
0.764 rows a cycle, above the drain limit that the specification allows for short bags.

Lookup latency
--------------

The specification limits the lookup latency to seven cycles from the port to the accumulator
without contention, and the top's locked limits carry that as the goal
``bench_lookup_latency_cycles``. The figure is the largest number of ``clk`` cycles, over the
hits of the workload run that meet no contention, from the edge at which ``lkp_ready`` takes
the lookup to the edge at which its row is added into an accumulator bank of the column.

The sign-off bench cannot print it. The add is seen only inside the columns, and the design
check of ``signoff`` refuses a bench that reaches inside ``dut``. The goal therefore stays open
in the sign-off run, and ``make latency`` stands in for it. The target builds the bench of
``design.json`` with Verilator (``--binary --timing``), the macro and clock gate models of
``tb/models`` and ``tb/erc_latency_monitor.sv``, which a ``bind`` statement attaches to
``erc_tb``. The monitor is not in the bench list of ``design.json``, so sign-off never reads
it. You run it with::

   make latency

It runs ``+test=workload`` at the clock period of ``design.json``, writes
``build/latency/workload.log`` and fails when the run does not end with ``BENCH PASS``, prints
no ``FIGURE lookup_latency_cycles`` line, or prints one above 7. The monitor measures as
follows:

* Lookups are timed while the bench's ``measuring`` flag is set, which in the workload run
  covers the 2,160 hits offered at one a cycle, and are followed until the last one is added.
* Each row read at C2 (``access_read`` of ``u_column0``) is paired in order with the oldest
  timed lookup still waiting, whose set it must carry. Each add (a nonzero ``bank_enable`` in
  ``u_accumulator``) is paired in order with the oldest row read, and all four columns must add
  at the same edges.
* A lookup meets contention when a column's ``hold`` or ``access_write`` is high at any ``clk``
  edge after its acceptance, up to and including its add.
* An AXI4 read in the timed phase fails the run, because a fill would then take C2 slots
  between the timed rows. So does another count of timed lookups than the bench's own, or a
  phase in which every lookup met contention.

A fault found by the monitor is counted in the bench's errors, so the run then ends with
``BENCH FAIL``. On the RTL and bench as they stood when the target was added, the run gave::

   latency: 2160 lookups timed, 2160 added, 2160 without contention, 6 to 6 clk cycles
   FIGURE lookup_latency_cycles 6
   BENCH PASS
   latency: pass, 6 cycles at most 7

.. list-table:: Lookup latency of the workload run
   :header-rows: 1

   * - Lookups timed
     - Added
     - Without contention
     - Latency (cycles)
     - Limit (cycles)
   * - 2,160
     - 2,160
     - 2,160
     - 6
     - 7

Every timed lookup took six cycles, as the design plan gives under Lookup pipeline. From an empty
``build/latency`` the target took 2 min 42 s on one core, nearly all of it the Verilator
build, and the run itself 0.06 s.

The check was seen to fail twice. With the bound lowered on the command line
(``make latency LATENCY_LIMIT=5``) it stopped with ``latency: FAIL 6 cycles, above 5``. In a
scratch copy whose ``bind`` statement inverted bit 0 of the set read at C2, every pairing failed
and the run ended with ``BENCH FAIL: 2160 errors``, the first line being::

   ERROR bench cycle 952: latency: row read at C2 in set 4, the lookup accepted at clk edge 951 is in set 5

Note that the workload run has no contention, so the monitor's contention rule decided
nothing in it. The latency of misses, merges and replays is not measured, nor that of the
netlists, and the target is not part of CI.

The conflict was tried again with ``signoff`` 1.6d on a scratch copy whose ``design.json``
listed the monitor among the bench files (``signoff run signoff/erc_top.toml --only
design,bench,goals``). The bench passed its 15 items and the goal read
``bench_lookup_latency_cycles=6``, but the design check failed::

   FAIL  design       13 of 14 items passed, 11 s
           fail bench/inside: 15 places where the bench reaches inside the design: tb/erc_latency_monitor.sv:142 bind erc_tb, ...

So the goal stays open in the sign-off run with a pending row whose reason starts with
``tool:``. It was tried once more at commit b918c0f, again with ``signoff`` 1.6d and the same
scratch copy and command: the bench passed 15 of 15, the goal read 6 cycles, and ``design``
failed on ``bench/inside`` at the same 15 places (24 s).
It was tried again at commit 3bf2a5e (27 s) and at commit 0e5d277 (51 s), both with
``signoff`` 1.6d, the same scratch copy and the same command, with the same outcome each time:
bench 15 of 15, goal 6 cycles, ``design`` failed on ``bench/inside`` at the same 15 places.

Mutants
-------

The first mutants run on the full RTL (CI trial, 262 s) gave::

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Control logic passed with 18 of 20. The survivors over all modules were two pseudo-LRU state
address bits, an underflow term at a BF16 exponent of exactly 0, the reset of a column read
enable, and bit 7 of one miss entry's waiting count. The interface then left the replaced way
free, so no port could tell a pseudo-LRU fault from a legal choice. The interface now
specifies the replacement rule exactly, and the bench checks it.

The misses run now starts with a replacement case over all 128 sets: four cold keys, one or
two hits chosen by set bits 0 and 4 (so every set's history differs from its neighbours at set
XOR 1 and set XOR 16), a fifth key, then the first four again, with the prediction computed in
the bench from the specified rule. With the prediction's pair bit inverted on purpose the run
fails with 161 errors. The mutants run on the committed bench (304 s) then passed::

   all:     27 of 30 caught (90 %, at least 85)
   control: 18 of 20 caught (90 %, at least 70)

Three survivors remain over all modules (a miss entry's waiting count bit 7, which needs 128
lookups waiting on one particular entry; the BF16 underflow term at an exponent of exactly 0,
which another term covers; the reset of a column read enable, whose effect ends long before
the 128-cycle tag walk) and two in control (the normalizer's result valid stuck at 1, and the
base register's write enable inverted, whose effect falls inside the window that the interface
leaves free between the AW and W handshakes). The column's own configuration draws
its mutants from the column's modules and tests them where the column stands, in the top's
bench. It passed at 29 of 30 over all modules and 20 of 20 in control (82 s); the survivor holds
the exponent capture open on every fill beat, which the last beat of each fill overwrites
before the commit.

Flush written during a walk
---------------------------

A mutant that leaves out the line setting the pending flush while a walk runs
(``rtl/erc_lookup_control.sv``, ``flush_pending_q <= 1'b1`` under ``walk_q``) passed every run.
It drops a FLUSH written during the walk after a core reset or during a flush walk, where the
interface requires another flush to follow the running one (Requests that meet). The bench had
never written FLUSH while a walk ran.

The ``registers`` run now writes FLUSH, reads STATUS until WALK is 1, writes FLUSH again and
requires ``lkp_ready`` to stay low for at least 128 ``clk`` cycles after that write completes,
since the second flush needs a 128-set walk of its own. It then waits for CTRL.FLUSH to read 0
and checks that the next lookups are read from memory again. With
``signoff run signoff/erc_top.toml --only bench`` all twelve runs pass on the RTL. In a
scratch copy with the line removed, the ``registers`` run fails::

   ERROR bench cycle 3820: lkp_ready rose 110 cycles after a FLUSH written during a walk, before a walk of its own
   BENCH FAIL: 1 errors

The case tries a flush walk only. A FLUSH written during the walk after a core reset takes the
same line and is not tried.

Coverage
--------

Coverage counts the lines and branches that the twelve runs reach in the RTL. The first
run, ``signoff run signoff/erc_top.toml --only coverage`` on the RTL of commit 0eee4e8 with
the bench as it stood, gave::

   PASS  lines     100 % (at least 90), 798 of 798 covered
   PASS  branches  99.443 % (at least 90), 357 of 359 covered; not rtl/erc_control_regs.sv:234
                   (else), rtl/erc_reset_sync.sv:28 (cond_then)

The column's own configuration, which counts the column's modules where the column stands in
the top's bench, reached 100 % of its 142 lines and of its 51 branches. No test was needed to
reach the bar at either level.

The first branch missed at the top is the AXI4-Lite read channel held by a master that keeps
RREADY low. The bench's master never did that, so the ``registers`` run now reads four BASE
registers with RREADY held low for 1, 4, 7 and 10 ``lite_clk`` edges of RVALID, and then
reads another register behind a held read. The master's checker fails a run in which RVALID
falls or RDATA changes before RREADY. In a scratch copy of the RTL in which RVALID falls
without RREADY, the ``registers`` run fails with 15 errors, the first being ``rvalid fell or
rdata changed before rready``. With that case the top reached 358 of 359 branches in the CI
command with coverage (lines 100 %, branches 99.72 %), and the mutants stayed at 27 of 30 over
all modules and 18 of 20 in control.

The branch still missed is the scan-mode bypass of the reset synchronizer. The bench holds
``scan_mode`` at 0, as functional operation requires. The scan shift simulation of the
netlists (see the record of the gate-level simulations) runs with ``scan_mode`` at 1, but it
measures no RTL coverage and does not check the bypass itself.

The CI targets ``make ci-function-top`` and ``make ci-function-column`` now run coverage as
well. Signoff runs it beside the bench and the mutants, so it adds load more than time.

Survivors of the full mutant draw
---------------------------------

The mutant checks of both configurations were run again on the RTL and bench as they stood,
with ``signoff run signoff/erc_top.toml --only lock,design,bench,mutants`` and the same for
``signoff/erc_column.toml``, on two cores. They drew the mutants of the record above and
left these survivors::

   erc_top     survivor 2 (all): rtl/erc_miss_table.sv:101: u_lookup_control.u_miss_table.waiting_q[95]
               stuck at 0 in 'waiting_q[count_entry]'
   erc_top     survivor 9 (all): rtl/erc_bf16_lane.sv:50: 'exponent_next == 10'd0' stuck at 0, in the
               logic of u_column2.u_normalizer.gen_lane[1].u_lane.underflow_next
   erc_top     survivor 16 (all): rtl/erc_access_register.sv:19: ... rst_n stuck at 1 in 'if (!rst_n)
               begin', in the logic of u_column3.u_access_register.macro_read
   erc_top     survivor 91 (control): rtl/erc_normalizer.sv:61: u_column1.u_normalizer.result_valid
               stuck at 1
   erc_top     survivor 110 (control): rtl/erc_control_regs.sv:150: u_control_regs.write_fire inverted
               as the condition of 'end else if (write_fire) begin', in the logic of
               u_control_regs.table_base
   erc_column  survivor 13 (all): rtl/erc_fill_staging.sv:21: 'fill_beat == 3'd4' stuck at 1, in the
               logic of u_fill_staging.exponent_capture

Only the BASE write enable changes what you can see at the ports. The record above put its
effect in a window that the interface leaves free, but the interface requires the old value
for a lookup accepted before both the AW and the W handshakes are complete (Requests that
meet). With the enable inverted, ``BASE[15]`` is written in every ``lite_clk`` cycle in which
no write is performed while the held write address is its own, so between the AW and W
handshakes it takes the data and strobes of the previous write. A miss of table 15 accepted
in that window then reads its row from a wrong address. The bench tried that window only on
``BASE[5]``, and each table has its own enable.

The ``registers`` run now writes every ``BASE`` register in turn with AW taken 40 ``lite_clk``
edges before W, and offers two misses and one known key of that table in between, followed
by one flush. The scoreboard compares each read address with the base that the bench recorded
at acceptance. To see the case fail, the bench was built in a scratch folder against the
mutated netlist of the sign-off run (``mutated.v``) and run with ``+signoff_mutant=110``. The
``registers`` run then failed with three errors, all in the new case::

   ERROR scoreboard cycle 5783: read of 02f6ee9700, which no accepted lookup asked for
   ERROR scoreboard cycle 5784: read of 059f785600, which no accepted lookup asked for
   ERROR scoreboard cycle 5819: bag 136 (00188): result differs: element 1 want 0000 got ae80; ...
   BENCH FAIL: 3 errors

The same build without a mutant passes. The case adds about 1,600 cycles to the ``registers``
run, which still takes less than 0.1 s.

The other five survivors change nothing that a port shows, so no test was added for them.

* Waiting count (top 2). The mutant reads bit 7 of miss entry 11's count as 0. The count
  never exceeds 128, because admission keeps all waiting lookups within the 128 words of the
  replay queue, and bit 7 is set only at exactly 128. Read as 0, that count is still not 1,
  and its decrement stores 255, which then reads as 127, so the 128th replay still frees the
  entry. A scratch case that keeps entries 0 to 10 busy, puts 128 lookups on entry 11 (the
  count read 128 on the RTL) and then releases the fill passed with and without the mutant.
* BF16 underflow (top 9). The term only matters when the rounding carries or the magnitude is
  a power of two, and in both cases the fraction is zero, so the result is the signed zero
  with or without it. The term for the unrounded exponent is checked by the ``format`` run
  (E = 0 in every lane, nonzero fraction). A scratch bench drove the leading-one finder and two
  copies of ``erc_bf16_lane``, with and without the term, through every anchor and every sum
  from -2^16 to 2^16. That is 33,554,688 cases, 32,768 of them with the term true, which
  holds every case where it can be true (anchor plus leading-one position equal to 13). No
  output differed. The same bench with the unrounded term removed instead found 64,996
  differences.
* Column read enable reset (top 16). The columns and the lookup control take the same
  synchronized core reset, which lasts at least two ``clk`` cycles. ``access_read`` comes from
  slot registers that the first reset cycle clears, so ``macro_read`` can only be high in the
  second, while ``read_pending``, the skid and C3 are still held empty. The stray read changes
  only the macros' read data, which nothing takes until the next read.
* Normalizer valid (top 91). The stage registers load only with a drain request, and their
  lanes are written to the result register in the next cycle in any case. Stuck at 1, the
  valid writes the same lanes to the same group again in every later cycle. Only before the
  first drain after power-up can the result register change, and ``m_axis_tvalid`` is then
  low, where the interface does not define ``tdata``.
* Exponent capture (column 13). The staging register takes the exponent byte of every fill
  beat, but beat 4 is the last one before the commit. ``m_axi_rready`` stays low from beat 4
  until the commit slot, so a beat of the next fill reaches the staging registers one cycle
  after the macros were written.

.. list-table:: Mutant checks before and after the new case
   :header-rows: 1
   :widths: 22 14 32 32

   * - Configuration
     - Draw
     - Before
     - After
   * - ``erc_top``
     - all
     - 27 of 30
     - 27 of 30
   * - ``erc_top``
     - control
     - 18 of 20
     - 19 of 20
   * - ``erc_column``
     - all
     - 29 of 30
     - 29 of 30
   * - ``erc_column``
     - control
     - 20 of 20
     - 20 of 20

The figures after the change come from the CI command with coverage,
``signoff run signoff/erc_top.toml --only lock,design,bench,mutants,coverage`` and the same
for ``signoff/erc_column.toml``, each on two cores. In the top's run the ``registers`` run
caught mutant 110, and the other four survivors stayed. All twelve runs passed at both levels.
The top kept 100 % of its 798 lines and 358 of its 359 branches (99.721 %, the scan-mode
bypass of the reset synchronizer still missed), and the column 100 % of its 142 lines and 51
branches. The top's run took 1,003 s (bench 288 s, coverage 291 s and mutants 1,001 s, in
parallel), and the column's 300 s (bench 177 s, coverage 177 s, mutants 298 s). Before the
change the top's mutants took 968 s and the column's 309 s.

The equivalence of the five remaining survivors rests on the reasoning above and on the
scratch runs named there, which are not part of the bench. The mutant draw of another
``--seed`` was not run. The bench tries the window between the AW and W handshakes of an
``ANCHOR`` write on ``ANCHOR[12]`` only, so an inverted write enable of another table's
``ANCHOR``, which this draw did not contain, would probably go unnoticed.
