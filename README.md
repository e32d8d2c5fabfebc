# hiz_cull

`hiz_cull` is the hierarchical-depth reload and cull unit of a tile-based mobile GPU. After a
partial render it reloads the saved D24S8 depth as a 512-bit stream, keeps a 64-bit summary of
each of its 4,096 tiles in SRAM, and tests every newly binned primitive against those summaries,
four tiles a cycle, before the allocator gives it parameter-buffer space. The GPU carries two
copies, each owning the 32-pixel tile columns of one parity. This repository holds the RTL, its
testbench and models, the constraints by mode, and a make-driven flow that takes the block to GDS
on ASAP7 with M8 and M9 removed (signals on M2 to M7) at 1.1 GHz.

![Routed layout of release 1.0, cells coloured by unit](doc/images/layout.png)

The routed block, 185.76 um square, drawn by `make pictures` from the routed DEF of run 015.
Standard cells are coloured by unit: orange for the reload path (ingest, reduction tree,
writer), blue for the summary banks and cull lanes, green for the tile walker, the crossbar's
shared logic and the interlock, yellow for the primitive queue, red for retire, and purple for
the AHB slave, registers and synchronizers. Grey marks what the layout added (clock tree,
hold, repair and port buffers, the `scan_en` tree, ties and taps). The outlined boxes are the
SRAMs: 16 summary macros in four bank columns, the four state macros at the foot of the lane
channels and the four queue macros at the top of the spine. Pin marks take the colour of the
unit they serve. The routing is in [doc/images/routing.png](doc/images/routing.png).

## Status

This is **release 1.0**, commit 707759e. `make release` on a fresh clone of that commit with
an empty `build/` gave **SIGNOFF PASS** under the release bars (run 015): 30 checks passed,
17 planted faults were caught, nothing is pending, every own check passed, and `make handoff`
built the views for the GPU top with all ten of their checks passing. The hand-off views come
from the routed database of that run, and [doc/release.rst](doc/release.rst) says what the
release contains and how to rebuild it. The layout is the one of run 014 (same final DEF),
the first complete run after the `scan_en` constraints changed, and the RTL is frozen as of
run 013.

Closed since run 013: the `scan_en` tree is timed in shift mode and the flow no longer repairs
it against the functional crossing bound; every drawn mutant and every planted fault is
caught; the two-lane configuration runs in CI; every hand-off view is checked. Open items are
listed at the end.

| Target (at SS 0.63 V 100 C with 5% OCV, hold at FF too) | Limit | Measured | Run |
|---|---|---|---|
| Core period, setup slack at SS | 909 ps, 27 ps uncertainty | +56.1 ps | 015 |
| Hold slack at FF | 8 ps uncertainty | +8.5 ps | 015 |
| Port budgets (dep 455 ps, prim and alloc 365 ps, AHB 1.25 ns) | met | met, port skew 16.6 ps | 015 |
| Shift mode at 100 MHz, scan_en tree included | met | setup +250.6 ps, hold +8.5 ps; worst scan_en path +4,099 ps setup and +50.5 ps hold (run 014, same layout) | 015 |
| Core skew, across the root gates | at most 80 ps | 40.0 ps (SS), 26.3 ps (FF) | 015 |
| SLVT share of cells | at most 32% | 5.2% | 015 |
| Grid straps on M6 and M7 | at most 25% of tracks | 24.0% and 24.0% | 015 |
| Static IR drop per rail | at most 3% | VDD 2.87%, VSS 2.64% (estimate) | 015 |
| Idle standard-cell power over full load | at most 15% | 11.8% (estimate) | 015 |
| No shape or via above M7 | none | none, in the DEF and the GDS | 015 |
| Square outline at 53% utilization, fixed at RTL freeze | 34,500 to 34,510 um2 | 53.7%, die 185.76 x 185.76 um = 34,507 um2 | 015 |
| Tile tests per lane per 1,000 cycles | at least 1,000 | 1,000 (4 lanes, 4,000 a kcycle; 2 lanes in CI, 2,000) | 015 |
| Cycles per reloaded tile | at most 64 | 64 | 015 |
| Primitive accepted to allocation request | at most 12 cycles | 9 (10 with two lanes, in CI) | 015 |
| Lanes | 2 to 4 | 4 signed off, 2 simulated and synthesized | 015 |
| Size | about 50,000 cells, an estimate; 44,000 planned, at most 1.5 times | 21,270 synthesized, 27,118 standard cells routed | 015 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 015 |
| Planted faults caught | every one | 17 of 17, two at release only | 015 |
| Coverage, lines and branches | at least 90% | 100%, 100% | 015 |

