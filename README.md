# hiz_cull

`hiz_cull` is the hierarchical-depth reload and cull unit of a tile-based mobile GPU. After a
partial render it reloads the saved D24S8 depth as a 512-bit stream, keeps a 64-bit summary of
each of its 4,096 tiles in SRAM, and tests every newly binned primitive against those summaries,
four tiles a cycle, before the allocator gives it parameter-buffer space. The GPU carries two
copies, each owning the 32-pixel tile columns of one parity. This repository holds the RTL, its
testbench and models, the constraints by mode, and a make-driven flow that takes the block to GDS
on ASAP7 with M8 and M9 removed (signals on M2 to M7). The tree has three levels, of which a GPU
top takes one. `hiz_cull` has four cull lanes at the 1.2 GHz grade (833 ps) and is laid out by
the flow from RTL that holds release 1.6's change and the mends at the ports. `hiz_cull_l2` has
two cull lanes at 1.1 GHz (909 ps) on a smaller outline of its own, for a GPU of a lower tier. A
top places two copies of either. The third, `hiz_pair`, holds two hardened copies of the
four-lane unit behind one unit's interface, for a GPU top that places and times the pair once.
It is delivered and not signed off (run 047).

![Routed layout of the four-lane level, cells coloured by unit, spare clusters marked](doc/images/layout.png)

The routed block, 185.76 um square, drawn by `make pictures` from the final DEF of run 045.
Standard cells are coloured by unit: orange for the reload path (ingest, reduction tree,
writer), blue for the summary banks and cull lanes, green for the tile walker, the crossbar's
shared logic and the interlock, yellow for the primitive queue, red for retire, and purple for
the AHB slave, registers and synchronizers. Grey marks what the layout added (clock tree,
hold, repair and port buffers, the `scan_en` tree, spare cells, ties and taps). The outlined boxes are the
SRAMs: 16 summary macros in four bank columns, the four state macros at the foot of the lane
channels and the four queue macros at the top of the spine. The white squares mark the 29
clusters of spare cells, none of which is used. Pin marks take the colour of the unit they
serve. The routing is in [doc/images/routing.png](doc/images/routing.png).

## Status

The tree is **release 1.8 with four mends at the ports**, which are not released. Release 1.8
is commit 8464e29 (run 039), and [doc/release.rst](doc/release.rst) says what it holds and what
the GPU top takes for each level. The tree no longer builds releases 1.6, 1.7 and 1.8, which are
rebuilt from commit 72db286.

The mends are made at every level:

- The AHB slave's held index, direction and offset check load only while no request is open.
  Before, an `hresetn` that cut an access could retarget a request that the core still
  performed, and so write `CTRL`, a counter or `ERROR`.
- `prim_ready`, `dep_ann_ready` and `dep_ready` are ANDed with the synchronized core reset, so
  no transfer is taken at the edge at which the logic behind them is reset.
- In `hiz_pair` an accepted announce goes to its unit straight from the capture register, and
  `dep_ann_ready` counts each unit's reloads until 17 cycles after the unit takes the tile's last
  beat. An announce therefore no longer waits in the pair while a unit has 16 reloads in flight,
  unseen by the unit's interlock and stale marks.
- A unit's announce port stays open from the first `ENABLE` after a core reset until the next
  reset, and clearing `ENABLE` closes only the primitive and beat ports. Every announce that the
  pair accepts reaches its unit in the next cycle, also while the unit's `ENABLE` is being
  cleared, so it counts for the stale rule and for the tests of its tile from its acceptance.
  The pair has no announce stage.

Each fault is shown by a bench run that failed on the design as it stood. At the unit levels
that is the run `reset_ports`, which the port cases' patch adds (`eco/port_cases.patch`,
since the testbench is locked). It failed at 24 of 564 cut points, and a transfer was taken at
the third edge on all three inputs (run 040). Its third part, `enable_ports`, clears `ENABLE`
while announces are offered, and failed with `dep_ann_ready` low and 48 errors (run 045). At
the pair the cases join the `directed`, `ahb`, `reset_core` and `enable` runs; in the `enable`
run a reload held behind seventeen EPOCHs was written and a record culled against an older
summary (run 047).

