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