Figures from run 015 are those of its routed database, which is the layout of run 014 (final
DEF sha256 0419bd9a in both). Figures marked as estimates rest on the SRAMs' typical-only
abstracts and the specification's macro power figures. Paths through the SRAMs carry a 10%
derate for the same reason. The two-lane configuration is built only for the testbench
(`make sim-two-lanes`, in CI) and one synthesis (17,432 cells with the macros).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests and a
regeneration check of the directed cases, the sign-off command's function checks (lock, design,
bench, coverage, mutants), the cases and the workload with two lanes, the flow through placement
with its own floorplan and scan check, equivalence of the placed netlist with the RTL, and the
early sign-off run on the placed DEF. It takes about five minutes here.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make signoff` | rebuilds every result from the checkout to GDS, runs the sign-off command (planted faults included) and the own checks; `SIGNOFF_FLAGS=--record` records its figures |
| `make release` | from a clean checkout: the same under the release bars, with the hand-off views built and checked first |
| `make pictures` | the two layout pictures in `doc/images/` |
| `make sim-two-lanes`, `make synth-two-lanes` | the testbench's cases and workload, and synthesis, with two lanes |
| `make buffer-classes` | the routed block's hold and repair buffers by what they serve |
| `make sim`, `make sim-verilator` | every testbench run in the simulator or in Verilator |
| `make model` | the Murphi models of the reload-against-cull protocol (outside CI, a few minutes) |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make place`, `make checks` | the flow through placement, and the own layout checks |
| `make handoff` | the views for the GPU top (GDS, LEF, Liberty by corner, netlist, SPEF, SDC), each checked |

Build results go to `build/`. Stages are redone when the content of their inputs changes.

The flow needs the machine's installed tools: the `signoff` command (the project's sign-off,
which runs its own open tools), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge,
Verilator, the ASAP7 platform of the installed flow scripts (`$FLOW_HOME`), Python 3 with pytest,
and `rumur` for `make model` (installed from Debian when missing).

## Contents

| Path | Contents |
|---|---|
| `doc/specification.rst` | the plan: units, memories, pipeline, clocks, budgets, floorplan and grid |
| `doc/interface.rst` | ports, records, registers and resets, exactly enough to verify from |
| `doc/cull_path.rst`, `doc/reload_path.rst` | the two paths as built |
| `doc/floorplan.rst` | floorplan, pins, grid, clock tree and scan as built, with their sizes |
| `doc/design_review.rst` | the review's findings, their fixes and the tests that cover them |
| `doc/own_checks.rst`, `doc/integration.rst` | the project's own checks, and notes for the GPU top |
| `doc/release.rst` | release 1.0: contents, known limitations and how to rebuild it |
| `rtl/` | SystemVerilog RTL, one module per file, file list `rtl/hiz_cull.f` |
| `tb/`, `tests/cases/` | the self-checking testbench, the directed cases it replays, and the planted faults (`tests/cases/faults/`) |
| `model/` | the Python reference model with its case generator, and the Murphi models |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and the flow's own entry |
| `setup/` | the script that trims the installed kit to the M7-top stack, and the macro views for power |
| `flow/` | the layout flow: per-block setup, floorplan, grid, clock and ECO files, and stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits, the planted faults and the grid's feed points |
| `runs/` | the run table `runs/runs.csv`, a record of each run that decided something, and sign-off's recorded figures `runs/signoff.csv` (written by `signoff run --record`) |
| `tools/` | everything that names the tools, with their versions |

## Open items

- The SRAM clock pins stay on the tree builder's register tree. Hanging them on register-tree
  leaves by hand made them 100 to 265 ps late, so that variant is kept in the flow but switched
  off (run 006).
- The SRAM macros have no layout in the kit. The GDS holds them as empty cells, which the GPU
  top must fill with the real SRAM layouts, and every SRAM figure is an estimate from
  typical-only abstracts.
- The drc check reads the flow's deck on 73 of the die's 361 windows, as the sign-off command
  samples them. ASAP7 has no LVS deck, so the lvs check traces metal and vias to the cells'
  pins and extracts no devices.
- The timing views cover functional mode only, and no GPU top exists here, so the views have
  not been read into one and no flat timing across a top was run.
- Margins are small: IR drop on VDD is 2.87% against 3%, which leaves the package and the top
  0.13%, and both grid layers stand at 24% of their tracks against 25%.
- The routed block carries 2,527 hold buffers, most on the depth inputs (998), the SRAM inputs
  (650) and the shift paths (632). Run 014 names three causes (port hold padded past the flow's
  margin, the kit's hold delay cells barred by the cell exclusions, and chains stitched before
  the tree), and none has been changed yet.
- Core skew rose from 23.3 ps (run 013) to 40.0 ps with run 014's placement. It is well inside
  80 ps, and the cause was not traced.
- The testbench bounds each bank's state-macro enables only in the workload, which sends no
  EPOCH, because the epoch pass's repeated reads cannot be counted from outside.
- The writer's own stall (R1) is redundant with the bank booking at the ports: without it only
  `STALLS` changes, which the interlock run now checks exactly.