| Level | Sources | Result | Final DEF (sha256) | Run |
|---|---|---|---|---|
| `hiz_cull` | the tree with release 1.6's patch and the port cases' patch | **SIGNOFF PASS**, 30 checks, 18 planted faults, every own check passed | 78487eb8 | 045 |
| `hiz_cull_l2` | the same with the lane count's patch | **SIGNOFF PASS**, 29 checks, 19 planted faults, every own check passed | 34aec52d | 046 |
| `hiz_pair` | the pair's RTL with the four-lane units | **SIGNOFF OPEN**, 29 checks, `drc` open on its 'tool:' row; every own check passed but the IR sum, the other 'tool:' row | 45f7fa5a | 047 |

Both unit runs are `make signoff SIGNOFF_FLAGS=--record` at their level, on commit df5b0ec in
one build, and their figures stand in `runs/signoff.csv` beside the pair's of run 047. For run
045 the four-lane level's hand-off views passed their 13 checks, sign-off's `rebuilt` check
found the views committed in `views/hiz_cull/` equal to them (7 of 7), and `make top-check`
passed on them in both modes at SS, TT and FF. No run used the release bars. `make release` and
a fresh clone were not run, and neither were the two-lane level's views and top check or the
pair's. Each figure below names the run that gave it.

### Four lanes, `hiz_cull`

The four-lane level is laid out by the flow from RTL, as the two-lane level is. Its sources are
the tree with the locked patch of release 1.6's change (`eco/count_hold.patch`) and the port
cases' patch, which make applies to a copy in `build/eco/src`. Synthesis and layout run in
`build/synth` and `build/pnr`, and the pair takes that layout for its units. Release 1.6 made
`CTRL.COUNT_HOLD` as a metal-only change on release 1.5's layout. That stage and its inputs
(`flow/metal.mk`, `flow/metal/`, `eco/count_hold.cells`) stay in the tree outside the build, and
release 1.6 is rebuilt at commit 72db286.

The layout differs from release 1.6's in these steps (floorplan notes):

- A shadowed rail takes its stacks into the M6 strap 2 um to either side of every full-width M7
  strap of its net, as well as under it. This took the VSS drop under the lower queue macros
  from 3.26% to under 3% (run 040).
- The spare groups' clock gates are ICGx2, since an ICGx1 left one group's clock net over the
  60 ps clock-path limit. No spare is used.
- The trunk-drive repair gives a late clock gate the next larger gate of its kind.
- The trunk drive aims 4 ps under the clock-path limit, because routing read a leaf net 7 ps
  over its placement estimate (63.0 ps at SS on an earlier layout of run 040).
- The level takes the two-lane level's hold settings. The port budgets' reference register is
  picked on the wires, and the ECO repairs hold once more after power recovery.
- The clock stage lets no two clock buffers share a stretch of rail between two stacks, and
  moves a buffer up to six rows for a free point. Three queue leaf buffers on one rail under the
  queue macros had read 3.16% on VDD on the first layout of the open announce port (run 045).

