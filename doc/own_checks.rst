Own checks
==========

The unit carries 16 scan chains stitched in the layout, leaves reset through synchronizers
from whatever state it powers up in, and must idle at a small share of its full-load power.
Sign-off measures none of these, so three scripts of our own do, in the simulator. A fourth
holds the constraints' clock-path transition limits to the rule that sets them, a fifth
replays a hazard of the bank clock gate, and a sixth measures the cull latency over a stream
of primitives at the two-lane level. Each prints PASS or FAIL lines with its figures and exits
non-zero on a fault or on any input that it cannot read. Every check runs at the level that
``LEVEL`` names, on that level's sources, constraints and layout, and its build products go to
``build/checks/`` (``build/hiz_cull_l2/checks/`` at the two-lane level).

Scan shift
----------

The layout swaps every flop for its SDFH twin and stitches 16 chains by location, chains 0 to
14 on ``clk`` and chain 15 on ``hclk``. SDFH has a QN output only, so every stage inverts.
``scripts/scan_shift.py`` runs the stitched netlist in the simulator with the kit's cell models
and the macros' models (``tests/scan/scan_shift_tb.sv``). The harness instantiates the level's
top module, which make passes as a setting (``CHECKS_TOP``, the layout's design by default), so
every level runs the same harness:

* both resets for 40 cycles, then ``scan_en`` high with both clocks at 100 MHz in phase;
* each chain is fed its own pattern of four runs, each 8 bits longer than the longest chain:
  alternating bits, a walking one at an offset of its own, pseudo-random bits and a flush;
* ``scan_out`` is read at every falling edge, and the script finds the one delay and polarity
  at which each output repeats its input from that edge to the end.

The delay is the chain's length. It must equal the length in the layout's chain report, the
polarity must be that of that many inversions, and the lengths must add up to the netlist's
count of scan flops, so that every flop shifts. The spare flops (``spare_*``) are left out of
that count while their SI is on their cluster's tie, and counted once a change stitches them
in. The walking one at a chain's own offset and the random run tell the chains apart, so a
chain that carries another chain's input cannot match its own pattern.

The kit ships cell models for RVT only. The script makes run-time copies for the LVT and SLVT
names and gives flop and latch outputs 20 ps, so that no shift rests on the order of zero-delay
events in the clock tree.

Results on the placed netlist and on the routed one (``build/pnr/place.v`` and
``build/pnr/final.v`` of the same layout run), each in under 10 seconds:

======== ======= ============ ========= ==========
Chains   Clock   Report       Measured  Output
======== ======= ============ ========= ==========
0        clk     370          370       true
1 to 14  clk     371 each     371 each  inverted
15       hclk    56           56        true
======== ======= ============ ========= ==========

Both give ``PASS scan shift: 16 chains, 5620 scan flops, longest chain 371, 0 faults``.

With ``--break`` the script copies the netlist and moves one SI connection: a flop in the
middle of a chain takes its predecessor's SI net, so the predecessor leaves the chain. On both
netlists this fails as it should:

.. code-block:: text

   chain 14: 370 stages shift, the layout's report has 371
   5619 flops shift on the chains, the netlist has 5620 scan flops
   FAIL scan shift: 16 chains, 5620 scan flops, longest chain 371, 2 faults

Once the harness took its top module as a setting, we ran the check again on release 1.6's
changed layout (``build/eco/pnr/final.v``). It passed with 16 chains, 5,639 scan flops and a
longest chain of 373, and with ``--break`` it failed on chain 14 (372 stages against 373) and
on the flop count.

Four-state reset
----------------

``scripts/four_state.py`` runs ``tests/four_state/four_state_tb.sv`` in the simulator in four
states, on the RTL and on netlists. The harness takes the level's top module from
``CHECKS_TOP``, as the scan harness does. Every flop, latch and memory starts unknown. Both
clocks run at their functional periods (``hclk`` at 2.5 ns and 0.37 ns late). The core period
is read from the level's functional constraints (833 or 909 ps), and the check fails if they
give ``clk`` no period.
Both resets are held low from time 0 for exactly the specification's minimum of 25 ns. Every valid and
select input is low, ``alloc_ready`` is high and every data input, ``scan_in`` included, is
unknown. ``ahb_hready`` is tied to ``ahb_hreadyout`` as on a bus with one slave.

From the release, the control outputs are sampled at every falling edge of both clocks for
2,000 core cycles, and one unknown sample fails the run:

* ``dep_ann_ready``, ``dep_ready``, ``prim_ready``;
* ``alloc_valid``;
* ``ahb_hreadyout``, ``ahb_hresp``.

``alloc_data`` and ``ahb_hrdata`` are data and may be unknown while nothing qualifies them. In
this run no record leaves and no access is made, and all 224 of their bits are still unknown at
the end. The harness fails on an unknown ``alloc_data`` with ``alloc_valid`` high, which this
run cannot reach. ``scan_out`` is a test output. In a stitched netlist it is the last flop of
a chain, which has no reset. Registers inside the unit, such as the counters, are not observed.

The table below is from the release run at 833 ps (run 023).

============================ ======= ======== =========================================
Design                       Samples Unknown  Known from
============================ ======= ======== =========================================
RTL                          2,668   0        2.085 ns (core ports), 6.620 ns (AHB)
Synthesized netlist          2,668   0        2.105 ns (core ports), 6.640 ns (AHB)
============================ ======= ======== =========================================

``make four-state`` runs the RTL and the synthesized netlist. The placed and routed netlists
can be run by adding them to ``FOUR_STATE_NETLISTS``, as was done at 909 ps.

Each output is known from the third rising edge of its clock, two in the reset synchronizer
and one at the output flop, well inside the 25 ns. The netlists are 20 ps later because of the
model copies' output delay.

With ``--break`` the script copies the RTL and removes the reset of the slave's ready flop
(``ready_q`` in ``ahb_slave``). The run then fails with every one of its 2,668 samples of
``ahb_hreadyout`` unknown, from the release on:

.. code-block:: text

   unknown ahb_hreadyout=x at 25.000 ns (release)
   FAIL four-state reset: 1 fault, 2668 samples of 6 control outputs after 25 ns of both resets (rtl_broken)

With the top module as a setting, the patched RTL and its synthesized netlist again gave no
unknown sample in 2,668 each, and the copy without the reset failed as above.

Idle power ratio
----------------

The specification limits standard-cell power with the clocks running and no traffic to 15% of
full load. ``scripts/power_ratio.py`` takes both figures from the testbench's own runs on the
routed netlist:

* ``+test=workload`` reloads 48 tiles back to back while boxes stream in at full rate, and
  ``+test=idle`` leaves the enabled unit idle for 2,000 cycles. Each prints its power window
  (``FIGURE power_from_ns`` and ``power_to_ns``).
* Each run goes twice through the simulator. The first run goes to the bench's end, must end
  in ``BENCH PASS`` and gives the window. The second run stops at the window's end and dumps
  activity over the window from ``tests/power/power_dump_tb.sv``, since the bench writes no
  files. The dump goes down to the cells' pins because the power tool maps activity onto pins.
* Both runs take the core period from the functional constraints, and the check fails if
  they give ``clk`` no period. The testbench's own runs (``make sim``) read it the same way.
* The design starts from random flop and memory contents (seed 1) in two states, so that no
  unknown value enters the activity. The simulation has zero delay, so glitches are not seen.
* OpenROAD reads the typical (TT) Liberty of the three threshold flavours, the routed netlist
  and its SPEF, the functional constraints with propagated clocks, and the dump
  (``tests/power/power.tcl``). The run fails when more than 0.5% of the pins get no activity
  from the dump. Standard-cell power is the total less the macro and pad groups.

The macros' own power is fixed by the specification's figures and is left out. Their pin loads
come from the macros' abstracts, so the ratio is an estimate.

Results on the routed netlist with its SPEF, every pin annotated from the dump, at 833 ps
(run 023):

========== ================== ========== ============= ======== ===========
Run        Window (ns)        Sequential Combinational Clock    Cells
========== ================== ========== ============= ======== ===========
workload   497.06 to 3005.74  7.727 mW   3.338 mW      4.720 mW 15.784 mW
idle       461.20 to 2129.20  0.522 mW   0.027 mW      1.417 mW 1.966 mW
========== ================== ========== ============= ======== ===========

``PASS idle power ratio: 12.5% (at most 15%)``, an estimate. About three quarters of the idle
figure (1.417 mW) is in the clock network.

The check was seen to fail on three bad inputs:

* the workload run given as the idle run (``--idle-test workload``): the ratio is 100.0%, and
  the run fails on the target;
* a run without a power window (``--idle-test cases``): it fails because the run gives no
  ``FIGURE power_from_ns``;
* a SPEF that does not exist: it fails before it simulates.

Before the routed database exists, the placed netlist can be run with wires estimated from
placement (``POWER_NETLIST`` and ``POWER_DEF`` set to the placed netlist and DEF, ``POWER_SPEF``
empty). On the placement of the same layout run this gave 22.4% (5.229 mW over 23.376 mW) and
failed. The placed design has no clock tree, so ``clk`` is one long estimated net that
switches its whole load in every cycle, and the idle clock figure is 3.4 times the routed
one. Only the routed figure counts against the target.

Power breakdown
---------------

``scripts/power_breakdown.py`` (``make power-breakdown``) reads the dumps that the power check
left, with the same netlist, SPEF and constraints, and writes each cell's internal, switching
and leakage power together with both clock networks: from the ``clk`` and ``hclk`` ports
through buffers and clock gates to every register and macro clock pin
(``tests/power/branches.tcl``). Clock cells are put in the branch of their sinks (trunk when
the sinks lie in more than one), and flops and combinational cells in their unit. The macro
clock pins' share is also given as C V² f from their Liberty capacitance. The check fails if
a dump, netlist or SPEF is missing, if a dump does not end on a time stamp (a cut dump was
otherwise annotated without a warning), if a cell is not classified or a line not read, or if
the rows of any group miss the power tool's own total by more than 0.5%. Its tables for run
023 and the release layout are in the floorplan notes (Standard-cell power). It was seen to
fail on a cut dump, a missing dump and a dump read at the wrong scope.

``make spare-group-power`` copies the routed netlist with the largest spare group's gate
turned on (its enable on a constant 1, as the metal-only change would leave it) and runs the
power check on the copy. The copy fails if that gate's enable is not on its anchor's tie, as
on a copy already turned on.

Stale pass owner
----------------

``scripts/pass_stale.py`` (``make pass-stale``) replays finding P1 of the design review on the
RTL through the ports alone (``tests/pass_stale/pass_stale_tb.sv``): after the scrub and an
EPOCH 0, tile A (x 112, y 62, bank 0, state word 0xFF) is reloaded with epoch 1 at depth 0.9
and tile B (x 0, y 0, bank 0, word 0x00) with epoch 0 at depth 0.2, both LESS. EPOCH 1 then
starts a pass with the walker idle, which clears epoch 3 only, so its last read (word 0xFF)
ends it with no write. After the pass, the status's empty flag and 8 more cycles, in which the
bank gate stays closed, a one-tile LESS primitive at depth 0.5 on tile B must leave with
survive mask 1, since B's epoch is not current. The testbench also reports whether
``pass_own`` was still set at the lane read, so that a pass shows the case was reached.

On the RTL it prints ``PASS stale pass owner: tile B survives (mask 0000000000000001, TESTS 1,
CULLS 0); lane reads in bank 0: 1, pass_own stale at a read: yes``. With the fix removed
(``tests/cases/faults/pass_own_unqualified.patch``, a planted fault of sign-off) it fails with
mask 0 after the bank's lane-read assertion. The check also fails on a build error, a stop
without a verdict, a simulator exit after a pass, a failed assertion and a time-out.

Latency over a stream
---------------------

With two lanes a primitive of 2 x 2 own tiles takes two walker cycles, so the testbench's
steady stream of such boxes at one record a cycle outruns the walker, and the testbench takes
the latency from isolated primitives only. For two lanes the 12-cycle limit is read for
primitives offered at no more than the tile-test rate, one four-tile primitive every second
cycle. ``scripts/latency_stream.py`` (``make LEVEL=hiz_cull_l2 latency-stream``) measures
that case on the two-lane RTL through the ports alone
(``tests/latency_stream/latency_stream_tb.sv``).

The testbench instantiates ``hiz_cull`` with its default lane count, releases both resets,
waits for the scrub and sets ``CTRL.ENABLE`` with ``PARITY`` 0. ``alloc_ready`` stays high
and no reload is sent. It offers 8 primitives one at a time and then a stream of 400, each
offered two cycles after the one before it was accepted (``--interval``). Each box covers two
own columns and two rows, so its four tiles fall in distinct banks. Both alignments of ``x0``
occur, with LESS or GREATER and no depth write. Every record must leave in order and
unchanged, with the survive mask of its own tiles, since every state is invalid after the
scrub. The latency is counted as ``cull_latency_cycles`` is, from the edge that accepts the
record to the first cycle of ``alloc_valid``. The limit is the level's locked limit for that
figure (12 cycles), which the driver reads and hands to the testbench.

At 909 ps every record took 10 cycles, in the stream and alone:

.. code-block:: text

   PASS latency stream: largest 10 cycles over 400 four-tile primitives at an interval of 2 and 10 over 8 isolated ones, 2 lanes, limit 12; stream latencies, cycles:records 10:400

With ``LATENCY_FLAGS=--interval=1`` the same primitives are offered once a cycle. The queue
fills and the check fails as it should, with exit code 1 from the driver:

.. code-block:: text

   FAIL latency stream: largest 128 cycles over 400 four-tile primitives at an interval of 1 and 10 over 8 isolated ones, 2 lanes, limit 12; stream latencies, cycles:records 119 values, 10 to 128 (build/hiz_cull_l2/checks/latency_stream/latency_stream_interval1.log)

The driver also fails on a stop without a verdict, a result line without its figures, a
record count other than the stream's, a simulator exit after a pass, a failed assertion, a
time-out and a limits file without the figure. It was seen to fail on a simulator command
that printed nothing, on one that printed a passing line without figures, on a pass with exit
code 3, on a limits file without the figure and on a limit of 9 cycles. The run takes about a
second.

The level's planted fault ``walker_bubble`` makes the walker take a record only once it is
free, one idle cycle a record. A lone primitive still takes 10 cycles, but the stream outruns
the walker and the check fails (192 cycles, run by hand in a copy of the project). No fault
was found that only this check sees: a delay without lost walker cycles reached 12 cycles
exactly in a trial and passed, and lost walker cycles also lower the testbench's tile-test
count, so the testbench fails on this fault too, in its workload and interlock runs.

Clock-slew rule
---------------

Both constraints files limit the slew on every clock-path pin by corner (60 ps at SS and TT,
85 ps at FF). The floorplan notes give the rule behind these limits, which is read from the
kit's tables alone. ``scripts/clock_slew_rule.py`` reads the kit's Liberty files, derives the
limits, prints the growth of the worst register and clock gate at each slew, and with
``--check`` compares the table in each constraints file to its own. ``make check-clock-rule``
runs it on both files, and it is part of ``make checks``. It takes under a second:

.. code-block:: text

   SS  allowance  8.0 ps  reached at  62.5 ps  limit  60 ps  set by ICGx2_ASAP7_75t_R
   TT  allowance  8.0 ps  reached at  70.5 ps  limit  60 ps  set by sign-off TT limit (ICGx2_ASAP7_75t_R allows more)
   FF  allowance  8.0 ps  reached at  86.5 ps  limit  85 ps  set by ICGx2_ASAP7_75t_R
   PASS constraints/func.sdc: set clock_transition_limits {SS 60 TT 60 FF 85}
   PASS constraints/shift.sdc: set clock_transition_limits {SS 60 TT 60 FF 85}

The check fails when either file differs from the rule or the two files disagree. On a copy
of the functional constraints with the TT limit raised to 65 ps it failed with exit code 1:

.. code-block:: text

   FAIL build/checks/clock_rule/func.sdc: set clock_transition_limits {SS 60 TT 65 FF 85} differs from the rule's set clock_transition_limits {SS 60 TT 60 FF 85}
   PASS constraints/shift.sdc: set clock_transition_limits {SS 60 TT 60 FF 85}
   FAIL the constraints files disagree on clock_transition_limits

``make check-clock-slew`` then measures the routed tree against the same limits.

Spare groups turned on
----------------------

A metal-only change turns a spare group on by moving its gate's enable
(``spare_<anchor>_gate/ENA``) from the anchor's TIELO net to a net driven by the anchor's TIEHI.
The open timer, which runs the skew report, the hand-off's flat timing and the two-copy top,
passes no rising edge through an ICG whose enable is a constant 1, so the flops behind such a
gate would read as unclocked and their inputs as untimed. Every one of these sessions therefore
takes the enable of each turned-on gate off its net in memory before it times the design:

* ``free_spare_enables`` (``flow/scripts/spare_gates.tcl``) on the layout database, in the skew
  report and in the sessions that write the timing views;
* ``free_netlist_spare_enables`` (``flow/scripts/handoff_spare_gates.tcl``) on a Verilog
  netlist, in the hand-off's flat timing and in the block-alone and flat sessions of the
  two-copy top, for each copy.

On a Verilog netlist the open timer must free the gates before the constraints are read. On the
release 1.6 layout, freed after them, a gate still passed no edge in shift mode, and the shift
view's ``scan_en`` hold arc against ``hclk`` stood 57.9 ps apart from flat timing at SS, because
flat timing missed the path into the ``hclk`` spare flop's SE pin that the view carried. Freed
first, the two agree within 0.1 ps. No such session writes the design, so the netlist view keeps
the TIEHI connection. Each prints
the gates that it freed, for example ``spare gates: 2 turned on, enables left free
spare_c01_gate spare_c22_gate``. The layout tool's own timer does pass the edge: a functional SS
view written with the enable left tied gave ``ahb_hwdata[4]`` the same setup and hold arcs as one
written with it free, and the two views differed only by 0.25 ps in the ``hclk`` insertion
tables.

The checks take the gates that a change turned on with ``--groups-on``, from the stage's
``reports/groups_on.tsv`` (its ``gate`` column) or from a list of one gate a line. Without it no
group counts as on, as on the base layout.

* ``scripts/check_skew.py`` fails on an ``off`` arrival of a flop behind a gate that is on, and
  prints how many flops of such groups were measured. Their arrivals count in the skew of their
  clock like any other register's.
* ``scripts/check_clock_slew.py``, given the spare cluster table with ``--plan``, requires the
  gate's CLK and GCLK pins and a flop clock pin of every cluster of the group in the clock-path
  slew report, and holds every pin behind the gate to the limit. The report names the spare gate
  that each pin sits behind (column ``behind``, ``-`` for none).
* ``scripts/check_spares.py --used`` reads the stage's ``reports/spares_used.tsv`` (columns
  ``patch_cell``, ``instance``, ``kind``, ``cluster``, ``distance_um``). The gate of every group
  with a used flop must have its enable on a net of its anchor's TIEHI
  (``spare_<anchor>_TIEHIx1_0``) that no other pin shares, and every other gate must have its
  enable on its anchor's tie. A TIEHI that drives its own gate's enable counts as used. Every
  unused spare is still held to its tie and its open output, and every planned cluster must be
  present.
