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

The design is **not signed off**. `make signoff` at `bcbf4fa` (`runs/closure_twelfth_pass.rst`)
built the top anew for design review case S-4 (`f01b049`, the lookup port closes one `lite_clk`
cycle before a control reset clears BASE and ANCHOR) and signed off both revisions. The column
gives **SIGNOFF PASS** (28 checks; setup +10.0 ps at SS, hold +4.4 ps at FF) and its ECO of the
next stepping **SIGNOFF PASS** (29 checks; 1.9077% of cells changed, setup +6.0 ps, hold +4.2 ps
with 10 ps). The top meets setup (+0.5 ps at SS) and hold (+4.6 ps at FF) in both modes and
gives **SIGNOFF OPEN** with 28 checks passed, open only on the lookup latency goal, which the
sign-off bench cannot measure (a `tool:` row; `make latency` measures 6 cycles against 7). In
`make signoff` itself the top's run failed on the `erc_top:slack` row of `signoff/pending`,
which then covered no miss; the figures above are from the same configuration run again on the
same layout after the row was removed (`d245111`). The project's target check and flat timing
still count 2 clock nets over 80 ps at SS and 1 at FF in the top. Flat timing meets setup (+2.6 ps) and
hold (+4.6 ps at FF, +0.6 ps with 10 ps). The top's ECO of the next stepping gives **SIGNOFF
OPEN** with 27 checks passed (2.2799% of cells changed): it meets hold (+3.7 ps at FF with
10 ps) but misses setup by 15.6 ps on the tag regfile 1's read into the tag regfile 0's write
enable and leaves 30 pins over 110 ps at SS. Release 1.0 has not been made.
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
| Core clock at SS, column | 943 ps, WNS at or above 0 | +10.0 ps at SS, both modes (the column's layout is that of `0e5d277`, taken from its content stamps) | column sign-off in `make signoff` (`runs/closure_twelfth_pass.rst`) | bcbf4fa |
| Hold, column | at or above 0 with 6 ps uncertainty | +4.4 ps at FF, both modes | same run | bcbf4fa |
| Core clock at SS, top | 943 ps, WNS at or above 0 | +0.5 ps at SS in the functional mode (`lkp_data[34]` into `u_lookup_control.c0_base_q[12]`), +2291 ps in shift; flow: global route -108.8 ps, repaired -55.1 ps, routed -50.1 ps, final round -44.4 ps extracted, threshold swap -5.6 ps, size-up +1.4 ps | top sign-off of that layout run again after `make signoff` (`runs/closure_twelfth_pass.rst`) | d245111 |
| Hold, top | at or above 0 with 6 ps uncertainty | +4.6 ps at FF in both modes | same run | d245111 |
| Hit throughput | at least 1.0 row a cycle, bags of four or more | 1.0 (2160 lookups in 2160 offered cycles) | sign-off bench `test=workload`, top sign-off in `make signoff` | b88711e |
| Lookup latency | at most 7 cycles port to accumulator | 6 cycles, all 2,160 hits of the workload run (measured by `make latency`; the sign-off bench may not reach inside the design, so the locked goal stays open as a `tool:` row; tried again with signoff 1.6d at `5f3367f`, same result) | latency step of `make signoff` (`runs/bench.rst`, `runs/closure_twelfth_pass.rst`) | bcbf4fa |
| Placed cells | about 117,000 | 115,342 logic cells over both levels (sign-off's `all_levels_cells`); 4 x 31,275 + 25,500 = 150,600 placed standard cells with trees, hold and repair buffers | sign-off of both levels (`runs/closure_twelfth_pass.rst`) | d245111 |
| SRAMs | 23 | 23: 16 `fakeram_256x128`, 7 `fakeregfile_128x64` | synthesis | bcb046e |
| Column start utilization | 52% | 52.2% at the floorplan, 60.6% routed (column 64.00 x 216.81 um, 13,876 um2 against the locked 13,900) | `make targets` in `make signoff` | b88711e |
| Channels between columns | at most 12 um | 10.304 um (die 299.872 x 271.89 um, 81,532 um2 against the locked 81,600) | `make targets`, top sign-off goals in `make signoff` | b88711e |
| Pins | south edge only | every column and top pin on the south edge | column and top floorplans | b2124c3 |
| SLVT share | at most 25% of cells | column 9.7%, top 7.6% | `make targets` in `make signoff` (`runs/closure_twelfth_pass.rst`) | bcbf4fa |
| Hold buffers | under 10% of cell area | column 6.1% (2,760 buffers), top 3.7% (1,311) | `make targets` in `make signoff` (`runs/closure_twelfth_pass.rst`) | bcbf4fa |
| Routing layers | M6 column, M7 top | column on M2 to M6 (clock nets on M5 and M6), top on M2 to M7; no router marker, open or short at either level | sign-off routing check in `make signoff` | b88711e |
| Clock skew at port registers | within 5% of the period of the mean | sign-off clocks check passes at both levels (column port skew 21.8 ps, top 34.5 ps) | sign-off of both levels (`runs/closure_twelfth_pass.rst`) | d245111 |
| Static IR drop | 0.5% column, 2.5% top | column 0.351%, top 2.400% (both pass) | sign-off of both levels (`runs/closure_twelfth_pass.rst`) | d245111 |
| Slew | 150 ps on data nets, 80 ps on clock nets | column: none over at any corner, 0 clock nets over 80 ps; top: sign-off's electrical check finds no pin over 150 ps at SS, TT or FF (worst 147.5 ps at SS), and `make targets` 0 data nets over 150 ps but **2 clock nets over 80 ps** at SS and 1 at FF (the register tree's root buffer input at 82.1 ps, and the far leaves of `clkbuf_5_11_0_clk_regs` at up to 87.3 ps at SS, 82.8 ps at FF); flat timing counts the same | top sign-off, `make targets` and `make flat-timing` in `make signoff` (`runs/closure_twelfth_pass.rst`) | bcbf4fa |
| DRC and LVS | clean | drc and lvs pass at both levels (SRAMs as LEF pins; the kit has no LVS deck) | sign-off in `make signoff` | b88711e |
| Coverage | 90% of lines and branches | column 100% and 100%; top 100% of lines, 99.7% of branches | sign-off coverage in `make signoff` (`runs/closure_twelfth_pass.rst`), and in CI | bcbf4fa |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top: 90% (27 of 30) and 95% (19 of 20); column: 96.7% (29 of 30) and 100% | sign-off mutants in `make signoff` (`runs/bench.rst`, `runs/closure_twelfth_pass.rst`) | bcbf4fa |
| Scan shift and four-state simulations | every chain shifts; no control output unknown after reset | pass on both routed netlists: 4 chains in the column, 20 at the top, four-state at the top | gate-sims step of `make signoff` (`runs/closure_twelfth_pass.rst`) | bcbf4fa |
| Flat timing across the levels | setup and hold met in both modes | setup +2.6 ps at SS, hold +16.0 ps at SS and +4.6 ps at FF (+0.6 ps with 10 ps), in both modes; fails only on the top's 2 clock nets over 80 ps at SS and 1 at FF (above) | flat-timing step of `make signoff` (`runs/closure_twelfth_pass.rst`) | bcbf4fa |
| Sign-off | SIGNOFF PASS at both levels | column: **SIGNOFF PASS** (28 passed; setup +10.0 ps, hold +4.4 ps); top: **SIGNOFF OPEN**, 28 passed, open only on the latency goal's `tool:` row (in `make signoff` at `bcbf4fa` the same layout gave SIGNOFF FAIL on the slack check's pending row alone) | `runs/closure_twelfth_pass.rst` | d245111 |
| Change order ECO | under 3% of instances, WNS at SS at or above zero | column: **SIGNOFF PASS** `erc_column_eco` (29 passed; 1.9077% of cells changed; setup +6.0 ps, hold +4.2 ps at FF with 10 ps, no pin over 110 ps); top: `erc_top_eco` **SIGNOFF OPEN**, 27 passed (2.2799% changed: ECO 281 added and 11 resized with 20 launch-side hold cells, repeaters 93 and 28, mends 139 and 13 added; setup **-15.6 ps** on 2 endpoints; hold +3.7 ps at FF with 10 ps; **30 pins over 110 ps** at SS; 115 min). Flat timing of the next stepping: setup -15.6 ps, hold with 10 ps met (+4.5 ps at FF), 24 data nets over 110 ps and 2 clock nets over 80 ps at SS | `runs/closure_twelfth_pass.rst` | bcbf4fa |

