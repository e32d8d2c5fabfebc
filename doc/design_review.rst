Design review
=============

The plan was reviewed before design work by reviewers who had taken no part in it and
saw only the requirements and the plan. Each worked concrete cases through it and
reported only faults that they could show with a failing case. A second round, on the
plan and the requirements alone, found R13 to R18. The plan and the specification were
changed as stated. No requirement was eased. R19 is a case worked through for the change of
revision 2 when it was specified; no independent round was held on that change.

A fault in the last column is a deliberate bug that sign-off's ``faults`` check plants in
a copy of the design (``signoff/faults.toml``, files in ``tests/cases/faults``). The
column names the run or check that first failed on it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Stalling the walker on every in-flight reload: with 16 announces outstanding, a
       primitive on the last one waits about 1,030 cycles and order holds everything
       behind it. Tile tests fall to about 0.7 a cycle during a sustained reload.
     - A window tile that matches an in-flight reload is not tested and survives. The
       walker stalls in the same cycle only on the writer's tile.
     - Case race; runs random (race mix) and interlock; the workload run's tile-test rate during the reload (3,434 per 1,000 cycles with four lanes); both Murphi models. Fault ``tracker_survival`` fails the cases run (case race). Fault ``writer_stall`` fails the interlock run: without the stall the booking still holds the tile's bank, so only ``STALLS`` changes, and the run requires exactly 3 held cycles for each reload under a window on the written tile (2 with the fault) and 2 for other tiles of its bank.
   * - R2
     - serious
     - The writer uses its bank at W and W+1, but windows issued at W-2 and W-1 reach the
       single-port macros in those cycles. Either the summary write is lost, or a lane
       compares against another tile's read data.
     - The writer books its bank two cycles ahead, and the walker holds back windows that
       would meet the booking.
     - Case race; run interlock (booking sweep); the pipeline Murphi model. Fault ``booking_late`` fails the workload run first.
   * - R3
     - serious
     - Two lanes split by row parity: a one-row box of own columns 4 to 7 goes to one
       lane at one test a cycle with no bank conflict.
     - Lane is ``c[0] ^ y[0]``. B0 with B3 and B1 with B2 each face one channel, so the
       floorplan serves two or four lanes.
     - ``make sim-two-lanes`` in CI since run 014 (2,000 tile tests per 1,000 cycles with two lanes), and sign-off's bench at ``hiz_cull_l2`` against the level's goal of 1,000 tile tests per lane per 1,000 cycles, in its first full pass. ``hiz_cull`` is built with four lanes (runs 003 and 004). No fault.
   * - R4
     - serious
     - Bypass only into an empty queue: back-to-back primitives go through the queue
       macro and reach ``alloc_valid`` at C12, and after an 8 x 8 primitive at C25.
     - Bypass whenever the walker has read every earlier entry. The latency is measured
       on a stream of primitives of up to four tiles in distinct banks.
     - Workload run, FIGURE cull_latency_cycles (9 against the limit of 12). No fault.
   * - R5
     - minor
     - The 8 x 8 limit counted in the unit's own tiles: a global 9 x 2 box would be
       tested, while the requirement passes it unculled.
     - Limit and mask in render-target tiles. Bits of the other unit's columns are 0.
     - Cases bbox_parity0 and bbox_parity1. No fault.
   * - R6
     - serious
     - Root gates are off during reset (all valids 0), so flops behind them never see the
       synchronous reset, and the first primitive after reset releases stale queue
       entries.
     - Each root gate is forced on while its domain's reset is asserted. The minimum
       reset length covers synchronizer, gate and the deepest gated pipeline.
     - Reset runs, also from random start states; the four-state reset check, which fails on its own fault ``four_state_ready_reset``. Fault ``root_gates_reset`` fails the workload run first.
   * - R7
     - serious
     - A LESS tile summary at 0x4CCCCC; an ALWAYS or GREATER primitive writing 0xCCCCCC
       survives; a later LESS primitive at 0x800000 is culled although it is visible
       once the first is rendered.
     - The record carries depth write. The walker's direction flags turn less culling
       off after such a primitive until the next EPOCH (see R13).
     - Case flags; the flags Murphi model. No fault of its own (see R13).
   * - R8
     - serious
     - A full scrub at epoch wrap: a one-tile primitive just after EPOCH 0 waits about
       265 cycles, and a late epoch-15 reload written after the scrub lives on and is
       tested 16 epochs later.
     - Full scrub only after reset. After each EPOCH ``e`` a background pass clears
       bytes of epoch ``e + 2``, in free state-macro cycles and at most two in eight.
     - Case epoch_wrap; run random (wrap mix); the message Murphi model. No fault.
   * - R9
     - serious
     - A reset of one domain alone leaves the toggle handshake half set: the core replays
       the last held write after ``rst_n``, or a short ``hresetn`` lets the first access
       complete OKAY without reaching the core.
     - Each reset clears both halves, synchronized into the other domain. The slave
       answers ERROR until the core's out-of-reset flag has crossed. The minimum lengths
       cover the round trip.
     - Runs reset_core, reset_ahb and reset_both, each sweeping the reset across one register access. Fault ``handshake_half`` fails the reset_core run.
   * - R10
     - serious
     - Sign-off's power counts the macros' Liberty clock energy (2.96 mW a clock pin) on
       top of the specification's macro figures: 86 mW of SRAM instead of 52, and 5.5%
       drop at the queue pair.
     - Run-time copies of the macro views without power groups, so macro power is the
       specification's figures. Queue pairs placed apart.
     - Macro views without power groups for sign-off's power and IR checks; the sign-off run records. No fault.
   * - R11
     - serious
     - Feed points on a 40 um pitch against strap pairs on 6.4 um: three VDD feed columns
       in four and every VSS feed miss their net's straps.
     - A VDD strap every 8 um with VSS at +4 um. Every feed lands on its net.
     - The own grid check (feed points on straps, track share); sign-off ir. No fault on the feed points. The same script fails on fault ``wire_on_m8``, which tests its layer rule.
   * - R12
     - minor
     - The cell budget leaves out hold buffers on 1,664 SRAM inputs and on scan shift
       paths (6,000 to 10,000 cells), which may move the lane count.
     - The count at first synthesis, grown by the first placement's additions, sets the
       lane count. The floorplan serves both (R3).
     - Run records 003 and 004 (cell count and lane choice). No fault.
   * - R13
     - serious
     - A depth-writing ALWAYS primitive (depth 1.0) ahead of the first LESS primitive
       after an EPOCH: the plan set the direction only from the first LESS primitive, so
       a later LESS primitive at 0.7 is culled against a reloaded maximum of 0.5,
       although it is visible.
     - Two flags from each EPOCH, RISE and FALL, set by every depth-writing primitive
       including the first. Less tests need RISE clear, greater tests FALL clear.
     - Cases flags and window_order; the flags Murphi model. Fault ``flags_first_write`` fails the cases run (case registers).
   * - R14
     - serious
     - At overflow, a depth-writing ALWAYS primitive still in the unit's queue is not in
       the flushed render, but EPOCH re-enables culling behind it. A later LESS primitive
       is culled against depth saved without it.
     - The specification requires the partial render to include every record ahead of
       its EPOCH, and the allocator to reserve space for every record the unit holds.
     - Requirement on the GPU, stated in the interface specification. No unit test can
       show it, and no fault is planted.
   * - R15
     - serious
     - After a core reset alone both copies have parity 0 until software writes it, and
       a primitive arriving before then loses its tiles in the other unit's columns.
     - The ports stay not ready after every core reset until the scrub has ended and
       ``CTRL.ENABLE`` has been written, together with ``PARITY``.
     - Reset runs (ready low until CTRL.ENABLE); case registers (the PARITY write rule). Fault ``ready_before_enable`` fails every run.
   * - R16
     - serious
     - A shadow-volume face with LESS, no depth write and stencil increment on depth
       fail is culled, and its stencil updates are lost. Shader-written depth has the
       same problem.
     - A ``no_cull`` bit in the record. Such primitives survive in all their tiles but
       still update the direction flags.
     - Case no_cull. Fault ``no_cull_ignored`` fails the cases run (case registers).
   * - R17
     - serious
     - A reload of epoch 0 still in flight when EPOCH 14's pass has cleared epoch 0 is
       written afterwards and becomes valid again when the epoch wraps to 0.
     - A reload is marked stale once its epoch has been the current epoch plus 2, and
       the writer discards it. The specification requires those reloads to be delivered
       earlier.
     - Cases stale and stale_hold (a reload whose data waits across fifteen EPOCHs); the message and pipeline Murphi models, which found that a discard test made only at the write lets such a reload through. Fault ``stale_marks`` fails the cases run (case stale_hold, ``ERROR.STALE``).
   * - R18
     - serious
     - A plane depth at the box origin outside the depth range, clamped by the tiler,
       makes the lane compute too high a depth one tile further on and cull a visible
       tile. Rounded slopes can do the same.
     - Signed plane fields with a stated range, a plane tolerance of 16 depth LSB that
       the lane applies in the surviving direction, and ``no_cull`` for planes that do
       not fit.
     - Case cull_plane. Fault ``no_tolerance`` fails the cases run (case cull_less).
   * - R19
     - minor
     - Revision 2 adds ``CTRL.DW_PASS``. A write to it while depth-writing primitives are in
       the unit: a record that the walker has already taken keeps the old decision, so
       software cannot tell from the write alone which primitives were exempted.
     - The bit acts at the walker's test decision, as ``CULL_OFF`` does. The specification
       states which records a write reaches, and that software waits for
       ``STATUS.EMPTY`` where it needs an exact boundary.
     - Case dw_pass (``DW_PASS`` set and cleared between primitives, with ``no_cull``
       and ``CULL_OFF``); the random run's wrap mix toggles ``DW_PASS`` under traffic, and
       the scoreboard takes either value for a record in the unit during the write. The
       change is in the sources from release 1.4, so the layout fault of release 1.3's
       metal-only change was retired with that stage. No fault of its own.

