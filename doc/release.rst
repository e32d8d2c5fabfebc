hiz_cull releases
=================

After release 1.8 the tree holds four mends at the ports of every level (runs 040 to 047), which
are not released yet: the slave's held request fields, the readies in reset, the pair's reload
counts, and the announce port that stays open while ``ENABLE`` is cleared, with the pair's
announce stage removed. The four-lane level is laid out by the flow from RTL that holds release 1.6's change,
so its layout and views differ from release 1.6's, and the metal-only stage is no longer part of
the build. Releases 1.6, 1.7 and 1.8 are rebuilt from commit 72db286, the last that builds them,
by the steps given for release 1.8 below.

Release 1.8 has three levels of the block. A GPU top takes two copies of one unit level or one
pair, never more than one level:

* ``hiz_cull``, four cull lanes at 833 ps (1.2 GHz), is release 1.6's layout unchanged. Its
  base and changed DEFs rebuild to release 1.6's (sha256 bf4e450a and 6b8343ba).
* ``hiz_cull_l2``, two cull lanes at 909 ps (1.1 GHz), is release 1.7's layout unchanged, on its
  own outline of 183.60 x 183.60 um (DEF b1f55394).
* ``hiz_pair``, new, holds two hardened copies of release 1.6's unit behind one unit's
  interface, on a die of 265.68 x 505.68 um. It is delivered and not signed off.

All three were built by run 039 from a fresh clone of commit 8464e29 with an empty ``build/``.
The first release run of 1.8 (run 037, commit 0f1ef54) left the pair's clock-path slew and top
check open. Release 1.7 was signed off by run 032 at commit de58bbc, release 1.6 by run 027 at commit
54eea5a, release 1.5 by run 025 at commit 17cd767, release 1.4 by run 023 at commit 36a9d58,
release 1.3 by run 021 at commit 50f68d7, release 1.2 by run 019 at commit 65972f7, release 1.1
by run 017 at commit 2a6a138, and release 1.0 by run 015 at commit 707759e. The block is a hard
macro on the ASAP7 stack without M8 and M9.

Changes in 1.8
--------------

Release 1.8 adds a third level, ``hiz_pair``: the GPU's two units as one hard block behind one
unit's interface (specification, Dual-unit cluster), for a GPU top that places, feeds, clocks
and times the pair once. A GPU top takes either one pair or two separate units, never both. The
two unit levels stay as released in 1.6 and 1.7.

The pair is closed on its locked outline by run 035 and, with its clock string and port buffers
mended, by run 038, whose figures are recorded (final DEF sha256 9e8dfea6). It is not signed
off: its sign-off ends SIGNOFF OPEN with two rows whose reasons are faults of the command, and
one that only a change to a locked file could clear. Sign-off 1.6d gave both faults of the command again on the new layout.

=============================== ============================================ =========================================
Row                             Reason                                       What stands in
=============================== ============================================ =========================================
``hiz_pair:drc:rule/M4.W.3``    tool: black-box SRAMs get their LEF pins at  ``make LEVEL=hiz_pair pair-drc-markers``
                                the top of a layout only, so the unit's      holds every marker to the SRAMs' M4 pins
                                grid-via enclosures on them read as markers  inside the units (1,634 of 1,634 in
                                at the pair                                  run 038)
``hiz_pair.ir_sum``             tool: sign-off draws a unit's whole current  sign-off's ``ir`` on the pair's own cells
                                at one node on its middle feed row           (1.58% and 1.77%), and the unit's own run
                                                                             (2.78% and 2.88%)
``hiz_pair:gatesim``            the all-ones start trips the COUNT_HOLD      the random starts of sign-off's gatesim,
                                check of the locked metal-change patch,      and the unit levels' gatesim, which pass
                                whose own guard starts at all ones
=============================== ============================================ =========================================

What the GPU top takes for each level:

* ``hiz_cull``: release 1.6's views, unchanged (``make handoff``).
* ``hiz_cull_l2``: release 1.7's views, unchanged (``make LEVEL=hiz_cull_l2 handoff``).
* ``hiz_pair``: ``make LEVEL=hiz_pair handoff`` in ``build/hiz_pair/handoff/views``: the merged
  GDS, a LEF with the pair's own supply pins, Liberty at SS, TT and FF in both modes, the
  pair's netlist with the unit's, the SPEF of each level and the SDC (integration notes,
  Dual-unit cluster).