* The functional hand-off views must carry setup and hold arcs for every input that the layout
  reads. The flat session follows each input through logic to register and macro data pins, on
  the netlist alone, and fails if such an input has no setup or hold path there. It lists the
  inputs with their capturing clock (``reads_SS.tsv`` and so on), and the view check asks the
  view for the same arcs. ``scan_en`` is held at 0 in functional mode and is left out, and the
  resets need setup alone. The shift views keep their 72 arcs.
* The two-copy top fails a session in which no clock edge reaches the GCLK pin of a freed gate.

We tested them on a copy of the release 1.5 layout with the groups of ``c22`` (``clk``, 11
clusters) and ``c01`` (``hclk``) turned on and ``ahb_hwdata[4]`` on the D pin of
``spare_c01_SDFHx1_0``, made in the layout tool, and on the release layout itself:

=========================== =========================================== =================================================
Check                       Release 1.5 layout                          Copy with two groups on
=========================== =========================================== =================================================
Skew                        PASS, 60 spare flops off                    PASS, 24 flops of 2 groups measured, ``hclk``
                                                                        skew 23.1 ps at SS (3.8 ps on the release)
Clock-path slew             PASS                                        PASS, 38 pins behind the two gates, worst 34.8 ps
                                                                        at SS
Spares                      PASS, every gate off                        PASS with the flop, an inverter, the gate and the
                                                                        TIEHI listed as used
