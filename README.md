# hiz_cull

`hiz_cull` is the hierarchical-depth reload and cull unit of a tile-based mobile GPU. After a
partial render it reloads the saved D24S8 depth as a 512-bit stream, keeps a 64-bit summary of
each of its 4,096 tiles in SRAM, and tests every newly binned primitive against those summaries,
four tiles a cycle, before the allocator gives it parameter-buffer space. The GPU carries two
copies, each owning the 32-pixel tile columns of one parity. This repository holds the RTL, its
testbench and models, the constraints by mode, and a make-driven flow that takes the block to GDS
on ASAP7 with M8 and M9 removed (signals on M2 to M7) at 1.1 GHz.

![Routed layout, run 013](doc/images/layout.png)

## Status

The design is signed off: `make signoff` gave **SIGNOFF PASS** at commit 49c61d4 (run 013), and
again at commit 7175f8d with the record check, and every own check passed both times. The RTL is frozen at that commit. Open items are listed at the end.

| Target (at SS 0.63 V 100 C with 5% OCV, hold at FF too) | Limit | Measured | Run |
|---|---|---|---|
| Core period, setup slack at SS | 909 ps, 27 ps uncertainty | +42.5 ps | 013 |
| Hold slack at FF | 8 ps uncertainty | +7.8 ps | 013 |
| Port budgets (dep 455 ps, prim and alloc 365 ps, AHB 1.25 ns) | met | met, port skew 12.5 ps | 013 |
| Shift mode at 100 MHz | met | setup +256.6 ps, hold +7.8 ps | 013 |
| Core skew, across the root gates | at most 80 ps | 23.3 ps (SS), 19.0 ps (FF) | 013 |
| SLVT share of cells | at most 32% | 7.4% | 013 |
| Grid straps on M6 and M7 | at most 25% of tracks | 24.0% and 24.0% | 013 |
| Static IR drop per rail | at most 3% | VDD 2.67%, VSS 2.50% (estimate) | 013 |
| Idle standard-cell power over full load | at most 15% | 11.3% (estimate) | 013 |
| No shape or via above M7 | none | none, in the DEF and the GDS | 013 |
| Square outline at 53% utilization | 53% | 53.7%, die 185.76 x 185.76 um = 34,507 um2 | 013 |
| Tile tests per lane per 1,000 cycles | at least 1,000 | 1,000 (4 lanes, 4,000 a kcycle) | 013 |
| Cycles per reloaded tile | at most 64 | 64 | 013 |
| Primitive accepted to allocation request | at most 12 cycles | 9 | 013 |
| Lanes | 2 to 4 | 4 | 012 |
| Size | about 50,000 cells, an estimate | 21,270 synthesized, 28,416 placed | 013 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 013 |
| Coverage, lines and branches | at least 90% | 100%, 100% | 013 |

Figures marked as estimates rest on the SRAMs' typical-only abstracts and the specification's
macro power figures. Paths through the SRAMs carry a 10% derate for the same reason.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests and a
regeneration check of the directed cases, the sign-off command's function checks (lock, design,
bench, coverage, mutants), the flow through placement with its own floorplan and scan check,
equivalence of the placed netlist with the RTL, and the early sign-off run on the placed DEF. It
takes under ten minutes here.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make signoff` | rebuilds every result from the checkout to GDS, runs the sign-off command and the own checks |
| `make sim`, `make sim-verilator` | every testbench run in the simulator or in Verilator |
| `make model` | the Murphi models of the reload-against-cull protocol (outside CI, a few minutes) |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make place`, `make checks` | the flow through placement, and the own layout checks |
| `make handoff` | the views for the GPU top: GDS, LEF, Liberty by corner, netlist, SPEF, SDC |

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
| `rtl/` | SystemVerilog RTL, one module per file, file list `rtl/hiz_cull.f` |
| `tb/`, `tests/cases/` | the self-checking testbench and the directed cases it replays |
| `model/` | the Python reference model with its case generator, and the Murphi models |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and the flow's own entry |
| `setup/` | the script that trims the installed kit to the M7-top stack, and the macro views for power |
| `flow/` | the layout flow: per-block setup, floorplan, grid, clock and ECO files, and stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the grid's feed points |
| `runs/` | the run table `runs/runs.csv`, a record of each run that decided something, and sign-off's recorded figures `runs/signoff.csv` (written by `signoff run --record`) |
| `tools/` | everything that names the tools, with their versions |

## Open items

- The two-lane build is not exercised: the block is built with four lanes, and the testbench
  cannot set the parameter.
- Two drawn mutants survive, and both change no output (an SRAM enable held on in cycles
  whose reads nothing uses, and the queue's root gate held on). The testbench notes give the
  reasoning.
- The SRAM clock pins stay on the tree builder's register tree. Hanging them on register-tree
  leaves by hand made them 100 to 265 ps late, so that variant is kept in the flow but switched
  off (run 006).
- The drc check reads the flow's deck on 73 of the die's 361 windows, as the sign-off command
  samples them.
- In the flow's own constraints, where `scan_en` is left free, the paths from `scan_en` to the
  scan-enable pins of the `hclk` flops fall under the functional crossing bound and miss it by
  up to 60 ps in every layout run. Sign-off's shift mode times them correctly and passes, but
  repair spends cells on them.
- IR drop has a small margin on VDD (2.67% against 3%), and both grid layers stand at 24% of
  their tracks against 25%.
