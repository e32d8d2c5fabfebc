# hiz_cull

`hiz_cull` is the hierarchical-depth reload and cull unit of a tile-based mobile GPU. After a
partial render it reloads the saved D24S8 depth as a 512-bit stream, keeps a 64-bit summary of
each of its 4,096 tiles in SRAM, and tests every newly binned primitive against those summaries,
four tiles a cycle, before the allocator gives it parameter-buffer space. The GPU carries two
copies, each owning the 32-pixel tile columns of one parity. This repository holds the RTL, its
testbench and models, the constraints by mode, and a make-driven flow that takes the block to GDS
on ASAP7 with M8 and M9 removed (signals on M2 to M7) at 1.1 GHz. Release 1.3 adds one
functional change (`CTRL.DW_PASS`) in the metal layers of release 1.2's routed block.

![Routed layout of release 1.3, cells coloured by unit, spare clusters marked](doc/images/layout.png)

The routed block, 185.76 um square, drawn by `make pictures` from the changed DEF of run 021.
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

This is **release 1.3**, commit 50f68d7. `make release` on a fresh clone of that commit with
an empty `build/` gave **SIGNOFF PASS** under the release bars (run 021): 31 checks passed,
the frozen check among them, 19 planted faults were caught, nothing is pending, every own
check passed, and `make handoff` built and checked the views for the GPU top. make rebuilt
release 1.2's base from its own sources, found its final DEF equal to run 019's, and made the
change on it. `runs/signoff.csv` records run 020, a `make signoff` of the same layout.
[doc/release.rst](doc/release.rst) says what changed, which masks, and how the GPU top takes
it. The previous release, 1.2, is commit 65972f7 (run 019), and stays buildable there.

Closed in 1.3:

- `CTRL[3]` is `DW_PASS`, and `ID` reads revision 2 (0x48495A02). The RTL, model, testbench and
  cases change as a patch to a copy of the sources (`eco/dw_pass.patch`), with a new directed
  case; coverage stays at 100% and six hand-made mutants of the new lines fail the bench.
- The change is made on 11 spares in three clusters, with 30 nets routed on M2 to M5 and every
  other wire held. Sign-off's frozen check holds ports, base layers, clock tree, placement,
  pins, pin order, outline and V5, M6, V6 and M7: no cell added, removed, resized or moved.
- `make eco-equiv` proves the changed netlist equal to the new RTL's netlist, which sign-off's
  equiv check also takes as its reference. A planted fault with the walker's term reversed
  fails equiv.
- The spare plan lists the spares used (`eco/spares.txt`), `make spares` accepts them and
  reports 469 left, and the new flop sits on chain 6 (373 flops).

