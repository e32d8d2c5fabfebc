# hiz_cull

`hiz_cull` is the hierarchical-depth reload and cull unit of a tile-based mobile GPU. After a
partial render it reloads the saved D24S8 depth as a 512-bit stream, keeps a 64-bit summary of
each of its 4,096 tiles in SRAM, and tests every newly binned primitive against those summaries,
four tiles a cycle, before the allocator gives it parameter-buffer space. The GPU carries two
copies, each owning the 32-pixel tile columns of one parity. This repository holds the RTL, its
testbench and models, the constraints by mode, and a make-driven flow that takes the block to GDS
on ASAP7 with M8 and M9 removed (signals on M2 to M7). Release 1.8 has three levels, of which a
GPU top takes one: `hiz_cull`, four cull lanes at the 1.2 GHz grade (833 ps), is release 1.6's
layout unchanged, and `hiz_cull_l2` has two cull lanes at 1.1 GHz (909 ps) on a smaller outline
of its own, for a GPU of a lower tier; a top places two copies of either. The third,
`hiz_pair`, holds two hardened copies of release 1.6's unit behind one unit's interface, for a
GPU top that places and times the pair once; it is closed on its locked outline (runs 035 and
038), delivered, and not signed off.

![Routed layout of release 1.6, cells coloured by unit, spare clusters marked](doc/images/layout.png)

The routed block, 185.76 um square, drawn by `make pictures` from the final DEF of run 027.
Standard cells are coloured by unit: orange for the reload path (ingest, reduction tree,
writer), blue for the summary banks and cull lanes, green for the tile walker, the crossbar's
shared logic and the interlock, yellow for the primitive queue, red for retire, and purple for
the AHB slave, registers and synchronizers. Grey marks what the layout added (clock tree,
hold, repair and port buffers, the `scan_en` tree, spare cells, ties and taps). The outlined boxes are the
SRAMs: 16 summary macros in four bank columns, the four state macros at the foot of the lane
channels and the four queue macros at the top of the spine. The white squares mark the 30
clusters of spare cells, filled where the metal-only change of release 1.6 uses a spare. Pin
marks take the colour of the unit they serve. The routing is in
[doc/images/routing.png](doc/images/routing.png).

## Status

This is **release 1.8**, commit 8464e29. On a fresh clone of that commit with an empty `build/`,
the release run (run 039) gave **SIGNOFF PASS** under the release bars at `hiz_cull` (31 checks,
24 planted faults) and at `hiz_cull_l2` (29 checks, 22 planted faults), with their released
final DEFs (sha256 bf4e450a and 6b8343ba, b1f55394), and SIGNOFF PASS for the unit's whole run
that the pair reads. The pair `hiz_pair` gave **SIGNOFF OPEN** (28 checks passed, `gatesim` and
`drc` open on their pending rows) with the final DEF of its recorded run 038 (sha256 9e8dfea6),
and its own checks pass but for the IR sum of the levels, a fault of the command. The clone had
no locked limits beside it, so `lock` did not apply there; CI's clone of the same commit ran it
and passed. Every level's views were built and checked. The pair is delivered and **not signed
off**; what stays open is listed under its section below. Release 1.8 was first made by run 037
from commit 0f1ef54, with the pair's clock-path slew and top check failing; run 038 closed both.
`runs/signoff.csv` holds release 1.6's figures of run 026, the two-lane level's of run 031 and
the pair's of run 038 (`make LEVEL=hiz_pair signoff SIGNOFF_FLAGS=--record` on commit 6408b02),
and the release run matched all three records. [doc/release.rst](doc/release.rst) says what
changed and what the GPU top takes for each level. The previous release, 1.7, is commit de58bbc
(run 032). Commits after 8464e29 change documents only. Each figure below names the run that
gave it.

### Four lanes, `hiz_cull`

