# Ambriz-ERC

Ambriz-ERC is the embedding row cache and bag-reduction engine of a recommendation inference
accelerator, built in ASAP7 for 1.06 GHz (943 ps at SS, 0.63 V, 100 C). Lookups arrive one per
cycle, probe a 4-way, 128-set tag array, and read their row of 128 block floating point elements
from four identical column partitions. Each column shifts its 32 mantissas to the bag's anchor
exponent, adds them into double-buffered 32-bit sums, and normalizes the finished bag to BF16.
Misses are fetched over a 256-bit AXI4 read port, results leave on a 512-bit AXI4-Stream port,
and an AXI4-Lite port holds the control registers. The top level `erc_top` holds four copies of
the hardened partition `erc_column` and 23 SRAM macros in all.

![erc_top after placement](runs/erc_top_placed.png)

The design is **not signed off**. Both levels are synthesized at full size and placed on their
own floorplans with timing repair at SS. The clock trees, routing, GDS, the hold and transition
ECO and a whole `signoff` run are not done yet. Every open item is listed in `signoff/pending`,
the project's one list of open items.

## Targets

Figures from placement use an ideal clock, placement parasitics and the typical-only SRAM
models, so they are estimates. Each figure names the run record under `runs/` and the commit
whose files produced it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, placed | 943 ps; placed WNS no worse than -47 ps at this stage | column +11.7 ps, top +9.7 ps, TNS 0 at both (ideal clock) | column and top placement, final (`runs/index.rst`) | bcb046e |
| C2 into the columns' access registers | one cycle | +34.7 to +139.3 ps over the four columns | top placement, final | bcb046e |
| AXI4-Lite clock | 1886 ps, divided from `clk` | generated clock on `u_lite_gate`, timed in the same runs | top placement, final | bcb046e |
| Hit throughput | at least 1.0 row a cycle, bags of four or more | 1.0 (2160 lookups in 2160 offered cycles) | bench `test=workload` | f072810 |
| Lookup latency | at most 7 cycles port to accumulator | 6 cycles after acceptance by design; no run measures it | | |
| Placed cells | about 117,000 | 133,638 cells, 145,423 with taps and endcaps (4 x 27,542 + 23,470) | placements, final | bcb046e |
| SRAMs | 23 | 23: 16 `fakeram_256x128`, 7 `fakeregfile_128x64` | synthesis | bcb046e |
| Column start utilization | 52% | 51.6% at the floorplan (column 64.00 x 216.81 um) | column placement, final | bcb046e |
| Channels between columns | at most 12 um | 10.304 um (die 299.872 x 239.49 um) | top placement, final | bcb046e |
| Pins | south edge only | every column and top pin on the south edge (the column's by the floorplan check, the top's as placed by its floorplan script) | column and top placement, final | bcb046e |
| SLVT share | at most 25% of cells | column 9.6%, top 6.9% | placements, final | bcb046e |
| Routing layers | M6 column, M7 top | set in the flow; not routed yet | | |
| Hold buffers | under 10% of cell area | not run: no clock tree yet | | |
| Static IR drop | 0.5% column, 2.5% top | not run | | |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top: 27 of 30 over all modules, 18 of 20 in control; column: 29 of 30, 20 of 20 | `signoff --only mutants` at each level (runs/bench.rst) | 61c72cd |
| Sign-off | SIGNOFF PASS at both levels | not run whole; early runs SIGNOFF PARTIAL at both levels | `make ci` in a clean clone | 3c175bf |
| Change order ECO | under 3% of instances, WNS at SS at or above zero | not built | | |

## Using the repository

The project needs these installed tools: the machine's `signoff` command (the project's
sign-off), Yosys with its built-in `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout, and OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME` (read in place).
`make model` also needs rumur, which `apt-get install rumur` provides.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks of both levels (lock, design, bench and mutants), the column through global placement and scan stitching with its floorplan and scan checks, the top's synthesis, and the early sign-off of both levels |
| `make column-place` | Synthesis, scan, floorplan, power grid, global placement, chains and placement of `erc_column` under `build/erc_column/` |
| `make top-place` | The same for `erc_top` under `build/erc_top/`, on views of the placed column |
| `make top-picture` | The layout picture of the placed top |
| `make model` | The Murphi models of the miss and replay protocol (outside CI) |

`build/` holds every generated file and is never committed. Each stage saves a database and
reruns only when the content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | The self-checking testbench and the SRAM and clock-gate simulation models |
| `model/` | The reference model (`erc_model.py`) and the protocol models |
| `tests/cases/` | Generated format cases and their expected results |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | The Tcl flow library (`lib/`) and each level's setup, floorplan, clock and ECO files |
| `signoff/` | Sign-off configurations, the locked limits and the open items |
| `doc/` | The specification (`plan.rst`), the interface, integration notes and the review table |
| `runs/` | The table of runs, run records, report excerpts and the layout picture |