1.2 GHz speed grade
-------------------

One reviewer read the plan for release 1.4, which runs the core clock at 833 ps, with the
limits locked again at that period, and looked for faults in the budgets and at limits and
mode changes. Each finding was checked against release 1.3's documents and run records.
The plan was changed as stated. No requirement was eased. Run 022 holds the trial layouts
and their table, and run 023 is the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Macro power rises from 52.0 to 56.8 mW and cell power by about 9%. Release 1.3's
       drops scale to 2.82% on VDD and 2.89% on VSS, and with the 0.2 to 0.5 points by which
       drop has moved from run to run, three of the recorded layouts would be over 3%. The
       straps cannot grow, at 24.0% of the tracks against 25%.
     - The floorplan notes project the drop. IR is estimated on each kept trial after the
       clock tree and hold repair, and any remedy (hot spots, feed offset, the spine, clock
       power) stays within 25% of the tracks.
     - The IR column of the trial table in run 022; sign-off's ir on the release run
       (run 023).
   * - S2
     - serious
     - The shift constraints keep three ``set_max_delay 909`` bounds against the locked
       0.833 ns, so sign-off's sdc check fails in shift at every corner. The top's
       constraints, its reset bound and the layout's ``scan_en`` multicycle also count
       from 909 ps.
     - Every reset and crossing bound is 833 ps in both modes, at the block and at the
       two-copy top. The multicycle is counted again (12 core cycles, 9,996 ps), and the
       top's reset bound is derived again.
     - Sign-off's sdc and slack checks in both modes (run 023); ``make top-check`` at
       833 ps.
   * - S3
     - serious
     - The depth ports keep 351 ps. Release 1.2's port paths at +102 and +99 ps scale to
       +26 and +23 ps, and those figures rest on port delays and hold cells that placement
       does not yet see. A clock-gate enable was at -72 ps after the tree in release 1.1.
     - Clock-gate enables and resets join the path classes, and each trial is read again
       after the clock tree and hold repair. The specification derives the port window.
       Routing waits until those classes have +15 ps, hold is met at FF and hold repair
       has added at most 1,250 cells.
     - The port and clock-gate enable columns of the trial table in run 022; sign-off's
       slack (run 023).
   * - S4
     - serious
     - A clock-slew limit chosen after the tree is built follows that tree. A looser limit
       would have passed the clock-gate input at 85.8 ps (SS) of a release 1.2 trial.
     - The limits follow a rule fixed before the tree from the kit's tables, by corner,
       with TT no looser than sign-off's 60 ps. They are 60, 60 and 85 ps at SS, TT and
       FF.
     - ``make check-clock-rule`` and ``make check-clock-slew`` on each kept trial and on
       the release run. Each was seen to fail once.
   * - S5
     - serious
     - The resets have about 52 ps (833 - 259 - 455 - 66.5 ps), and that margin falls one
       for one with insertion delay. The constraints' comments said that the bound
       replaces the port budget, which it does not.
     - Reset margin is read on every trial, and insertion delay is held so that the resets
       keep +15 ps. The comments and the specification are corrected.
     - The reset column of the trial table in run 022; sign-off's slack (run 023).

