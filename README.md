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

The design is **not signed off**. In the tenth closure pass `make signoff` ran as one command
from a clean clone of commit `0e5d277` (`runs/closure_tenth_pass.rst`). The column gives
**SIGNOFF PASS** (28 checks; setup +10.0 ps, hold +4.4 ps) and its ECO of the next stepping
**SIGNOFF PASS** (29 checks; setup +6.0 ps, hold +4.2 ps with 10 ps, 1.9077% of cells changed).
The top gives **SIGNOFF OPEN** with 28 checks passed (setup +4.5 ps, hold +1.9 ps, no pin over
its slew limit); its one open item is the lookup latency goal, a `tool:` row. The column's
views now carry the column's own derating in their input checks (`8b86500`), so the top times
the paths into the columns as flat timing does, and the top's clock trunk has a repeater
between each two columns (`0fe46f4`). The latency run, the gate-level simulations and the
target checks of both levels pass. Flat timing does not: it misses setup by 11.8 ps on 36 top
registers behind the lookup port, none in a column, because its port budgets count from a
reference register that shares no clock tree with the top's registers (the top's own sign-off
reads +8.1 ps on the worst of them), and it counts 4 data nets over 150 ps at the column pins.
The top's ECO of the next stepping did not finish: its route stalled at 290 violations in the
strip and the run was stopped at hand-in, so its last full result is the run at `3093f99`, in
the last row of the table below. Release
1.0 has not been made.
Every open item is listed in `signoff/pending`, the project's one list of open items.

