# hiz_cull

`hiz_cull` is the hierarchical-depth reload and cull unit of a tile-based mobile GPU. After a
partial render it reloads the saved D24S8 depth as a 512-bit stream, keeps a 64-bit summary of
each of its 4,096 tiles in SRAM, and tests every newly binned primitive against those summaries,
four tiles a cycle, before the allocator gives it parameter-buffer space. The GPU carries two
copies, each owning the 32-pixel tile columns of one parity. This repository holds the RTL, its
testbench and models, the constraints by mode, and a make-driven flow that takes the block to GDS
on ASAP7 with M8 and M9 removed (signals on M2 to M7) at 1.1 GHz.

![Routed layout of release 1.1, cells coloured by unit](doc/images/layout.png)

The routed block, 185.76 um square, drawn by `make pictures` from the routed DEF of run 017.
Standard cells are coloured by unit: orange for the reload path (ingest, reduction tree,
writer), blue for the summary banks and cull lanes, green for the tile walker, the crossbar's
shared logic and the interlock, yellow for the primitive queue, red for retire, and purple for
the AHB slave, registers and synchronizers. Grey marks what the layout added (clock tree,
hold, repair and port buffers, the `scan_en` tree, ties and taps). The outlined boxes are the
SRAMs: 16 summary macros in four bank columns, the four state macros at the foot of the lane
channels and the four queue macros at the top of the spine. Pin marks take the colour of the
unit they serve. The routing is in [doc/images/routing.png](doc/images/routing.png).

## Status

This is **release 1.1**, commit 2a6a138. `make release` on a fresh clone of that commit with
an empty `build/` gave **SIGNOFF PASS** under the release bars (run 017): 30 checks passed,
17 planted faults were caught, nothing is pending, every own check passed, and `make handoff`
built the views for the GPU top with all ten of their checks passing. The hand-off views come
from the routed database of that run, and [doc/release.rst](doc/release.rst) says what the
release contains, what changed since 1.0 and how to rebuild it. The layout is the one of run
016 (same final DEF). The previous release, 1.0, is commit 707759e (run 015). The RTL is frozen
as of run 013.

Closed in 1.1: the hold repair. Release 1.0 carried 2,527 hold buffers; the block now carries
685, and no class of them grew (run 016). Hold is repaired at global route with the kit's delay
cells and on extracted wires in the ECO, with an 8 ps margin derived from the spread against
sign-off, and the scan chains are stitched again by clock leaf after the tree. The causes of
the skew rise and of the SRAM input padding are named in
[doc/floorplan.rst](doc/floorplan.rst). Open items are listed at the end.

| Target (at SS 0.63 V 100 C with 5% OCV, hold at FF too) | Limit | Measured | Run |
|---|---|---|---|
| Core period, setup slack at SS | 909 ps, 27 ps uncertainty | +38.9 ps | 017 |
| Hold slack at FF | 8 ps uncertainty | +3.2 ps | 017 |
| Port budgets (dep 455 ps, prim and alloc 365 ps, AHB 1.25 ns) | met | met, port skew 24.9 ps | 017 |
| Shift mode at 100 MHz, scan_en tree included | met | setup +290.6 ps, hold +3.2 ps; worst scan_en path +4,080 ps setup and +50.6 ps hold | 017 |
| Core skew, across the root gates | at most 80 ps | 42.4 ps (SS), 27.4 ps (FF) | 017 |
| SLVT share of cells | at most 32% | 4.5% | 017 |
| Grid straps on M6 and M7 | at most 25% of tracks | 24.0% and 24.0% | 017 |
| Static IR drop per rail | at most 3% | VDD 2.83%, VSS 2.77% (estimate) | 017 |
| Idle standard-cell power over full load | at most 15% | 12.0% (estimate) | 017 |
| No shape or via above M7 | none | none, in the DEF and the GDS | 017 |
| Square outline at 53% utilization, fixed at RTL freeze | 34,500 to 34,510 um2 | 53.7%, die 185.76 x 185.76 um = 34,507 um2 | 017 |
| Tile tests per lane per 1,000 cycles | at least 1,000 | 1,000 (4 lanes, 4,000 a kcycle; 2 lanes in CI, 2,000) | 017 |
| Cycles per reloaded tile | at most 64 | 64 | 017 |
| Primitive accepted to allocation request | at most 12 cycles | 9 (10 with two lanes, in CI) | 017 |
| Lanes | 2 to 4 | 4 signed off, 2 simulated and synthesized | 017 |
| Size | about 50,000 cells, an estimate; 44,000 planned, at most 1.5 times | 21,270 synthesized, 25,261 standard cells routed, 685 of them hold cells | 017 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 017 |
| Planted faults caught | every one | 17 of 17, two at release only | 017 |
| Coverage, lines and branches | at least 90% | 100%, 100% | 017 |

Figures from run 017 are those of its routed database, which is the layout of run 016 (final
DEF sha256 42ada7d8 in both). Figures marked as estimates rest on the SRAMs' typical-only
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
| `make buffer-classes`, `make hold-classes`, `make hold-spread` | the routed block's hold and repair buffers by what they serve, hold slack by the same classes, and the spread of hold slack between the flow and sign-off |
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
| `doc/floorplan.rst` | floorplan, pins, grid, clock tree, hold repair and scan as built, with their sizes and margins |
| `doc/design_review.rst` | the review's findings, their fixes and the tests that cover them |
| `doc/own_checks.rst`, `doc/integration.rst` | the project's own checks, and notes for the GPU top |
| `doc/release.rst` | releases 1.1 and 1.0: contents, changes, known limitations and how to rebuild them |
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
- Margins are small: IR drop is 2.83% on VDD and 2.77% on VSS against 3%, which leaves the
  package and the top 0.17%, both grid layers stand at 24% of their tracks against 25%, hold at
  FF is met by 3.2 ps, and the worst output slew at SS is 314.5 ps against 320 ps, at a delay
  cell. The flow keeps no slew margin.
- Most of the 685 hold cells serve the depth and primitive port flops (413), which are clocked
  about 25 ps after the mean arrival that the port delays count from, and the SRAM inputs (223),
  which ask for 50 ps of hold in the typical-only views. Both causes are unchanged (run 016).
- Core skew rose from 23.3 ps (run 013) to 40.0 ps with run 014's placement and stands at
  42.4 ps, well inside 80 ps. The cause is named in the floorplan notes; the two fixes tried
  cost hold cells or saved none, so the tree is unchanged.
- The testbench bounds each bank's state-macro enables only in the workload, which sends no
  EPOCH, because the epoch pass's repeated reads cannot be counted from outside.
- The writer's own stall (R1) is redundant with the bank booking at the ports: without it only
  `STALLS` changes, which the interlock run now checks exactly.