Power recovery
--------------

The plan for release 1.5 puts the banks behind a root gate and changes the spare flops'
clocking, with the limits and the testbench lock of release 1.4 unchanged. It was read for
faults at limits, errors and mode changes and against the budgets, and each finding was
checked against release 1.4's sources, documents and run records. The plan was changed as
stated. No requirement was eased. Run 024 holds the trials and run 025 the release.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - ``pass_own`` reloads in every cycle and alone selected the pass branch of the state
       port. Behind a gate opened by the pass it stays 1 after a pass that ends with a read
       and no write. The next lane read on bank 0 (tile x 0, y 0) then gets ``ce`` low and
       word 0xFF's stale byte (tile x 112, y 62, valid, epoch e), and culls against the old
       maximum a tile whose own epoch says that it survives. The testbench's idle watch
       reads ``ce`` only.
     - The pass branch needs ``pass_own`` and ``pass_active`` (both flops, off the
       read-modify-write path). The specification lists the bank registers that stay stale
       behind a closed gate. An own check replays the case, and the fix's removal is a
       planted fault.
     - ``make pass-stale`` and its fault on the release run; the lane-read assertion in
       ``sum_bank``.
   * - P2
     - serious
     - In the workload's window each bank is read in about 85% of cycles, so a bank gate
       saves about 0.1 mW there. The first plan's workload goal of 15.0 mW needed 0.4 mW
       more from unknown causes, and a ``power_mw`` goal in sign-off's configuration would
       fail the goals check at a release that lists nothing.
     - The bank gate is an idle measure. The workload goal is 15.4 mW by the project's
       power script, and a ``power_mw`` goal enters the configuration only at a figure
       that a routed trial has met.
     - The trial table of run 024; the release record, run 025.
   * - P3
     - minor
     - One gate for all 64 spare flops: the first metal-only change that needs one flop
       turns on 64 flops and 19 buffers, about 0.27 mW, taking idle from about 1.30 to
       1.57 mW. A gate for each cluster saves only about 0.09 mW. The cluster beside the
       AHB slave is on ``hclk``.
     - The group size is chosen against the base's idle figure and the figure after one
       group is turned on, and the integration notes give both. The ``hclk`` cluster has
       a gate of its own.
     - The spare table of the floorplan notes; ``make spare-group-power`` on the release
       layout.
   * - P4
     - minor
     - Mutants are drawn and judged on the locked bench, whose sources are locked with 11
       of 12 runs used. An extra bench does not count at a release, so a new outside test
       cannot answer a survivor in the gate logic.
     - The new rules are assertions in the RTL, which every locked run checks. P1's case is
       also an own check with a fault. A survivor that no locked run reaches is listed as
       a weakness with its reason.
     - Sign-off's mutants on the release run; the own check's fault.