Functional SS view          PASS, 578 read inputs                       PASS, 579 read inputs
Two-copy top, flat at SS    not run again                               both copies freed, ``ahb_hwdata[4]`` timed
=========================== =========================================== =================================================

In the flat pair without the freeing, ``ahb_hwdata[4]`` of both copies had no setup or hold path.
With it, the port read +1184.5 ps of setup and -49.8 ps of hold in the copy, whose port drives
the spare flop directly. The ``hclk`` spare flops are clocked about 20 ps after the slave's own
flops (111 against 88 to 92 ps at SS), so an input taken by one needs its port buffer and hold
margin as any other port flop.

Each new rule was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failure
   * - skew reports of the copy written without freeing the enables
     - ``FAIL skew spare groups: 48 flop clock pins of groups turned on have no arrival``
   * - slow clock-path slew report of the copy without the pins behind ``spare_c22_gate`` other
       than its CLK pin
     - ``FAIL clock slew slow spare groups: ...`` with ``spare_c22_gate/GCLK is not listed`` and
       ``no flop clock pin of cluster c15 behind spare_c22_gate``
   * - the used flop's gate moved back to its tie (``tests/cases/faults/group_gate_off.py``)
     - ``spare_c01_gate/ENA is on spare_c01_zero, not on a net of spare_c01_TIEHIx1_0: the group
       is off with used flop spare_c01_SDFHx1_0``
   * - the gate of ``c04`` on its TIEHI with no flop of its group used
     - ``spare_c04_gate/ENA is on one4, not on spare_c04_zero: the group is on with no used flop``
   * - an unused NAND2 input moved off its tie
     - ``spare_c05_NAND2x1_0/A is not tied: on test_q``
   * - a cluster table with one cluster more than the layout
     - ``cluster c30 is missing``
   * - flat timing of the copy without freeing the enables
     - ``FAIL flat timing: no setup path from ahb_hwdata[4], which reaches
       spare_c01_SDFHx1_0/D``
   * - the copy's SS view without the timing groups of ``ahb_hwdata[4]``
     - ``FAIL timing view SS: no setup arc at ahb_hwdata[4] against hclk, which the layout
       reads`` (and the hold arc)

