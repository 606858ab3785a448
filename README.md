# Ambriz-ERC

Ambriz-ERC is the embedding row cache and bag-reduction engine of a recommendation inference
accelerator, built in ASAP7 for 1.06 GHz (943 ps at SS, 0.63 V, 100 C). Lookups arrive one per
cycle, probe a 4-way, 128-set tag array, and read their row of 128 block floating point elements
from four identical column partitions. Each column shifts its 32 mantissas to the bag's anchor
exponent, adds them into double-buffered 32-bit sums, and normalizes the finished bag to BF16.
Misses are fetched over a 256-bit AXI4 read port, results leave on a 512-bit AXI4-Stream port,
and an AXI4-Lite port holds the control registers. The top level `erc_top` holds four copies of
the hardened partition `erc_column` and 23 SRAM macros in all.

![erc_column after routing](runs/erc_column_final.png)

The design is **not signed off**. The column has been routed to GDS and run whole through
`signoff`, which gives SIGNOFF OPEN: 25 checks pass, and setup, hold, slew and IR drop are open.
The top has been rebuilt on the routed column's views through its clock tree (setup WNS -101.4
ps and hold -128.9 ps at that stage, estimated), but it has no routed database yet: global
routing left 36 overflowed edges in the strip under the columns, and the detailed router stopped
on a register-file pin that it could not reach (`runs/top_route.rst`). So the top has no GDS and
no whole sign-off run. Every open item is listed in `signoff/pending`, the project's one list of
open items. The hold and transition ECO of the change order has not been built.

The RTL is frozen at commit `f072810` (see the plan's section "RTL freeze"). After the freeze,
an RTL change needs a reason from a report, a review or a failing test.

## Targets

Figures from placement and the clock tree use placement parasitics, and every figure rests on
the typical-only SRAM models, so all are estimates in that respect. Each figure names the run
record under `runs/` and the commit whose files produced it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, column | 943 ps, WNS at or above 0 | -69.0 ps, 1,950 of 10,178 endpoints (extracted, no repair after routing); the repair round, run in a scratch folder, gives -44.5 ps | column sign-off, whole run (`runs/signoff.rst`); repair round (`runs/column_route.rst`) | 995101a, 8a42dac |
| Hold at FF, column | at or above 0 with 6 ps uncertainty | -23.7 ps, 18 scan-input endpoints; +10.1 ps after the repair round (scratch) | column sign-off, whole run; repair round | 995101a, 8a42dac |
| Core clock at SS, top | 943 ps, WNS at or above 0 | -101.4 ps after the clock tree and its repair (estimate); not routed | top clock tree (`runs/top_clock_tree.rst`) | 4f5ad86 |
| Hit throughput | at least 1.0 row a cycle, bags of four or more | 1.0 (2160 lookups in 2160 offered cycles) | sign-off bench `test=workload` (`runs/signoff.rst`) | 995101a |
| Lookup latency | at most 7 cycles port to accumulator | 6 cycles after acceptance by design; no run measures it | | |
| Placed cells | about 117,000 | 133,638 cells at placement, 145,423 with taps and endcaps (4 x 27,542 + 23,470); the routed column has 33,748 with its tree and hold buffers | placements (`runs/index.rst`), column route | bcb046e, 995101a |
| SRAMs | 23 | 23: 16 `fakeram_256x128`, 7 `fakeregfile_128x64` | synthesis | bcb046e |
| Column start utilization | 52% | 51.6% at the floorplan, 60.2% routed (column 64.00 x 216.81 um) | own target check (`runs/targets.rst`) | 995101a |
| Channels between columns | at most 12 um | 10.304 um (die 299.872 x 250.29 um) | top floorplan | 4f5ad86 |
| Pins | south edge only | every column and top pin on the south edge | column and top floorplans | bcb046e |
| SLVT share | at most 25% of cells | column 9.6% routed | own target check | 995101a |
| Hold buffers | under 10% of cell area | column 5.8% (2,603 buffers, 265.7 um2) | own target check | 995101a |
| Routing layers | M6 column, M7 top | column routed on M2 to M6, no wire above M6, no router marker, no open or short | column sign-off (routing) | 995101a |
| Clock skew at port registers | within 5% of the period of the mean | column: sign-off clocks check passes (32.9 ps of 47.15 ps at SS) | column sign-off | 995101a |
| Static IR drop | 0.5% column, 2.5% top | column 0.739% VDD, 0.848% VSS (missed) | column sign-off | 995101a |
| Slew | 150 ps on data nets, 80 ps on clock nets | column: 38 pins over 150 ps at SS, 5 clock nets over 80 ps | column sign-off, own target check | 995101a |
| DRC and LVS | clean | column: drc and lvs pass (SRAMs as LEF pins; the kit has no LVS deck) | column sign-off | 995101a |
| Coverage | 90% of lines and branches | column 100% and 100%; top 100% of lines, 358 of 359 branches | sign-off coverage, in CI | e766c6c |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top: 27 of 30 and 18 of 20; column: 29 of 30 and 20 of 20 | `signoff --only mutants` at each level (`runs/bench.rst`) | 61c72cd |
| Scan shift and four-state simulations | every chain shifts; no control output unknown after reset | pass on the column's final netlist (4 chains) and on the top's clock-tree netlist (20 chains, four-state); not run on a routed top | `runs/gate_sims.rst` | 44b0cbe |
| Flat timing across the levels | setup and hold met in both modes | fails: func SS setup -139.8 ps, FF hold -27.1 ps (routed columns with the top's clock-tree database) | `runs/flat_timing.rst` | db132af, 4f5ad86 |
| Sign-off | SIGNOFF PASS at both levels | column SIGNOFF OPEN (ir, slack, electrical), top not run whole | `runs/signoff.rst` | 995101a |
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
| `make column-final` | `erc_column` from synthesis to its routed database, netlist, SPEF, SDC and GDS under `build/erc_column/`; `FINAL_REPAIR=0` skips the repair round on extracted wires, as in this pass |
| `make top-final` | The same for `erc_top` under `build/erc_top/`, on views of the routed column (`make top-abstract` writes them, one corner a session) |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff run` on both configurations, the gate-level simulations, flat timing and the own target checks. It takes hours |
| `make handoff` | Collects the GDS, the column's LEF and Liberty, the netlists, SPEF and SDC of each level under `build/handoff/` |
| `make gate-sims` | Scan shift through every chain of both final netlists and the four-state run of the top |
| `make flat-timing` | Flat timing of the top with each column's netlist and SPEF, in both modes at SS and FF |
| `make targets` | The targets that `signoff` does not measure, on each level's final database |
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