Metal-only change of release 1.6
--------------------------------

The plan for release 1.6 makes ``CTRL.COUNT_HOLD`` and revision 3 of ``ID`` in the metal layers
of release 1.5 through a stage that later changes reuse. It was read for faults in ordinary
operation, at limits, errors and mode changes and against the budgets, between the new register
bit, the fifth held write-data bit, the spare groups, scan stitching, the frozen-base checks,
equivalence, mutants on the locked bench and the hand-off, and each finding was checked against
release 1.5's sources, documents and run records. The plan was changed as stated. No
requirement was eased. Run 026 holds the change's layout trials and run 027 the release.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - The timer passes no rising edge through an ICG whose enable is held at 1. Once a
       group's enable is on its TIEHI, the skew report writes ``off`` for the new flops and
       the skew check accepts it for any spare, the clock-slew check has the same gap, and
       the flat sessions of the views check and of the two-copy top give the new ``hclk``
       capture flop behind ``ahb_hwdata[4]`` no setup or hold path.
     - Every timing session of our own takes the enable of each gate that a TIEHI drives off
       its net in memory. The skew check fails on ``off`` in a turned-on group, the
       clock-slew check needs the group's pins, and the functional views check needs setup
       and hold arcs for every input that reaches a data pin.
     - The own checks and the views check on the release run, each seen to fail once with
       the enable left tied (own checks notes). The layout tool's own view writer was found
       to pass the edge with the enable tied, so only the open timer's sessions had the gap.
   * - E2
     - minor
     - ``buffer_ports`` skipped ``ahb_hwdata[4]``, which had no load, and the 1.5
       configuration lists it as unread. A patch that wires the pin to a spare mux leaves the
       only port without a buffer, and the copied configuration fails structure on a read
       input listed as unread.
     - The stage gives a port without a load the spare BUFx2 nearest its pin as its port
       buffer, and the change's configuration drops the bit from the unread list.
     - Sign-off's structure and electrical checks on the release run.
   * - E3
     - minor
     - The bench keeps ``ahb_hwdata`` stable from one data phase to the next, and the slave
       holds ``hreadyout`` low until the core's acknowledge returns. A mutant that takes the
       fifth bit straight from the pin or loads it in every cycle passes all 11 runs.
     - The hold is listed in the specification as unobservable at ports that keep write data
       stable through wait states, and the mutant is off the hand-made list. A planted fault
       moves the spare flop's load enable to another net.
     - Fault ``eco_wdata4_enable``, caught by equivalence.
   * - E4
     - minor
     - Register operations run beside the streams and the ``CTRL`` write crosses a two-flop
       synchronizer at the bench's clock phase, so the model cannot know the core cycle in
       which the hold starts. ``RECORDS`` then has no exact expected value, and a boundary one
       cycle off would pass a directed case.
     - The specification states a window at the ports, as for ``CULL_OFF``, and the exact
       rule in core cycles. The case checks counts against the window and exactly after
       barriers, and an assertion in the register unit holds the exact rule.
     - Case ``count_hold`` and the assertion in every run of the release.
   * - E5
     - minor
     - A free register search left spare connections undecided in release 1.3; a used spare
       flop sits on its group gate's branch, later than its neighbours (hold at FF was
       +6.2 ps in 1.5); the hold term fans out to about nine gating cells from an x1 or x2
       spare; and a TIEHI that drives a gate's enable is no longer an unused spare.
     - The hand-off's proof pairs registers against the new RTL's netlist. The stage picks
       the scan link by clock arrival and holds every register that the patch feeds to the
       hold margin, buffers a new net whose estimate comes within the slew or capacitance
       margin, and the spare check counts the TIEHI as used.
     - ``make handoff`` and the stage's reports on the release run; the spare check.