Hold spread
-----------

``make hold-spread`` reads how far the flow's hold timing stands from sign-off's, which is what
the flow's 8 ps hold margin has to cover. It times every endpoint within 60 ps of a hold miss
on global route's estimate and on the flow's final extraction, at the fast corner
(``HOLD_CORNER=slow`` for SS), and pairs them by name with sign-off's timing of the same corner.
For the endpoints that the flow puts within 10 ps above its margin it prints the differences by
class: port flops (a start point that is a port), SRAM inputs, shift SI pins and other flops.
When the level's settings pick the port reference on the wires, its sessions do the same.

Both levels share the top module's instance names, so a sign-off file of the other level would
pair with nearly every endpoint and print a plausible spread. The target therefore takes the
level's own file by default (``build/hiz_cull_l2/signoff/full/timing/func/FF/sta.tsv`` at the
two-lane level), fails when it is missing, and holds the file to the level's functional
constraints and clock periods. Its tables and logs go to ``checks/hold_spread`` in the level's
build folder. At the two-lane level it failed as it should on the four-lane file, which sits at
the same 909 ps in a build of both:

.. code-block:: text

   FAIL hold spread: build/signoff/full/timing/func/FF/sta.tsv was timed with
        /work/main/constraints/func.sdc, not this level's constraints/hiz_cull_l2/func.sdc

