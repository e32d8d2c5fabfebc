# hiz_cull

`hiz_cull` is the hierarchical-depth reload and cull unit of a tile-based mobile GPU. After a
partial render it reloads the saved D24S8 depth as a 512-bit stream, keeps a 64-bit summary of
each of its 4,096 tiles in SRAM, and tests every newly binned primitive against those summaries,
four tiles a cycle, before the allocator gives it parameter-buffer space. The GPU carries two
copies, each owning the 32-pixel tile columns of one parity. This repository holds the RTL, its
testbench and models, the constraints by mode, and a make-driven flow that takes the block to GDS
on ASAP7 with M8 and M9 removed (signals on M2 to M7). Release 1.5 recovers idle power of
release 1.4, the 1.2 GHz grade (833 ps), with the same function, outline, stack, port budgets
and pins.

![Routed layout of release 1.5, cells coloured by unit, spare clusters marked](doc/images/layout.png)

The routed block, 185.76 um square, drawn by `make pictures` from the final DEF of run 025.
Standard cells are coloured by unit: orange for the reload path (ingest, reduction tree,
writer), blue for the summary banks and cull lanes, green for the tile walker, the crossbar's
shared logic and the interlock, yellow for the primitive queue, red for retire, and purple for
the AHB slave, registers and synchronizers. Grey marks what the layout added (clock tree,
hold, repair and port buffers, the `scan_en` tree, spare cells, ties and taps). The outlined boxes are the
SRAMs: 16 summary macros in four bank columns, the four state macros at the foot of the lane
channels and the four queue macros at the top of the spine. The white squares mark the 30
clusters of spare cells. Pin marks take the colour of the unit they serve. The routing is in
[doc/images/routing.png](doc/images/routing.png).

## Status

This is **release 1.5**, commit 17cd767. `make release` on a fresh clone of that commit with
an empty `build/` gave **SIGNOFF PASS** under the release bars (run 025): 30 checks passed,
21 planted faults were caught (three at release only), nothing is pending, every own check
passed, and `make handoff` built and checked the views for the GPU top. `runs/signoff.csv`
holds the figures of run 024's `make signoff --record` on commit 1cd5cff, which built the same
final DEF (sha256 bf4e450a). The trials are in [runs/024-power-trials.rst](runs/024-power-trials.rst), and
[doc/release.rst](doc/release.rst) says what changed and what the GPU top takes. The previous
release, 1.4, is commit 36a9d58 (run 023), and stays buildable there.

Closed in 1.5:

- Standard-cell power at idle falls from 1.966 to 0.852 mW (goal 1.30 mW), an idle ratio of
  5.4%. `make power-breakdown` split release 1.4's figure by clock branch and unit first, and
  each measure answers a cause that it showed.
- The four banks and the bank sequencer sit behind a fifth root clock gate, so the summary and
  state macros' clock pins see no edge at idle. Its enable is made of the bank accesses, and
  assertions in the RTL hold the idle rule and a lane read's own state word in every locked
  testbench run.
- The state port takes the epoch pass's branch only while the pass is active (finding P1),
  and `make pass-stale` replays the case, with the fix's removal as a planted fault.
- The retire stage's output register loads only with a record, so its leaf gates close at
  idle (0.49 mW at idle in release 1.4).
- The spare flops sit behind five clock gates whose enables are tied off, one for each
  quadrant and one for the `hclk` cluster. A metal-only change turns a group on by moving one
  pin, and the largest group costs 0.081 mW once on.
- The clock-path slew is read again on the routed design in the ECO stage, which upsizes the
  drivers of pins within 4 ps of the limit: 59.9 ps at SS against 58.8 ps in 1.4, with no pin
  over on the final extraction. Clock buffers stand midway between a VDD and a VSS strap.
- Core skew falls to 46.6 ps at SS.

