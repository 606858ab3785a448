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

The design is **not signed off**. Both levels are routed to GDS and have been run whole through
`signoff`. The column (with its repair round on extracted wires) gives SIGNOFF OPEN with 24
checks passing and setup, slew and IR drop open. The top, routed on the column's final views,
gives SIGNOFF OPEN with 25 checks passing, among them drc and lvs, and setup, hold, slew,
power, IR drop and the column's verdict open. Its power and IR checks stop on a locked limit
that names a macro the top does not hold, and a scratch configuration measures the top's IR
drop at 3.1% against 2.5% (`runs/signoff.rst`). Flat timing, the scan shift and four-state simulations of the routed
netlists and the project's own target checks have run on this pass (`runs/`). Every open item
is listed in `signoff/pending`, the project's one list of open items. The hold and transition
ECO of the change order has not been built.

The RTL is frozen at commit `f072810` (see the plan's section "RTL freeze"). After the freeze,
an RTL change needs a reason from a report, a review or a failing test.

## Targets

Figures from placement and the clock tree use placement parasitics, and every figure rests on
the typical-only SRAM models, so all are estimates in that respect. Each figure names the run
record under `runs/` and the commit whose files produced it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, column | 943 ps, WNS at or above 0 | -18.0 ps, 18 of 10,302 endpoints (drain group select into the normalizer); the accumulation loop now meets | column sign-off, closure pass (`runs/closure.rst`) | b2124c3 |
| Hold, column | at or above 0 with 6 ps uncertainty | -2.8 ps at FF, one scan input, both modes | column sign-off, closure pass | b2124c3 |
| Core clock at SS, top | 943 ps, WNS at or above 0 | -173.4 ps, 367 of 8,822 endpoints; outputs -17.3 ps (8 `tdata` bits) | top sign-off, whole run (`runs/signoff.rst`) | 4540f46 |
| Hold, top | at or above 0 with 6 ps uncertainty | -7.2 ps at FF in func (23 endpoints), -31.2 ps at SS in shift | top sign-off, whole run | 4540f46 |
| Hit throughput | at least 1.0 row a cycle, bags of four or more | 1.0 (2160 lookups in 2160 offered cycles) | sign-off bench `test=workload` (`runs/signoff.rst`) | 4540f46 |
| Lookup latency | at most 7 cycles port to accumulator | 6 cycles, all 2,160 hits of the workload run (measured by `make latency`; the sign-off bench may not reach inside the design, so the locked goal stays open) | `make latency` (`runs/bench.rst`) | cc4f796 |
| Placed cells | about 117,000 | 133,638 cells at placement, 145,423 with taps and endcaps (4 x 27,542 + 23,470); routed 4 x 33,938 + 30,164 = 165,916 with trees, hold and repair buffers | placements (`runs/index.rst`), routes (`runs/column_route.rst`, `runs/top_route.rst`) | bcb046e, 4540f46 |
| SRAMs | 23 | 23: 16 `fakeram_256x128`, 7 `fakeregfile_128x64` | synthesis | bcb046e |
| Column start utilization | 52% | 52.0% at the floorplan, 60.5% routed (column 64.00 x 216.81 um, 13,876 um2 against the locked 13,900) | own target script on the closure pass (`runs/closure.rst`) | b2124c3 |
| Channels between columns | at most 12 um | 10.304 um (die 299.872 x 271.89 um) | own target check | 4540f46 |
| Pins | south edge only | every column and top pin on the south edge | column and top floorplans | 4540f46 |
| SLVT share | at most 25% of cells | column 9.9%, top 6.6% | own target check | 4540f46 |
| Hold buffers | under 10% of cell area | column 6.2% (2,764 buffers), top 6.8% (2,403) | own target check | 4540f46 |
| Routing layers | M6 column, M7 top | column on M2 to M6, top on M2 to M7; no router marker, open or short at either level | sign-off routing check at both levels | 4540f46 |
| Clock skew at port registers | within 5% of the period of the mean | sign-off clocks check passes at both levels | sign-off | 4540f46 |
| Static IR drop | 0.5% column, 2.5% top | column 0.751% VDD, 0.846% VSS (missed); top 2.588% VDD, 3.094% VSS (missed, measured in a scratch configuration, because a locked limit stops the check itself); a scratch rebuild with straps at half the pitch measured 2.38% and 2.07% but lost 52 ps of setup | sign-off; scratch rebuild (`runs/top_route.rst`) | 4540f46 |
| Slew | 150 ps on data nets, 80 ps on clock nets | column 12 pins over 150 ps at SS (worst 180.0 ps); top 710 pins over at SS (worst 410.4 ps); clock nets over 80 ps: column 5, top 3 | sign-off electrical, own target check | 4540f46 |
| DRC and LVS | clean | drc and lvs pass at both levels (SRAMs as LEF pins; the kit has no LVS deck) | sign-off | 4540f46 |
| Coverage | 90% of lines and branches | column 100% and 100%; top 100% of lines, 358 of 359 branches | sign-off coverage, in CI | 4540f46 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top: 27 of 30 and 19 of 20; column: 29 of 30 and 20 of 20 | `signoff --only mutants` at each level (`runs/bench.rst`) | ccc2f8c |
| Scan shift and four-state simulations | every chain shifts; no control output unknown after reset | pass on both routed netlists: 4 chains in the column, 20 at the top, four-state at the top | `make gate-sims` (`runs/gate_sims.rst`) | 4540f46 |
| Flat timing across the levels | setup and hold met in both modes | fails: func SS setup -173.4 ps, hold -39.4 ps at SS and -25.0 ps at FF; with 10 ps of hold uncertainty 307 endpoints miss at FF, all in the top | `make flat-timing` (`runs/flat_timing.rst`) | 4540f46 |
| Sign-off | SIGNOFF PASS at both levels | column SIGNOFF OPEN (ir, slack, electrical); top SIGNOFF OPEN (power, ir, slack, electrical, levels) | `runs/signoff.rst` | 4540f46 |
| Change order ECO | under 3% of instances, WNS at SS at or above zero | not built | | |

## Using the repository

The project needs these installed tools: the machine's `signoff` command (the project's
sign-off), Yosys with its built-in `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout with its Python module, and OpenROAD-flow-scripts' ASAP7 platform under
`$FLOW_HOME` (read in place). `make model` also needs rumur, which `apt-get install rumur`
provides.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks of both levels (lock, design, bench, mutants and coverage), the column through global placement and scan stitching with its floorplan and scan checks, the top's synthesis, and the early sign-off of both levels |
| `make column-final` | `erc_column` from synthesis to its routed database, netlist, SPEF, SDC and GDS under `build/erc_column/`, with a repair round on extracted wires (`FINAL_REPAIR=0` skips it) |
| `make top-final` | The same for `erc_top` under `build/erc_top/`, on views of the routed column (`make top-abstract` writes them, one corner a session) |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff run` on both configurations, the gate-level simulations, flat timing and the own target checks. It takes hours |
| `make handoff` | Collects the GDS, the column's LEF and Liberty, the netlists, SPEF and SDC of each level under `build/handoff/` |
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