The units' sources changed once since release 1.7, in simulation only: every assertion guarded
by a synchronized reset now also waits until that reset has been seen asserted at a clock edge,
since a random start can show the reset released before it has acted. Synthesis drops the
assertions and their flags, the netlists of both unit levels are unchanged (sha256 593d3dce,
b79f72bc and 8a6b513a), and whole runs at both levels rebuilt the three released final DEFs
(bf4e450a, 6b8343ba and b1f55394) and gave SIGNOFF PASS.

The release was made by run 039 from one clean clone of commit 8464e29, with an empty ``build/``
and free space checked before each step, in this order, because the pair reads the unit's whole
run:

#. ``make release``: release 1.6 under the release bars, SIGNOFF PASS (31 checks, 24 planted
   faults), DEFs bf4e450a and 6b8343ba. It writes ``build/signoff/release``.
#. ``make LEVEL=hiz_cull_l2 release``: release 1.7 under the release bars, SIGNOFF PASS (29
   checks, 22 planted faults), DEF b1f55394.
#. ``make signoff``: the unit's whole run, SIGNOFF PASS, which writes ``build/signoff/full``, the
   report that the pair's ``levels``, ``power`` and ``ir`` read, beside
   ``build/eco/pnr/final.gds``, which its layout merges.
#. ``make LEVEL=hiz_pair signoff``, which runs the pair's own checks after sign-off, then
   ``handoff``: SIGNOFF OPEN with only the rows above, DEF 9e8dfea6, record 22 of 22, every own
   check passing but the IR sum of the levels, and the views' 13 checks passing. The pair's own
   checks read ``build/hiz_pair/signoff/full`` and ``build/signoff/full``. ``make release`` and
   ``--release`` let no row stand, so the pair is not run under the release bars. The top check
   passed on the same layout in the working build (run 038), not in the clone.

The clone had no locked limits beside it, so sign-off's ``lock`` did not apply there. CI's clone
of the same commit ran it and passed.

Known limitations of the pair (run 038):

* A top that times the pair flat one level down reads each unit's SPEF without the port nets
  of the pair's joined SPEF, which ``flow/top/unit_spef.py`` writes; no such file is handed off.
* The pair's idle ratio is 9.8% (estimate, run 038), up from 7.7% in its first pass, since its capture
  registers load on every edge of the free-running clock.
* A primitive takes 12 cycles from the pair's port to its allocation request, the limit.
* The worst clock-path pin over the pair and both units is a unit register's at 59.9 ps at SS,
  against 60 ps, as in release 1.6's own run.

Changes in 1.7
--------------

The two-lane level is release 1.6's function, with the lane count's default set to 2 by a patch
that make applies to a copy of the sources after release 1.6's own patch. It tests two tiles a
cycle (2,000 tile tests per 1,000 cycles) and reloads a tile in 64 cycles, and a primitive
reaches its allocation request in 10 cycles. Its RTL was frozen in run 029.

* Floorplan. The four-lane plan with one lane in each channel, channels of 23.328 um and a core
  of 179.28 um at 53.0% in a die of 183.60 um (33,708.96 um2, within the locked goal of 33,700
  to 33,715 um2). Its feed points are centred on that core (floorplan notes, Two-lane
  derivative).
* Clock tree. The trunk-drive repair splits an overloaded leaf net on the largest buffer with a
  copy of its driver at the same depth, instead of stringing repeaters, and the builder aims
  its leaves at 70 ps.
* Hold. The flow picks the port budgets' reference register on its wires, as sign-off does, and
  the ECO repairs hold once more after power recovery's cells are routed. Sign-off reads hold
  at FF at +5.5 ps, against +2.5 ps in the level's first pass.
* Views and top. ``make LEVEL=hiz_cull_l2 handoff`` builds the level's views with the cell name
  ``hiz_cull`` at 909 ps in ``build/hiz_cull_l2/handoff/views``, checked as release 1.6's are,
  and ``make LEVEL=hiz_cull_l2 top-check`` times two copies on them and flat. The top's
  constraints are generated for each level from templates.

Every flow change of 1.7 is behind a setting that only the two-lane level turns on, so the
four-lane layout is release 1.6's.

Release 1.6
-----------

Release 1.6 is the ``hiz_cull`` block as signed off by run 027: ``make release`` on a fresh
clone of commit 54eea5a with an empty ``build/``. It adds ``CTRL.COUNT_HOLD`` and revision 3 of
``ID`` to release 1.5 as a metal-only change, on release 1.5's routed block and its spares.

Changes in 1.6
--------------

