# hiz_cull

`hiz_cull` is the hierarchical-depth reload and cull unit of a tile-based mobile GPU. After a
partial render it reloads the saved D24S8 depth as a 512-bit stream, keeps a 64-bit summary of
each of its 4,096 tiles in SRAM, and tests every newly binned primitive against those summaries,
four tiles a cycle, before the allocator gives it parameter-buffer space. The GPU carries two
copies, each owning the 32-pixel tile columns of one parity. This repository holds the RTL, its
testbench and models, the constraints by mode, and a make-driven flow that takes the block to GDS
on ASAP7 with M8 and M9 removed (signals on M2 to M7). Release 1.4 is the 1.2 GHz grade
(833 ps) of release 1.3's function, a new implementation on the same outline, stack and port
budgets.

![Routed layout of release 1.4, cells coloured by unit, spare clusters marked](doc/images/layout.png)

The routed block, 185.76 um square, drawn by `make pictures` from the final DEF of run 022.
Standard cells are coloured by unit: orange for the reload path (ingest, reduction tree,
writer), blue for the summary banks and cull lanes, green for the tile walker, the crossbar's
shared logic and the interlock, yellow for the primitive queue, red for retire, and purple for
the AHB slave, registers and synchronizers. Grey marks what the layout added (clock tree,
hold, repair and port buffers, the `scan_en` tree, spare cells, ties and taps). The outlined boxes are the
SRAMs: 16 summary macros in four bank columns, the four state macros at the foot of the lane
channels and the four queue macros at the top of the spine. The white squares mark the 32
clusters of spare cells. Pin marks take the colour of the unit they serve. The routing is in
[doc/images/routing.png](doc/images/routing.png).

## Status

This is **release 1.4**, commit 36a9d58. `make release` on a fresh clone of that commit with an
empty `build/` gave **SIGNOFF PASS** under the release bars (run 023): 30 checks passed,
18 planted faults were caught (three at release only), nothing is pending, every own check passed, and `make
handoff` built and checked the views for the GPU top. `runs/signoff.csv` records run 022, a
`make signoff` that built the same layout (final DEF sha256 663c37cd). The trials that led to
it are in [runs/022-833ps-trials.rst](runs/022-833ps-trials.rst), and
[doc/release.rst](doc/release.rst) says what changed and what the GPU top takes. The previous
release, 1.3, is commit 50f68d7 (run 021), and stays buildable there.

Closed in 1.4:

- The core clock runs at 833 ps. Every reset and crossing bound is one core period in both
  modes and at the two-copy top, and the flow's `scan_en` multicycle is 12 core cycles. The
  testbench, the four-state and power checks and the view check read the period from the
  constraints.
- `DW_PASS` is in the sources (RTL, model, testbench, cases), which equal release 1.3's patched
  copy, so `make sim`, the two-lane runs and CI test the 1.3 function. The metal-change stage of
  1.3 is retired (floorplan notes, Metal-only changes).
- The clock-path transition limits (60, 60 and 85 ps at SS, TT and FF) follow a rule written
  before the tree from the kit's tables, and `make check-clock-rule` holds both modes to it.
- The tree builder keeps its own leaf aim, the gated nets' roots are BUFx8, and late clock
  pins get a larger driver or a halfway repeater. The 1.2 rises in idle power and skew are
  traced: the spare flops' free clock (about 1.5 points of idle ratio) and the tree builder's
  leaf aim.
- Setup at SS keeps +37.0 ps against the 15 ps goal, with the resets at +49.9 ps.

| Target (at SS 0.63 V 100 C with 5% OCV, hold at FF too) | Limit | Measured | Run |
|---|---|---|---|
| Core period, setup slack at SS | 833 ps, 27 ps uncertainty; +15 ps goal | +37.0 ps (state macro read-modify-write); resets +49.9 ps | 022 |
| Setup slack at TT and FF | met | +139.3 ps, +184.5 ps | 022 |
| Hold slack at FF, TT and SS | 8 ps uncertainty | +5.4 ps, +14.8 ps, +23.9 ps | 022 |
| Port budgets (dep 455 ps, prim and alloc 365 ps, AHB 1.25 ns) | met | met; worst core input +62.5 ps in the flow's timer | 022 |
| Shift mode at 100 MHz, scan_en tree included | met | setup +231.6 ps, hold +5.4 ps | 022 |
| Worst slew and capacitance at SS | at most 90% of the limits | 262.2 of 320 ps (81.9%), 12.92 of 23.04 fF (56.1%) | 022 |
| Clock-path slew, every tree pin | 60, 60 and 85 ps at SS, TT and FF, by rule | 58.8 ps (SS), 42.2 ps (FF); register pins at TT 39.3 ps | 022 |
| Core skew, across the root gates | at most 80 ps | 61.7 ps (SS), 44.9 ps (FF) | 022 |
| Hold cells | at most 1,250 | 802 | 022 |
| Spare cells | as planned | 512 in 32 clusters (2.0%) | 022 |
| SLVT share of cells | at most 32% | 7.1% | 022 |
| Grid straps on M6 and M7 | at most 25% of tracks | 24.0% and 24.0% | 022 |
| Static IR drop per rail, at 2.73 and 1.64 mW a macro | at most 3% | VDD 2.82%, VSS 2.76% (estimate) | 022 |
| Idle standard-cell power over full load | at most 15% | 12.5% (estimate) | 022 |
| Total power in the workload | | 72.41 mW, 56.8 mW of it macros (estimate) | 022 |
| No shape or via above M7 | none | none, in the DEF and the GDS | 022 |
| Square outline at 53% utilization, fixed at RTL freeze | 34,500 to 34,510 um2 | 53.8%, die 185.76 x 185.76 um = 34,507 um2 | 022 |
| Tile tests per lane per 1,000 cycles | at least 1,000 | 1,000 (4 lanes, 4,000 a kcycle; 2 lanes in CI, 2,000) | 022 |
| Cycles per reloaded tile | at most 64 | 64 | 022 |
| Primitive accepted to allocation request | at most 12 cycles | 9 (10 with two lanes, in CI) | 022 |
| Lanes | 2 to 4 | 4 signed off, 2 simulated and synthesized | 022 |
| Size | about 50,000 cells, an estimate; 44,000 planned, at most 1.5 times | 21,027 synthesized, 25,469 standard cells placed, wire 319 mm | 022 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 023 |
| Planted faults caught | every one | 18 of 18, three at release only | 023 |
| Coverage, lines and branches | at least 90% | 100% (655 lines), 100% (233 branches) | 023 |

