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

The design is **not signed off**. The latest figures come from `make signoff` at `cdea527`,
run in a fresh clone on the build folder of the previous pass, whose content stamps reran the
column's and the top's final stages (`runs/closure_fourteenth_pass.rst`). In the base
revision the column gives **SIGNOFF PASS** (28 checks; setup +7.2 ps at SS, hold +4.1 ps at
FF), and the top **SIGNOFF OPEN** (28 checks, run again at `5c72fba` on the same layout once
the pending row of the old router marker was gone): setup +0.018 ps at SS, hold +3.9 ps at FF,
no router violation, no clock pin over 80 ps in either mode at SS, TT or FF, and open only on
the lookup latency goal's `tool:` row, which the sign-off bench cannot measure (`make latency`
measures 6 cycles against 7). Flat timing, the own target checks, the gate-level simulations
and the latency run pass. The column's ECO of the next stepping gives **SIGNOFF PASS**; the
top's ECO of the next stepping did not end in this run (it was stopped in its repeater pass, see Open items), so the
next stepping's top figures in the table are still those of `make signoff` at `bcbf4fa`, on
the previous top. Release 1.0 has not been made.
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
| Core clock at SS, column | 943 ps, WNS at or above 0 | +7.2 ps at SS, both modes (final round -1.0 ps, threshold swap of 16 cells; the repeater pass found no net to mend, and the column's database came out as in the previous pass, byte for byte) | column sign-off in `make signoff` (`runs/closure_fourteenth_pass.rst`) | cdea527 |
| Hold, column | at or above 0 with 6 ps uncertainty | +4.1 ps at FF, both modes | same run | cdea527 |
| Core clock at SS, top | 943 ps, WNS at or above 0 | +0.018 ps at SS in the functional mode (the tag regfile 1's read into `u_column0/access_read`), +2373 ps in shift; flow: global route -117.9 ps, routed -37.3 ps, final round -75.5 ps extracted, route mend -75.6 ps, threshold swap -39.5 ps, repeaters and clock mends -11.1 ps, size-up 0.0 ps | top sign-off in `make signoff` (`runs/closure_fourteenth_pass.rst`) | cdea527 |
| Hold, top | at or above 0 with 6 ps uncertainty | +3.9 ps at FF in both modes | same run | cdea527 |
| Hit throughput | at least 1.0 row a cycle, bags of four or more | 1.0 (2160 lookups in 2160 offered cycles) | sign-off bench `test=workload`, top sign-off in `make signoff` | b88711e |
| Lookup latency | at most 7 cycles port to accumulator | 6 cycles, all 2,160 hits of the workload run (measured by `make latency`; the sign-off bench may not reach inside the design, so the locked goal stays open as a `tool:` row; tried again with signoff 1.6d at `5f3367f`, same result) | latency step of `make signoff` (`runs/bench.rst`, `runs/closure_fourteenth_pass.rst`) | cdea527 |
| Placed cells | about 117,000 | 115,342 logic cells over both levels (sign-off's `all_levels_cells`); 4 x 31,318 + 25,705 = 150,977 placed standard cells with trees, hold and repair buffers | sign-off of both levels (`runs/closure_fourteenth_pass.rst`) | cdea527 |
| SRAMs | 23 | 23: 16 `fakeram_256x128`, 7 `fakeregfile_128x64` | synthesis | bcb046e |
| Column start utilization | 52% | 52.2% at the floorplan, 60.6% routed (column 64.00 x 216.81 um, 13,876 um2 against the locked 13,900) | `make targets` in `make signoff` | b88711e |
| Channels between columns | at most 12 um | 10.304 um (die 299.872 x 271.89 um, 81,532 um2 against the locked 81,600) | `make targets`, top sign-off goals in `make signoff` | b88711e |
| Pins | south edge only | every column and top pin on the south edge | column and top floorplans | b2124c3 |
| SLVT share | at most 25% of cells | column 9.5%, top 8.1% | `make targets` in `make signoff` (`runs/closure_fourteenth_pass.rst`) | cdea527 |
| Hold buffers | under 10% of cell area | column 6.2% (2,805 buffers), top 3.9% (1,376) | `make targets` in `make signoff` (`runs/closure_fourteenth_pass.rst`) | cdea527 |
| Routing layers | M6 column, M7 top | column on M2 to M6 (clock nets on M5 and M6), top on M2 to M7; no router violation, open or short at either level | sign-off routing check (`runs/closure_fourteenth_pass.rst`) | cdea527 |
| Clock skew at port registers | within 5% of the period of the mean | sign-off clocks check passes at both levels (column port skew 16.5 ps, top 18.1 ps) | sign-off of both levels (`runs/closure_fourteenth_pass.rst`) | cdea527 |
| Static IR drop | 0.5% column, 2.5% top | column 0.351%, top 2.400% (both pass) | sign-off of both levels (`runs/closure_fourteenth_pass.rst`) | cdea527 |
| Slew | 150 ps on data nets, 80 ps on clock nets | column: none over at any corner; top: sign-off's electrical check finds no pin over 150 ps at SS, TT or FF (worst 147.3 ps at SS); `make targets` finds 0 data nets over 150 ps and 0 clock nets over 80 ps at SS and FF at both levels, and flat timing none across them. A separate OpenSTA session on sign-off's parasitics read no clock pin over 80 ps at SS, TT or FF in either mode at either level (top worst 73.5 ps at SS, column none over 70 ps) | top sign-off, `make targets` and `make flat-timing` (`runs/closure_fourteenth_pass.rst`) | cdea527 |
| DRC and LVS | clean | drc and lvs pass at both levels (SRAMs as LEF pins; the kit has no LVS deck) | sign-off of both levels (`runs/closure_fourteenth_pass.rst`) | cdea527 |
| Coverage | 90% of lines and branches | column 100% and 100%; top 100% of lines, 99.7% of branches | sign-off coverage of both levels (`runs/closure_fourteenth_pass.rst`), and in CI | cdea527 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top: 90% (27 of 30) and 95% (19 of 20); column: 96.7% (29 of 30) and 100% | sign-off mutants of both levels (`runs/bench.rst`, `runs/closure_fourteenth_pass.rst`) | cdea527 |
| Scan shift and four-state simulations | every chain shifts; no control output unknown after reset | pass: 4 chains in the column, 20 at the top, four-state at the top, on the routed netlists | gate-sims step of `make signoff` (`runs/closure_fourteenth_pass.rst`) | cdea527 |
| Flat timing across the levels | setup and hold met in both modes | pass: setup +1.7 ps at SS; hold +3.9 ps at FF in both modes (-0.1 ps with the next stepping's 10 ps), +22.5 ps at SS in the functional mode and +18.4 ps in shift; no data net over 150 ps and no clock net over 80 ps | `make flat-timing` in `make signoff` (`runs/closure_fourteenth_pass.rst`) | cdea527 |
| Sign-off | SIGNOFF PASS at both levels | column: **SIGNOFF PASS** (28 passed); top: **SIGNOFF OPEN**, 28 passed, open only on the latency goal's `tool:` row (in `make signoff` itself **SIGNOFF FAIL**, 27 passed, only because the pending row of the old router marker covered no miss; run again at `5c72fba` after it was removed) | sign-off of both levels (`runs/closure_fourteenth_pass.rst`) | cdea527, 5c72fba |
| Change order ECO | under 3% of instances, WNS at SS at or above zero | column: **SIGNOFF PASS** `erc_column_eco` (29 passed; 1.7839% of cells changed; setup +8.1 ps, hold +1.7 ps at FF with 10 ps, no pin over 110 ps), at `cdea527`. Top: not ended on the current top (see Open items); on the top of `bcbf4fa`, `erc_top_eco` **SIGNOFF OPEN**, 27 passed (2.2799% changed; setup **-15.6 ps** on 2 endpoints; hold +3.7 ps at FF with 10 ps; **30 pins over 110 ps** at SS). Flat timing of the next stepping, at `bcbf4fa`: setup -15.6 ps, hold with 10 ps met (+4.5 ps at FF), 24 data nets over 110 ps and 2 clock nets over 80 ps at SS | `runs/closure_fourteenth_pass.rst`, `runs/closure_twelfth_pass.rst` | cdea527, bcbf4fa |

## Known issues

The sign-off command's electrical check judges every pin against the SDC's 150 ps limit and
does not apply the SDC's 80 ps limit on clock paths to the clock tree's pins, so a clock net
over 80 ps passes it. `make targets` and `make flat-timing` set that limit on the design and
count the clock nets over it at SS and FF in the functional mode. The items below are named as
a sign-off report would name them. The TT corner and the shift mode were read in a separate
OpenSTA session on sign-off's parasitics, which is not part of the repository.

| Item | At `a81a777` | At `cdea527` |
|---|---|---|
| `erc_top:electrical:slew/func/SS` | 1 clock pin over 80 ps: `clkbuf_u_lookup_control_u_tag_array_g_macro1_u_tags_u_macro/A` at 127.6 ps | 0 (worst clock pin 73.5 ps) |
| `erc_top:electrical:slew/func/TT` | the same pin at 119.7 ps | 0 |
| `erc_top:electrical:slew/func/FF` | the same pin at 117.0 ps | 0 |
| `erc_top:electrical:slew/shift/SS` | the same pin at 127.6 ps | 0 (worst clock pin 73.5 ps) |
| `erc_top:electrical:slew/shift/TT` | the same pin at 119.7 ps | 0 |
| `erc_top:electrical:slew/shift/FF` | the same pin at 117.0 ps | 0 |
| `erc_column:electrical:slew/*` | 0 | 0 (no clock pin over 70 ps) |

A report of another run of `a81a777` from a clean checkout named 6 clock pins over 80 ps at
SS, the worst `clkbuf_leaf_23_clk_regs/A` at 86.63 ps, on a register-tree net with several
loads; the project's own build of that commit did not reproduce it, and why that run differed
is not known. Since `7ddd006` the repeater pass that ends the final stage of both levels
(`flow/lib/split.tcl`) takes every clock net with a pin above 78 ps at SS in the flow's
extraction: a net with one load gets a clock buffer halfway along it, a net whose loads sit
on one macro a clock buffer beside the macro's pins, and a net with several loads a copy of
its driver for the far half of its loads, at the same depth of the tree. In the run of
`cdea527` it took the tag regfile 1's tap net (130.7 ps) and `clknet_5_11_0_clk_regs`, whose
far leaves read 85.3 ps (`runs/closure_fourteenth_pass.rst`). The pass runs two rounds at the
top and one in the column; a net still above the limit after its last round is left to the
size-up's stronger driver, and would then show in `make targets` and flat timing.

## Open items

Each has its figure and cause in `signoff/pending`, but for the last five, which are
weaknesses of the flow:

- `erc_top:goals:bench_lookup_latency_cycles` and the same row for `erc_top_eco`: `tool:`
  rows. The goal's point lies inside the design, which the sign-off bench may not reach;
  `make latency` stands in for it (6 cycles against 7). The sign-off command is still 1.6d,
  with which the row was last tried, at `5f3367f`.
- `erc_top_eco:slack`, `erc_top_eco:electrical` and `next_stepping_flat_timing_targets`: the
  top's ECO of the next stepping has not ended on the current top. In `make signoff` at
  `cdea527` its ECO session changed 0.88% of the cells and met setup (+2.1 ps at SS, 90 pins
  over 110 ps), and its repeater pass, which now also holds each column pin below its limit
  for 110 ps, found 127 such pins and 165 nets, and its route left 145 violations in the
  router's own report (54 shorts) through three leftover rounds; after its second round
  (69 repeaters) 13 pins were over 110 ps at SS, setup read -4.2 ps in the flow, and the run
  was stopped there, before the ECO's threshold swap. The rows keep the figures of `bcbf4fa`
  (setup -15.6 ps, 30 pins over 110 ps at SS, on the previous top). The ECO has no route mend
  session of its own.
- The top meets setup by 0.018 ps, and its result moves by tens of ps with small changes: from
  the same placement, the columns' 15 ps clock lag alone moved the figure after the threshold
  swap from -33.0 to -5.6 ps (`runs/closure_twelfth_pass.rst`), and the one clock buffer of
  `4360865` moved it from -26.8 to +0.1 ps (`runs/closure_thirteenth_pass.rst`). Its hold at
  FF is +3.9 ps, against +5.7 ps at `4360865`; in the flow, the repeater pass of `cdea527`
  took it from 8.1 to 3.9 ps, and its changes were not timed one by one.
- The top's final round loses most of what it repairs on estimates, since it routes the whole
  top anew: at `cdea527`, as at `a81a777`, it repaired the routed -37.3 ps to -34.5 ps on
  estimates and read -75.5 ps extracted.
- The routed register tree comes out about 30 ps slower than its placement estimate, while
  the buffer chains that time the `lite_clk` branch and the columns do not; the clock script
  aims those 25 and 15 ps behind the register mean, figures read from one layout.
- The leftover rounds of a pass (`flow/lib/reroute.tcl`) still make the M3 and M5 strips
  beside a macro edge and print them, but the router of a session that has already routed
  does not take them in; only the route mend sessions of the top's final stage
  (`flow/lib/route_mend.tcl`) route with them. The ECOs have no such session. In `make
  signoff` at `cdea527` the top's repeater pass left 7 violations in the router's own report,
  and the size-up's route in the next session ended with none.
- The column pin limits come from a ladder of drivers on the column's own layout, not from
  the top's nets: for the 113.8 ps at `u_column1/fill_data[233]` that the thirteenth pass's
  flat timing took to 151.0 ps at the column's load, the line between the ladder's BUFx2 and
  HB1xp67 points gives 157.5 ps, so the limits err on the safe side by about 6 ps there;
  other pins were not compared. At 110 ps they take many more top nets: 127 column pins in
  the top's ECO against 5 at 150 ps in the base top.

## Using the repository

The project needs these installed tools: the machine's `signoff` command (the project's
sign-off), Yosys with its built-in `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout with its Python module, and OpenROAD-flow-scripts' ASAP7 platform under
`$FLOW_HOME` (read in place). `make model` also needs rumur, which `apt-get install rumur`
provides.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks of both levels (lock, design, bench, mutants and coverage), the column through global placement and scan stitching with its floorplan and scan checks, the top's synthesis, and the early sign-off of both levels |
| `make column-final` | `erc_column` from synthesis to its routed database, netlist, SPEF, SDC and GDS under `build/erc_column/`, with a repair round on extracted wires when the routed column misses timing or slew (`FINAL_REPAIR=0` skips it), a pass that swaps cells on failing paths to the faster threshold flavor on the extracted wires, which needs no new route, and the repeater pass below |
| `make top-final` | The same for `erc_top` under `build/erc_top/`, on views of the routed column (`make top-abstract` writes them, one corner a session, each input's checks as a table over its transition), written as routed (`TOP_FINAL_REPAIR=1` adds the repair round), with the same threshold swap, then the repeater pass on the extracted layout (repeaters on data nets above the slew limit and on nets into column pins above each pin's limit from `erc_column_inputs.txt`; for a clock net above 78 ps a stronger driver, kept only if no load's arrival moves by more than 5 ps and setup and hold stay above their floors) and a size-up round, in which the clock leaves of registers and columns that still miss setup may take a weaker buffer where hold allows. After the final round and after the size-up, what the last route left in the router's report is routed again in a session of its own |
| `make signoff` | Both revisions from a clean checkout: both levels to GDS, `signoff run` on both configurations, the ECOs of the next stepping and their sign-off runs, the gate-level simulations, the latency run, flat timing and the own target checks. The steps run in two lanes of cores (the top's builds on cores 0-7, the column's sign-off runs, its ECO and the own checks on 8-14), and the summary goes to `build/signoff/make/summary.txt`. Each run record under `runs/` gives the steps and times of its runs; the latest run in which every step ended, at `bcbf4fa`, is in `runs/closure_twelfth_pass.rst`, and the latest run, at `cdea527`, whose top ECO did not end, in `runs/closure_fourteenth_pass.rst` |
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
