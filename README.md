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

The design is **not signed off**. The latest figures come from the build and sign-off steps
of `make signoff` at `a81a777`, run from an empty build folder, and from the top's repeater
pass and size-up run again with `4360865` on a copy of that build
(`runs/closure_thirteenth_pass.rst`). The column gives **SIGNOFF PASS** (28 checks; setup
+7.2 ps at SS, hold +4.1 ps at FF). With `4360865` the top meets setup (+0.1 ps at SS) and
hold (+5.7 ps at FF) in both modes, and no clock pin is above 80 ps, but its sign-off fails on
one end-of-line keep-out on M4 that the final round's route left, and the lookup latency goal
stays open on its `tool:` row, which the sign-off bench cannot measure (`make latency`
measures 6 cycles against 7). At `a81a777` the same build missed setup by 26.8 ps and kept one
clock pin at 127.6 ps (see Known issues). The ECOs of the next stepping were not run on these
builds; their figures in the table are those of `make signoff` at `bcbf4fa`, on the previous
top and column. Release 1.0 has not been made.
Every open item of the sign-off runs and of the project's own checks is listed in
`signoff/pending`. Limits that break although neither reports them are under Known issues.

The RTL is frozen at commit `f072810` (see the plan's section "RTL freeze"). After the freeze,
an RTL change needs a reason from a report, a review or a failing test. The latest such change
is design review case S-4 (`f01b049`), for a failing test of the control reset in traffic.

## Targets

Figures from placement and the clock tree use placement parasitics, and every figure rests on
the typical-only SRAM models, so all are estimates in that respect. Each figure names the run
record under `runs/` and the commit whose files produced it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, column | 943 ps, WNS at or above 0 | +7.2 ps at SS, both modes (the column built from an empty build folder; final round -1.0 ps, threshold swap of 16 cells) | column sign-off in the build steps of `make signoff` (`runs/closure_thirteenth_pass.rst`) | a81a777 |
| Hold, column | at or above 0 with 6 ps uncertainty | +4.1 ps at FF, both modes | same run | a81a777 |
| Core clock at SS, top | 943 ps, WNS at or above 0 | +0.1 ps at SS in the functional mode (the tag regfile 1's read into `u_column0/access_read`), +2381 ps in shift; flow: global route -117.9 ps, repaired -43.1 ps, routed -37.3 ps, final round -75.5 ps extracted, threshold swap -39.5 ps, repeaters and a clock buffer -11.1 ps, size-up +0.1 ps (at `a81a777`, without the clock buffer: -26.8 ps in sign-off) | top sign-off of the build whose repeater pass and size-up ran with `4360865` (`runs/closure_thirteenth_pass.rst`) | 4360865 |
| Hold, top | at or above 0 with 6 ps uncertainty | +5.7 ps at FF in both modes | same run | 4360865 |
| Hit throughput | at least 1.0 row a cycle, bags of four or more | 1.0 (2160 lookups in 2160 offered cycles) | sign-off bench `test=workload`, top sign-off in `make signoff` | b88711e |
| Lookup latency | at most 7 cycles port to accumulator | 6 cycles, all 2,160 hits of the workload run (measured by `make latency`; the sign-off bench may not reach inside the design, so the locked goal stays open as a `tool:` row; tried again with signoff 1.6d at `5f3367f`, same result) | latency step of `make signoff` (`runs/bench.rst`, `runs/closure_twelfth_pass.rst`) | bcbf4fa |
| Placed cells | about 117,000 | 115,342 logic cells over both levels (sign-off's `all_levels_cells`); 4 x 31,318 + 25,698 = 150,970 placed standard cells with trees, hold and repair buffers | sign-off of both levels (`runs/closure_thirteenth_pass.rst`) | 4360865 |
| SRAMs | 23 | 23: 16 `fakeram_256x128`, 7 `fakeregfile_128x64` | synthesis | bcb046e |
| Column start utilization | 52% | 52.2% at the floorplan, 60.6% routed (column 64.00 x 216.81 um, 13,876 um2 against the locked 13,900) | `make targets` in `make signoff` | b88711e |
| Channels between columns | at most 12 um | 10.304 um (die 299.872 x 271.89 um, 81,532 um2 against the locked 81,600) | `make targets`, top sign-off goals in `make signoff` | b88711e |
| Pins | south edge only | every column and top pin on the south edge | column and top floorplans | b2124c3 |
| SLVT share | at most 25% of cells | column 9.5%, top 8.1% | `make targets` on the same build (`runs/closure_thirteenth_pass.rst`) | 4360865 |
| Hold buffers | under 10% of cell area | column 6.2% (2,805 buffers), top 3.9% (1,376) | `make targets` on the same build (`runs/closure_thirteenth_pass.rst`) | 4360865 |
| Routing layers | M6 column, M7 top | column on M2 to M6 (clock nets on M5 and M6), top on M2 to M7; the top keeps **1 router marker** (an end-of-line keep-out on M4), no open or short at either level | sign-off routing check (`runs/closure_thirteenth_pass.rst`) | 4360865 |
| Clock skew at port registers | within 5% of the period of the mean | sign-off clocks check passes at both levels (column port skew 16.5 ps, top 16.0 ps) | sign-off of both levels (`runs/closure_thirteenth_pass.rst`) | 4360865 |
| Static IR drop | 0.5% column, 2.5% top | column 0.351%, top 2.064% (both pass) | sign-off of both levels (`runs/closure_thirteenth_pass.rst`) | 4360865 |
| Slew | 150 ps on data nets, 80 ps on clock nets | column: none over at any corner, 0 clock nets over 80 ps; top: sign-off's electrical check finds no pin over 150 ps at SS, TT or FF (worst 147.4 ps at SS), and `make targets` 0 data nets over 150 ps and 0 clock nets over 80 ps at SS and FF. At `a81a777` the top kept 1 clock pin over 80 ps (127.6 ps at SS, see Known issues) | top sign-off and `make targets` (`runs/closure_thirteenth_pass.rst`) | 4360865 |
| DRC and LVS | clean | drc and lvs pass at both levels (SRAMs as LEF pins; the kit has no LVS deck) | sign-off of both levels (`runs/closure_thirteenth_pass.rst`) | 4360865 |
| Coverage | 90% of lines and branches | column 100% and 100%; top 100% of lines, 99.7% of branches | sign-off coverage of both levels (`runs/closure_thirteenth_pass.rst`), and in CI | 4360865 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top: 90% (27 of 30) and 95% (19 of 20); column: 96.7% (29 of 30) and 100% | sign-off mutants of both levels (`runs/bench.rst`, `runs/closure_thirteenth_pass.rst`) | 4360865 |
| Scan shift and four-state simulations | every chain shifts; no control output unknown after reset | not run on the current build; on the routed netlists of `bcbf4fa` they pass: 4 chains in the column, 20 at the top, four-state at the top | gate-sims step of `make signoff` (`runs/closure_twelfth_pass.rst`) | bcbf4fa |
| Flat timing across the levels | setup and hold met in both modes | setup +2.1 ps at SS; hold +5.7 ps at FF in both modes (+1.7 ps with 10 ps), +25.6 ps at SS in the functional mode and +17.2 ps in shift; no clock net over 80 ps; fails on **1 data net at 151.0 ps** at SS, at a column input wire (Open items) | `make flat-timing` on the build whose repeater pass and size-up ran with `4360865` (`runs/closure_thirteenth_pass.rst`) | 4360865 |
| Sign-off | SIGNOFF PASS at both levels | column: **SIGNOFF PASS** (28 passed; setup +7.2 ps, hold +4.1 ps); top: **SIGNOFF FAIL**, 27 passed, failed only on routing (1 end-of-line keep-out on M4), open on the latency goal's `tool:` row | sign-off of both levels (`runs/closure_thirteenth_pass.rst`) | 4360865 |
| Change order ECO | under 3% of instances, WNS at SS at or above zero | Not run on the current build; on the column and top of `make signoff` at `bcbf4fa`: column: **SIGNOFF PASS** `erc_column_eco` (29 passed; 1.9077% of cells changed; setup +6.0 ps, hold +4.2 ps at FF with 10 ps, no pin over 110 ps); top: `erc_top_eco` **SIGNOFF OPEN**, 27 passed (2.2799% changed: ECO 281 added and 11 resized with 20 launch-side hold cells, repeaters 93 and 28, mends 139 and 13 added; setup **-15.6 ps** on 2 endpoints; hold +3.7 ps at FF with 10 ps; **30 pins over 110 ps** at SS; 115 min). Flat timing of the next stepping: setup -15.6 ps, hold with 10 ps met (+4.5 ps at FF), 24 data nets over 110 ps and 2 clock nets over 80 ps at SS | `runs/closure_twelfth_pass.rst` | bcbf4fa |

## Known issues

The sign-off command's electrical check judges every pin against the SDC's 150 ps limit and
does not apply the SDC's 80 ps limit on clock paths to the clock tree's pins, so a clock net
over 80 ps passes it. `make targets` and `make flat-timing` set that limit on the design and
count the clock nets over it at SS and FF in the functional mode. The items below are named as
a sign-off report would name them. The TT corner and the shift mode were read in a separate
OpenSTA session on sign-off's parasitics, which is not part of the repository.

| Item | At `a81a777` | At `4360865` |
|---|---|---|
| `erc_top:electrical:slew/func/SS` | 1 clock pin over 80 ps: `clkbuf_u_lookup_control_u_tag_array_g_macro1_u_tags_u_macro/A` at 127.6 ps | 0 |
| `erc_top:electrical:slew/func/TT` | the same pin at 119.7 ps | 0 |
| `erc_top:electrical:slew/func/FF` | the same pin at 117.0 ps | 0 |
| `erc_top:electrical:slew/shift/SS` | the same pin at 127.6 ps | 0 |
| `erc_top:electrical:slew/shift/TT` | the same pin at 119.7 ps | 0 |
| `erc_top:electrical:slew/shift/FF` | the same pin at 117.0 ps | 0 |

The pin is the input of the tag regfile 1's clock buffer, which its tap buffer drove alone over
45 um of routed wire. From `4360865` the repeater pass puts a clock buffer halfway along such a
net (`runs/closure_thirteenth_pass.rst`). A clock net with several loads is still mended only
by a stronger driver in the size-up, which keeps the old buffer when the stronger one costs
setup or hold below its floors. A report of another run of `a81a777` from a clean checkout
named 6 clock pins over 80 ps at SS, the worst `clkbuf_leaf_23_clk_regs/A` at 86.63 ps, which
this build of the same commit did not reproduce; why that run differed is not known, and a
run that ends that way would keep such nets over 80 ps.

## Open items

Each has its figure and cause in `signoff/pending`, but for the last four, which are
weaknesses of the flow:

- `erc_top:goals:bench_lookup_latency_cycles` and the same row for `erc_top_eco`: `tool:`
  rows. The goal's point lies inside the design, which the sign-off bench may not reach;
  `make latency` stands in for it (6 cycles against 7).
- `erc_top:routing`: one end-of-line keep-out on M4 between `net5140` and
  `u_lookup_control.u_replay_queue.read_data[31]`, left by the final round's full route (4
  violations in the router's own report) and kept by the later passes, which route only the
  nets that they change. It was not looked into further.
- `erc_top_flat_timing`: flat timing meets setup (+2.1 ps) and hold (+5.7 ps at FF) and finds
  no clock net over 80 ps, but one data net reads 151.0 ps at SS at the input wire of column 1
  (`u_column1/wire3866/A`, driven by the top's `place6865`). The column's own input wire adds
  to the top's net, and neither level's sign-off sees the sum.
- `erc_top_eco:slack`, `erc_top_eco:electrical` and `next_stepping_flat_timing_targets`: the
  top's ECO, last run on the top of `bcbf4fa`, misses setup by 15.6 ps and leaves 30 pins
  over 110 ps at SS. It was not run on the current build. Its threshold swap
  had brought it to -0.6 ps, and the mend's transition repair after the swap took it to
  -15.3 ps; a swap after the mends, or the mend's repair ahead of the swap, is the next step.
  Its repeater pass left 47 violations in the router's own report, which sign-off's routing
  and drc checks did not report.
- The top meets setup by 0.1 ps, and its result moves by tens of ps with small changes: from
  the same placement, the columns' 15 ps clock lag alone moved the figure after the threshold
  swap from -33.0 to -5.6 ps (`runs/closure_twelfth_pass.rst`), and the one clock buffer of
  `4360865` moved it from -26.8 to +0.1 ps (`runs/closure_thirteenth_pass.rst`).
- The top's final round loses most of what it repairs on estimates, since it routes the whole
  top anew: at `a81a777` it repaired the routed -37.3 ps to -34.5 ps on estimates and read
  -75.5 ps extracted.
- The routed register tree comes out about 30 ps slower than its placement estimate, while
  the buffer chains that time the `lite_clk` branch and the columns do not; the clock script
  aims those 25 and 15 ps behind the register mean, figures read from one layout.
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
| `make top-final` | The same for `erc_top` under `build/erc_top/`, on views of the routed column (`make top-abstract` writes them, one corner a session, each input's checks as a table over its transition), written as routed (`TOP_FINAL_REPAIR=1` adds the repair round), with the same threshold swap, then repeaters on the nets above the slew limit (and a clock buffer halfway along a single-load clock net above the 80 ps clock limit) and a size-up round on the extracted layout, in which the clock leaves of registers and columns that still miss setup may take a weaker buffer where hold allows |
| `make signoff` | Both revisions from a clean checkout: both levels to GDS, `signoff run` on both configurations, the ECOs of the next stepping and their sign-off runs, the gate-level simulations, the latency run, flat timing and the own target checks. The steps run in two lanes of cores (the top's builds on cores 0-7, the column's sign-off runs, its ECO and the own checks on 8-14), and the summary goes to `build/signoff/make/summary.txt`. Each run record under `runs/` gives the steps and times of its runs; the latest whole run, at `bcbf4fa`, is in `runs/closure_twelfth_pass.rst`, and the latest run of its base-revision build and sign-off steps, at `a81a777`, in `runs/closure_thirteenth_pass.rst` |
| `make handoff` | Collects both revisions from the builds as they stand into `build/handoff/base` and `build/handoff/next`: GDS and netlists of both levels, the column's LEF and Liberty at each corner, the sign-off SPEF of each corner, a standalone SDC per mode, OpenSTA setup, hold and transition reports per level, mode and corner, and a checked manifest. It fails if a product is missing. It ran after `make signoff` at `bcbf4fa` in the same clone (7 min, 41 files a revision, 0 faults), and its own timing reports repeat the sign-off figures (`runs/closure_twelfth_pass.rst`) |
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