Two-lane derivative
-------------------

The plan for release 1.7 adds a second level, ``hiz_cull_l2``: release 1.6's function with
two lanes, at 909 ps, on an outline of its own, under limits locked for it. It was read for
faults in ordinary operation, at limits, errors and mode changes and against the budgets,
and each finding was checked against release 1.6's sources, scripts, documents and run
records. The plan took every fix below before work on the level started. No requirement
was eased. Where a covering test or run is not yet recorded, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - The feed script keeps 10 um clear of each core edge. On a 179.28 um core the row and
       column at 172.16 um fall inside that margin, so the level gets 16 VDD and 16 VSS
       feeds instead of 25 and 20, and its top row ends 49 um below the queue pair and the
       macro tops. Run 010 failed VDD at 4.10% with a gap of 29 um. The feed check tests
       pitch, offset and strap only, and one target would write over release 1.6's feed
       file.
     - Feed points are derived for the level's outline, with no row or column farther
       from an edge than at ``hiz_cull``. Each level has its own feed file, and the feed
       check gets an edge rule.
     - The level's feed file, 25 VDD and 20 VSS points; the floorplan check's feed edges,
       seen to fail on a file made with the old margin; release 1.6's feed file unchanged
       (floorplan notes, Two-lane derivative). Sign-off's ir in the level's first full
       pass, 2.65% on VDD and 2.55% on VSS (run 029).
   * - D2
     - serious
     - Width binds. The four-lane columns, channels and edge regions take 181.38 of the
       181.44 um core, so on a 179.28 um core the east region keeps 12.44 um of row beside
       the halo, under the 14 um minimum, and the floorplan stage stops. A bank column is
       169.44 um high, so height has room.
     - The floorplan notes derive the width budget with one lane in each narrowed channel,
       and say what gives way on a 177.12 um core.
     - The level's floorplan stage and floorplan check at 179.28 um, and the width budget
       at 179.28 and 177.12 um in the floorplan notes (Two-lane derivative). The check
       failed a first placement with 22.68 um channels on the state macros' pin gaps, and
       the channels became 23.328 um, on which the check passed 28 of 28 and the
       utilization script measured 53.0% (run 029).
   * - D3
     - serious
     - Both levels share one pending list. The own floorplan check keys its rows without a
       level and fails on a stale row, and ``make release`` refuses any row. A miss of the
       derivative therefore fails release 1.6's floorplan check in CI and its release,
       and a row of one level excuses the other.
     - Rows carry the level's name, the own checks key them by level, and each level's
       release refuses only its own rows.
     - Release 1.6's CI list, ``make signoff`` and release gate in a clean clone with a
       sign-off row and an own-check row of ``hiz_cull_l2`` in the pending list: all passed,
       and the gate held the rows against the two-lane level alone (run 030).
   * - D4
     - serious
     - With two lanes a 2 x 2 primitive takes two walker cycles, so four-tile primitives
       offered in every cycle queue without bound. The locked bench measures isolated
       primitives only, which says nothing of a stream at the rate the unit sustains.
     - The latency limit is read for two lanes as holding for primitives offered no
       faster than the tile-test rate (one 2 x 2 box every second cycle), and the
       specification states it. An own check streams four-tile primitives every second
       cycle.
     - ``make latency-stream`` at ``hiz_cull_l2``, in CI: 10 cycles for 2 x 2 boxes alone
       and in a stream of 400 every second cycle, and a failure at one a cycle (10 rising
       to 128 cycles), in the own-check notes (Latency over a stream).
   * - D5
     - serious
     - The flow links, reads the block settings and names the views' cell by one design
       name, and the bench and power scripts read the 833 ps constraints. Named
       ``hiz_cull_l2``, nothing links. Named ``hiz_cull``, the derivative takes the
       four-lane floorplan, build folder and the metal stage's base.
     - The level is kept apart from the top module in every make variable and script.
     - Both levels built and signed off in one clean build folder, with release 1.5's
       base DEF (sha256 bf4e450a) and release 1.6's (6b8343ba) as released, the level's
       sources, constraints, feed points and layout in its own folders, and no committed
       file written (run 030). The level's views name the cell ``hiz_cull`` and pass
       their checks (run 031).
   * - D6
     - minor
     - The plan's 17,432 cells are the two-lane synthesis recorded in run 014, from the
       RTL that releases 1.0 to 1.2 carry, not from release 1.6's. The 2 x 2 latency with
       two lanes is given as 10 cycles by the bench and 11 by the cull-path notes. With
       two lanes the booking-hold sweep moves the last beat over half a period of its box
       sequence, not a whole one. The M7 share rises by about 0.3 points. CI takes about
       twice as long.
     - Figures attributed, one latency count, the sweep's reach listed, the share read
       on the narrower core, and CI time measured at the first landing.
     - The specification's size table, which attributes the figures; one count of 10
       cycles in the cull-path notes (Pipeline, Throughput and latency); the sweep's reach
       listed as a weakness (run 028); the M7 share read at 24.1%, 0.1 points over the
       four-lane 24.0% (run 029); CI took 8 minutes 6 seconds for both levels, against
       about 5.5 for release 1.6 alone (run 030).