Software that derives a cull rate or a stall share reads ``TESTS``, ``CULLS`` and ``STALLS`` one
after another over AHB while the unit runs. ``CTRL.COUNT_HOLD`` (bit 4) stops all five event
counters, so that the reads see one instant. A write to a counter still clears it, and it stays
at 0 while the hold lasts. ``ID`` reads 0x48495A03. The specification gives the boundary at the
ports as a window and the exact rule in core cycles, and the interface notes the register.

The change is made after tape-out as the GPU would make it, in the metal layers of release
1.5's base:

* Sources. The RTL, model, testbench and case changes are a patch (``eco/count_hold.patch``)
  that make applies to a copy in ``build/eco/src``. The tree's sources stay as released, so
  that make builds the 1.5 base from them. The AHB slave holds a fifth write-data bit on
  ``hclk``, which crosses under the same handshake and bound as the other four. An assertion in
  the register unit holds the exact core-cycle rule in every run.
* Layout. A new metal-change stage (floorplan notes, Metal-only changes) takes a gate-level
  patch in the spare kinds (``eco/count_hold.cells``, 18 cells), chooses the nearest free
  spares, gives ``ahb_hwdata[4]`` a spare port buffer, holds the new registers to the hold
  margin with a spare buffer, stitches the two spare flops into chains 7 and 15, turns on the
  two spare groups that hold them, and routes 47 nets on M5 and below with every other wire
  held. No cell is added, removed, moved or resized.
* Checks. Every timing session of our own leaves the enable of each turned-on spare gate free.
  The skew, clock-slew and spare checks hold the turned-on groups, and the views check needs
  setup and hold arcs for every input that the layout reads. ``make eco-equiv`` proves the
  changed netlist against the new RTL's netlist. Three planted faults are new: the hold term's
  polarity and the fifth bit's load enable (both caught by equivalence), and a used flop's group
  left off (caught by the spare check).

The masks that change are M1 to M5 and V1 to V4 (the M1 shapes are the pads of changed V1
vias). V5, M6, V6 and M7, the base layers, the placement and the clock tree are held, which
sign-off's ``frozen`` check confirms against the 1.5 DEF.

The patched cases change these expected values of the existing case ``registers``, each
because of the new revision or bit:

=========================================== ============ ============ ==========================
Read                                        Release 1.5  Release 1.6  Reason
=========================================== ============ ============ ==========================
``ID``, line 5                              0x48495A02   0x48495A03   revision 3
``CTRL`` after writing 0xFFFFFFF9, line 22  0x9          0x19         bit 4 is stored and read
``ID`` after a write to ``ID``, line 70     0x48495A02   0x48495A03   revision 3
=========================================== ============ ============ ==========================

The case ``count_hold`` is new and last in the list, so that no other case's seed moves. In the
patched testbench the ``ID`` value is 0x48495A03, the ``CTRL`` read after the all-ones write in
the ``ahb`` run expects 0x16 where it expected 0x6, the scoreboard follows the hold, and the
reset sweep also toggles ``COUNT_HOLD``.

=========================================== =================== ===================
Figure                                      Release 1.5         Release 1.6
=========================================== =================== ===================
Masks changed                               (new layout)        M1 to M5, V1 to V4
Spares used / groups on                     0 / 0 of 5          24 of 485 / 2 of 5
Standard-cell power idle / workload         0.852 / 15.890 mW   0.939 / 15.981 mW
Idle over full load                         5.4%                5.9%
Setup at SS / TT / FF                       +18.4 / +129.9 /    +19.5 / +131.2 /
                                            +186.1 ps           +185.7 ps
Hold at SS / TT / FF                        +23.7 / +13.7 /     +23.7 / +14.2 /
                                            +6.2 ps             +6.2 ps
Shift setup at SS                           +234.5 ps           +200.0 ps
Worst slew at SS                            224.1 ps (70.0%)    224.1 ps (70.0%)
Worst capacitance at SS                     9.50 fF (41.2%)     9.50 fF (41.2%)
Clock-path slew at SS / FF                  59.9 / 44.2 ps      59.9 / 44.2 ps
Core skew at SS / FF                        46.6 / 36.2 ps      46.7 / 36.2 ps
Power, total                                72.47 mW            72.57 mW
IR drop VDD / VSS                           2.78% / 2.88%       2.78% / 2.88%
Hold cells                                  627                 627
=========================================== =================== ===================

Not met: the workload goal of 15.4 mW (15.981 mW), carried from release 1.5, which a
metal-only change cannot reach. Run 026 gives the change's trials and run 027 the release.

Power, IR drop and the idle figures are estimates, since they rest on the SRAMs' typical-only
abstracts and the specification's macro power.