| Target (at SS 0.63 V 100 C with 5% OCV, hold at FF too) | Limit | Measured | Run |
|---|---|---|---|
| Core period, setup slack at SS | 833 ps, 27 ps uncertainty; +15 ps goal | +41.1 ps | 045 |
| Setup slack at TT and FF | met | +134.4 ps, +184.6 ps | 045 |
| Hold slack at FF, TT and SS | 8 ps uncertainty | +1.6 ps, +13.8 ps, +23.2 ps | 045 |
| Port budgets (dep 455 ps, prim and alloc 365 ps, AHB 1.25 ns) | met | met | 045 |
| Shift mode at 100 MHz, scan_en tree included | met | setup +193.1 ps, hold +1.6 ps | 045 |
| Worst slew and capacitance at SS | at most 90% of the limits | 265.4 of 320 ps (82.9%), 11.79 of 23.04 fF (51.2%) | 045 |
| Clock-path slew, every tree pin | 60, 60 and 85 ps at SS, TT and FF, by rule | 56.1 ps (SS), 44.3 ps (FF) | 045 |
| Core skew, across the root gates | at most 80 ps | 52.9 ps (SS), 36.7 ps (FF) | 045 |
| Hold cells | at most 1,250 | 784 | 045 |
| Spare cells | clusters by the floorplan's rule | 29 clusters behind 5 gates; none used, every gate off | 045 |
| SLVT share of cells | at most 32% | 7.6% | 045 |
| Grid straps on M6 and M7 | at most 25% of tracks | 24.0% and 24.0% | 045 |
| Static IR drop per rail, at 2.73 and 1.64 mW a macro | at most 3% | VDD 2.54%, VSS 2.58% (estimate) | 045 |
| Idle standard-cell power | at most 1.30 mW (goal) | 0.907 mW (estimate) | 045 |
| Workload standard-cell power | at most 15.4 mW (goal) | 16.051 mW, missed (estimate) | 045 |
| Idle standard-cell power over full load | at most 15% | 5.7% (estimate) | 045 |
| Total power in the workload | | 72.61 mW, 57.10 mW of it macros (estimate) | 045 |
| No shape above M7 | none | none, in the DEF and the GDS | 045 |
| Square outline at 53% utilization, fixed at RTL freeze | 34,500 to 34,510 um2 | 53.8%, die 185.76 x 185.76 um = 34,507 um2 | 045 |
| Tile tests per lane per 1,000 cycles | at least 1,000 | 1,000 (4 lanes, 4,000 a kcycle) | 045 |
| Cycles per reloaded tile | at most 64 | 64 | 045 |
| Primitive accepted to allocation request | at most 12 cycles | 9 | 045 |
| Lanes | 2 to 4 | 4 signed off; 2 at the level `hiz_cull_l2` below | 045 |
| Size | about 50,000 cells, an estimate; 44,000 planned, at most 1.5 times | 21,124 synthesized, 25,775 standard cells placed, wire 330 mm | 045 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 045 |
| Planted faults caught | every one | 18 of 18; three more are planted only at a release | 045 |
| Coverage, lines and branches | at least 90% | 100% (687 lines), 100% (253 branches) | 045 |

Figures marked as estimates rest on the SRAMs' typical-only abstracts and the specification's
macro power figures, and paths through the SRAMs carry a 10% derate for the same reason.
Standard-cell power is the project's power check (TT, routed SPEF, the testbench's idle run
and the workload's window). Sign-off's bench reads the patched copy through the level's design
description, while `make sim` and `make sim-two-lanes` run the testbench on the tree's own
sources, without release 1.6's patch.
Against release 1.6 (run 027), setup at SS moves from +19.5 to +41.1 ps, hold at FF from +6.2
to +1.6 ps, the worst slew at SS from 70.0% to 82.9% of its limit, the VDD drop from 2.78% to
2.54%, idle power from 0.939 to 0.907 mW and workload power from 15.981 to 16.051 mW.

### Two lanes, `hiz_cull_l2`

`hiz_cull_l2` is release 1.6's function with the port mends and two cull lanes, at 909 ps, on
its own floorplan and outline, under its own locked limits. Its RTL is the tree with release
1.6's patch, the port cases' patch and a patch that sets the lane count's default to 2, which
make applies to a copy. `make LEVEL=hiz_cull_l2 signoff SIGNOFF_FLAGS=--record` on commit
df5b0ec gave **SIGNOFF PASS** at the level (run 046), with 29 checks passed, 19 planted faults
caught and every own check passed, the latency stream among them. Its figures are in
`runs/signoff.csv` under the level's name.

The level as built:

- The die is 183.60 um square (33,708.96 um2) at 53.0% of a 179.28 um core, within the locked
  goal of 33,700 to 33,715 um2.
- The level sources the four-lane block's setup, grid and clock scripts, so it takes their
  shadowed-rail stacks beside the M7 straps, ICGx2 spare group gates, the sizing of late
  clock gates and the rule that no two clock buffers share a stretch of rail. Its trunk drive
  aims at the clock-path limit itself, which its tree meets once routed (55.0 ps at SS, run
  046).
- The clock stage splits an overloaded leaf net with a copy of its driver at the same depth
  instead of stringing repeaters, and stops with the net's name on a repeater ahead of a
  repeater. The leaf aim of 70 ps was chosen again against 80 ps on the kept channels
  (floorplan notes, Two-lane derivative).
- The flow picks the port budgets' reference register on its wires, as sign-off does, and the
  ECO repairs hold once more after power recovery's cells are routed. Sign-off's hold at FF is
  +5.1 ps (run 046).
- `make hold-spread` reads the level's own sign-off timing and fails on another level's.
- The views carry the cell name `hiz_cull` at 909 ps, and the two-copy top's constraints are
  generated for each level.

![Routed layout of the two-lane level, cells coloured by unit](doc/images/hiz_cull_l2/layout.png)

The picture is drawn by `make LEVEL=hiz_cull_l2 pictures` from run 046's final DEF, in the
colours of the picture above; its lane channels hold one lane each.

| Target (at SS 0.63 V 100 C with 5% OCV, hold at FF too) | Limit | Measured | Run |
|---|---|---|---|
| Core period, setup slack at SS, TT and FF | 909 ps, 27 ps uncertainty | +23.7, +183.1, +238.3 ps | 046 |
| Hold slack at FF, TT and SS | 8 ps uncertainty | +5.1, +12.6, +21.6 ps | 046 |
| Port budgets (dep 455 ps, prim and alloc 365 ps, AHB 1.25 ns), shift at 100 MHz | met | met, shift setup +209.9 ps | 046 |
| Worst slew and capacitance at SS | at most 90% of the limits | 237.2 of 320 ps (74.1%), 10.3 of 23.04 fF (44.6%) | 046 |
| Clock-path slew at SS and FF | 60 and 85 ps | 55.0 and 42.4 ps | 046 |
| Core skew at SS and FF | at most 80 ps | 46.3 and 28.1 ps | 046 |
| Static IR drop per rail, at 2.5 and 1.5 mW a macro | at most 3% | VDD 2.31%, VSS 1.98% (estimate) | 046 |
| Grid straps on M6 and M7 | at most 25% of tracks | 24.0% and 24.1% | 046 |
| SLVT share of cells | at most 32% | 2.4% | 046 |
| Idle standard-cell power over full load | at most 15% | 6.7%, 0.716 of 10.758 mW (estimate) | 046 |
| Total power in the workload | | 62.56 mW, 52.14 mW of it macros (estimate) | 046 |
| Hold cells | | 705 | 046 |
| No shape above M7 | none | none, in the DEF and the GDS | 046 |
| Square outline at 53% utilization | 33,700 to 33,715 um2 | 53.0%, die 183.60 x 183.60 um = 33,708.96 um2 | 046 |
| Lanes, tile tests per 1,000 cycles | 2; 1,000 a lane | 2; 2,000 | 046 |
| Cycles per reloaded tile | at most 64 | 64 | 046 |
| Primitive accepted to allocation request, bench and one four-tile primitive every second cycle | at most 12 cycles | 10 and 10 | 046 |
| Size | 35,000 cells | 17,435 synthesized, 21,906 placed | 046 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 046 |
| Coverage, lines and branches | at least 90% | 100% (692 lines), 100% (257 branches) | 046 |
| Planted faults caught | every one | 19 of 19; three more are planted only at a release | 046 |

### Dual-unit cluster, `hiz_pair`