The RTL is frozen at commit `f072810` (see the plan's section "RTL freeze"). After the freeze,
an RTL change needs a reason from a report, a review or a failing test.

## Targets

Figures from placement and the clock tree use placement parasitics, and every figure rests on
the typical-only SRAM models, so all are estimates in that respect. Each figure names the run
record under `runs/` and the commit whose files produced it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, column | 943 ps, WNS at or above 0 | +10.0 ps at SS, both modes (flow: -50.9 ps routed, +0.5 ps after the final round, +10.0 ps after the threshold swap; the same figures at `3093f99`) | column sign-off in `make signoff` (`runs/closure_tenth_pass.rst`) | 0e5d277 |
| Hold, column | at or above 0 with 6 ps uncertainty | +4.4 ps at FF, both modes | same run | 0e5d277 |
| Core clock at SS, top | 943 ps, WNS at or above 0 | +4.5 ps at SS (the tag regfile 1's read into `u_column0/access_read`); flow: global route -51.8 ps, routed -64.4 ps, extracted after the final round -58.9 ps, -24.9 ps after the threshold swap, +4.5 ps after the repeaters and the size-up; on column views whose input checks are tables over the input transition (`b918c0f`) and carry the column's derating (`8b86500`) | top sign-off in `make signoff` (`runs/closure_tenth_pass.rst`) | 0e5d277 |
| Hold, top | at or above 0 with 6 ps uncertainty | +5.3 ps func FF, +1.9 ps shift FF (`scan_in[12]` into `u_column3/scan_in[0]`) | same run | 0e5d277 |
| Hit throughput | at least 1.0 row a cycle, bags of four or more | 1.0 (2160 lookups in 2160 offered cycles) | sign-off bench `test=workload`, top sign-off in `make signoff` | b88711e |
| Lookup latency | at most 7 cycles port to accumulator | 6 cycles, all 2,160 hits of the workload run (measured by `make latency`; the sign-off bench may not reach inside the design, so the locked goal stays open as a `tool:` row; tried again with signoff 1.6d at `3bf2a5e` and `0e5d277`, same result) | latency step of `make signoff` (`runs/bench.rst`, `runs/closure_tenth_pass.rst`) | 0e5d277 |
| Placed cells | about 117,000 | 115,353 logic cells over both levels (sign-off's `all_levels_cells`); 4 x 31,298 + 25,154 = 150,346 placed standard cells with trees, hold and repair buffers | sign-off of both levels in `make signoff` | b88711e |
| SRAMs | 23 | 23: 16 `fakeram_256x128`, 7 `fakeregfile_128x64` | synthesis | bcb046e |
| Column start utilization | 52% | 52.2% at the floorplan, 60.6% routed (column 64.00 x 216.81 um, 13,876 um2 against the locked 13,900) | `make targets` in `make signoff` | b88711e |
| Channels between columns | at most 12 um | 10.304 um (die 299.872 x 271.89 um, 81,532 um2 against the locked 81,600) | `make targets`, top sign-off goals in `make signoff` | b88711e |
| Pins | south edge only | every column and top pin on the south edge | column and top floorplans | b2124c3 |
| SLVT share | at most 25% of cells | column 9.7%, top 9.9% | `make targets` in `make signoff` (`runs/closure_tenth_pass.rst`) | 0e5d277 |
| Hold buffers | under 10% of cell area | column 6.1% (2,760 buffers), top 3.2% (1,116) | `make targets` in `make signoff` (`runs/closure_tenth_pass.rst`) | 0e5d277 |
| Routing layers | M6 column, M7 top | column on M2 to M6 (clock nets on M5 and M6), top on M2 to M7; no router marker, open or short at either level | sign-off routing check in `make signoff` | b88711e |
| Clock skew at port registers | within 5% of the period of the mean | sign-off clocks check passes at both levels (column port skew 22.8 ps, top 21.5 ps) | sign-off in `make signoff` | b88711e |
| Static IR drop | 0.5% column, 2.5% top | column 0.351%, top 2.400% (both pass) | sign-off in `make signoff` (`runs/closure_tenth_pass.rst`) | 0e5d277 |
| Slew | 150 ps on data nets, 80 ps on clock nets | column: none over at any corner, 0 clock nets over 80 ps; top: sign-off's electrical check finds no pin over its limit at SS, TT or FF (worst 149 ps at SS), and `make targets` 0 data nets over 150 ps and 0 clock nets over 80 ps at SS and FF (the column clock trunk read 132.7 ps at `3093f99`, before its repeaters); flat timing counts 4 data nets over 150 ps at SS at the column pins (worst 160.7 ps), where the column's input wire adds to the top's net | top sign-off, `make targets` and `make flat-timing` in `make signoff` (`runs/closure_tenth_pass.rst`) | 0e5d277 |
| DRC and LVS | clean | drc and lvs pass at both levels (SRAMs as LEF pins; the kit has no LVS deck) | sign-off in `make signoff` | b88711e |
| Coverage | 90% of lines and branches | column 100% and 100%; top 100% of lines, 99.7% of branches | sign-off coverage in `make signoff`, and in CI | b88711e |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top: 90% (27 of 30) and 95% (19 of 20); column: 96.7% (29 of 30) and 100% | sign-off mutants in `make signoff` (`runs/bench.rst`) | b88711e |
| Scan shift and four-state simulations | every chain shifts; no control output unknown after reset | pass on both routed netlists: 4 chains in the column, 20 at the top, four-state at the top | gate-sims step of `make signoff` (`runs/closure_tenth_pass.rst`) | 0e5d277 |
| Flat timing across the levels | setup and hold met in both modes | fails on setup: func SS -11.8 ps (TNS -248.5 ps, 36 endpoints, all top registers behind the lookup port, none in a column; the port budget's reference register in flat timing shares no clock tree with them, where the top's sign-off reads +8.1 ps on the worst); hold passes at SS and FF in both modes (+2.5 ps at FF; -1.5 ps with 10 ps in shift); 4 data nets over 150 ps at SS and 1 at FF, no clock net over 80 ps. At `3093f99`: -22.2 ps, 9 of 12 endpoints in the columns | flat-timing step of `make signoff` (`runs/closure_tenth_pass.rst`) | 0e5d277 |
| Sign-off | SIGNOFF PASS at both levels | column: **SIGNOFF PASS** (28 passed; setup +10.0 ps, hold +4.4 ps); top: **SIGNOFF OPEN**, 28 passed, open only on the latency goal's `tool:` row (setup +4.5 ps, hold +1.9 ps) | `runs/closure_tenth_pass.rst` | 0e5d277 |
| Change order ECO | under 3% of instances, WNS at SS at or above zero | column: **SIGNOFF PASS** `erc_column_eco` (29 passed; 1.9077% of cells changed; setup +6.0 ps, hold +4.2 ps at FF with 10 ps, no pin over 110 ps; 41 min with the second mend); top: `erc_top_eco` SIGNOFF FAIL, 27 passed (1.6866% changed; setup -2.9 ps on 1 endpoint; hold +1.1 ps with 10 ps; 142 pins over 110 ps at SS; the latency goal without a pending row; 37 min). Flat timing and targets of the next stepping fail (setup -19.4 ps, hold -0.3 ps in shift at FF, 117 data nets over 110 ps at SS). In the run at `0e5d277` the column's ECO gave the same figures and signed off again; the top's ECO route stalled at 290 violations in the strip and the run was stopped at hand-in | `runs/closure_ninth_pass.rst`, `runs/closure_tenth_pass.rst` | 3093f99, 0e5d277 |

## Open items

Each has its figure and cause in `signoff/pending`, but for the last three, which are
weaknesses of the flow:

- `erc_top:goals:bench_lookup_latency_cycles` and the same row for `erc_top_eco`: `tool:`
  rows. The goal's point lies inside the design, which the sign-off bench may not reach;
  `make latency` stands in for it (6 cycles against 7).
- `erc_top_flat_timing`: flat setup -11.8 ps in `make signoff` at `0e5d277`, on 36 top
  registers behind the lookup port. Flat timing chooses the port budgets' reference register
  over every register, the columns' included, so the reference shares no clock tree with the
  top's registers and the paths get no reconvergence credit; the top's sign-off reads +8.1 ps
  on the worst. Also 4 data nets over 150 ps at the column pins, where the column's own input
  wire adds to the top's net. Not fixed.
- `erc_top_eco:slack`, `erc_top_eco:electrical` and `next_stepping_flat_timing_targets`: at
  `3093f99` the top's ECO missed setup by 2.9 ps and left 142 pins over 110 ps, mostly the
  strip's long nets into the columns, which its slew repair does not bring under the limit once
  routed. At `0e5d277` its route stalled at 290 violations in the strip and it did not finish;
  the repeater pass added to it has not yet run on the top.
- The column's and the top's builds differ from run to run on the same scripts (two outcomes
  of the column in the three runs of the ninth pass); the cause was not looked for.
- The top's final round loses most of what it repairs on estimates, since it routes the whole
  top anew: at `0e5d277` it repaired to +1.5 ps on estimates and read -58.9 ps extracted, from
  -64.4 ps routed; the threshold swap and the size-up took it to +4.5 ps
  (`runs/closure_tenth_pass.rst`, `runs/closure_sixth_pass.rst`).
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
| `make signoff` | Both revisions from a clean checkout: both levels to GDS, `signoff run` on both configurations, the ECOs of the next stepping and their sign-off runs, the gate-level simulations, the latency run, flat timing and the own target checks. The steps run in two lanes of cores (the top's builds on cores 0-7, the column's sign-off runs, its ECO and the own checks on 8-14), and the summary goes to `build/signoff/make/summary.txt`. One run of it, at `b88711e`, ran every step in 268 minutes (`runs/closure_fourth_pass.rst`); the run at `c22a6f6` signed off the column and its ECO and was stopped in the top's final round (`runs/closure_fifth_pass.rst`); the run at `324b138` reached the top's ECO (`runs/closure_seventh_pass.rst`); the run at `6a88a22` ran every step in 181 minutes (`runs/closure_eighth_pass.rst`); the run at `3093f99` in 173 minutes, with both levels closing timing (`runs/closure_ninth_pass.rst`); the run at `0e5d277`, whose steps ran slower than the earlier runs', signed off the column and its ECO, closed the top's timing and passed both levels' target checks, and was stopped in the top's ECO (`runs/closure_tenth_pass.rst`) |
| `make handoff` | Collects both revisions from the builds as they stand into `build/handoff/base` and `build/handoff/next`: GDS and netlists of both levels, the column's LEF and Liberty at each corner, the sign-off SPEF of each corner, a standalone SDC per mode, OpenSTA setup, hold and transition reports per level, mode and corner, and a checked manifest. It fails if a product is missing |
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