The GPU top takes the GDS, netlist, SPEF and Liberty views again. The abstract's pins, shapes
and obstructions are those of release 1.5, and the constraints are unchanged (integration notes,
"Taking release 1.6"). A top that times the block flat must leave the enables of the turned-on
spare gates free, as the block's own sessions do.

Release 1.5 is rebuilt from its own commit: ``git checkout 17cd767`` and ``make release`` in an
empty ``build/``. At commit 72db286, make builds the same 1.5 layout in ``build/pnr`` as the base
of the change and refuses a base whose final DEF differs from release 1.5's (sha256 bf4e450a).

Release 1.5
-----------

Release 1.5 is the ``hiz_cull`` block as signed off by run 025: ``make release`` on a fresh
clone of commit 17cd767 with an empty ``build/``. It recovers standard-cell power of release
1.4, the 1.2 GHz grade, with the same function, period, outline, stack, kit, corners, modes,
port budgets, pins and lane count.

Changes in 1.5
--------------

The unit idles for most of each frame, and the phone's budget counts the idle figure of both
copies. A breakdown of release 1.4's power by clock branch (floorplan notes, Standard-cell
power) showed three causes at idle: the banks' free-clock branch, the retire output register's
open leaf gates and the spare flops. Each now has a measure.

* RTL. A fifth root clock gate serves the four banks and the bank sequencer, enabled by every
  bank access, so the 20 summary and state macros' clock pins see no edge at idle. The state
  port takes the epoch pass's branch only while ``pass_active`` is set (design review, P1).
  The retire output register loads only with a record. Assertions hold the idle rule of the
  bank gate and a lane read's own state word in every run of the locked testbench. The
  testbench passes unchanged, with 9 cycles from acceptance to allocation and 4,000 tile tests
  a kcycle. ``alloc_data`` now keeps the last record while ``alloc_valid`` is low, which the
  interface leaves free.
* Spares. The spare flops sit behind five clock gates with their enables on a cluster's tie,
  four groups of the core clock's clusters by quadrant and the ``hclk`` cluster. A metal-only
  change turns a group on by moving one pin (floorplan notes, Spare cells).
* Layout. The ECO stage reads the clock-path slew again on the routed wires and upsizes the
  drivers of pins within 4 ps of the limit, and gives setup slack beyond 15 ps back for power
  where it can. Clock buffers stand midway between a VDD and a VSS strap, clear of row ends and
  of a macro's halo.
* Checks. ``make power-breakdown``, ``make spare-group-power`` and ``make pass-stale`` are new,
  with three planted faults: the bank gate's enable without the scrub, without the pass, and
  the P1 fix removed.

=========================================== =================== ===================
Figure                                      Release 1.4         Release 1.5
=========================================== =================== ===================
Standard-cell power idle / workload         1.966 / 15.784 mW   0.852 / 15.890 mW
Idle over full load                         12.5%               5.4%
Setup at SS / TT / FF                       +37.0 / +139.3 /    +18.4 / +129.9 /
                                            +184.5 ps           +186.1 ps
Hold at SS / TT / FF                        +23.9 / +14.8 /     +23.7 / +13.7 /
                                            +5.4 ps             +6.2 ps
Shift setup at SS                           +231.6 ps           +234.5 ps
Worst slew at SS                            262.2 ps (81.9%)    224.1 ps (70.0%)
Worst capacitance at SS                     12.92 fF (56.1%)    9.50 fF (41.2%)
Clock-path slew at SS / FF                  58.8 / 42.2 ps      59.9 / 44.2 ps
Core skew at SS / FF                        61.7 / 44.9 ps      46.6 / 36.2 ps
SLVT share                                  7.1%                5.3%
Power, total                                72.41 mW            72.47 mW
IR drop VDD / VSS                           2.82% / 2.76%       2.78% / 2.88%
Hold cells                                  802                 627
Spares                                      512 in 32 clusters  485 in 30 clusters,
                                                                5 gates
=========================================== =================== ===================

Power, IR drop and the idle figures are estimates, since they rest on the SRAMs' typical-only
abstracts and the specification's macro power.

Not met: the workload goal of 15.4 mW (15.890 mW, run 024 gives the three attempts) and the
trial aim of 2.75% IR drop. Setup at SS has +18.4 ps against the 15 ps goal.

The GPU top takes every view again, since the layout is new; the abstract keeps its pins
(integration notes, "Taking release 1.5").

Release 1.4 is rebuilt from its own commit: ``git checkout 36a9d58`` and ``make release`` in
an empty ``build/``.