`hiz_pair` is the GPU's two units as one hard block: `u_even` and `u_odd`, the four-lane unit as
laid out in `build/pnr` with its views committed in `views/hiz_cull/`, stacked 240 um apart on
one 40 um bump grid and ringed by channels that hold the pair's own logic: capture registers at
every input port, a broadcast stage that gives every record to both units, reload steering by
tile column with an owner FIFO of 32 entries and no announce stage, a join that ORs the two
survive masks, and an AHB
decoder for the two register windows. Its ports, edges and budgets are the unit's. The
specification (Dual-unit cluster), the interface specification, the floorplan notes and the
integration notes describe it. The pair places the units with an abstract of its own that
leaves M7 open over their supply straps, so that its grid joins them.

![Routed layout of the pair: units, channels, pins and feed points](doc/images/hiz_pair/layout.png)

The picture is drawn by `make LEVEL=hiz_pair pictures` from run 047's final DEF (sha256
45f7fa5a): the two units as outlined boxes, the pair's cells by stage (orange reload steering,
yellow broadcast, red join, purple AHB and glue), pins by interface, and feed points (white VDD,
blue VSS).

Run 047, `make LEVEL=hiz_pair signoff SIGNOFF_FLAGS=--record` on commit 474af82, in the same
build as the unit's whole run 045, recorded the pair's figures and gave **SIGNOFF OPEN**: 29
checks passed, `levels`, `bench`, `gatesim`, `slack`, `electrical`, `power`, `ir`, `equiv`,
`lvs`, `faults` and `goals` among them, with `drc` open on its 'tool:' row. Every own check
passed but the IR sum of the levels, the other 'tool:' row. Both 'tool:' rows were tried again
on this layout and gave the same markers and pin-node drops. The pair's hand-off views and top
check were not built again on this layout. The pair is closed on its locked outline (265.68 x
505.68 um, 134,349 um2), delivered, and **not signed off**.

| Target (at SS 0.63 V 100 C with 5% OCV, hold at FF too) | Limit | Measured | Run |
|---|---|---|---|
| Core period, setup slack at SS, TT and FF | 833 ps, 27 ps uncertainty | +5.5, +100.2, +143.9 ps | 047 |
| Hold slack at FF, TT and SS | 8 ps uncertainty | +2.9, +17.1, +31.3 ps | 047 |
| Shift mode at 100 MHz | met | setup +488.8 ps | 047 |
| Flat timing, pair with both units' netlists and parasitics | met in every mode and corner, resets' bound included | setup +26.1 ps at func SS (ports), hold +3.7 ps at FF (in `u_even`) | 047 |
| Core skew, flat over the pair's and both units' registers | at most 80 ps | 58.4 ps (SS), 57.8 ps (FF) | 047 |
| Clock-path slew at SS and FF, every pin flat with both units | 60 and 85 ps | 56.1 ps at SS (a unit's register; the pair's `hclk` root 49.2 ps), 46.7 ps at TT, 46.3 ps at FF | 047 |
| Slew and capacitance at SS | at most 90% of their limits | 239.1 ps (75%), 4.19 fF (18%) | 047 |
| Grid straps on M6 and M7 | at most 25% of tracks | 24.3% and 20.5%; with the units' straps 23.5% and 21.8% | 047 |
| Static IR drop per rail at the pair | at most 3% | 1.61% (VDD), 1.43% (VSS), estimate | 047 |
| IR drop summed over the levels | at most 3% | 3.68% (VDD) and 3.99% (VSS), an upper bound (missed, tool, pending) | 047 |
| Idle standard-cell power over full load | at most 15% | 9.7%, 3.691 of 38.071 mW (estimate) | 047 |
| SLVT share of cells | at most 32% | 0.4% | 047 |
| Die area | 134,340 to 134,360 um2 | 134,349 um2 | 047 |
| No shape above M7 | none | none, in the DEF and the merged GDS | 047 |
| Lanes, tile tests per 1,000 cycles | 8; 1,000 a lane | 8; 8,000 | 047 |
| Cycles per reloaded tile | at most 64 | 64 | 047 |
| Primitive accepted to allocation request | at most 12 cycles | 12 | 047 |
| Size of the pair's own logic | 4,000 planned, at most 1.5 times | 5,726 synthesized | 047 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 047 |
| Coverage, lines and branches | at least 90% | 98.8%, 99.1% | 047 |
| Planted faults caught | every one | 3 of 3 | 047 |