Closing the two-lane level
--------------------------

The plan that closes ``hiz_cull_l2`` on its locked outline, builds its views and two-copy top
and releases it as 1.7 was read in the same way, against both levels' locked limits and the
project's sources, scripts, documents and run records at the end of the level's first pass.
The plan took every fix below. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - The level's clock and ECO files only source the four-lane block's, and the
       trunk-drive repair, the extraction, the hold-cell placement and ``hold_margin`` are
       shared, the margin also by the metal change's hold fix. Splitting a repaired net or
       moving the margin would change release 1.6's base or changed DEF, which shows first
       when the metal stage refuses its base inside the release run.
     - Every change of the closing work is off in the four-lane settings and on only in
       ``flow/hiz_cull_l2/setup.tcl`` (``clock_trunk_split``, ``port_reference_on_wires``,
       ``eco_hold_rounds``). The margin is unchanged.
     - Release 1.6 rebuilt in a scratch clone after the flow changes: base DEF bf4e450a and
       changed DEF 6b8343ba as released (run 031), and again in the release run (run 032).
   * - C2
     - serious
     - The release run's record check compares with ``runs/signoff.csv`` at its commit,
       which would still hold run 029's row. Recording from a build of the release commit
       leaves the tree dirty, and a new leaf aim can move setup at SS by more than the
       check's 2% of the period (run 029: +26.6 ps at 80 ps against +57.7 ps at 70 ps).
     - The figures are recorded on the closure commit and committed with the documents as
       the release commit, as release 1.6 did.
     - Run 031 recorded on commit c0b6c75, the last commit that changes a script, and its
       figures were committed with the documents as the release commit. The release run's
       record check passed against them with the recorded DEF, and ``git status`` was clean
       (run 032).
   * - C3
     - serious
     - Hold at FF moved from +5.2 to +2.5 ps with the leaf aim alone, about half the spread,
       and the floorplan notes put most of the spread at the port flops' clock arrivals. The
       0.600 mW idle figure of the 80 ps tree came from the trial with 22.68 um channels.
     - The repair and the aim first, both aims measured on the kept channels, the hold work
       on the final tree.
     - Both aims on 23.328 um channels (0.602 and 0.755 mW idle); hold-spread and
       buffer-classes at the level on the kept layout (floorplan notes, Two-lane
       derivative, run 031).
   * - C4
     - serious
     - ``make hold-spread`` points ``HOLD_SIGNOFF`` at the four-lane sign-off's file, and the
       script pairs endpoints by name only. In a build with both levels it prints a plausible
       spread with no error (587 of 588 endpoints paired).
     - The default is the level's own file, a missing file fails, and the script holds the
       file to the level's constraints and periods.
     - The target at the level with the four-lane file fails (``... was timed with
       /work/main/constraints/func.sdc, not this level's constraints/hiz_cull_l2/func.sdc``),
       and with a missing file (own-check notes, Hold spread).
   * - C5
     - minor
     - 5.7 ps is below the 8 ps margin and release 1.1's 7.2 ps, and compares two worst
       values. The level turns on no spare group, so no skew figure for turned-on spare flops
       applies. Run 027's first release lost 12 planted faults to a full temporary folder.
     - The spread is read per endpoint and by class before it is called larger, and release
       1.6's release runs first in the empty ``build/``, with free space checked before each
       run.
     - The spread by class at each endpoint (floorplan notes, Two-lane derivative, Hold),
       where the port flops reached 8.4 ps and were fixed at their cause. The release run
       started with release 1.6 in an empty ``build/``, with 54 GB free, and every planted
       fault ran (run 032).

Dual-unit cluster
-----------------

The plan for release 1.8 adds a third level, ``hiz_pair``: two hardened copies of release
1.6's unit behind one unit's interface, with the pair's own logic, floorplan, grid, clock
tree and routing. It was read for faults in ordinary operation, at limits, errors and mode
changes and against the budgets, from the requirements, the plan, the pair's limits and
release 1.6's, the sign-off command's help on levels, layout and projects, and the project
at release 1.7 (RTL, interface, integration and floorplan notes, sign-off configurations,
the two-copy top). Each finding was checked against those files. The plan took every fix
below before work on the level started. No requirement was eased. Where a covering test or
run is not yet recorded, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - The unit's released abstract closes M1 to M7 over the whole unit, with its VDD and VSS
       pins, its M7 straps, inside that blockage. Sign-off wants every macro supply pin on
       the grid and feed points on the net's own wires, and counts a supply wire in a
       macro's obstruction as a short, so a grid in the channels reaches no unit pin and
       ``macros``, ``grid`` and ``ir`` fail with both units cut off.
     - The pair places the units with an abstract of its own, written from the same final
       DEF, with M7 open over the supply straps. The pair draws its M7 onto them, with feed
       points at the units' signed-off points. The 3% limit holds for the sum of the levels,
       so the pair may add at most 0.22 (VDD) and 0.12 (VSS) points at a unit's feed
       points, which an own check holds.
     - Run 033: sign-off's ``macros`` (7 of 7) and ``grid`` (7 of 7) pass at the pair, and
       ``make unit-abstract-check`` passes and failed on a moved strap pin, a cut obstruction and
       opened columns. Sign-off's ``ir`` stops at this level (pending, a fault of the command);
       a trial with the SRAMs' figures left out read 39.0% and 65.1% in the channels, not yet
       diagnosed, and the own IR sum reads 2.88% at the units' feed points on it.
   * - H2
     - serious
     - The unit's slave answers ERROR when ``haddr[11:6]`` is not 0, so a decoder that passes
       0x104 to ``u_odd`` unchanged fails the ``ENABLE`` and ``PARITY`` write, and ``u_odd``
       never becomes ready. The slave also takes an address phase in its last two reset
       cycles, so a data-phase select reset from the pair's synchronizer answers OKAY at
       once with wrong data.
     - Each unit sees the address with bit 8 cleared. The data-phase select loads in every
       ``hclk`` cycle in which ``ahb_hready`` is high and has no reset.
     - The pair's testbench (runs ``ahb``, ``cases`` and ``reset_ahb``, 16 release phases),
       passing in run 033, and the planted fault ``pair_address_bit8``, caught by the bench.
   * - H3
     - serious
     - The units' readies follow ``CTRL.ENABLE`` and the end of the scrub, but a pair stage
       with readies of its own accepts records, announces and beats that no unit's
       ``STATUS`` shows. The drain before a reset then drops them, and after ``rst_n`` the
       pair is ready while the units are still in reset or scrub.
     - The pair's readies follow the units' readies, registered a cycle later, since the
       first routed layout missed the output budget with them combinational. The pair's
       primitive and beat readies are low from reset until both units are ready and while
       either is disabled. Its announce ready follows the units' announce ports, which open
       at the first ``ENABLE`` after a reset and then stay open. The join takes from the
       units only into a free output buffer. The drain at the pair adds
       ``alloc_valid`` low. A stage still takes a transfer in the last cycles before its ready
       falls, since the readies follow ``ENABLE`` late, so the drain stops the streams first
       (specification, Dual-unit cluster, Resets and the drain).
     - The pair's testbench (runs ``enable``, ``reset_core`` and ``reset_both``), passing in
       run 033, and the planted fault ``pair_ready_one_unit``, caught by the bench.
   * - H4
     - serious
     - With both units R0, the northern unit's primitive pins and the southern unit's
       clock, reset, AHB and scan pins face the pair's outer edges, which had no channel.
       On the units' bump grid the nearest VDD column lies 27.84 um west or 26.4 um east of
       a unit, and the nearest row 26.4 um above or 27.84 um below it, so a 14.24 um middle
       channel and side channels sized by tracks alone hold no VDD feed.
     - North and south channels as well. Each channel is sized from its tracks and from the
       bump grid, so that every channel with cells has feed points of both nets or straps
       to them, and the outline is derived from the channels.
     - The floorplan check with the pair's rules (feed points of both nets in every channel,
       units on the bump grid) on run 033's layout, seen failing with ``u_odd`` moved 8 um;
       global route of every pin with no overflow, and routing with no violation.
   * - H5
     - minor
     - The two-copy top check times each unit's own ports under the unit's budgets, which
       covers a GPU that carries two separate units, still a released use. The pair's flat
       session cannot give those figures.
     - The two-copy top check stays at both unit levels beside the pair's flat session.
     - ``make top-check`` at ``hiz_cull`` on release 1.6's views passed in both modes at SS, TT
       and FF, views and flat (run 034).