Release 1.4
-----------

Release 1.4 is the ``hiz_cull`` block as signed off by run 023: ``make release`` on a fresh
clone of commit 36a9d58 with an empty ``build/``. It is the 1.2 GHz grade of release 1.3's
function, a new implementation at a core period of 833 ps on the same outline, stack, port
budgets and lane count.

Changes in 1.4
--------------

The core clock runs at 833 ps in functional mode. The port budgets stay absolute (455 ps for
the depth stream, 365 ps for primitives and allocation, 1.25 ns for AHB on the 400 MHz fabric
clock), as do the uncertainties, the shift clock, the outline and the cycle-count targets. The
counted macro power follows the clock at the same energy per access: 2.73 mW for each 256x64
SRAM and 1.64 mW for each 256x32 and two-port 64x64.

* Sources. ``DW_PASS`` is in the RTL, model, testbench and cases, which equal release 1.3's
  patched copy. The metal-change stage of 1.3 is retired, since its scripts named the spares
  and nets of the 1.2 layout (floorplan notes, Metal-only changes).
* Constraints. Every reset and crossing bound is 833 ps in both modes and at the two-copy top,
  and the layout's ``scan_en`` multicycle is 12 core cycles (9,996 ps). The clock-path
  transition limits are 60, 60 and 85 ps at SS, TT and FF, by a rule written before the tree
  (floorplan notes, Clock-path transition). The reset bound's effect is stated correctly: the
  455 ps input delay still counts from the mean register arrival.
* Clock tree. The tree builder keeps its own leaf aim of 80 ps, the gated nets' roots are
  BUFx8 in place of BUFx16f, and a clock pin over the limit gets a larger driver or a BUFx12f
  halfway along its wire.
* Layout. No RTL change was needed: the worst classes met the 15 ps goal from the first trial
  at global route. The trials are in run 022.

=========================================== =================== ===================
Figure                                      Release 1.3         Release 1.4
=========================================== =================== ===================
Core period                                 909 ps              833 ps
Setup at SS / TT / FF                       +50.8 / +196.2 /    +37.0 / +139.3 /
                                            +243.8 ps           +184.5 ps
Hold at SS / TT / FF                        +23.1 / +9.7 /      +23.9 / +14.8 /
                                            +5.2 ps             +5.4 ps
Shift setup at SS                           +209.0 ps           +231.6 ps
Worst slew at SS                            276.0 ps (86.3%)    262.2 ps (81.9%)
Worst capacitance at SS                     11.98 fF (52.0%)    12.92 fF (56.1%)
Clock-path slew at SS / FF                  69.6 / 59.7 ps      58.8 / 42.2 ps
Core skew at SS / FF                        48.1 / 33.0 ps      61.7 / 44.9 ps
SLVT share                                  5.1%                7.1%
Power, total                                66.90 mW            72.41 mW
Idle over full load                         13.5%               12.5%
IR drop VDD / VSS                           2.58% / 2.65%       2.82% / 2.76%
Hold cells                                  773                 802
Spares                                      480 (11 used)       512 in 32 clusters
=========================================== =================== ===================

Power, IR drop and the idle ratio are estimates, since they rest on the SRAMs' typical-only
abstracts and the specification's macro power.

The GPU top takes every view again: the GDS, netlist and SPEF are new, and every timing view
changed with the clock. The abstract has the same pins, shapes and obstructions as 1.3's. The
top changes its core clock to 833 ps, its counted macro power to the figures above, and its
reset bound (integration notes, "Taking release 1.4").

Release 1.3 is rebuilt from its own commit: ``git checkout 50f68d7`` and ``make release`` in
an empty ``build/``. make rebuilds release 1.2's base from that commit's sources, holds it to
run 019's final DEF and makes the metal-only change on it, as run 021 did.

Changes in 1.3
--------------

Revision 2 of the block adds ``CTRL.DW_PASS`` (bit 3, reset 0). While it is set, a primitive
that writes depth is not tested: its own tiles survive, as with ``no_cull``, none counts in
``TESTS``, and it still sets RISE and FALL. ``ID`` reads 0x48495A02, whose low byte is the
revision. A depth-writing primitive culled wrongly, such as one whose tiler plane lies outside
its 16 LSB bound, spoils the depth of every later primitive on its pixels, while one that does
not write depth loses only its own pixels, so software can exempt the first kind and keep
culling the second. The specification ("Depth-writing primitives") and the interface give the
rule and which records a write reaches.

The base layers are made once, so the change is made on release 1.2's routed block:

* Sources. Release 1.2's RTL and flow stay in the tree and rebuild the base. The RTL, model,
  testbench and case changes are ``eco/dw_pass.patch``, which make applies to a copy, and the
  base is held to run 019's final DEF by its sha256.
* Layout. 11 spares in clusters c01, c03 and c18 take the new register, its load mux and reset,
  its scan connection, the read-back, the two ``ID`` bits and the walker's gating term. 30 nets
  are routed on M2 to M5 with every other wire held, and no cell is added, removed, moved or
  resized (floorplan notes, "Metal-only change").
* Masks. M1 to M5 and V1 to V4 change. The base layers and V5, M6, V6 and M7 are those of
  release 1.2, which sign-off's frozen check holds.
* Proofs. The changed netlist is proved equal to the netlist synthesized from the new RTL,
  register by register (``make eco-equiv``), and sign-off's equiv and rtl checks pass. A planted
  fault with the walker's term on its uninverted input fails equiv.

Changed expected values in the existing directed cases, all in ``registers``: both reads of
``ID`` (the reset value and the read after a write to ``ID``) expect 0x48495A02 in place of
0x48495A01, because of the revision. The read of ``CTRL`` after the write of 0xFFFFFFF9 expects
0x9 in place of 0x1, because bit 3 of that value is now stored as ``DW_PASS``. Four new
``CTRL`` writes, each read back with ``STATUS``, are added before the case's last write. In the
testbench's own checks, the pipelined ``CTRL`` read of the ahb run expects 0xD in place of 0x5,
because its write now sets ``DW_PASS``. The other cases are unchanged, and ``dw_pass`` is a new
case at the end of the list.

=========================================== =================== ===================
Figure                                      Release 1.2         Release 1.3
=========================================== =================== ===================
Masks changed against 1.2                   (base)              M1 to M5, V1 to V4
Nets rerouted                               (base)              30
Spares used / left                          0 / 480             11 / 469
Setup at SS                                 +51.0 ps            +50.8 ps
Hold at FF / SS                             +5.1 / +23.0 ps     +5.2 / +23.1 ps
Shift setup at SS                           +262.4 ps           +209.0 ps
Worst slew at SS                            276.0 ps (86.3%)    276.0 ps (86.3%)
Worst capacitance at SS                     11.98 fF (52.0%)    11.98 fF (52.0%)
Core skew at SS / FF                        48.1 / 33.0 ps      48.1 / 33.0 ps
Power, total                                66.89 mW            66.90 mW
Idle over full load                         13.5%               13.5%
IR drop VDD / VSS                           2.58% / 2.65%       2.58% / 2.65%
Hold cells                                  773                 773
=========================================== =================== ===================

Power, IR drop and the idle ratio are estimates, since they rest on the SRAMs' typical-only
abstracts and the specification's macro power.

The GPU top takes the new GDS, netlist, SPEF and shift-mode timing views. The abstract has the
same pins, shapes and obstructions as 1.2's, and the functional timing views are within 0.1 ps
of 1.2's, so the top may keep those (integration notes, "Taking release 1.3").

Changes in 1.2
--------------

Release 1.2 is the production base for the GPU top: a new layout with spare cells and
electrical margin, shift-mode timing views, and a top with two copies timed on the views and
flat. The RTL, the limits and the port constraints are unchanged. Runs 018 and 019 give the
figures, and the floorplan and integration notes the derivations.

* Spare cells. 30 clusters of 16 cells (inverters, a buffer, NAND2, NOR2, AOI22, OAI22, XOR2,
  XNOR2, an AO22 as a mux, two scan flops and two ties) are inserted after global placement on
  a grid of rows 30.24 um apart, with a second cluster at half pitch where control logic lies
  near. Inputs are tied, outputs open, and the flops are clocked from the start, so an ECO
  connects only data, reset and scan. ``make spares`` lists them and fails on a bad one.
* Slew and capacitance. The repairs after hold repair and in the ECO keep 15% of Liberty's
  limits in hand, from the spread between the flow's extraction and sign-off's and the tables'
  end at 320 ps, and delay cells move beside their loads at global route.
* Clock transition. The constraints limit every clock-path pin to 80, 70 and 65 ps at SS, TT
  and FF, from the tree of release 1.1 with 10% over it. Long clock wires are buffered after
  the tree, and ``make check-clock-slew`` measures the tree against the limits.
* Setup. The fall in release 1.1 came from the clock stage's repair, which gives back slack
  above its aim in threshold voltage; it now aims at 30 ps, and setup is repaired again after
  hold at global route.