The four-lane level is release 1.6. Every flow change of release 1.7 is behind a setting that
only the two-lane level turns on, and a scratch clone after those changes rebuilt release
1.5's base and the 1.6 change to their released final DEFs, sha256 bf4e450a and 6b8343ba
(run 031), as the release run did again (run 032). Its figures below are run 027's.

Closed in 1.6:

- `CTRL.COUNT_HOLD` (bit 4) stops the five event counters, so that software reads them at one
  instant, and `ID` reads revision 3. The specification gives the boundary at the ports as a
  window and the exact rule in core cycles, which an assertion holds in every run. The change
  to the RTL, model, testbench and cases is a patch that make applies to a copy of the sources
  (`eco/`), so that the tree still builds release 1.5.
- The change is made in the metal layers of release 1.5's layout by a new stage that takes a
  gate-level patch in the spare kinds and names no spare or net of a change (floorplan notes,
  Metal-only changes). It used 20 spares and turned on two spare groups, and routed 47 nets on
  M5 and below. Sign-off's `frozen` check finds the placement, clock tree, pins and the layers
  V5 to M7 unchanged, and the changed netlist is proved equal to the new RTL's netlist.
- A second patch of another kind (a steep-slope condition in the walker) ran through the same
  stage unchanged in a trial and was proved against its own RTL's netlist (run 026).
- Every timing session of our own leaves the enables of turned-on spare gates free, so the
  flops behind them are timed in the skew and clock-slew checks, the views and the two-copy
  top, and the views carry setup and hold arcs on `ahb_hwdata[4]`.
- Turning the two groups on was measured: idle standard-cell power rises from 0.852 to
  0.939 mW, workload from 15.890 to 15.981 mW, an idle ratio of 5.9%.

| Target (at SS 0.63 V 100 C with 5% OCV, hold at FF too) | Limit | Measured | Run |
|---|---|---|---|
| Core period, setup slack at SS | 833 ps, 27 ps uncertainty; +15 ps goal | +19.5 ps | 027 |
| Setup slack at TT and FF | met | +131.2 ps, +185.7 ps | 027 |
| Hold slack at FF, TT and SS | 8 ps uncertainty | +6.2 ps, +14.2 ps, +23.7 ps | 027 |
| Port budgets (dep 455 ps, prim and alloc 365 ps, AHB 1.25 ns) | met | met, `ahb_hwdata[4]` included | 027 |
| Shift mode at 100 MHz, scan_en tree included | met | setup +200.0 ps, hold +6.2 ps | 027 |
| Worst slew and capacitance at SS | at most 90% of the limits | 224.1 of 320 ps (70.0%), 9.50 of 23.04 fF (41.2%) | 027 |
| Clock-path slew, every tree pin | 60, 60 and 85 ps at SS, TT and FF, by rule | 59.9 ps (SS), 44.2 ps (FF), turned-on groups 35.9 ps (SS); register pins at TT 47.5 ps | 027 |
| Core skew, across the root gates, turned-on spare flops included | at most 80 ps | 46.7 ps (SS), 36.2 ps (FF) | 027 |
| Frozen base: placement, clock tree, pins, outline, V5, M6, V6, M7 | unchanged from release 1.5 | unchanged (11 of 11), 47 nets rerouted on M5 and below, no `except` entry | 027 |
| Hold cells | at most 1,250 | 627 | 027 |
| Spare cells | 30 to 32 clusters | 485 in 30 clusters behind 5 gates; 20 used, 2 groups on | 027 |
| SLVT share of cells | at most 32% | 5.3% | 027 |
| Grid straps on M6 and M7 | at most 25% of tracks | 24.0% and 24.0% | 027 |
| Static IR drop per rail, at 2.73 and 1.64 mW a macro | at most 3% | VDD 2.78%, VSS 2.88% (estimate) | 027 |
| Idle standard-cell power | at most 1.30 mW (goal) | 0.939 mW (estimate) | 027 |
| Workload standard-cell power | at most 15.4 mW (goal) | 15.981 mW, missed (estimate) | 027 |
| Idle standard-cell power over full load | at most 15% | 5.9% (estimate) | 027 |
| Total power in the workload | | 72.57 mW, 57.1 mW of it macros (estimate) | 027 |
| No shape above M7 | none | none, in the DEF and the GDS | 027 |
| Square outline at 53% utilization, fixed at RTL freeze | 34,500 to 34,510 um2 | 53.9%, die 185.76 x 185.76 um = 34,507 um2 | 027 |
| Tile tests per lane per 1,000 cycles | at least 1,000 | 1,000 (4 lanes, 4,000 a kcycle; 2 lanes in CI, 2,000) | 027 |
| Cycles per reloaded tile | at most 64 | 64 | 027 |
| Primitive accepted to allocation request | at most 12 cycles | 9 (10 with two lanes, in CI) | 027 |
| Lanes | 2 to 4 | 4 signed off; 2 at the level `hiz_cull_l2` below | 027 |
| Size | about 50,000 cells, an estimate; 44,000 planned, at most 1.5 times | 21,181 synthesized from the new RTL, 25,683 standard cells placed, wire 328 mm | 027 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; 21 of 21 made by hand on the new lines | 027, 026 |
| Planted faults caught | every one | 24 of 24, three at release only | 027 |
| Coverage, lines and branches | at least 90% | 100% (673 lines), 100% (247 branches) | 027 |