and on a missing file (``FAIL hold spread: sign-off's fast-corner timing ... is missing or
empty``). Before the change, the four-lane file paired 587 of 588 endpoints with medians near
-15 ps and no error. The floorplan notes give the figures of the two-lane level (Two-lane
derivative, Hold). At ``LEVEL=hiz_cull`` the target compares the base layout in ``build/pnr``
with sign-off of the changed layout, as before.

Dual-unit cluster
-----------------

At ``hiz_pair`` the units are hardened blocks, and sign-off times the pair on their views, counts
its skew over the pair's own registers only and cannot look inside the units. ``make
LEVEL=hiz_pair checks`` therefore runs the pair's own list in place of the unit's
(``scripts/pair_checks.mk``, ``flow/pair.mk``, ``flow/views.mk``). Each reads both units as
release 1.6's changed layout (``build/eco/pnr``) and prints PASS or FAIL lines.

* Scan shift: the pair's routed netlist with both units' routed netlists, in the unit's harness
  with ``hiz_pair`` as its top. Each chain runs through one chain of each unit and the pair's
  own flops, and its length and polarity must equal the sum of the three chain reports. A copy
  with one SI moved in the pair's netlist failed (chain 10 read 808 against 809 on the first
  layout, chain 7 846 against 847 on run 033's).
