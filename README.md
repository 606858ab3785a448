# Ambriz-ERC

Ambriz-ERC is the embedding row cache and bag-reduction engine of a recommendation inference
accelerator, built in ASAP7 for 1.06 GHz (943 ps at SS, 0.63 V, 100 C). Lookups arrive one per
cycle, probe a 4-way, 128-set tag array, and read their row of 128 block floating point elements
from four identical column partitions. Each column shifts its 32 mantissas to the bag's anchor
exponent, adds them into double-buffered 32-bit sums, and normalizes the finished bag to BF16.
Misses are fetched over a 256-bit AXI4 read port, results leave on a 512-bit AXI4-Stream port,
and an AXI4-Lite port holds the control registers. The top level `erc_top` holds four copies of
the hardened partition `erc_column` and 23 SRAM macros in all.

![erc_top after routing](runs/erc_top_final.png)

The design is **not signed off**. In the eleventh closure pass the RTL changed after the
freeze (design review case S-4, `f01b049`: the lookup port now closes one `lite_clk` cycle
before a control reset clears BASE and ANCHOR), and `make signoff` ran at `daa252e` in a clone
whose column had been built from the same column sources (`runs/closure_eleventh_pass.rst`).
The column gives **SIGNOFF PASS** (28 checks; setup +10.0 ps, hold +4.4 ps) and its ECO of the
next stepping **SIGNOFF PASS** (29 checks; setup +6.0 ps, hold +4.2 ps with 10 ps, 1.9077% of
cells changed), the same figures as before. The top, built anew for the change, gives
**SIGNOFF FAIL** with 27 checks passed: setup misses by 29.2 ps at SS on 3 endpoints (the tag
regfile 1's read into the columns' `access_read`) and hold by 3.9 ps at FF on 2, and the
latency goal stays a `tool:` row. Its first build at `b744ec9` missed by 95.1 ps, because the
tag regfile 1's clock buffer stood on the far side of the macro; `daa252e` moved it to the
pins' side and clocks the regfiles 40 ps ahead of their registers, but the delay chains that
give two of them their lead hang on the register tree's root net, so the top's target check
now counts 2 clock nets over 80 ps. The gate-level simulations and the latency run pass. Flat
timing fails (setup -13.9 ps on the same regfile read, hold -8.5 ps at SS and -3.9 ps at FF).
The top's ECO of the next stepping ran through this time, with its repeater pass and no route
violation, and gives **SIGNOFF OPEN** with 27 checks passed (2.4483% of cells changed), open
on the base's regfile miss (-32.9 ps), on hold into `c0_base_q` (-14.9 ps with 10 ps), which
its setup rule did not let it mend, and on 32 pins over 110 ps. `make handoff` collected both
revisions from that run, and its own timing reports repeat these figures. Release 1.0 has not
been made.
Every open item is listed in `signoff/pending`, the project's one list of open items.