## Open items

Each has its figure and cause in `signoff/pending`, but for the last four, which are
weaknesses of the flow:

- `erc_top:goals:bench_lookup_latency_cycles` and the same row for `erc_top_eco`: `tool:`
  rows. The goal's point lies inside the design, which the sign-off bench may not reach;
  `make latency` stands in for it (6 cycles against 7).
- `erc_top_targets` and `erc_top_flat_timing`: 2 clock nets over 80 ps at SS and 1 at FF in
  the top, the feed of the register tree's root buffer (82.1 ps) and the net of
  `clkbuf_5_11_0_clk_regs`, whose far leaf buffers read up to 87.3 ps. The flow's repeater
  pass and repairs judge clock pins against the SDC's clock-path limit, which OpenSTA does not
  apply to these pins, so the flow never saw them. A repeater pass that holds clock pins to
  80 ps as the timing scripts do, with the far leaves' extra delay balanced in the tree, is
  the next step. Flat timing otherwise meets setup and hold in both modes.
- `erc_top_eco:slack`, `erc_top_eco:electrical` and `next_stepping_flat_timing_targets`: the
  top's ECO misses setup by 15.6 ps and leaves 30 pins over 110 ps at SS. Its threshold swap
  had brought it to -0.6 ps, and the mend's transition repair after the swap took it to
  -15.3 ps; a swap after the mends, or the mend's repair ahead of the swap, is the next step.
  Its repeater pass left 47 violations in the router's own report, which sign-off's routing
  and drc checks did not report.