| Target (at SS 0.63 V 100 C with 5% OCV, hold at FF too) | Limit | Measured | Run |
|---|---|---|---|
| Core period, setup slack at SS | 909 ps, 27 ps uncertainty; +30 ps for the change | +50.8 ps (+51.0 ps in 1.2) | 021 |
| Hold slack at FF and SS | 8 ps uncertainty | +5.2 ps (FF), +23.1 ps (SS) | 021 |
| Port budgets (dep 455 ps, prim and alloc 365 ps, AHB 1.25 ns) | met | met, port skew 28.9 ps | 021 |
| Shift mode at 100 MHz, scan_en tree included | met | setup +209.0 ps, hold +5.2 ps | 021 |
| Worst slew and capacitance at SS | at most 90% of the limits | 276.0 of 320 ps (86.3%), 11.98 of 23.04 fF (52.0%) | 021 |
| Metal-only change | base layers, placement, clock tree, pins and outline kept; V5 to M7 held | 0 cells added, removed, resized or moved; 30 nets rerouted; V5, M6, V6, M7 unchanged | 021 |
| Spare cells used | from the plan | 11 of 480 (clusters c01, c03, c18), 469 left | 021 |
| Clock-path slew, every tree pin | 80, 70 and 65 ps at SS, TT and FF | 69.6 ps (SS), 59.7 ps (FF) | 021 |
| Core skew, across the root gates | at most 80 ps | 48.1 ps (SS), 33.0 ps (FF) | 021 |
| Hold cells | at most 1,250, the 1.2 target | 773 | 021 |
| Spare cells | about 2%, the 1.2 target | 480 in 30 clusters (1.8%), 63.9 um2 | 021 |
| SLVT share of cells | at most 32% | 5.1% | 021 |
| Grid straps on M6 and M7 | at most 25% of tracks | 24.0% and 24.0% | 021 |
| Static IR drop per rail | at most 3% | VDD 2.58%, VSS 2.65% (estimate) | 021 |
| Idle standard-cell power over full load | at most 15% | 13.5% (estimate) | 021 |
| No shape or via above M7 | none | none, in the DEF and the GDS | 021 |
| Square outline at 53% utilization, fixed at RTL freeze | 34,500 to 34,510 um2 | 53.9%, die 185.76 x 185.76 um = 34,507 um2 | 021 |
| Tile tests per lane per 1,000 cycles | at least 1,000 | 1,000 (4 lanes, 4,000 a kcycle; 2 lanes in CI, 2,000) | 021 |
| Cycles per reloaded tile | at most 64 | 64 | 021 |
| Primitive accepted to allocation request | at most 12 cycles | 9 (10 with two lanes, in CI) | 021 |
| Lanes | 2 to 4 | 4 signed off, 2 simulated and synthesized | 021 |
| Size | about 50,000 cells, an estimate; 44,000 planned, at most 1.5 times | 20,993 synthesized from the new RTL (21,270 for 1.2's base), 25,967 standard cells placed (25,487 without spares) | 021 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20; 6 of 6 hand-made on the new lines | 021 |
| Planted faults caught | every one | 19 of 19, three at release only | 021 |
| Coverage, lines and branches | at least 90% | 100%, 100% | 021 |

Figures from run 021 are those of its changed layout, which is the layout of run 020 (the
same final DEF). Utilization is 54.4% with the spares and 54.2% without on the routed block,
and their leakage is 65 nW at TT (mean over the Liberty's input states). Figures marked as
estimates rest on the SRAMs' typical-only abstracts and the specification's macro power
figures. Paths through the SRAMs carry a 10% derate for the same reason. The two-lane
configuration is built only for the testbench (`make sim-two-lanes`, in CI) and one synthesis
(17,432 cells with the macros), both from release 1.2's sources, since the change does not
touch the lanes. Shift setup fell from +262.4 ps because one index decode of the
register unit drives three more pins (run 020).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It applies the change's patch to a copy
of the sources, runs the reference model's tests and a regeneration check of the directed cases
on both the base and the patched copy, the sign-off command's function checks (lock, design,
bench, coverage, mutants) on the patched copy, the cases and the workload with two lanes, the
base flow through placement with its own floorplan and scan check, equivalence of the placed
netlist with the base RTL and of the new RTL's netlist with the new RTL, and the early sign-off
run on the placed DEF.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make signoff` | rebuilds every result from the checkout to GDS, runs the sign-off command (planted faults included) and the own checks; `SIGNOFF_FLAGS=--record` records its figures |
| `make release` | from a clean checkout: the same under the release bars, with the hand-off views built and checked first |
| `make pictures` | the two layout pictures in `doc/images/` |
| `make sim-two-lanes`, `make synth-two-lanes` | the testbench's cases and workload, and synthesis, with two lanes |
| `make buffer-classes`, `make hold-classes`, `make hold-spread` | the routed block's hold and repair buffers by what they serve, hold slack by the same classes, and the spread of hold slack between the flow and sign-off |
| `make sim`, `make sim-verilator` | every testbench run in the simulator or in Verilator, on release 1.2's sources (sign-off runs the patched testbench on the patched RTL) |
| `make model` | the Murphi models of the reload-against-cull protocol (outside CI, a few minutes) |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make eco-src`, `make eco-synth` | the patched copy of the sources in `build/eco/src`, and the new RTL's netlist |
| `make eco-layout`, `make eco-equiv` | the metal-only change on the rebuilt 1.2 base, and its proof against the new RTL's netlist |
| `make place`, `make checks` | the flow through placement, and the own layout checks |
| `make handoff` | the views for the GPU top (GDS, LEF, Liberty by corner for functional and shift mode, netlist, SPEF, SDC), each checked |
| `make top-check` | a top with two copies of the block, timed at SS and FF in both modes on the views and flat, against the block alone (`TOP_VIEWS` may name another views folder) |
| `make spares`, `make check-clock-slew` | the routed block's spare cells by kind and cluster, and every clock-path pin's slew against the constraints' limits (both part of `make checks`) |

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
| `doc/release.rst` | releases 1.3, 1.2, 1.1 and 1.0: contents, changes, known limitations and how to rebuild them |
| `rtl/` | SystemVerilog RTL of the 1.2 base, one module per file, file list `rtl/hiz_cull.f` |
| `eco/` | the metal-only change of 1.3: the patch to the sources, the connection, route and splice scripts, the spares used and the base's sha256 |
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

- Sign-off's draw of 30 mutants puts none on the lines of the change; six mutants of those
  lines were made by hand and each failed the bench (run 020), but no automatic draw covers
  them.
- The change's register runs on the free core clock with a hold mux, where the RTL puts it
  behind the register unit's root gate. The proofs take the gate as an enable. Two inverters of
  the old read path (`u_regs._1456_`, `u_regs._1462_`) now drive nothing and stay in place.
- Shift setup at SS fell from +262.4 ps to +209.0 ps, on the index decode that drives three more
  pins; it is bounded by one core period as a crossing and still has that margin.
- The change runs only on a base whose DEF equals run 019's. Any change to the 1.2 sources or
  flow, or another thread count, stops it until the base is decided again.

- The SRAM clock pins stay on the tree builder's register tree. Hanging them on register-tree
  leaves by hand made them 100 to 265 ps late, so that variant is kept in the flow but switched
  off (run 006).
- The SRAM macros have no layout in the kit. The GDS holds them as empty cells, which the GPU
  top must fill with the real SRAM layouts, and every SRAM figure is an estimate from
  typical-only abstracts.
- The drc check reads the flow's deck on 73 of the die's 361 windows, as the sign-off command
  samples them. ASAP7 has no LVS deck, so the lvs check traces metal and vias to the cells'
  pins and extracts no devices.
- The two-copy top is a netlist of the block's two instances with shared clock and reset ports
  and an ideal top clock. It checks the views and the port budgets, but no GPU top with its own
  clock tree, floorplan or wires exists here.
- The shift views cannot carry the resets' bound of one core period, which ignores clock
  latency. A top that bounds the view's reset pins by 909 ps reads them optimistic by the
  block's insertion delay; the integration notes give the bound to use instead.
- Margins are small on IR drop (VDD 2.58% and VSS 2.65% of 3%) and on the grid's track share
  (24.0% of 25% on M6 and M7). Hold at FF is met by 5.1 ps.
- Most of the 773 hold cells serve the depth and primitive port flops (571) and the SRAM inputs
  (137). The port classes grew from 413 in release 1.1 because the new tree clocks those flops
  later against the mean arrival that the port delays count from (run 018). The SRAMs ask for
  50 ps of hold in their typical-only views.
- Core skew stands at 48.1 ps at SS (42.4 ps in release 1.1) and the clock-pin slew that
  sign-off reports at TT at 41.8 ps (26.6 ps), both inside their limits. Neither rise was traced.
- The idle power ratio rose from 12.0% to 13.5% (estimate), with the spare flops clocked and
  the tree changed; the two were not separated.
- The testbench bounds each bank's state-macro enables only in the workload, which sends no
  EPOCH, because the epoch pass's repeated reads cannot be counted from outside.
- The writer's own stall (R1) is redundant with the bank booking at the ports: without it only
  `STALLS` changes, which the interlock run now checks exactly.
