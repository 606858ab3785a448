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

The design is **not signed off**. In the closure pass both levels were built again and run
whole through `signoff` (`runs/closure.rst`, `runs/signoff.rst`). The column gives SIGNOFF OPEN
with 25 checks passing and setup (-18.0 ps), hold (-2.8 ps at FF), slew and its VSS drop open.
The top, built on that column's final views, gives SIGNOFF OPEN with 25 checks passing, among
them power, IR drop, drc and lvs, and setup (-72.3 ps), hold (-1.6 ps at FF), slew, the lookup
latency goal and the column's verdict open (see the table).
The lookup latency goal can only be measured inside the design, which the sign-off bench may
not reach, so `make latency` stands in for it. The hold and transition ECO of the change order
is scripted (`make column-eco`, `make top-eco`, `signoff/*_eco.toml`) but has not yet produced a
stepping that passes (`runs/eco_next_stepping.rst`). `make signoff` has not been run as one
command from a clean checkout. Every open item is listed in `signoff/pending`, the project's one
list of open items.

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
| Core clock at SS, top | 943 ps, WNS at or above 0 | -72.3 ps, 125 of 8,822 endpoints (C2 tag compare into `u_column0/access_way[1]`); -30.5 ps routed, before the final round; outputs -14.4 ps (`scan_out[8]`) | top sign-off, closure pass (`runs/closure.rst`) | b2124c3 |
| Hold, top | at or above 0 with 6 ps uncertainty | -0.8 ps at FF in func (2 endpoints), -1.6 ps at FF in shift (7 endpoints) | top sign-off, closure pass | b2124c3 |
| Hit throughput | at least 1.0 row a cycle, bags of four or more | 1.0 (2160 lookups in 2160 offered cycles) | sign-off bench `test=workload`, top closure run (`runs/signoff.rst`) | b2124c3 |
| Lookup latency | at most 7 cycles port to accumulator | 6 cycles, all 2,160 hits of the workload run (measured by `make latency`; the sign-off bench may not reach inside the design, so the locked goal stays open) | `make latency` (`runs/bench.rst`) | cc4f796 |
| Placed cells | about 117,000 | 4 x 31,521 + 25,259 = 151,343 standard cells in the final layouts (sign-off's count, with trees, hold and repair buffers); 133,638 at the first placement | sign-off of both levels, closure pass (`runs/closure.rst`) | b2124c3 |
| SRAMs | 23 | 23: 16 `fakeram_256x128`, 7 `fakeregfile_128x64` | synthesis | bcb046e |
| Column start utilization | 52% | 52.0% at the floorplan, 60.5% routed (column 64.00 x 216.81 um, 13,876 um2 against the locked 13,900) | own target script on the closure pass (`runs/closure.rst`) | b2124c3 |
| Channels between columns | at most 12 um | 10.304 um (die 299.872 x 271.89 um, 81,532 um2 against the locked 81,600) | `make targets`, top sign-off goals, closure pass | b2124c3 |
| Pins | south edge only | every column and top pin on the south edge | column and top floorplans | b2124c3 |
| SLVT share | at most 25% of cells | column 10.3%, top 9.6% | `make targets` on the closure pass | b2124c3 |
| Hold buffers | under 10% of cell area | column 6.2% (2,776 buffers), top 2.9% (1,017) | `make targets` on the closure pass | b2124c3 |
| Routing layers | M6 column, M7 top | column on M2 to M6, top on M2 to M7; no router marker, open or short at either level | sign-off routing check, closure pass | b2124c3 |
| Clock skew at port registers | within 5% of the period of the mean | sign-off clocks check passes at both levels | sign-off, closure pass | b2124c3 |
| Static IR drop | 0.5% column, 2.5% top | column 0.351% VDD, 0.793% VSS (VSS missed, at the west end of the south band); top 2.425% VDD, 2.313% VSS (pass, with the slot straps) | column and top sign-off, closure pass (`runs/closure.rst`) | b2124c3 |
| Slew | 150 ps on data nets, 80 ps on clock nets | column 28 pins over 150 ps at SS (worst 204.4 ps); top 119 pins over at SS (worst 354.3 ps, the fill bus); clock nets over 80 ps at SS: column 5, top 3 | sign-off electrical, own target script (`runs/closure.rst`) | b2124c3 |
| DRC and LVS | clean | drc and lvs pass at both levels (SRAMs as LEF pins; the kit has no LVS deck) | sign-off, closure pass | b2124c3 |
| Coverage | 90% of lines and branches | column 100% and 100%; top 100% of lines, 99.7% of branches | sign-off coverage, closure pass, and in CI | b2124c3 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top: 90% (27 of 30) and 95% (19 of 20); column: 96.7% (29 of 30) and 100% | sign-off mutants, closure pass (`runs/bench.rst`) | b2124c3 |
| Scan shift and four-state simulations | every chain shifts; no control output unknown after reset | pass on both routed netlists: 4 chains in the column, 20 at the top, four-state at the top | `make gate-sims` on the closure pass | b2124c3 |
| Flat timing across the levels | setup and hold met in both modes | fails: func SS setup -154.5 ps (C2 tag compare into column 1's access register), hold -5.5 ps at SS and -2.8 ps at FF; with 10 ps of hold uncertainty 107 endpoints miss at FF (7 in the top, 25 in each column) | `make flat-timing` (`runs/closure.rst`) | b2124c3 |
| Sign-off | SIGNOFF PASS at both levels | column SIGNOFF OPEN, 25 passed (ir, slack, electrical open); top SIGNOFF OPEN, 25 passed (slack, electrical, levels, goals open; power 257.3 mW, ir, drc and lvs pass) | `runs/signoff.rst` | b2124c3 |
| Change order ECO | under 3% of instances, WNS at SS at or above zero | scripted, not passing: the column's first run on the previous base changed 480 cells (1.5%) but fell to -161.7 ps of setup; the top's first run needed 1,115 cells (4.3%) and did not finish | `make column-eco`, `make top-eco` (`runs/eco_next_stepping.rst`) | 92e0982 |

## Using the repository

The project needs these installed tools: the machine's `signoff` command (the project's
sign-off), Yosys with its built-in `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout with its Python module, and OpenROAD-flow-scripts' ASAP7 platform under
`$FLOW_HOME` (read in place). `make model` also needs rumur, which `apt-get install rumur`
provides.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks of both levels (lock, design, bench, mutants and coverage), the column through global placement and scan stitching with its floorplan and scan checks, the top's synthesis, and the early sign-off of both levels |
| `make column-final` | `erc_column` from synthesis to its routed database, netlist, SPEF, SDC and GDS under `build/erc_column/`, with a repair round on extracted wires when the routed column misses timing or slew (`FINAL_REPAIR=0` skips it) |
| `make top-final` | The same for `erc_top` under `build/erc_top/`, on views of the routed column (`make top-abstract` writes them, one corner a session) |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff run` on both configurations, the gate-level simulations, flat timing and the own target checks. It takes hours |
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