* Hold. The depth and primitive input ports take HB2 delay cells as their buffers, which
  saved about 350 hold cells on a trial placement.
* Grid. Row-end straps are searched out to their 3 um reach, at the narrowest legal M7 width,
  after the worst VDD drop of both earlier releases was traced to row ends 5.3 um from a VDD
  strap.
* Views. ``make handoff`` also writes and checks shift-mode Liberty views at SS, TT and FF, and
  ``make top-check`` times a top with two copies of the block.

==================================== =================== ===================
Figure                               Release 1.1         Release 1.2
==================================== =================== ===================
Standard cells placed                25,539              25,967 (25,487
                                                         without spares)
Spare cells                          none                480 in 30 clusters
Utilization, routed                  54.3%               54.4% (54.2%
                                                         without spares)
Hold cells                           685                 773
Setup at SS / hold at FF             +38.9 / +3.2 ps     +51.0 / +5.1 ps
Worst slew at SS                     314.5 ps (98.3%)    276.0 ps (86.3%)
Worst capacitance at SS              13.73 fF (59.6%)    11.98 fF (52.0%)
Core skew at SS / FF                 42.4 / 27.4 ps      48.1 / 33.0 ps
Power, total                         67.02 mW            66.89 mW
Standard-cell power, workload        15.17 mW            15.05 mW
Idle over full load                  12.0%               13.5%
IR drop VDD / VSS                    2.83% / 2.77%       2.58% / 2.65%
==================================== =================== ===================

Power, IR drop and the idle ratio are estimates, since they rest on the SRAMs' typical-only
abstracts and the specification's macro power.

Changes in 1.1
--------------

Release 1.1 is a layout release. It takes out most of the hold padding of release 1.0, whose
2,527 hold buffers were about 9% of the standard cells, with the worst VDD drop on one of them. Run 016
gives the causes and the figures.

* Hold is repaired at global route and then on extracted wires in the ECO, no longer after the
  tree on placement estimates, and the repair pads only the endpoints under its margin. The
  margin went from 10 to 8 ps, derived in the floorplan notes from the spread between the flow's
  extracted timing and sign-off.
* Hold repair at global route may use the kit's delay cells (HB1xp67 to HB4xp67). Every other
  fractional-drive cell stays barred, with the reason written beside each pattern.
* The ECO also repairs slew and capacitance, takes plain buffers for hold, and places each new
  hold cell at the centre of its loads, after delay cells broke the slew limit in trials.
* After the clock tree the scan chains are stitched again a clock leaf at a time, with the same
  16 lengths, so that neighbours on a chain share a clock buffer.

================================ ================== ==================
Figure                           Release 1.0        Release 1.1
================================ ================== ==================
Hold cells                       2,527              685
Standard cells, routed           27,118             25,261
Standard-cell power, workload    15.52 mW           15.17 mW
Idle over full load              11.8%              12.0%
IR drop VDD / VSS                2.87% / 2.64%      2.83% / 2.77%
Setup at SS / hold at FF         +56.1 / +8.5 ps    +38.9 / +3.2 ps
Core skew at SS                  40.0 ps            42.4 ps
================================ ================== ==================

Power, IR drop and the idle ratio are estimates, since they rest on the SRAMs' typical-only
abstracts and the specification's macro power.

Contents
--------

The views are built by ``make handoff`` from the routed database of the release run and land
in ``build/handoff/views``, and at the two-lane level by ``make LEVEL=hiz_cull_l2 handoff`` in
``build/hiz_cull_l2/handoff/views``, with the same file names. None of them is committed, since the repository holds no GDS,
netlist or SPEF. The integration notes give how each view is made and what it was checked
against.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``hiz_cull.gds``
   * - Routed netlist
     - ``hiz_cull.v``
   * - Parasitics
     - ``hiz_cull.spef``
   * - Abstract
     - ``hiz_cull.lef``
   * - Timing models at SS, TT and FF, functional mode
     - ``hiz_cull_SS.lib``, ``hiz_cull_TT.lib``, ``hiz_cull_FF.lib``
   * - Timing models at SS, TT and FF, scan shift and capture
     - ``hiz_cull_shift_SS.lib``, ``hiz_cull_shift_TT.lib``, ``hiz_cull_shift_FF.lib``
   * - Constraints, functional and scan shift
     - ``hiz_cull.sdc``, ``hiz_cull_shift.sdc``

With them go the sources that rebuild them: the RTL (``rtl/``), the constraints
(``constraints/``), the script that trims the installed kit to the M7-top stack and the one
that writes the macro views without power groups (``setup/``), the layout flow (``flow/``),
and the sign-off configuration with its locked limits (``signoff/``).