Figures marked as estimates rest on the SRAMs' typical-only abstracts and the specification's
macro power figures, and paths through the SRAMs carry a 10% derate for the same reason.
Standard-cell power is the project's power check (TT, routed SPEF, the testbench's idle run
and the workload's window). Release 1.6's level also runs the testbench with two lanes on the
tree's sources (`make sim-two-lanes`, in CI, release 1.5's function); the two-lane level below
has release 1.6's function.
Against release 1.5 (run 025) setup at SS moves from +18.4 to +19.5 ps, shift setup from
+234.5 to +200.0 ps, hold at TT from +13.7 to +14.2 ps, and idle power from 0.852 to
0.939 mW. Hold at SS and FF, slew, capacitance, skew and IR drop are within 0.1 ps or 0.01
points of it.

### Two lanes, `hiz_cull_l2`

`hiz_cull_l2` is release 1.6's function with two cull lanes, at 909 ps, on its own floorplan and
outline, under its own locked limits. Its RTL is the tree with release 1.6's patch and a patch
that sets the lane count's default to 2, which make applies to a copy, and was frozen in run
029. `make LEVEL=hiz_cull_l2 signoff SIGNOFF_FLAGS=--record` on commit c0b6c75 gave **SIGNOFF
PASS** at the level (run 031), with 29 checks passed, 19 planted faults caught and every own
check passed, and its figures are in `runs/signoff.csv` under the level's name.
`make LEVEL=hiz_cull_l2 handoff` built and checked its views, and `make LEVEL=hiz_cull_l2
top-check` passed on them and flat.

Closed in 1.7 at this level:

- The die is 183.60 um square (33,708.96 um2) at 53.0% of a 179.28 um core, within the locked
  goal of 33,700 to 33,715 um2.
- The clock stage splits an overloaded leaf net with a copy of its driver at the same depth
  instead of stringing repeaters, and stops with the net's name on a repeater ahead of a
  repeater. The leaf aim of 70 ps was chosen again against 80 ps on the kept channels
  (floorplan notes, Two-lane derivative).
- The flow picks the port budgets' reference register on its wires, as sign-off does, which
  took the port flops' hold spread from 5.7 to 0.6 ps (median), and the ECO repairs hold once
  more after power recovery's cells are routed. Sign-off's hold at FF is +5.5 ps (+2.5 in run
  029).
- `make hold-spread` reads the level's own sign-off timing and fails on another level's.
- The views carry the cell name `hiz_cull` at 909 ps, and the two-copy top's constraints are
  generated for each level.

