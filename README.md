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

The design is **not signed off**. The latest figures come from the sixteenth closure pass
(`runs/closure_sixteenth_pass.rst`): one `make signoff` from an empty build folder at
`d03d2ac`, stopped after the top's sign-off, before the top's ECO of the next stepping, when the pass closed. The column
gives **SIGNOFF PASS** (setup +10.0 ps at SS, hold +4.4 ps at FF), and so does its ECO of the
next stepping (1.9077% of cells changed, setup +6.0 ps, hold +4.2 ps with 10 ps); a second
clean build of the column on other cores gave the same products byte for byte. The top meets
setup (+3.9 ps at SS) and hold (+4.0 ps at FF); its sign-off gave **SIGNOFF FAIL**, 26
passed, failed only because the run's `signoff/pending` still held the row `erc_top:slack` of
the previous top, which covered no miss (the row is gone at the commit after the run). `make targets` passes at both levels, with no clock net over
80 ps and no data net over 150 ps at SS or FF. Flat timing meets hold in both modes and finds
no net over its limit, but misses setup by 3.4 ps on two output ports whose budget counts
from the flat design's mean clock arrival. The top's ECO of
the next stepping did not run in this pass. A later commit, `2ea03b7`, changes the
top's clock tree script (nets held to 60 ps on a global route); no `make signoff` has run with
it. Release 1.0 has not been made.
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
| Core clock at SS, column | 943 ps, WNS at or above 0 | +10.0 ps at SS, both modes (routed -50.9 ps, final round +0.5 ps extracted, threshold swap of 23 cells; the repeater pass found no net) | column sign-off in `make signoff` from an empty build folder (`runs/closure_sixteenth_pass.rst`) | d03d2ac |
| Hold, column | at or above 0 with 6 ps uncertainty | +4.4 ps at FF, both modes | same run | d03d2ac |
| Core clock at SS, top | 943 ps, WNS at or above 0 | +3.9 ps at SS in the top sign-off's timing reports (func SS); flow: routed -47.3 ps, final round -39.8 ps extracted, threshold swap -1.8 ps, size-up +3.9 ps once routed | top sign-off in `make signoff` from an empty build folder (`runs/closure_sixteenth_pass.rst`) | d03d2ac |
| Hold, top | at or above 0 with 6 ps uncertainty | +4.0 ps at FF in the functional mode (sign-off's timing reports) | same run | d03d2ac |
| Hit throughput | at least 1.0 row a cycle, bags of four or more | 1.0 (2160 lookups in 2160 offered cycles) | sign-off bench `test=workload`, top sign-off in `make signoff` | b88711e |
| Lookup latency | at most 7 cycles port to accumulator | 6 cycles, all 2,160 hits of the workload run (measured by `make latency`; the sign-off bench may not reach inside the design, so the locked goal stays open as a `tool:` row; tried again with signoff 1.6d at `bf83441`, same result) | latency step of `make signoff` (`runs/bench.rst`, `runs/closure_sixteenth_pass.rst`) | d03d2ac |
| Placed cells | about 117,000 | 115,342 logic cells over both levels (sign-off's `all_levels_cells`); 4 x 31,275 + 25,858 = 150,958 placed standard cells with trees, hold and repair buffers | sign-off of both levels (`runs/closure_fifteenth_pass.rst`) | 47a77b7 |
| SRAMs | 23 | 23: 16 `fakeram_256x128`, 7 `fakeregfile_128x64` | synthesis | bcb046e |
| Column start utilization | 52% | 52.2% at the floorplan, 60.6% routed (column 64.00 x 216.81 um, 13,876 um2 against the locked 13,900) | `make targets` in `make signoff` | b88711e |
| Channels between columns | at most 12 um | 10.304 um (die 299.872 x 271.89 um, 81,532 um2 against the locked 81,600) | `make targets`, top sign-off goals in `make signoff` | b88711e |
| Pins | south edge only | every column and top pin on the south edge | column and top floorplans | b2124c3 |
| SLVT share | at most 25% of cells | column 9.7%, top 8.7% | `make targets` by hand on the run's products (`runs/closure_sixteenth_pass.rst`) | d03d2ac |
| Hold buffers | under 10% of cell area | column 6.1% (2,760 buffers), top 3.9% (1,458) | same | d03d2ac |
| Routing layers | M6 column, M7 top | column on M2 to M6 (clock nets on M5 and M6), top on M2 to M7; no router violation, open or short at either level | sign-off routing check (`runs/closure_fifteenth_pass.rst`) | 47a77b7 |
| Clock skew at port registers | within 5% of the period of the mean | sign-off clocks check passes at both levels (column port skew 21.8 ps, top 35.6 ps) | sign-off of both levels (`runs/closure_fifteenth_pass.rst`) | 47a77b7 |
| Static IR drop | 0.5% column, 2.5% top | column 0.351%, top 2.427% (both pass) | sign-off of both levels (`runs/closure_fifteenth_pass.rst`) | 47a77b7 |
| Slew | 150 ps on data nets, 80 ps on clock nets | `make targets` passes at both levels: no clock net over 80 ps and no data net over 150 ps at SS or FF; flat timing agrees in both modes (the register tree's `clknet_5_10_0_clk_regs` read 79.7 ps at the routing stage and took a BUFx24 in the final stage); TT not read | `make targets` and `make flat-timing` by hand on the run's products (`runs/closure_sixteenth_pass.rst`) | d03d2ac |
| DRC and LVS | clean | drc and lvs pass at both levels (SRAMs as LEF pins; the kit has no LVS deck) | sign-off of both levels (`runs/closure_fifteenth_pass.rst`) | 47a77b7 |
| Coverage | 90% of lines and branches | column 100% and 100%; top 100% of lines, 99.7% of branches | sign-off coverage of both levels (`runs/closure_fifteenth_pass.rst`), and in CI | 47a77b7 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top: 90% (27 of 30) and 95% (19 of 20); column: 96.7% (29 of 30) and 100% | sign-off mutants of both levels (`runs/bench.rst`, `runs/closure_fifteenth_pass.rst`) | 47a77b7 |
| Scan shift and four-state simulations | every chain shifts; no control output unknown after reset | pass (3 of 3): 4 chains in the column, 20 at the top, four-state at the top, on the routed netlists | `make gate-sims` (`runs/closure_fifteenth_pass.rst`) | 47a77b7 |
| Flat timing across the levels | setup and hold met in both modes | **fail** on setup alone: functional mode **-3.4 ps** at SS on 2 endpoints (`m_axis_tdata[224]` and `[246]` from `u_bag_control.u_result_stream.beat_select[4]`, output budgets counted from the flat mean arrival); hold met with 6 ps in both modes (func +1.9 ps at SS, +4.0 ps at FF; shift +2.9 and +4.0 ps); with the next stepping's 10 ps, -2.1 ps (func) and -1.1 ps (shift) at SS on 1 endpoint | `make flat-timing` by hand on the run's sign-off products (`runs/closure_sixteenth_pass.rst`) | d03d2ac |
| Sign-off | SIGNOFF PASS at both levels | column: **SIGNOFF PASS** (27 passed); top: **SIGNOFF FAIL**, 26 passed, failed only on the stale pending row `erc_top:slack` ("nothing fails under the pending row"), open on the latency goal's `tool:` row; setup +3.94 ps, hold +4.01 ps, 258.4 mW; not signed off | sign-off of both levels in `make signoff` (`runs/closure_sixteenth_pass.rst`) | d03d2ac |
| Change order ECO | under 3% of instances, WNS at SS at or above zero | column: **SIGNOFF PASS** `erc_column_eco` (28 passed; 1.9077% of cells changed; setup +6.0 ps, hold +4.2 ps at FF with 10 ps), `make signoff` at d03d2ac. Top: not run on the top of d03d2ac (the run was stopped after the top's sign-off when the pass closed); the last top ECO that ended, on the top of `bcbf4fa`: `erc_top_eco` **SIGNOFF OPEN**, 27 passed (2.2799% changed; setup **-15.6 ps** on 2 endpoints; hold +3.7 ps at FF with 10 ps; **30 pins over 110 ps** at SS) | `runs/closure_sixteenth_pass.rst`, `runs/closure_twelfth_pass.rst` | d03d2ac, bcbf4fa |

## Known issues

The sign-off command's electrical check judges every pin against the SDC's 150 ps limit and
does not apply the SDC's 80 ps limit on clock paths to the clock tree's pins, so a clock net
over 80 ps passes it. `make targets` and `make flat-timing` set that limit on the design and
count the clock nets over it at SS and FF (flat timing in both modes). The items below are
named as a sign-off report would name them. At `cdea527` the TT corner and the shift mode were
read in a separate OpenSTA session on sign-off's parasitics, which is not part of the
repository; in this pass the TT corner was not read.

| Item | At `47a77b7` (fifteenth pass) | At `d03d2ac` (sixteenth pass) |
|---|---|---|
| `erc_top:electrical:slew/func/SS` | 1 clock pin over 80 ps: `clkbuf_u_lookup_control_u_tag_array_g_macro1_u_tags_u_macro/A` at 95.3 ps (flat timing) | 0 (`make targets`, flat timing) |
| `erc_top:electrical:slew/func/FF` | the same pin at 84.9 ps (flat timing) | 0 (`make targets`, flat timing) |
| `erc_top:electrical:slew/shift/SS`, `shift/FF` | the same net (flat timing) | 0 (flat timing) |
| `erc_top:electrical:slew/*/TT` | not read | not read |
| `erc_column:electrical:slew/*` | 0 at SS and FF (`make targets`) | 0 at SS and FF (`make targets`) |

The repeater pass that ends the final stage of both levels (`flow/lib/split.tcl`) takes every
clock net with a pin above 78 ps at SS in the flow's extraction and tries the stronger buffers
of its driver's flavor, weakest first; it keeps one only if the loads come under 78 ps, no
load's clock arrival moves by more than 5 ps, and setup and hold stay above their floors. In
the sixteenth pass it kept a BUFx24 for `clknet_5_10_0_clk_regs` (loads 74.2 ps, arrivals
moved 2.3 ps). The size-up obeys the same rule.

## Open items

Each has its figure and cause in `signoff/pending`, but for the last five, which are
weaknesses of the flow:

- The top's sign-off in the run of `d03d2ac` gave SIGNOFF FAIL on one item: the run's
  `signoff/pending` still held the row `erc_top:slack` of the previous top, which this top no
  longer misses (+3.94 ps at SS). The row is gone at the commit after the run; no sign-off
  has run with the file as it is now.
- `erc_top_flat_timing`: flat timing misses setup by 3.4 ps on two output ports
  (`m_axis_tdata[224]` and `[246]`), whose output budget counts from the mean clock arrival
  over every register of the flat design, the columns' included.
- `erc_top_eco:slack`, `erc_top_eco:electrical` and `next_stepping_flat_timing_targets`: the
  top's ECO of the next stepping and its checks did not run on this top; the run was stopped
  when the pass closed. The base top has 9 data nets over the stepping's 110 ps at SS in
  `make targets` (204 pins were left over 110 ps after the ECO session on the previous top).
- No `make signoff` has run to its end. The run at `d03d2ac` was stopped after the top's
  sign-off; `2ea03b7`, after it, changes the top's clock tree (global-route check of the
  tree's nets), so the top at the current commit has not been laid out.
- `erc_top:goals:bench_lookup_latency_cycles` and the same row for `erc_top_eco`: `tool:`
  rows. The goal's point lies inside the design, which the sign-off bench may not reach;
  `make latency` stands in for it (6 cycles against 7). Tried again at `bf83441` with signoff
  1.6d: the design check failed on `bench/inside` at the same 15 places.
- The top's final round routes the whole top anew and loses part of what it repairs on
  estimates: 11.2 ps in the sixteenth pass (-28.6 ps on estimates, -39.8 ps extracted), 83.6 ps
  in the fifteenth.
- The placement estimate misses the router's detours on a few clock nets: at the routing
  stage of `d03d2ac`, `clknet_5_10_0_clk_regs` read 41.5 ps on it and 79.7 ps extracted
  (68.2 ps on a global route). `2ea03b7` holds the tree to 60 ps on a global route; it has run
  only in the clock tree stage of a trial top.
- The routed register tree comes out about 30 ps slower than its placement estimate, while
  the buffer chains that time the `lite_clk` branch and the columns do not; the clock script
  aims those 25 and 15 ps behind the register mean, figures read from one layout.
- The leftover rounds of a pass (`flow/lib/reroute.tcl`) still make the M3 and M5 strips
  beside a macro edge and print them, but the router of a session that has already routed
  does not take them in; the route mend sessions of the top's final stage and, since
  `bf83441`, of the top's ECO (`flow/lib/route_mend.tcl`) route with them.
- The column pin limits come from a ladder of drivers on the column's own layout, not from
  the top's nets; in this pass's flat timing one column input wire (`u_column1/wire3867/A`)
  read 150.18 ps while the last repeater pass found every column pin below its limit in the
  flow's extraction, so the limits are not safe everywhere (which pin feeds it was not
  traced). At 110 ps
  they take many more top nets: 127 column pins in the top's ECO at `cdea527` against 5 at
  150 ps in that base top.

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
| `make top-final` | The same for `erc_top` under `build/erc_top/`, on views of the routed column (`make top-abstract` writes them, one corner a session, each input's checks as a table over its transition), written as routed (`TOP_FINAL_REPAIR=1` adds the repair round), with the same threshold swap, then the repeater pass on the extracted layout (repeaters on data nets above the slew limit and on nets into column pins above each pin's limit from `erc_column_inputs.txt`; for a clock net above 78 ps a stronger driver, kept only if no load's arrival moves by more than 5 ps and setup and hold stay above their floors) and a size-up round, in which the clock leaves of registers and columns that still miss setup may take a weaker buffer where hold allows; then the repeater pass once more, which also takes each net of a failing setup path whose wire to a load takes over 25 ps, and a threshold swap. After the final round and at the end, what the last route left in the router's report is routed again in a session of its own |
| `make signoff` | Both revisions from a clean checkout: both levels to GDS, `signoff run` on both configurations, the ECOs of the next stepping and their sign-off runs, the gate-level simulations, the latency run, flat timing and the own target checks. The steps run in two lanes of cores (the top's builds on cores 0-7, the column's sign-off runs, its ECO and the own checks on 8-14), and the summary goes to `build/signoff/make/summary.txt`. Each run record under `runs/` gives the steps and times of its runs; the latest run in which every step ended, at `bcbf4fa`, is in `runs/closure_twelfth_pass.rst`, and the latest runs, from an empty build folder at `bf83441` to `47a77b7`, whose top ECO did not end, in `runs/closure_fifteenth_pass.rst` |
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
