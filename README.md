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

The design is **not signed off**. In the third closure pass two RTL changes after the freeze
(design review S-2 and S-3) took the result stream's handshake and the column's drain select off
their critical paths, the scan pins moved under their columns, and each final stage now ends
with a threshold swap on the extracted layout, which needs no new route
(`runs/closure_third_pass.rst`). `make signoff` was started four times from clean checkouts, and
each run stopped on a fault, which was fixed; the last run's column and top were finished by
hand in its build folder. The column gives SIGNOFF OPEN with 25 checks passing and setup met at
every corner; one scan hold path (-1.4 ps at FF), three slew pins (worst 156.3 ps) and two
register clock pins at TT (63.6 ps against 60) stay open. The top, finished by hand on views of
that run's column, meets setup (+7.9 ps) and hold (+2.5 ps) in sign-off's timing; its slew stays
open (84 pins at SS, worst 206.5 ps on the scan enable tree), its whole run was not made in this
pass, and `levels` and the lookup latency goal (`make latency` stands in for it) stay open. The
hold and transition ECO of the change order was not run on this pass's base, and release 1.0 has
not been made. Every open item is listed in `signoff/pending`, the project's one list of open
items.

The RTL is frozen at commit `f072810` (see the plan's section "RTL freeze"). After the freeze,
an RTL change needs a reason from a report, a review or a failing test.

## Targets

Figures from placement and the clock tree use placement parasitics, and every figure rests on
the typical-only SRAM models, so all are estimates in that respect. Each figure names the run
record under `runs/` and the commit whose files produced it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, column | 943 ps, WNS at or above 0 | +10.5 ps (passes at SS, TT and FF in both modes) | column sign-off, third closure pass (`runs/closure_third_pass.rst`) | 9f1abe6 |
| Hold, column | at or above 0 with 6 ps uncertainty | -1.4 ps at FF on one scan shift path (`half_sums[347]` into `half_sums[348]`), both modes | column sign-off, third closure pass | 9f1abe6 |
| Core clock at SS, top | 943 ps, WNS at or above 0 | +7.9 ps (`lkp_data[34]` into `c0_base_q`), outputs pass; -59.4 ps routed, -26.1 ps after the final round, +8.4 ps after the threshold swap (flow) | top sign-off `--only`, third closure pass (`runs/closure_third_pass.rst`) | 9f1abe6 |
| Hold, top | at or above 0 with 6 ps uncertainty | passes in both modes, +2.5 ps at FF | top sign-off `--only`, third closure pass | 9f1abe6 |
| Hit throughput | at least 1.0 row a cycle, bags of four or more | 1.0 (2160 lookups in 2160 offered cycles) | sign-off bench `test=workload`, top run of the second closure pass (`runs/signoff.rst`) | 5dd8b18 |
| Lookup latency | at most 7 cycles port to accumulator | 6 cycles, all 2,160 hits of the workload run (measured by `make latency`; the sign-off bench may not reach inside the design, so the locked goal stays open) | `make latency` (`runs/bench.rst`) | cc4f796 |
| Placed cells | about 117,000 | 4 x 31,502 + 25,209 = 151,217 standard cells in the final layouts (sign-off's count, with trees, hold and repair buffers); 133,638 at the first placement | sign-off of both levels, second closure pass | 5dd8b18 |
| SRAMs | 23 | 23: 16 `fakeram_256x128`, 7 `fakeregfile_128x64` | synthesis | bcb046e |
| Column start utilization | 52% | 52.0% at the floorplan, 60.5% routed (column 64.00 x 216.81 um, 13,876 um2 against the locked 13,900) | `make targets` on the second closure pass | 5dd8b18 |
| Channels between columns | at most 12 um | 10.304 um (die 299.872 x 271.89 um, 81,532 um2 against the locked 81,600) | `make targets`, top sign-off goals, second closure pass | 5dd8b18 |
| Pins | south edge only | every column and top pin on the south edge | column and top floorplans | b2124c3 |
| SLVT share | at most 25% of cells | column 10.3%, top 8.3% | `make targets` on the second closure pass | 5dd8b18 |
| Hold buffers | under 10% of cell area | column 6.1% (2,724 buffers), top 2.6% (926) | `make targets` on the second closure pass | 5dd8b18 |
| Routing layers | M6 column, M7 top | column on M2 to M6, top on M2 to M7; no router marker, open or short at either level | sign-off routing check, second closure pass | 5dd8b18 |
| Clock skew at port registers | within 5% of the period of the mean | sign-off clocks check passes at both levels (column port skew 29.2 ps) | sign-off, second closure pass | 5dd8b18 |
| Static IR drop | 0.5% column, 2.5% top | column 0.351% VDD, 0.344% VSS; top 2.402% VDD, 2.327% VSS (both pass) | column sign-off and top sign-off `--only`, third closure pass (`runs/closure_third_pass.rst`) | 9f1abe6 |
| Slew | 150 ps on data nets, 80 ps on clock nets | column 3 pins over 150 ps at SS (worst 156.3 ps) and 2 register clock pins over 60 ps at TT in sign-off's clock check; top 84 pins at SS (worst 206.5 ps, scan enable tree), 15 at TT, 13 at FF; the own 80 ps clock net check was not run on this pass (column 4, top 2 in the second pass) | sign-off, third closure pass (`runs/closure_third_pass.rst`) | 9f1abe6 |
| DRC and LVS | clean | drc and lvs pass at both levels (SRAMs as LEF pins; the kit has no LVS deck) | sign-off, second closure pass | 5dd8b18 |
| Coverage | 90% of lines and branches | column 100% and 100%; top 100% of lines, 99.7% of branches | sign-off coverage, second closure pass, and in CI | 5dd8b18 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top: 90% (27 of 30) and 95% (19 of 20); column: 96.7% (29 of 30) and 100% | sign-off mutants, second closure pass (`runs/bench.rst`) | 5dd8b18 |
| Scan shift and four-state simulations | every chain shifts; no control output unknown after reset | pass on both routed netlists: 4 chains in the column, 20 at the top, four-state at the top | `make gate-sims` on the second closure pass | 5dd8b18 |
| Flat timing across the levels | setup and hold met in both modes | fails: func SS setup -95.4 ps (column 3's result register to `scan_out[15]`), hold -10.1 ps at SS on `m_axi_rdata` inputs (the top's own sign-off passes them) and -2.9 ps at FF; shift passes; with 10 ps of hold uncertainty 166 endpoints miss at SS and 103 at FF in func | `make flat-timing` on the second closure pass | 5dd8b18 |
| Sign-off | SIGNOFF PASS at both levels | column SIGNOFF OPEN, 25 passed (slack: one hold path -1.4 ps; clocks; electrical); top: sign-off `--only` with slack, routing, parasitics and power passing and electrical open, its whole run not made in this pass | `runs/closure_third_pass.rst` | 9f1abe6 |
| Change order ECO | under 3% of instances, WNS at SS at or above zero | not run on the third pass's layouts; on the second pass's column: 645 cells changed (2.05%), setup -49.2 ps at SS, hold -7.8 ps at FF with 10 ps, 58 pins over 110 ps (SIGNOFF OPEN, 27 passed); top: not run | `make column-eco`, `signoff run signoff/erc_column_eco.toml` (`runs/eco_next_stepping.rst`) | 5dd8b18 |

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
| `make top-final` | The same for `erc_top` under `build/erc_top/`, on views of the routed column (`make top-abstract` writes them, one corner a session), written as routed (`TOP_FINAL_REPAIR=1` adds the repair round), with the same threshold swap |
| `make signoff` | Both revisions from a clean checkout: both levels to GDS, `signoff run` on both configurations, the ECOs of the next stepping and their sign-off runs, the gate-level simulations, the latency run, flat timing and the own target checks. The steps run in two lanes of cores (the top's builds on cores 0-7, the column's sign-off runs, its ECO and the own checks on 8-14), and the summary goes to `build/signoff/make/summary.txt`. No run of it has gone through yet (`runs/closure_third_pass.rst`) |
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