| Target (at SS 0.63 V 100 C with 5% OCV, hold at FF too) | Limit | Measured | Run |
|---|---|---|---|
| Core period, setup slack at SS | 833 ps, 27 ps uncertainty; +15 ps goal | +18.4 ps (resets +52.0 ps in the flow's timer) | 025 |
| Setup slack at TT and FF | met | +129.9 ps, +186.1 ps | 025 |
| Hold slack at FF, TT and SS | 8 ps uncertainty | +6.2 ps, +13.7 ps, +23.7 ps | 025 |
| Port budgets (dep 455 ps, prim and alloc 365 ps, AHB 1.25 ns) | met | met; worst core input +24.8 ps in the flow's timer | 025 |
| Shift mode at 100 MHz, scan_en tree included | met | setup +234.5 ps, hold +6.2 ps | 025 |
| Worst slew and capacitance at SS | at most 90% of the limits | 224.1 of 320 ps (70.0%), 9.50 of 23.04 fF (41.2%) | 025 |
| Clock-path slew, every tree pin | 60, 60 and 85 ps at SS, TT and FF, by rule | 59.9 ps (SS), 44.2 ps (FF); register pins at TT 47.5 ps | 025 |
| Core skew, across the root gates | at most 80 ps | 46.6 ps (SS), 36.2 ps (FF) | 025 |
| Hold cells | at most 1,250 | 627 | 025 |
| Spare cells | 30 to 32 clusters | 485 in 30 clusters behind 5 gates | 025 |
| SLVT share of cells | at most 32% | 5.3% | 025 |
| Grid straps on M6 and M7 | at most 25% of tracks | 24.0% and 24.0% | 025 |
| Static IR drop per rail, at 2.73 and 1.64 mW a macro | at most 3%; trial aim 2.75% | VDD 2.78%, VSS 2.88% (estimate) | 025 |
| Idle standard-cell power | at most 1.30 mW (goal) | 0.852 mW (estimate) | 025 |
| Workload standard-cell power | at most 15.4 mW (goal) | 15.890 mW, missed (estimate) | 025 |
| Idle standard-cell power over full load | at most 15% | 5.4% (estimate) | 025 |
| Total power in the workload | | 72.47 mW, 57.1 mW of it macros (estimate) | 025 |
| No shape or via above M7 | none | none, in the DEF and the GDS | 025 |
| Square outline at 53% utilization, fixed at RTL freeze | 34,500 to 34,510 um2 | 53.9%, die 185.76 x 185.76 um = 34,507 um2 | 025 |
| Tile tests per lane per 1,000 cycles | at least 1,000 | 1,000 (4 lanes, 4,000 a kcycle; 2 lanes in CI, 2,000) | 025 |
| Cycles per reloaded tile | at most 64 | 64 | 025 |
| Primitive accepted to allocation request | at most 12 cycles | 9 (10 with two lanes, in CI) | 025 |
| Lanes | 2 to 4 | 4 signed off, 2 simulated and synthesized | 025 |
| Size | about 50,000 cells, an estimate; 44,000 planned, at most 1.5 times | 21,137 synthesized, 25,683 standard cells placed, wire 327 mm | 025 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 025 |
| Planted faults caught | every one | 21 of 21, three at release only | 025 |
| Coverage, lines and branches | at least 90% | 100% (661 lines), 100% (237 branches) | 025 |

Figures marked as estimates rest on the SRAMs' typical-only abstracts and the specification's
macro power figures, and paths through the SRAMs carry a 10% derate for the same reason.
Standard-cell power is the project's power check (TT, routed SPEF, the testbench's idle run
and the workload's window). The two-lane configuration is built only for the testbench (`make
sim-two-lanes`, in CI) and one synthesis. Against release 1.4 (run 023) setup at SS falls from
+37.0 to +18.4 ps, IR drop moves from 2.82% and 2.76% to 2.78% and 2.88%, and the idle figure
falls by 57%.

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
| `make power-breakdown`, `make spare-group-power` | the power check's figures by clock branch and unit, and the power check with the largest spare group turned on |
| `make pass-stale` | the stale pass-owner case of the bank gate, on the RTL (part of `make checks`) |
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
| `doc/release.rst` | releases 1.5 back to 1.0: contents, changes, known limitations and how to rebuild them |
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

- The workload goal of 15.4 mW is missed: 15.890 mW, against 15.784 mW in release 1.4. The
  bank gate's own tree costs 0.11 mW more than the free branch under full load, and the cull
  gate's tree came out 0.16 mW larger on this placement. Power recovery in the ECO stage and
  smaller buffers for the tree builder were tried (run 024); the recovery is taken back on
  this layout, and the smaller buffers broke the clock-path limit or the VSS drop. The lanes'
  full-load clock is not reached by any measure of this release. Sign-off's power is
  72.47 mW against 72.41 mW, so no goal is set on it.
- IR drop is 2.78% on VDD and 2.88% on VSS, at the queue tree's leaf buffers under the queue
  macros, and misses the trial aim of 2.75% on both rails; the top keeps 0.12 points. Three
  trials went over 3% there (run 024). The feeds' offset was not tried.
- Setup at SS keeps +18.4 ps against the 15 ps goal, less than release 1.4's +37.0 ps.
- The clock-path slew is 59.9 ps at SS against the 60 ps limit, on the final extraction.
- Two control mutants of the bank gate's enable survive sign-off's draw (`wr_read[0]` stuck
  at 1, `wr_book != 0` inverted): both only keep the gate open, which no output shows. The
  idle assertion in the RTL fails on both in every locked run (run 024), but sign-off judges
  mutants without assertions. The bars are met (29 of 30, 19 of 20).
- `make top-check` passes at 833 ps in both modes at SS and FF (run 025), but its two-copy top
  has an ideal top clock and no floorplan or wires, and no GPU top exists here.
- The SRAM macros have no layout in the kit. The GDS holds them as empty cells, which the GPU
  top must fill with the real SRAM layouts, and every SRAM figure is an estimate from
  typical-only abstracts.
- The drc check reads the flow's deck on 73 of the die's 361 windows, as the sign-off command
  samples them. ASAP7 has no LVS deck, so the lvs check traces metal and vias to the cells'
  pins and extracts no devices.
- The SRAM clock pins stay on the tree builder's register tree (run 006).
- The shift views cannot carry the resets' bound of one core period, which ignores clock
  latency; the integration notes give the bound to use at the top.
- Hold at FF is met by 6.2 ps. Most hold cells serve the depth and primitive port flops and
  the SRAM inputs, whose typical-only views ask for 50 ps of hold.
- The testbench bounds each bank's state-macro enables only in the workload, which sends no
  EPOCH, because the epoch pass's repeated reads cannot be counted from outside. Its idle
  watch reads the SRAMs' enables, not the bank gate; the RTL's assertion covers the gate.
- The writer's own stall (R1) is redundant with the bank booking at the ports: without it only
  `STALLS` changes, which the interlock run checks exactly.
- The ingest port registers (`ann_*`) still load whenever their port is ready, about 0.1 mW
  at idle, since a tighter enable would take the depth port's valid into its 351 ps budget.