Dual-unit cluster, closure and release
--------------------------------------

The plan for the second step of release 1.8 closes ``hiz_pair`` on its locked outline with the
mended limits (no macro power at the pair, and the die goal), traces its IR drop, fixes the unit
assertion that failed gatesim from a random start, builds the pair's views and top check, and
releases all three levels from one clean clone. It was read from the requirements, the plan, the
pair's and the unit's limits, the sign-off command's help and source on levels, layout, power
and IR, and the project at the end of the first step. Each finding was checked against those
files, and the plan took every fix below. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J1
     - serious
     - Every unit feed point is a source of the pair's run, and the IR sum wrote 0.0 there, so
       the sum was the unit's own 2.78% and 2.88% whatever the pair's grid did. Its one
       failing case, a pair drop at an unfed point, is an input that the flow cannot make, and
       neither the level's checks nor ``make signoff`` ran it.
     - The pair's term is the pair's drop at each unit's supply pin nodes in sign-off's
       voltage file, added to the unit's own worst drop per rail, an upper bound that counts
       the straps twice. It runs in the pair's ``make checks``. The pair's own cells are left to
       sign-off's ``ir``.
     - ``make LEVEL=hiz_pair checks`` on the closure layout, and the IR sum on a feed file with
       one of ``u_even``'s VDD points removed, which moved its pair term from 1.13% to 1.39%
       (own-check notes, IR sum of the levels).
   * - J2
     - serious
     - ``make release`` refuses any pending row of its level, and ``--release`` fails every
       pending item, while the pair keeps the drc row, a fault of the command, so the pair
       cannot end SIGNOFF OPEN under the release rule.
     - The pair is run by ``signoff``, ``handoff`` and ``checks`` in the release clone,
       expecting SIGNOFF OPEN with only 'tool:' rows. The release rule stays as it is, and the
       pair is called delivered and not signed off.
     - The release clone's log with the pair's verdict and its pending rows (release notes,
       Release 1.8).
   * - J3
     - serious
     - The pair's ``[[macro]]`` reads the unit's report under ``build/signoff/full``, which only
       ``make signoff`` at ``hiz_cull`` writes, and the pair's own checks read the same
       folders. A clone that runs only ``make release`` fails ``levels``, ``power`` and ``ir`` at
       the pair on a missing file.
     - The unit's whole run that the pair reads is made in the same clone, and the release
       notes give the paths that each step reads.
     - ``levels`` passing in the release clone's pair run.
   * - J4
     - serious
     - ``levels`` compares each RTL file's checksum with the unit run's inputs, so the
       assertion guard in the unit's sources fails the pair's record run with "changed since"
       until the unit is signed off again. The plan also said that no unit RTL changes.
     - Both unit levels are signed off again before the pair's record. The plan says that no
       synthesized logic, layout or flow setting of releases 1.6 and 1.7 changes, and that
       their final DEFs stay bit-identical.
     - ``levels`` in the record run and in the release clone, and the three DEFs' sha256 in the
       clone.
   * - J5
     - minor
     - A chain cannot end on ``u_even``'s ``scan_out`` without a new chain order. The 28 ps of
       OCV is 5% of the 560 ps arrival that the budgets pin, not of the tree's depth. Capture
       registers at the ports take the latency to 12 cycles and put two transfers in flight
       against registered readies. The kit's wider fill cells are decaps that its Liberty does
       not describe. Two documents gave different core heights.
     - The items on the inputs, the tree and the fill were reworded. Throughput and latency are
       held explicitly, and the core height is corrected.
     - The closure's run record (run 035): each chain ends on the flop of its clock nearest its
       ``scan_out`` port, since a trial that ended it on ``u_even``'s ``scan_out`` failed
       sign-off's equivalence on ``u_odd``'s rewired ``scan_in`` pins; the stages hold three
       entries and still pass one transfer a cycle, latency 12.