Open at the pair (runs 035 to 047 and `signoff/pending`):

- drc, a fault of the command: sign-off fills a black-box SRAM with its LEF pins only at the top
  of a layout, so the enclosures of the unit's grid vias on its SRAMs' M4 pins read as M4.W.3 at
  the pair (1,634 markers in run 038, 1,582 in runs 044 and 047), while the same GDS passes at
  the unit. `make LEVEL=hiz_pair pair-drc-markers` holds every marker to those pins. Sign-off 1.6d gave the same
  markers again.
- The IR sum of the levels, a fault of the command: sign-off draws each unit's whole current at
  one node joined to the unit's straps at its middle feed row, which reads 1.13% (VDD) and 1.40%
  (VSS) there and puts the sum at 3.68% and 3.99% with the units of run 045, an upper bound, while
  the pair's own cells read 1.61% and 1.43% in sign-off's `ir` (run 047). Sign-off 1.6d gives the
  same pin-node figures on every layout since run 035.
- The pair can take a record or beat in the last cycles before its ready falls when `ENABLE` is
  cleared, and holds it until `ENABLE` is set again, so the drain before a reset stops the
  streams first (interface specification, Dual-unit cluster). Announces are not held.
- In release run 037 the pair's `make checks` stopped at its first failing check, and the IR sum
  was run on its own after it. `make signoff` and `make release` now run the own checks with
  `make -k`, past a failing one.
- The pair bench's judge of `CULLS` in the wrong-parity part of the `enable` run accepts a range:
  with both units testing a column, a cull by one is hidden in the OR by the other's survival,
  and the bench does not predict each unit's outcome there. The scoreboard also rests on an
  EPOCH taking effect at least 258 cycles after the one before it, as the specification's pass
  length gives.
- Each pair bench case of the open announce port judges the window in which the record port
  closes from the documented one-cycle lags of unit and pair, not from the unit's own ready,
  which the bench cannot see.
- The closest margin is setup at func SS, +5.5 ps through `u_even`'s view from the broadcast
  stage's head register to `prim_data[101]`; flat timing of the same path keeps +26.1 ps.
- Sign-off's draw in run 047 left two mutants that no port shows: the cull root gate's enable
  stuck at 1 in `u_even` (power only), and the write-data load of `u_odd`'s slave stuck open,
  which a bus that holds its write data through the wait states, as AHB requires, cannot show.
- The pair's grid repeats the unit grid's steps for shadowed rails and row ends (about 46
  lines), the flat-timing and top-check sessions share about 28 lines, and the pair's power
  harness repeats the unit's; none is shared yet.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It checks every level's constraints against