- The top meets setup by 0.5 ps, and its result moves by tens of ps with small changes ahead
  of routing: from the same placement, the columns' 15 ps clock lag alone moved the figure
  after the threshold swap from -33.0 to -5.6 ps (`runs/closure_twelfth_pass.rst`).
- The top's final round loses most of what it repairs on estimates, since it routes the whole
  top anew: at `bcbf4fa` it repaired the routed -50.1 ps to +0.1 ps on estimates and read
  -44.4 ps extracted.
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
| `make top-final` | The same for `erc_top` under `build/erc_top/`, on views of the routed column (`make top-abstract` writes them, one corner a session, each input's checks as a table over its transition), written as routed (`TOP_FINAL_REPAIR=1` adds the repair round), with the same threshold swap, then repeaters on the nets above the slew limit and a size-up round on the extracted layout, in which the clock leaves of registers and columns that still miss setup may take a weaker buffer where hold allows |
| `make signoff` | Both revisions from a clean checkout: both levels to GDS, `signoff run` on both configurations, the ECOs of the next stepping and their sign-off runs, the gate-level simulations, the latency run, flat timing and the own target checks. The steps run in two lanes of cores (the top's builds on cores 0-7, the column's sign-off runs, its ECO and the own checks on 8-14), and the summary goes to `build/signoff/make/summary.txt`. Each run record under `runs/` gives the steps and times of its runs; the latest, at `bcbf4fa`, is in `runs/closure_twelfth_pass.rst` |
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