![Routed layout of the two-lane level, cells coloured by unit](doc/images/hiz_cull_l2/layout.png)

The picture is drawn by `make LEVEL=hiz_cull_l2 pictures` from run 031's final DEF, in the
colours of the picture above; its lane channels hold one lane each.

| Target (at SS 0.63 V 100 C with 5% OCV, hold at FF too) | Limit | Measured | Run |
|---|---|---|---|
| Core period, setup slack at SS, TT and FF | 909 ps, 27 ps uncertainty | +28.6, +198.3, +256.4 ps | 031 |
| Hold slack at FF, TT and SS | 8 ps uncertainty | +5.5, +13.7, +25.9 ps | 031 |
| Port budgets (dep 455 ps, prim and alloc 365 ps, AHB 1.25 ns), shift at 100 MHz | met | met, shift setup +167.7 ps | 031 |
| Worst slew and capacitance at SS | at most 90% of the limits | 221.9 of 320 ps (69.3%), 8.69 of 23.04 fF (37.7%) | 031 |
| Clock-path slew at SS and FF | 60 and 85 ps | 54.3 and 41.9 ps | 031 |
| Core skew at SS and FF | at most 80 ps | 27.1 and 15.8 ps | 031 |
| Static IR drop per rail, at 2.5 and 1.5 mW a macro | at most 3% | VDD 2.58%, VSS 2.47% (estimate) | 031 |
| Grid straps on M6 and M7 | at most 25% of tracks | 24.0% and 24.1% | 031 |
| SLVT share of cells | at most 32% | 2.8% | 031 |
| Idle standard-cell power over full load | at most 15% | 6.8%, 0.749 of 11.079 mW (estimate) | 031 |
| Total power in the workload | | 62.9 mW, 52.1 mW of it macros (estimate) | 031 |
| Hold cells | | 665 | 031 |
| No shape above M7 | none | none, in the DEF and the GDS | 031 |
| Square outline at 53% utilization | 33,700 to 33,715 um2 | 53.0%, die 183.60 x 183.60 um = 33,708.96 um2 | 031 |
| Lanes, tile tests per 1,000 cycles | 2; 1,000 a lane | 2; 2,000 | 028, 031 |
| Cycles per reloaded tile | at most 64 | 64 | 031 |
| Primitive accepted to allocation request, bench and one four-tile primitive every second cycle | at most 12 cycles | 10 and 10 | 031 |
| Size | 35,000 cells | 17,176 synthesized, 21,316 placed | 031 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 028, 031 |
| Coverage, lines and branches | at least 90% | 100% (678 lines), 100% (251 branches) | 028 |
| Planted faults caught | every one | 22 of 22, three at release only | 032 |

### Dual-unit cluster, `hiz_pair` (release 1.8, closure)

`hiz_pair` is the GPU's two units as one hard block: `u_even` and `u_odd`, release 1.6's unit as
released (its RTL with the metal-only change's patch, its changed layout, final DEF sha256
6b8343ba, and its views, committed in `views/hiz_cull/`), stacked 240 um apart on one 40 um
bump grid and ringed by channels that hold the pair's own logic: capture registers at every
input port, a broadcast stage that gives every record to both units, reload steering by tile
column with an owner FIFO, a join that ORs the two survive masks, and an AHB decoder for the two
register windows. Its ports, edges and budgets are the unit's. The specification (Dual-unit
cluster), the interface specification, the floorplan notes and the integration notes describe
it. The pair places the units with an abstract of its own that leaves M7 open over their supply
straps, so that its grid joins them.

![Routed layout of the pair: units, channels, pins and feed points](doc/images/hiz_pair/layout.png)

The picture is drawn by `make LEVEL=hiz_pair pictures` from run 038's final DEF (sha256
9e8dfea6): the two units as outlined boxes, the pair's cells by stage (orange reload steering,
yellow broadcast, red join, purple AHB and glue), pins by interface, and feed points (white VDD,
blue VSS).