* Four-state reset: the pair's RTL with the units' RTL, the pair's synthesized netlist and its
  routed netlist, each with the units' routed netlists, in the unit's harness with ``hiz_pair``
  as its top. A copy whose join lost the reset of its output valid failed on ``alloc_valid``,
  and one whose units' slaves lost the reset of their ready failed on ``ahb_hreadyout``.
* Idle ratio: the pair bench's idle and workload runs on the routed pair and both units, each with
  its own SPEF under its instance, at TT. It failed with the workload run given as the idle run,
  with a run that gives no power window, and with a unit SPEF missing.
* Layers and straps: nothing above M7 in the DEF and the merged GDS, the pair's straps over the
  units on the units' own strap lines, and the track share of M6 and M7 with both levels' straps
  counted along their length. It failed on a strap moved 2 um off a unit strap and on an M8 shape
  in the DEF and in a unit's GDS cell.
* Unit abstract: the pair's abstract of the unit written again from the unit's final DEF, equal to
  the committed one, and checked against the layout and the released abstract. It failed on a
  strap pin moved 0.2 um, on a cut obstruction and on columns opened to the north edge.
* Flat timing: the pair's routed netlist linked with both units' routed netlists, each unit's
  parasitics joined to the pair's nets at its pins, one session a mode and corner, with setup and
  hold by class (pair, pair to each unit and back, inside each unit, ports, and the resets'
  bound of one core period from ``rst_n`` and ``hresetn`` to the first synchronizer stages in the
  pair and in each unit) against a session on the units' views and against sign-off's timing.
  Every failing class is listed with its worst endpoint, and a session with no reset path to
  one of the three fails. It failed on a cut SPEF and on a unit clock pin made late.