their templates and then runs each level's list. At `hiz_cull` that is the reference model's tests
and a regeneration check of the directed cases on the tree and on the patched copy, the sign-off
command's function checks (lock, design, bench, coverage, mutants) on the patched copy, the cases
and the workload with two lanes on the tree's own sources, the flow through placement with its own
floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off
run on the placed DEF. At `hiz_cull_l2` it is the function checks, the flow through placement with
its checks, equivalence and the early run, and the latency stream check. At `hiz_pair` it is the
pair model's tests and cases, the function checks, the flow through placement with the floorplan
check, equivalence of the placed netlist and the early run. `make sim` and `make sim-two-lanes`
keep the tree's own sources, because CI's make reads the level's file before the patched copy
exists. `.ci/run` on a fresh clone of commit de0a19e with an empty `HOME` passed for all three
levels in 15 minutes 23 seconds; later commits change the README only. The pair reads the unit's committed views (`views/hiz_cull/`), so CI does not build
the unit's layout.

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
| `make views-update` | copies the four-lane level's hand-off LEF and Liberty views into `views/hiz_cull/` |
| `make signoff` | rebuilds every result from the checkout to GDS, runs the sign-off command (planted faults included) and the own checks; `SIGNOFF_FLAGS=--record` records its figures |
| `make release` | from a clean checkout: the same under the release bars, with the hand-off views built and checked first |
| `make pictures` | the two layout pictures in `doc/images/` |
| `make sim-two-lanes`, `make synth-two-lanes` | the testbench's cases and workload, and synthesis, with two lanes |
| `make buffer-classes`, `make hold-classes`, `make hold-spread` | the routed block's hold and repair buffers by what they serve, hold slack by the same classes, and the spread of hold slack between the flow and the level's own sign-off, by class (`HOLD_CORNER=slow` for SS) |
| `make sim`, `make sim-verilator` | every testbench run in the simulator or in Verilator, at `hiz_cull` on the tree's own sources |
| `make model` | the Murphi models of the reload-against-cull protocol (outside CI, a few minutes) |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make setup-classes` | the worst setup paths of a stage by class (`CLASS_STAGE`, with sign-off's extraction in `CLASS_SPEF`) |
| `make place`, `make checks` | the flow through placement, and the own layout checks |
| `make handoff` | the views for the GPU top (GDS, LEF, Liberty by corner for functional and shift mode, netlist, SPEF, SDC), each checked |
| `make top-check` | a top with two copies of the block, timed at SS, TT and FF in both modes on the views and flat, against the block alone (`TOP_VIEWS` may name another views folder) |
| `make eco-src`, `make eco-synth`, `make eco-mutants` | the patched copy of the sources (release 1.6's change and the port cases), its netlist, and the hand-made mutants of the change's new lines |
| `make metal-layout`, `make metal-equiv`, `make eco-equiv` | the metal-only stage of release 1.6 on its routed base (`METAL_PATCH` names the gate-level patch, `METAL_DIR` the output), and its equivalence proofs. The stage runs at commit 72db286, not at this commit |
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
| `eco/` | the locked patch of release 1.6's change and the port cases' patch, which make applies to a copy of the sources, the hand-made mutants of the change's new lines, the four-lane level's design description, and the metal-only change's files kept from release 1.6 (the gate-level patch, the base's sha256 and a trial patch of the stage) |
| `rtl/` | SystemVerilog RTL, one module per file, file list `rtl/hiz_cull.f`; the pair's own in `rtl/pair/` |
| `views/` | the four-lane level's committed LEF and Liberty views, and the pair's abstract of the unit |
| `tb/`, `tests/cases/` | the self-checking testbench, the directed cases it replays, and the planted faults (`tests/cases/faults/`); the pair's bench in `tb/pair/` and its cases in `tests/cases/pair/` |
| `model/` | the Python reference model with its case generator, and the Murphi models |
| `constraints/` | SDC by mode, generated from `templates/`: the four-lane level's `func.sdc`, `shift.sdc`, the flow's own entry and the two-copy top's `top_func.sdc` and `top_shift.sdc`, and the two-lane level's in `hiz_cull_l2/` |
| `levels/` | each level's make settings, the two-lane level's lane patch and design description, and the pair's design description |
| `setup/` | the script that trims the installed kit to the M7-top stack, and the macro views for power |
| `flow/` | the layout flow: per-block setup, floorplan, grid, clock and ECO files (`flow/hiz_cull_l2/` sets only what differs from the four-lane block), stage scripts, and release 1.6's metal-only stage (`flow/metal.mk`, `flow/metal/`), which the build no longer runs |
| `scripts/` | the project's own checks |
| `signoff/` | each level's sign-off configuration, locked limits, planted faults and feed points |
| `runs/` | the run table `runs/runs.csv`, a record of each run that decided something, and sign-off's recorded figures `runs/signoff.csv` (written by `signoff run --record`) |
| `tools/` | everything that names the tools, with their versions |

## Open items

At the two-lane level `hiz_cull_l2` (run 046):

- Hold at FF keeps +5.1 ps in sign-off, at an SRAM's write-data input, whose typical-only view
  asks for 50 ps of hold.
- Power recovery in the ECO leaves setup at SS at +23.7 ps. Whether the tool keeps or takes back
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
- The two bank-gate mutants survive the level's draw too (29 of 30, 19 of 20, run 046), and the
  RTL's idle assertion fails on both (run 028).

At the four-lane level `hiz_cull` (run 045):

- Hold at FF is the closest margin: +1.6 ps, from the reduction tree's summary register to a
  summary SRAM's write-data pin (`u_bank0.u_sum3.u_macro/wd_in[3]`). The SRAMs' typical-only
  views ask for 50 ps of hold at every input.
- IR drop reads 2.54% on VDD and 2.58% on VSS. The spine's rows under the queue macros hold 15
  clock buffers and read 2.97% to 3.36% on three layouts before the clock stage kept the buffers
  off each other's stretch of rail (runs 042 and 045).
- The worst slew at SS, 265.4 ps at a delay cell (82.9%), is under the 90% margin since run
  042, which added the slew repair after the ECO's second hold round (299.0 ps, 93.4%, in run
  040).
- The workload goal of 15.4 mW is missed: 16.051 mW (estimate). Power recovery in the ECO stage
  and smaller buffers for the tree builder were tried (run 024), and the lanes' full-load clock
  is not reached by any measure. Sign-off's power is 72.61 mW, and no goal is set.
- Two control mutants of the bank gate's enable survive sign-off's draw (`wr_read[0]` stuck
  at 1, `wr_book != 0` inverted): both only keep the gate open, which no output shows. The
  idle assertion in the RTL fails on both in every locked run (run 024), but sign-off judges
  mutants without assertions. The bars are met (29 of 30, 19 of 20).
- The patched scoreboard's ranges for a hold change that meets an event are written but not
  exercised above zero, since the `count_hold` case changes the hold only at barriers; the RTL
  assertion holds the exact rule.
- `make sim-verilator` with `TB_DESIGN=eco/design.json` names each run's log after its plusargs,
  and the `/` of `+cases=build/eco/src/tests/cases` breaks the path, so that run reports FAIL
  there. Sign-off's bench and the tree's own `make sim-verilator` are not affected.
- `make top-check` passed on the views of run 045 in both modes at SS, TT and FF, but its
  two-copy top has an ideal top clock and no floorplan or wires, and no GPU top exists here.
- The SRAM macros have no layout in the kit. The GDS holds them as empty cells, which the GPU
  top must fill with the real SRAM layouts, and every SRAM figure is an estimate from
  typical-only abstracts.
- The drc check reads the flow's deck on 73 of the die's 361 windows, as the sign-off command
  samples them. ASAP7 has no LVS deck, so the lvs check traces metal and vias to the cells'
  pins and extracts no devices.
- The SRAM clock pins stay on the tree builder's register tree (run 006).
- The shift views cannot carry the resets' bound of one core period, which ignores clock
  latency; the integration notes give the bound to use at the top.
- The testbench bounds each bank's state-macro enables only in the workload, which sends no
  EPOCH, because the epoch pass's repeated reads cannot be counted from outside. Its idle
  watch reads the SRAMs' enables, not the bank gate; the RTL's assertion covers the gate.
- The writer's own stall (R1) is redundant with the bank booking at the ports: without it only
  `STALLS` changes, which the interlock run checks exactly.
- The ingest port registers (`ann_*`) still load whenever their port is ready, about 0.1 mW
  at idle, since a tighter enable would take the depth port's valid into its 351 ps budget.