Sign-off
--------

The release run (run 032) gave SIGNOFF PASS under the release bars at both levels, at 833 ps
and at 909 ps, with nothing pending, every own check passing and every view checked, 24 and 22
planted faults caught, and the record check holding run 026's figures for the four-lane level
and run 031's for the two-lane level.
Its record is in ``runs/`` and its figures are in the README's tables. The figures that rest on
the SRAMs' typical-only abstracts and the specification's macro power are estimates: power, IR
drop, the idle power ratio and every path through an SRAM.

Known limitations
-----------------

Release 1.7's two-lane level:

* Hold at FF is met by 5.5 ps in sign-off, at the bank SRAMs' write-data inputs, whose
  typical-only views ask for 50 ps of hold. The flow's extraction reads 8.1 ps there.
* Power recovery left setup at SS at +28.6 ps. Whether the tool keeps its recovery turns on a
  single path, so a small change upstream can move setup at SS by some 30 ps.
* The 80 ps leaf aim would save 0.14 mW at idle and 0.4 mW in the workload, at twice the skew
  (floorplan notes, Two-lane derivative). The level keeps 70 ps.
* The bench's booking-hold sweep reaches half a period of its box sequence with two lanes, and
  the two bank-gate mutants survive at both levels (run 028).
* The views of the two levels carry the same cell name and cannot stand in one top.

The items below were written for earlier releases of the four-lane level. Their figures are
those of the release that listed them, and the README gives release 1.6's:

* IR drop keeps 0.18 points on VDD (2.82%) and 0.24 on VSS (2.76%). The floorplan notes ask a
  trial for 2.75% against the spread between layouts, which no kept trial met together with
  the clock-path limit. The grid holds 24.0% of 25% of the tracks on M6 and M7.
* The clock-path slew is 58.8 ps at SS against 60 ps, on a queue register's clock pin.
* Core skew is 61.7 ps at SS (48.1 ps in 1.3), inside 80 ps.
* The spare rule gives 32 clusters on this placement (30 in 1.2 and 1.3). The spare flops run
  on the free clock at about 1.5 points of the idle ratio.
* The SRAM macros have no layout in the kit. The GDS holds them as empty cells, which the
  top must fill with the real SRAM layouts, and the drc and lvs checks took them as their
  LEF pins.
* Every SRAM figure is an estimate from typical-only abstracts, with a 10% derate on their
  timing arcs.
* The drc check ran the flow's deck on 73 of the die's 361 windows, as the sign-off command
  samples them. ASAP7 has no LVS deck, so lvs traced metal and vias to the cells' pins and
  extracted no devices.
* Hold at FF is met by 5.4 ps. Most hold cells serve the depth and primitive ports and the
  SRAM inputs, whose typical-only views ask for 50 ps of hold.
* The shift views cannot carry the resets' bound of one core period, which ignores clock
  latency. The integration notes give the bound that the top should use at the reset pins.
* At the four-lane level the two-lane configuration of the tree's sources is simulated and
  synthesized only (``make sim-two-lanes``). The two-lane level is laid out from its own copy.
* The two-copy top is a netlist of the block's two instances with shared clock and reset ports
  and an ideal top clock. No GPU top with its own clock tree, floorplan or wires exists here.
* The SRAM clock pins stay on the tree builder's register tree (run 006).
* The testbench bounds each bank's state-macro enables only in the workload, which sends no
  EPOCH, because the epoch pass's repeated reads cannot be counted from outside.
* The writer's own stall is redundant with the bank booking at the ports. Without it only
  ``STALLS`` changes, which the interlock run checks exactly.

Rebuilding
----------

From a clone, with the tools installed on the machine:

.. code-block:: sh

   ln -s /var/cache/hiz_cull/build build      # optional, any empty folder
   make release

``make LEVEL=hiz_cull_l2 release`` builds the two-lane level in ``build/hiz_cull_l2`` the same
way. Run release 1.6's first in an empty ``build/``, as run 032 did. The two took 29 and 20 minutes.

``make release`` trims the installed kit, synthesizes the RTL, runs every layout stage to GDS,
builds and checks the views with ``make handoff``, runs the sign-off command with
``--release`` and then the own checks. It took about 18 minutes on this machine (run 023).
``make signoff`` does the same without the release bars and without the views. Earlier
releases are rebuilt the same way from their own commits (1.3 at 50f68d7, 1.2 at 65972f7).