Run 023 built the same final DEF as run 022, so the layout figures of both are one. Figures
marked as estimates rest on the SRAMs' typical-only abstracts and the specification's macro
power figures, and paths through the SRAMs carry a 10% derate for the same reason. The
two-lane configuration is built only for the testbench (`make sim-two-lanes`, in CI) and one
synthesis. Against release 1.3 (run 021) the same function closes 76 ps faster: setup at SS
falls from +50.8 to +37.0 ps, IR drop rises by 0.24 and 0.11 points with the new macro power,
and the idle ratio falls from 13.5% to 12.5% with the smaller gated roots.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests and a
regeneration check of the directed cases, the sign-off command's function checks (lock, design,
bench, coverage, mutants), the cases and the workload with two lanes, the flow through
placement with its own floorplan and scan check, equivalence of the placed netlist with the
RTL, and the early sign-off run on the placed DEF.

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
| `make setup-classes` | the worst setup paths of a stage by class (`CLASS_STAGE`, with sign-off's extraction in `CLASS_SPEF`) |
| `make place`, `make checks` | the flow through placement, and the own layout checks |
| `make handoff` | the views for the GPU top (GDS, LEF, Liberty by corner for functional and shift mode, netlist, SPEF, SDC), each checked |
| `make top-check` | a top with two copies of the block, timed at SS and FF in both modes on the views and flat, against the block alone (`TOP_VIEWS` may name another views folder) |
| `make spares`, `make check-clock-slew`, `make check-clock-rule` | the routed block's spare cells by kind and cluster, every clock-path pin's slew against the constraints' limits, and those limits against their rule (all part of `make checks`) |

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
| `doc/floorplan.rst` | floorplan, pins, grid, clock tree, hold repair, electrical margins, scan and spare cells as built, with their sizes and margins |
| `doc/design_review.rst` | the review's findings, their fixes and the tests that cover them |
| `doc/own_checks.rst`, `doc/integration.rst` | the project's own checks, and notes for the GPU top |
| `doc/release.rst` | releases 1.4 back to 1.0: contents, changes, known limitations and how to rebuild them |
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

- IR drop keeps 0.18 points on VDD (2.82%) and 0.24 on VSS (2.76%), at the spine's top row
  under the lower queue macros. The floorplan notes ask a trial for 2.75% against the spread
  between layouts, and no kept trial met that together with the clock-path limit; the grid
  is at 24.0% of 25% of the tracks. The feeds' offset was not tried.
- The clock-path slew is 58.8 ps at SS against the 60 ps limit, on a queue register's clock
  pin, in the flow's extraction. The late-pin repair reads placement estimates, which read
  low: on trial 12 of run 022 no pin was over 60 ps on them and 15 were after routing (61.5 ps).
- Core skew rose to 61.7 ps at SS (48.1 ps in 1.3), inside 80 ps, with both ends on the free
  clock; the halfway repeaters and the smaller gated roots move the tree, and the rise was not
  split between them.
- The spare rule gives 32 clusters (512 cells) on this placement, against 30 (480) before.
- The spare flops run on the free clock, at about 1.5 points of the idle ratio (measured on
  release 1.2's layout).
- `make top-check` passes at 833 ps in both modes at SS and FF (run 023), but its two-copy top
  has an ideal top clock and no floorplan or wires, and no GPU top exists here. In it the core
  reset keeps +40.0 ps at SS, 9.2 ps less than the block alone, and port hold at FF reads 6.2 ps
  on the views.
- The SRAM macros have no layout in the kit. The GDS holds them as empty cells, which the GPU
  top must fill with the real SRAM layouts, and every SRAM figure is an estimate from
  typical-only abstracts.
- The drc check reads the flow's deck on 73 of the die's 361 windows, as the sign-off command
  samples them. ASAP7 has no LVS deck, so the lvs check traces metal and vias to the cells'
  pins and extracts no devices.
- The SRAM clock pins stay on the tree builder's register tree (run 006).
- The shift views cannot carry the resets' bound of one core period, which ignores clock
  latency; the integration notes give the bound to use at the top.
- Hold at FF is met by 5.4 ps. Most hold cells serve the depth and primitive port flops and
  the SRAM inputs, whose typical-only views ask for 50 ps of hold.
- The testbench bounds each bank's state-macro enables only in the workload, which sends no
  EPOCH, because the epoch pass's repeated reads cannot be counted from outside.
- The writer's own stall (R1) is redundant with the bank booking at the ports: without it only
  `STALLS` changes, which the interlock run checks exactly.