* Flat skew and clock-path slew: over the pair's registers and both units' registers and SRAM
  clock pins, at SS and FF, against 80 ps and the constraints' clock-path limits.
* DRC markers on the units' SRAM pins: sign-off fills a black-box SRAM with its LEF pins only at
  the top of a layout, so at the pair the enclosures of the unit's grid vias on the SRAMs' M4
  pins read as M4.W.3, which the unit's own run judges with the pins in place. The check holds
  every such marker of the pair's run to those pins. A marker moved off them failed.
* IR sum of the levels: the pair's drop at each unit's supply pin node, read from the voltage
  files of the pair's sign-off run at the unit's instance, added to the unit's own worst drop
  per rail from the unit's whole run, against 3%. Sign-off joins that node to every strap that
  the pair draws over the unit, so the straps count at both levels and the sum is an upper
  bound. The pair's own cells are left to sign-off's ``ir``. The check reads
  ``build/hiz_pair/signoff/full``, which ``make signoff`` writes (``IR_SUM_PAIR_RUN`` points
  elsewhere), and fails on a missing file, section or pin and on a line that it cannot read.
  With ``u_even``'s VDD feed point at (93.2, 133.2) um left out of the pair's feed file, the
  pair's term for that unit rose from 1.13% to 1.39% (4.18% in all). Leaving out ``u_odd``'s
  VSS point at (73.2, 293.2) um, away from the unit's middle feed row, moved its term by 0.0003%,
  since sign-off draws a unit's whole current at that row (floorplan notes, Dual-unit cluster).
  The check therefore catches a missing feed point of that row only.

``make LEVEL=hiz_pair pair-scan-shift`` and ``pair-four-state`` run those two checks alone. The
bad copies come from ``PAIR_SCAN_FLAGS=--break`` and from ``PAIR_FOUR_STATE_FLAGS`` set to
``--break --break-file pair_join.sv`` (or ``ahb_slave.sv``).

Results on the layout of run 038 (final DEF sha256 9e8dfea6), from its ``make signoff``,
estimates where they rest on the SRAMs' typical-only views:

=============================== =================================================================
Check                           Result
=============================== =================================================================
Scan shift                      PASS, 16 chains, 13,876 scan flops, longest 920
Four-state reset                PASS, 8,004 samples of 6 control outputs, none unknown
Idle ratio                      PASS, 9.8%: 3.762 mW over 38.400 mW (estimate)
Layers and straps               PASS, M6 24.3% and M7 20.5% for the pair's straps; with both
                                levels' straps 23.5% and 21.8% of the core
Unit abstract                   PASS
Flat timing                     PASS in both modes at SS, TT and FF: setup +12.9 ps at func SS
                                (``u_even`` into the pair), hold +6.9 ps at FF inside the units
Flat skew                       PASS, clk 61.1 ps (SS) and 57.3 ps (FF), hclk 30.7 and 28.8 ps
Clock-path slew                 PASS, 59.9 ps at SS and 48.6 ps at TT at a unit's register pin,
                                45.0 ps at FF at ``clkbuf_3_0_0_clk/A``; the pair's own tree
                                52.0 ps at SS
DRC markers on SRAM pins        PASS, all 1,634 markers on the SRAMs' M4 pins
IR sum                          FAIL, 3.92% (VDD) and 4.28% (VSS): the unit's 2.78% and 2.88%
                                and the pair's 1.13% and 1.40% at the units' pin nodes (pending
                                row, a fault of the command's unit current model)
=============================== =================================================================

Run 035's layout (final DEF sha256 99927dda), which the release run 037 built again, gave the
same results but for flat setup +14.8 ps, flat skew 65.8 and 56.1 ps, idle 9.7%, 1,688 markers,
and the clock-path slew, which failed at 74.7 ps at SS and 71.6 ps at TT at one input of the
pair's own tree (``clkbuf_3_0_0_clk/A``).

Run 033's layout (final DEF sha256 d541ca66) gave, for comparison: flat timing -39.4 ps at func
SS on the inputs, flat skew 59.6 and 55.4 ps, clock-path slew 62.7 ps at SS, idle 7.7%, and
1,504 markers on the SRAM pins.

Running
-------

========================== ====================================== ==========================================
Target                     Runs on                                Variables
========================== ====================================== ==========================================
``make scan-shift``        ``build/pnr/place.v``                  ``SCAN_NETLIST``, ``SCAN_CHAINS``,
                                                                  ``SCAN_FLAGS=--break``, ``CHECKS_TOP``
``make four-state``        the RTL and ``build/synth/hiz_cull.v`` ``FOUR_STATE_NETLISTS``,
                                                                  ``FOUR_STATE_FLAGS=--break``,
                                                                  ``CHECKS_TOP``
``make pass-stale``        the RTL                                none
``make latency-stream``    the RTL at ``LEVEL=hiz_cull_l2``       ``LATENCY_FLAGS=--interval=1``,
                                                                  ``LATENCY_LIMITS``
``make power-ratio``       ``build/pnr/final.v`` and its SPEF     ``POWER_NETLIST``, ``POWER_SPEF``,
                                                                  ``POWER_DEF``, ``POWER_FLAGS``
``make power-breakdown``   the power check's dumps                ``POWER_NETLIST``, ``POWER_SPEF``,
                                                                  ``POWER_IDLE_VCD``, ``POWER_WORKLOAD_VCD``
``make spare-group-power`` ``build/pnr/final.v`` and its SPEF     ``POWER_NETLIST``, ``POWER_SPEF``
``make check-clock-rule``  both constraints files                 none
``make hold-spread``       the layout and sign-off's timing       ``HOLD_CORNER``, ``HOLD_SIGNOFF``
========================== ====================================== ==========================================

The simulator's command lines are in ``tools/checks.mk``. The scan and four-state checks take
a few seconds each, and the power check about four and a half minutes.

Release 1.3's metal-only change had checks of its own: a trace of the changed netlist's chains
for the scan shift check, the open check of its held-wire route, the DEF splice's checks and an
equivalence proof against the netlist synthesized from a patched copy of the sources. They
were retired with that stage, since the change is now in the sources. The equivalence target
still takes a netlist as its reference (``EQUIV_REFERENCE``) for a later change.