Run 038, `make LEVEL=hiz_pair signoff SIGNOFF_FLAGS=--record` on commit 6408b02, in the same
build as the unit's whole run on the same sources, recorded the pair's figures and gave
**SIGNOFF OPEN**: 28 checks passed, `levels`, `slack`, `electrical`, `power`, `ir`, `equiv`,
`lvs`, `faults` and `goals` among them, with `drc` and `gatesim` open on their pending rows.
`make LEVEL=hiz_pair handoff` built the pair's views and passed its 13 checks, and `make
LEVEL=hiz_pair top-check` passed on them. The pair is closed on its locked outline (265.68 x
505.68 um, 134,349 um2), delivered, and **not signed off**. Run 035 was the closure's first
recorded run; the release run 039 rebuilt run 038's layout and matched its record.

| Target (at SS 0.63 V 100 C with 5% OCV, hold at FF too) | Limit | Measured | Run |
|---|---|---|---|
| Core period, setup slack at SS, TT and FF | 833 ps, 27 ps uncertainty | +15.1, +95.1, +135.9 ps | 038 |
| Hold slack at FF, TT and SS | 8 ps uncertainty | +3.2, +19.4, +38.1 ps | 038 |
| Shift mode at 100 MHz | met | setup +564.2 ps | 038 |
| Flat timing, pair with both units' netlists and parasitics | met in every mode and corner, resets' bound included | setup +12.9 ps at func SS (u_even into the pair), hold +6.9 ps at FF | 038 |
| Core skew, flat over the pair's and both units' registers | at most 80 ps | 61.1 ps (SS), 57.3 ps (FF) | 038 |
| Clock-path slew at SS and FF, every pin flat with both units | 60 and 85 ps | 59.9 ps at SS (a unit's register; the pair's own tree 52.0 ps), 48.6 ps at TT, 45.0 ps at FF | 038 |
| Slew and capacitance at SS | at most 90% of their limits | 193.0 ps (60%), 6.16 fF (27%) | 038 |
| Grid straps on M6 and M7 | at most 25% of tracks | 24.3% and 20.5%; with the units' straps 23.5% and 21.8% | 038 |
| Static IR drop per rail at the pair | at most 3% | 1.58% (VDD), 1.77% (VSS), estimate | 038 |
| IR drop summed over the levels | at most 3% | 3.92% (VDD) and 4.28% (VSS), an upper bound (missed, tool, pending) | 038 |
| Idle standard-cell power over full load | at most 15% | 9.8%, 3.762 of 38.400 mW (estimate) | 038 |
| SLVT share of cells | at most 32% | 6.5% | 038 |
| Die area | 134,340 to 134,360 um2 | 134,349 um2 | 038 |
| No shape above M7 | none | none, in the DEF and the merged GDS | 038 |
| Lanes, tile tests per 1,000 cycles | 8; 1,000 a lane | 8; 8,000 | 038 |
| Cycles per reloaded tile | at most 64 | 64 | 038 |
| Primitive accepted to allocation request | at most 12 cycles | 12 | 038 |
| Size of the pair's own logic | 4,000 planned, at most 1.5 times | 5,787 synthesized | 038 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 038 |
| Coverage, lines and branches | at least 90% | 98.5%, 97.9% | 038 |
| Planted faults caught | every one | 3 of 3 | 038 |

Open at the pair (runs 035 to 038 and `signoff/pending`):

- drc, a fault of the command: sign-off fills a black-box SRAM with its LEF pins only at the top
  of a layout, so the enclosures of the unit's grid vias on its SRAMs' M4 pins read as M4.W.3 at
  the pair (1,634 markers in run 038), while the same GDS passes at the unit. `make LEVEL=hiz_pair
  pair-drc-markers` holds every marker to those pins. Sign-off 1.6d gave the same markers again.
- The IR sum of the levels, a fault of the command: sign-off draws each unit's whole current at
  one node joined to the unit's straps at its middle feed row, which reads 1.13% (VDD) and 1.40%
  (VSS) there and puts the sum at 3.92% and 4.28%, an upper bound, while the pair's own cells
  read 1.58% and 1.77% in sign-off's `ir`. Sign-off 1.6d gave the same figures again.
- gatesim from the all-ones start: the COUNT_HOLD check that the locked metal-change patch adds
  to the units' register block is guarded by a pipeline that starts at all ones, and only a
  change to that locked patch could guard it. Every item passes from its random starts.
- The pair takes a transfer in the last cycles before its ready falls when `ENABLE` is cleared,
  so the drain before a reset stops the streams first (specification, Resets and the drain).
- In release run 037 the pair's `make checks` stopped at its first failing check, and the IR sum
  was run on its own after it. `make signoff` and `make release` now run the own checks with
  `make -k`, past a failing one.
- The pair's grid repeats the unit grid's steps for shadowed rails and row ends (about 46
  lines), the flat-timing and top-check sessions share about 28 lines, and the pair's power
  harness repeats the unit's; none is shared yet.

Releases 1.6 and 1.7 are unchanged by the pair: clean clones rebuilt release 1.5's base,
release 1.6's change and the two-lane level to their released DEFs (bf4e450a, 6b8343ba,
b1f55394) in runs 034, 037 and 039, `make signoff` at `hiz_cull` gave SIGNOFF PASS with the
committed views proved equal to the rebuilt ones (`rebuilt` 7 of 7), and `make top-check` passed
on release 1.6's views (run 034).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It checks every level's constraints against
their templates and then runs each level's list. At `hiz_cull` that is the reference model's
tests and a regeneration check of the directed cases on the tree and on the patched copy of the
change, the sign-off command's function checks (lock, design, bench, coverage, mutants) on the
patched copy, the cases and the workload with two lanes, the flow through placement with its own
floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off
run on the placed DEF. At `hiz_cull_l2` it is the function checks, the flow through placement
with its checks, equivalence and the early run, and the latency stream check. At `hiz_pair` it is
the pair model's tests and cases, the function checks, the flow through placement with the
floorplan check, equivalence of the placed netlist and the early run. `.ci/run` on a fresh clone
of commit 8464e29 with an empty `HOME` passed in 22 minutes 37 seconds for all three levels,
beside the release run on the same machine (13 minutes 2 seconds alone on commit 145325c).
The pair reads the unit's committed views (`views/hiz_cull/`), so CI does not build the unit's
layout.

Every target works on one level, `hiz_cull` unless `LEVEL=hiz_cull_l2` or `LEVEL=hiz_pair` is
given (for example `make LEVEL=hiz_cull_l2 signoff`). The pair's sign-off needs the unit's own
whole run in the same build first (`make signoff`, then `make LEVEL=hiz_pair signoff`), and its
`make checks` runs the pair's own list. The level's file in `levels/` names its build folder,
sources, constraints, feed points and sign-off configuration.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make constraints`, `make ci-constraints` | both levels' constraints written from `constraints/templates/` and the periods of their locked limits, and the check that the committed files are current |
| `make LEVEL=hiz_cull_l2 latency-stream` | four-tile primitives offered every second cycle to the two-lane RTL, against the latency limit |
| `make LEVEL=hiz_pair sim-pair`, `model-pair` | the pair's testbench runs, and its model's tests and cases |
| `make LEVEL=hiz_pair flat-timing`, `pair-skew`, `pair-clock-slew` | the pair timed flat with both units' netlists and parasitics, and its skew and clock-path slew over all three |
| `make LEVEL=hiz_pair pair-checks`, `ir-sum`, `unit-abstract-check` | the pair's scan, four-state, idle-ratio, layer and SRAM-pin marker checks, the IR sum of the levels, and the pair's abstract of the unit against its layout |
| `make LEVEL=hiz_pair handoff`, `top-check` | the pair's hand-off views from its final layout and the unit's, checked against flat timing, and one pair timed in a GPU-top harness on the views and flat |
| `make views-update` | copies release 1.6's hand-off LEF and Liberty views into `views/hiz_cull/` |
| `make signoff` | rebuilds every result from the checkout to GDS, runs the sign-off command (planted faults included) and the own checks; `SIGNOFF_FLAGS=--record` records its figures |
| `make release` | from a clean checkout: the same under the release bars, with the hand-off views built and checked first |
| `make pictures` | the two layout pictures in `doc/images/` |
| `make sim-two-lanes`, `make synth-two-lanes` | the testbench's cases and workload, and synthesis, with two lanes |
| `make buffer-classes`, `make hold-classes`, `make hold-spread` | the routed block's hold and repair buffers by what they serve, hold slack by the same classes, and the spread of hold slack between the flow and the level's own sign-off, by class (`HOLD_CORNER=slow` for SS) |
| `make sim`, `make sim-verilator` | every testbench run in the simulator or in Verilator |
| `make model` | the Murphi models of the reload-against-cull protocol (outside CI, a few minutes) |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make setup-classes` | the worst setup paths of a stage by class (`CLASS_STAGE`, with sign-off's extraction in `CLASS_SPEF`) |
| `make place`, `make checks` | the flow through placement, and the own layout checks |
| `make handoff` | the views for the GPU top (GDS, LEF, Liberty by corner for functional and shift mode, netlist, SPEF, SDC), each checked |
| `make top-check` | a top with two copies of the block, timed at SS, TT and FF in both modes on the views and flat, against the block alone (`TOP_VIEWS` may name another views folder) |
| `make eco-src`, `make eco-synth`, `make eco-mutants` | the patched copy of the sources for the metal-only change, its netlist, and the hand-made mutants of its new lines |
| `make metal-layout`, `make metal-equiv`, `make eco-equiv` | the metal-only change on the routed base (`METAL_PATCH` names the gate-level patch, `METAL_DIR` the output), and its equivalence proofs |
| `make power-breakdown`, `make spare-group-power` | the power check's figures by clock branch and unit, and the power check with the largest spare group turned on |
| `make pass-stale` | the stale pass-owner case of the bank gate, on the RTL (part of `make checks`) |
| `make spares`, `make check-clock-slew`, `make check-clock-rule` | the routed block's spare cells by kind and cluster, every clock-path pin's slew against the constraints' limits, and those limits against their rule (all part of `make checks`) |

Build results go to `build/`, the two-lane level's to `build/hiz_cull_l2/`. Stages are redone when the
content of their inputs changes.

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
| `doc/release.rst` | releases 1.8 back to 1.0: contents, changes, known limitations and how to rebuild them |
| `eco/` | the metal-only change of release 1.6: the source patch, the gate-level patch, the hand-made mutants, the base's sha256, and a trial patch of the stage |
| `rtl/` | SystemVerilog RTL, one module per file, file list `rtl/hiz_cull.f`; the pair's own in `rtl/pair/` |
| `views/` | release 1.6's committed LEF and Liberty views of the unit, and the pair's abstract of it, with their generators |
| `tb/`, `tests/cases/` | the self-checking testbench, the directed cases it replays, and the planted faults (`tests/cases/faults/`); the pair's bench in `tb/pair/` and its cases in `tests/cases/pair/` |
| `model/` | the Python reference model with its case generator, and the Murphi models |
| `constraints/` | SDC by mode, generated from `templates/`: release 1.6's `func.sdc`, `shift.sdc`, the flow's own entry and the two-copy top's `top_func.sdc` and `top_shift.sdc`, and the two-lane level's in `hiz_cull_l2/` |
| `levels/` | each level's make settings, the two-lane level's lane patch and design description, and the pair's design description |
| `setup/` | the script that trims the installed kit to the M7-top stack, and the macro views for power |
| `flow/` | the layout flow: per-block setup, floorplan, grid, clock and ECO files (`flow/hiz_cull_l2/` sets only what differs from the four-lane block), stage scripts, and the metal-change stage (`flow/metal/`) |
| `scripts/` | the project's own checks |
| `signoff/` | each level's sign-off configuration, locked limits, planted faults and feed points |
| `runs/` | the run table `runs/runs.csv`, a record of each run that decided something, and sign-off's recorded figures `runs/signoff.csv` (written by `signoff run --record`) |
| `tools/` | everything that names the tools, with their versions |

## Open items

At the two-lane level `hiz_cull_l2` (run 031):

- Hold at FF keeps +5.5 ps in sign-off, at the bank SRAMs' write-data inputs, where the flow's
  own extraction reads +8.1 ps. The spread at the SRAM inputs (at most 4.4 ps) lies inside the
  8 ps margin and was not traced further.
- Power recovery in the ECO leaves setup at SS at +28.6 ps. Whether the tool keeps or takes back
  its recovery turns on a single path, so a small change upstream can move setup at SS by some
  30 ps between builds (floorplan notes, Two-lane derivative).
- The 80 ps leaf aim would save 0.14 mW at idle and 0.4 mW in the workload, at twice the skew.
  The level keeps 70 ps.
- Two trial runs side by side at one level share the power check's work folder (`checks/power`
  in the level's build folder), which mixed their dumps once in run 031; trials must give each
  run its own `CHECKS_DIR`.
- With two lanes the locked bench measures latency on isolated primitives only, and its
  booking-hold sweep covers half a box period (run 028). The stream is measured by the own
  latency check, whose planted fault the bench also catches.
- The two bank-gate mutants of release 1.5 survive the level's draw too (29 of 30, 19 of 20),
  and the RTL's idle assertion fails on both (run 028).

At release 1.6:

- The workload goal of 15.4 mW is missed: 15.981 mW with the change's two spare groups on,
  against 15.890 mW in release 1.5 and 15.784 mW in release 1.4. The bank gate's own tree
  costs 0.11 mW more than the free branch under full load, and the cull gate's tree came out
  0.16 mW larger on this placement. Power recovery in the ECO stage and smaller buffers for the
  tree builder were tried (run 024). The lanes' full-load clock is not reached by any measure,
  and a metal-only change cannot reach it. Sign-off's power is 72.57 mW, and no goal is set.
- IR drop is 2.78% on VDD and 2.88% on VSS, at the queue tree's leaf buffers under the queue
  macros; the top keeps 0.12 points.
- Setup at SS keeps +19.5 ps against the 15 ps goal.
- The clock-path slew is 59.9 ps at SS against the 60 ps limit, on the final extraction.
- Two control mutants of the bank gate's enable survive sign-off's draw (`wr_read[0]` stuck
  at 1, `wr_book != 0` inverted): both only keep the gate open, which no output shows. The
  idle assertion in the RTL fails on both in every locked run (run 024), but sign-off judges
  mutants without assertions. The bars are met (29 of 30, 19 of 20). The draw puts no mutant
  on the change's new lines, so those were made by hand (run 026).
- The hold of the fifth write-data bit cannot be seen at ports that keep write data stable
  through wait states, as AHB requires, so it rests on the equivalence proof and a planted
  fault, not on the testbench.
- The patched scoreboard's ranges for a hold change that meets an event are written but not
  exercised above zero, since the `count_hold` case changes the hold only at barriers; the RTL
  assertion holds the exact rule.
- Sign-off's `frozen` check reports `cells_added` 2 while its placement item and the DEF's
  component list show no added cell; we did not trace the figure.
- The LEF's pins, shapes and obstructions equal release 1.5's, but its pin entries come in
  another order, so the file is not byte for byte the same.
- `make top-check` passes at 833 ps in both modes at SS, TT and FF (run 027), but its two-copy
  top has an ideal top clock and no floorplan or wires, and no GPU top exists here.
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