The RTL is frozen at commit `f072810` (see the plan's section "RTL freeze"). After the freeze,
an RTL change needs a reason from a report, a review or a failing test. The latest such change
is design review case S-4 (`f01b049`), for a failing test of the control reset in traffic.

## Targets

Figures from placement and the clock tree use placement parasitics, and every figure rests on
the typical-only SRAM models, so all are estimates in that respect. Each figure names the run
record under `runs/` and the commit whose files produced it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, column | 943 ps, WNS at or above 0 | +10.0 ps at SS, both modes (flow: -50.9 ps routed, +0.5 ps after the final round, +10.0 ps after the threshold swap; the same figures at `3093f99` and `0e5d277`) | column sign-off in `make signoff` (`runs/closure_eleventh_pass.rst`) | daa252e |
| Hold, column | at or above 0 with 6 ps uncertainty | +4.4 ps at FF, both modes | same run | daa252e |
| Core clock at SS, top | 943 ps, WNS at or above 0 | **-29.2 ps** at SS on 3 endpoints (the tag regfile 1's read into `u_column0`, `u_column2` and `u_column3/access_read`); flow: global route -106.0 ps, routed -135.9 ps, extracted after the final round -113.5 ps, -100.6 ps after the threshold swap, -76.2 ps after the repeaters, -29.2 ps after the size-up. The top's build at `b744ec9`, with the regfile clocks as before, read -95.1 ps; at `0e5d277`, before the RTL change, +4.5 ps | top sign-off in `make signoff` (`runs/closure_eleventh_pass.rst`) | daa252e |
| Hold, top | at or above 0 with 6 ps uncertainty | **-3.9 ps** at FF in both modes on 2 endpoints (`u_control_regs.table_base[252]` into `u_lookup_control.c0_base_q[28]`) | same run | daa252e |
| Hit throughput | at least 1.0 row a cycle, bags of four or more | 1.0 (2160 lookups in 2160 offered cycles) | sign-off bench `test=workload`, top sign-off in `make signoff` | b88711e |
| Lookup latency | at most 7 cycles port to accumulator | 6 cycles, all 2,160 hits of the workload run (measured by `make latency`; the sign-off bench may not reach inside the design, so the locked goal stays open as a `tool:` row; tried again with signoff 1.6d at `3bf2a5e`, `0e5d277` and `b744ec9`, same result) | latency step of `make signoff` (`runs/bench.rst`, `runs/closure_eleventh_pass.rst`) | daa252e |
| Placed cells | about 117,000 | 115,342 logic cells over both levels (sign-off's `all_levels_cells`); 4 x 31,275 + 25,960 = 151,060 placed standard cells with trees, hold and repair buffers | sign-off of both levels in `make signoff` (`runs/closure_eleventh_pass.rst`) | daa252e |
| SRAMs | 23 | 23: 16 `fakeram_256x128`, 7 `fakeregfile_128x64` | synthesis | bcb046e |
| Column start utilization | 52% | 52.2% at the floorplan, 60.6% routed (column 64.00 x 216.81 um, 13,876 um2 against the locked 13,900) | `make targets` in `make signoff` | b88711e |
| Channels between columns | at most 12 um | 10.304 um (die 299.872 x 271.89 um, 81,532 um2 against the locked 81,600) | `make targets`, top sign-off goals in `make signoff` | b88711e |
| Pins | south edge only | every column and top pin on the south edge | column and top floorplans | b2124c3 |
| SLVT share | at most 25% of cells | column 9.7%, top 8.6% | `make targets` in `make signoff` (`runs/closure_eleventh_pass.rst`) | daa252e |
| Hold buffers | under 10% of cell area | column 6.1% (2,760 buffers), top 4.8% (1,727) | `make targets` in `make signoff` (`runs/closure_eleventh_pass.rst`) | daa252e |
| Routing layers | M6 column, M7 top | column on M2 to M6 (clock nets on M5 and M6), top on M2 to M7; no router marker, open or short at either level | sign-off routing check in `make signoff` | b88711e |
| Clock skew at port registers | within 5% of the period of the mean | sign-off clocks check passes at both levels (column port skew 21.8 ps, top 40.0 ps) | sign-off in `make signoff` (`runs/closure_eleventh_pass.rst`) | daa252e |
| Static IR drop | 0.5% column, 2.5% top | column 0.351%, top 2.414% (both pass) | sign-off in `make signoff` (`runs/closure_eleventh_pass.rst`) | daa252e |
| Slew | 150 ps on data nets, 80 ps on clock nets | column: none over at any corner, 0 clock nets over 80 ps; top: sign-off's electrical check finds no pin over its limit at SS, TT or FF (worst 148.2 ps at SS), and `make targets` 0 data nets over 150 ps but **2 clock nets over 80 ps** at SS and 1 at FF (the register tree's root net, which carries the delay chains of two regfiles' clock lead, and one other tree net); flat timing counts 3 data nets over 150 ps at SS (worst 162.3 ps) | top sign-off, `make targets` and `make flat-timing` in `make signoff` (`runs/closure_eleventh_pass.rst`) | daa252e |
| DRC and LVS | clean | drc and lvs pass at both levels (SRAMs as LEF pins; the kit has no LVS deck) | sign-off in `make signoff` | b88711e |
| Coverage | 90% of lines and branches | column 100% and 100%; top 100% of lines, 99.7% of branches | sign-off coverage in `make signoff`, and in CI | daa252e |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top: 90% (27 of 30) and 95% (19 of 20); column: 96.7% (29 of 30) and 100% | sign-off mutants in `make signoff` (`runs/bench.rst`) | daa252e |
| Scan shift and four-state simulations | every chain shifts; no control output unknown after reset | pass on both routed netlists: 4 chains in the column, 20 at the top, four-state at the top | gate-sims step of `make signoff` (`runs/closure_eleventh_pass.rst`) | daa252e |
| Flat timing across the levels | setup and hold met in both modes | fails: func SS setup -13.9 ps (TNS -64.5 ps; the tag regfile 1's read into `u_column0/u_access_register.macro_read`), hold -8.5 ps at SS (`scan_in[18]` into `u_fill_master.fill_data[34]`) and -3.9 ps at FF (as in the top's sign-off); 3 data nets over 150 ps and 2 clock nets over 80 ps at SS. At `0e5d277`: setup -11.8 ps on 36 top registers behind the lookup port, whose port budgets count from a reference register that shares no clock tree with them | flat-timing step of `make signoff` (`runs/closure_eleventh_pass.rst`) | daa252e |
| Sign-off | SIGNOFF PASS at both levels | column: **SIGNOFF PASS** (28 passed; setup +10.0 ps, hold +4.4 ps); top: **SIGNOFF FAIL**, 27 passed, failed on slack (setup -29.2 ps, hold -3.9 ps) and open on the latency goal's `tool:` row. At `0e5d277`, before the RTL change, the top gave SIGNOFF OPEN with 28 passed | `runs/closure_eleventh_pass.rst` | daa252e |
| Change order ECO | under 3% of instances, WNS at SS at or above zero | column: **SIGNOFF PASS** `erc_column_eco` (29 passed; 1.9077% of cells changed; setup +6.0 ps, hold +4.2 ps at FF with 10 ps, no pin over 110 ps; 36 min with the second mend, the same figures as at `3093f99` and `0e5d277`); top: `erc_top_eco` **SIGNOFF OPEN**, 27 passed (2.4483% changed: ECO 233 added and 23 resized, repeaters 164 and 42, mends 150 added; setup -32.9 ps on 3 endpoints; hold -14.9 ps at FF with 10 ps on 9 endpoints into `c0_base_q`; 32 pins over 110 ps at SS; 57 min, no route violation). Flat timing and targets of the next stepping fail (setup -17.6 ps, hold -14.9 ps with 10 ps, 26 data nets over 110 ps at SS, 2 clock nets over 80 ps) | `runs/closure_eleventh_pass.rst` | daa252e |

## Open items

Each has its figure and cause in `signoff/pending`, but for the last three, which are
weaknesses of the flow:

- `erc_top:goals:bench_lookup_latency_cycles` and the same row for `erc_top_eco`: `tool:`
  rows. The goal's point lies inside the design, which the sign-off bench may not reach;
  `make latency` stands in for it (6 cycles against 7).
- `erc_top:slack`: the top built anew for design review case S-4 misses setup by 29.2 ps on
  the tag regfile 1's read into three columns and hold by 3.9 ps at FF on 2 endpoints. The
  regfile's clock arrived at 578.6 ps routed against its target of 548.6 ps: the best tree net
  that the clock script tried came 11 ps late, and the routed wires added 19 ps.
- `erc_top_targets`: 2 clock nets over 80 ps at SS and 1 at FF in the top. The clock script
  hung the delay chains that give the tag regfile 0 and the replay queue their lead on the
  register tree's root net, whose far loads then read up to 108.6 ps. A lead taken from a
  nearer tree net, or a limit on the wire that a branch adds to a tree net, is the next step.
- `erc_top_flat_timing`: flat setup -13.9 ps on the same regfile read, hold -8.5 ps at SS on a
  scan input path and -3.9 ps at FF. At `0e5d277` flat setup missed by 11.8 ps on 36 top
  registers behind the lookup port, because flat timing chooses the port budgets' reference
  register over every register, the columns' included, and gets no reconvergence credit;
  that cause stands.
- `erc_top_eco:slack`, `erc_top_eco:electrical` and `next_stepping_flat_timing_targets`: at
  `daa252e` the top's ECO ran through with its repeater pass and no route violation, but
  keeps the base's regfile miss (-32.9 ps), misses hold into `c0_base_q` by 14.9 ps with
  10 ps (these endpoints have 9 to 28 ps of setup, less than a delay cell needs under the
  ECO's rule), and leaves 32 pins over 110 ps after its mends.
- The column's and the top's builds differ from run to run on the same scripts (two outcomes
  of the column in the three runs of the ninth pass); the cause was not looked for.
- The top's final round loses most of what it repairs on estimates, since it routes the whole
  top anew: at `daa252e` it repaired to -10.1 ps on estimates and read -113.5 ps extracted,
  from -135.9 ps routed, and the repeater pass read -22.6 ps on estimates and -76.2 ps routed
  (at `0e5d277`: +1.5 ps on estimates, -58.9 ps extracted) (`runs/closure_eleventh_pass.rst`,
  `runs/closure_tenth_pass.rst`).
- The column ECO's mend ends its route with 29 violations in the router's own report (24
  shorts), which sign-off's routing check (0 shorts) and its deck (36 of 154 windows) did not
  report; a probe of the written DEF found a segment of only one of the two nets at each
  short, which does not settle it.

## Using the repository

The project needs these installed tools: the machine's `signoff` command (the project's
sign-off), Yosys with its built-in `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout with its Python module, and OpenROAD-flow-scripts' ASAP7 platform under
`$FLOW_HOME` (read in place). `make model` also needs rumur, which `apt-get install rumur`
provides.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks of both levels (lock, design, bench, mutants and coverage), the column through global placement and scan stitching with its floorplan and scan checks, the top's synthesis, and the early sign-off of both levels |
| `make column-final` | `erc_column` from synthesis to its routed database, netlist, SPEF, SDC and GDS under `build/erc_column/`, with a repair round on extracted wires when the routed column misses timing or slew (`FINAL_REPAIR=0` skips it), and a last pass that swaps cells on failing paths to the faster threshold flavor on the extracted wires, which needs no new route |
| `make top-final` | The same for `erc_top` under `build/erc_top/`, on views of the routed column (`make top-abstract` writes them, one corner a session, each input's checks as a table over its transition), written as routed (`TOP_FINAL_REPAIR=1` adds the repair round), with the same threshold swap, then repeaters on the nets above the slew limit and a size-up round on the extracted layout, in which the clock leaves of registers that still miss setup may take a weaker buffer where hold allows |
| `make signoff` | Both revisions from a clean checkout: both levels to GDS, `signoff run` on both configurations, the ECOs of the next stepping and their sign-off runs, the gate-level simulations, the latency run, flat timing and the own target checks. The steps run in two lanes of cores (the top's builds on cores 0-7, the column's sign-off runs, its ECO and the own checks on 8-14), and the summary goes to `build/signoff/make/summary.txt`. One run of it, at `b88711e`, ran every step in 268 minutes (`runs/closure_fourth_pass.rst`); the run at `c22a6f6` signed off the column and its ECO and was stopped in the top's final round (`runs/closure_fifth_pass.rst`); the run at `324b138` reached the top's ECO (`runs/closure_seventh_pass.rst`); the run at `6a88a22` ran every step in 181 minutes (`runs/closure_eighth_pass.rst`); the run at `3093f99` in 173 minutes, with both levels closing timing (`runs/closure_ninth_pass.rst`); the run at `0e5d277`, whose steps ran slower than the earlier runs', signed off the column and its ECO, closed the top's timing and passed both levels' target checks, and was stopped in the top's ECO (`runs/closure_tenth_pass.rst`); the runs at `b744ec9` and `daa252e` followed the RTL change of design review case S-4 and took the column from its content stamps (`runs/closure_eleventh_pass.rst`) |
| `make handoff` | Collects both revisions from the builds as they stand into `build/handoff/base` and `build/handoff/next`: GDS and netlists of both levels, the column's LEF and Liberty at each corner, the sign-off SPEF of each corner, a standalone SDC per mode, OpenSTA setup, hold and transition reports per level, mode and corner, and a checked manifest. It fails if a product is missing. It ran once, after `make signoff` at `daa252e` (6 min, 41 files a revision, 0 faults; `runs/closure_eleventh_pass.rst`) |
| `make gate-sims` | Scan shift through every chain of both final netlists and the four-state run of the top |
| `make flat-timing` | Flat timing of the top with each column's netlist and SPEF, in both modes at SS and FF |
| `make targets` | The targets that `signoff` does not measure, on each level's final database |
| `make latency` | The workload run of the bench with a monitor bound into it, which measures the lookup latency from the port to the accumulator |
| `make model` | The Murphi models of the miss and replay protocol (outside CI) |

`build/` holds every generated file and is never committed. Each stage saves a database and
reruns only when the content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | The self-checking testbench, the gate-level benches and the SRAM and clock-gate simulation models |
| `model/` | The reference model (`erc_model.py`) and the protocol models |
| `tests/cases/` | Generated format cases and their expected results |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | The Tcl flow library (`lib/`), each level's setup, floorplan, clock and ECO files, flat timing (`sta/`) and the own target checks (`check/`) |
| `signoff/` | Sign-off configurations, the locked limits and the open items |
| `doc/` | The specification (`plan.rst`), the interface, integration notes and the review table |
| `runs/` | The table of runs, run records, report excerpts and the layout pictures |
