hiz_cull integration
====================

``hiz_cull`` is delivered to the GPU top as a hard block of 185.76 x 185.76 um on the
M7-top ASAP7 stack. The GPU carries two instances of the same block, one for each tile
column parity. These notes give what the top needs to place, feed, clock, reset and time
them, and what the hand-off views leave out. The views of release 1.1 were built by ``make
release`` from the routed database of run 017, which passed the release sign-off. Its layout
is the one of run 016 (the final DEF has sha256 42ada7d8 in both), and the figures below
come from either unless they name another run.

Views
-----

``make handoff`` copies ``build/pnr/final.*`` into ``build/handoff/src`` and builds every
view from that copy, so that a layout run in progress cannot mix two databases. The views
are written to ``build/handoff/views``, the checks' results to ``build/handoff/checks`` and
the tools' logs to ``build/handoff/logs``. ``HANDOFF_FROM`` names another layout folder.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Made by
   * - ``hiz_cull.lef``
     - abstract: outline, 993 pins with their shapes and layers, obstructions
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - ``hiz_cull_SS.lib``, ``hiz_cull_TT.lib``, ``hiz_cull_FF.lib``
     - timing views, functional mode, library ``hiz_cull_SS`` (and so on), cell ``hiz_cull``
     - ``write_timing_model``, one session a corner with only that corner's Liberty and the
       routed SPEF, clocks propagated, constraints ``constraints/handoff.sdc``
   * - ``hiz_cull.v``
     - routed netlist
     - copy of the final netlist
   * - ``hiz_cull.spef``
     - extracted parasitics
     - copy of the final SPEF
   * - ``hiz_cull.gds``
     - layout
     - copy of the final GDS
   * - ``hiz_cull.sdc``, ``hiz_cull_shift.sdc``
     - the block's functional and shift-mode constraints
     - copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``

The make include is ``flow/handoff.mk``. Its parts are ``handoff-source``,
``handoff-abstract``, ``handoff-timing``, ``handoff-copies`` and ``handoff-checks``. The
recipe fails when an input is missing or empty, when any view is missing or empty at the
end, and when any check below fails. The constraints copies source ``/opt/signoff/sdc.tcl``
for the port budgets' reference pins, as the block's own runs do.

``make handoff`` took 2.5 minutes from an empty ``build/handoff`` on this machine, at most
four threads a tool. A second run with nothing changed only compares the copies again (2
seconds). Each check is also a target of its own that runs on the files as they
stand and rebuilds nothing (``make handoff-check-gds``, ``handoff-check-timing-SS`` and so
on, with ``HANDOFF_DIR`` for another folder), so a delivered set of views can be checked
again without the layout database.

The timing views come from the functional constraints with ``set_driving_cell`` turned off
while they are read. OpenROAD's ``write_timing_model`` counts the clock port's driving cell
into every arc. On this block that was 13 ps of clock-to-output and 10 ps of setup at SS,
in a trial on the final DEF. The layout tool wrote the same view with and without the
drivers, and the views are written without them in any case.

Pins and layers
---------------

Every signal pin lies on the outline, on a routing track, and gets a buffer of its own
inside the block. The abstract's pin shapes are those of the DEF.

======== ======= ======= ========================================================
Edge     Layer   Pins    Ports
======== ======= ======= ========================================================
West     M4      537     ``dep_*`` (depth stream and reload announce)
North    M5      130     ``prim_*`` (tiler records)
East     M4      194     ``alloc_*`` (allocator records)
South    M5      130     ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``ahb_*``,
                         ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
======== ======= ======= ========================================================

M4 pins are 0.084 um deep and 0.024 um wide, M5 pins 0.024 um wide and 0.084 um deep. The
order along each edge follows the data flow and is given in the floorplan note (Pins).

The abstract closes the whole outline on M1 to M7 (and on the threshold implant layers), so
the top routes nothing over the block. The stack has no layer above M7, so every wire of
the top must end at the pins. The abstract gives no symmetry. Both instances must be placed
R0, because any other orientation moves the depth, allocation, tiler or AHB pins to another
edge.

Supplies
--------

``VDD`` and ``VSS`` are pins on M7. Their 58 shapes are the block's own M7 straps, which
run from about y = 2.15 um to 183.61 um in block coordinates:

* VDD: 23 straps of 0.64 um centred on x = 4.16 + 8k um, and 8 narrow straps of 0.288 um
  at row ends;
* VSS: 22 straps of 0.64 um centred on x = 8.16 + 8k um, and 5 narrow straps.

The grid was designed to be fed from the package layer at points on the M7 straps, as the
specification's stack requires. The block was signed off with these feed points, in block
coordinates:

* VDD at (12.16 + 40i, 12.16 + 40j) um for i, j = 0 to 4, 25 points;
* VSS at (32.16 + 40i, 12.16 + 40j) um for i = 0 to 3 and j = 0 to 4, 20 points.

``signoff/power.toml`` lists them. The top must feed the block at these points, or at more
points on the same straps, and must draw no M7 of its own over the block, because the
abstract closes M7 there. Two instances placed a multiple of 40 um apart in x and y keep
their points on one 40 um grid.

With ideal sources at the feed points, the block's static drop is 2.83% on VDD and 2.77% on
VSS (run 016), counting each SRAM at the specification's power figure. The specification's 3%
limit holds for the sum of the levels, so the package and the top's path to each feed point
may add at most 0.17% on VDD and 0.23% on VSS.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay in the view, SS / TT / FF (ps)
     - Minimum period in the view, SS / TT / FF (ps)
   * - ``clk``
     - 909 ps
     - 221-277 / 167-208 / 135-170
     - 866 / 661 / 571
   * - ``hclk``
     - 2.5 ns
     - 63-71 / 47-53 / 38-43
     - 417 / 291 / 225

The insertion delay is the view's clock-tree arc from the pin to the registers at zero input
slew, early to late. ``clk`` and ``hclk`` are asynchronous to each other, and every path
between them lies inside the block behind synchronizers. In scan shift both clocks run at
100 MHz.

The block's port budgets, from its functional constraints:

=============================== ======= ========== ============ =============
Ports                           Clock   Edge       Input delay  Output delay
=============================== ======= ========== ============ =============
``dep_*``                       clk     west       455 ps       455 ps
``prim_*``                      clk     north      365 ps       365 ps
``alloc_*``                     clk     east       365 ps       365 ps
``ahb_*``                       hclk    south      1.25 ns      1.25 ns
``scan_*``                      clk     south      455 ps       455 ps
=============================== ======= ========== ============ =============

Chain 15 (``scan_in[15]``, ``scan_out[15]``) belongs to ``hclk``. Every minimum delay is 0.
Setup uncertainty is 27 ps and hold uncertainty 8 ps. The budgets count from the mean clock
arrival at the block's registers, not from the pin. On run 016's layout that arrival is
259 ps at SS and 156 ps at FF for ``clk``, and 84 ps and 49 ps for ``hclk``. The top's flops that face the block must therefore be clocked about one block
insertion delay after the block's clock pin. The views carry that delay, and the hold arcs
show it: ``prim_valid`` needs 163 ps of hold after the pin's edge at SS.

The top must time the views with propagated clocks. With ideal clocks the timer takes the
view's tree delay off every arc: on run 014's views at SS ``prim_valid`` then read about
352 ps of setup instead of 131 ps, and ``alloc_valid`` about 285 ps of clock-to-output instead
of 561 ps.

The views' setup and hold arcs include the block's 5% OCV, and their clock-to-output arcs
include none. A top that derates cell delays by 5%, as the block's sign-off does, and
leaves the timing checks without a derate, reproduces the block's flat timing (below).

Resets
------

``rst_n`` (core) and ``hresetn`` (AHB) are active low and asynchronous at the pins. Each is
synchronized by two flops in both domains inside the block, so the top may assert and
release them without regard to either clock. Each must be held low for at least 25 ns with
both clocks running. After ``rst_n`` is released the ports stay not ready until the tile
scrub has ended (256 cycles) and software has set ``CTRL.ENABLE``. The senders must offer no transfer from the assertion
of ``rst_n`` on. The full rules are in the interface specification (Resets).

For timing, each reset has a bound of one core period (909 ps) from the pin to the first
synchronizer stages and no hold check. The views carry that bound as setup arcs at
``rst_n`` and ``hresetn`` against both clocks, with no hold arcs.

Two copies
----------

The two instances are identical, and each owns the tile columns of one parity
(``CTRL.PARITY``):

* Software writes ``CTRL`` with ``ENABLE`` and ``PARITY`` together after every core reset:
  ``PARITY`` = 0 on one instance and 1 on the other. ``PARITY`` can only be written while
  ``ENABLE`` is 0, and the ports stay not ready until this write, so no record is tested
  with the wrong columns.
* The tiler gives every record, EPOCH commands included, to both instances in the same
  order. Each instance sends every record on, in order, and sets mask bits only for its own
  columns, so the allocator ORs the two survive masks of each record.
* The L2 sends each reload to the instance whose ``PARITY`` equals the tile's ``x[0]``. An
  instance that gets another column's tile takes its 64 beats, discards them and sets
  ``ERROR.FOREIGN``.
* Each instance has its own AHB select and 4 KB register window (``ahb_haddr[11:0]``), and
  its own 16 scan chains.

Timing views against flat timing
--------------------------------

``make handoff`` times 16 arcs at each corner both ways: flat, on the routed netlist and
SPEF with the corner's cell Liberty, and on the view through a one-instance wrapper. Each
port is timed from its clock's edge at the pin, with no uncertainty, no driving cell and a
load of 5 fF. The view is timed with propagated clocks and 5% OCV on cell delays. Setup and
hold are the inputs' requirements after the pin's edge, and the clock-to-output figures
are the latest and earliest output times.

=============== ====================== ======= ======= ======= ======= ======= =======
Port            Check                  SS flat SS diff TT flat TT diff FF flat FF diff
=============== ====================== ======= ======= ======= ======= ======= =======
prim_valid      setup                  147.7   0.1     98.7    0.0     75.5    0.0
prim_valid      hold                   163.2   0.1     124.3   0.0     101.8   0.0
dep_valid       setup                  4.4     4.0     -11.1   0.3     -16.9   0.2
dep_valid       hold                   150.5   3.6     123.9   0.0     107.1   0.0
alloc_ready     setup                  119.7   0.4     67.1    0.7     40.5    0.1
alloc_ready     hold                   187.1   -0.1    148.1   0.1     123.2   0.0
ahb_hsel        setup (hclk)           136.5   0.0     84.3    0.0     54.8    0.0
ahb_hsel        hold (hclk)            0.2     0.0     8.8     0.0     10.9    0.0
alloc_valid     clock to output, max   557.0   0.7     391.3   0.3     298.6   0.4
alloc_valid     clock to output, min   467.3   -0.1    333.1   -0.1    256.0   0.0
prim_ready      clock to output, max   578.2   0.7     404.3   0.1     305.5   0.4
prim_ready      clock to output, min   504.1   -0.1    354.1   -0.1    268.1   -0.1
dep_ready       clock to output, max   462.9   0.7     337.5   0.3     264.2   0.4
dep_ready       clock to output, min   398.6   -0.3    291.7   -0.2    229.3   -0.2
ahb_hreadyout   clock to output, max   287.8   0.2     196.3   0.2     147.1   0.1
ahb_hreadyout   clock to output, min   233.1   -0.1    162.0   0.0     121.7   0.0
=============== ====================== ======= ======= ======= ======= ======= =======

Figures are in ps, and each difference is the view's figure less the flat one. Every arc
agrees within 0.7 ps except the setup and hold of ``dep_valid`` at SS, which the view gives
4.0 and 3.6 ps longer. That is pessimistic, and its cause was not traced. The check fails on a
view that is more than 2 ps optimistic or 10 ps pessimistic on any arc.

The FF view's clock-to-output is the fast one (299 ps for ``alloc_valid`` against 557 ps at
SS), so hold at the top is not hidden by slow figures. No path from an input port reaches
an SRAM and none from an SRAM reaches an output port, so no port arc rests on the SRAMs'
typical-only views. The views' minimum periods include the SRAM paths inside the block and
are estimates.

What the views leave out
------------------------

* The SRAMs' layout. The kit has no layout for its memories, so the GDS holds an empty
  cell for each macro master, placed where the DEF places it. The top must replace these
  cells with the real SRAM layouts before its own DRC and LVS. The GDS check lists them:

  ===================== ========== ======= =========
  Cell                  Placements Shapes  Subcells
  ===================== ========== ======= =========
  ``fakeram_256x64``    16         0       0
  ``fakeram7_256x32``   4          0       0
  ``fakeregfile_64x64`` 4          0       0
  ===================== ========== ======= =========

* The SRAMs' real timing and power. The memories have typical-only abstracts, which the SS
  and FF views use as they are, with twice the cells' derate. Every figure that rests on
  them is an estimate: the views' minimum periods and the paths through the macros inside
  the block, the block's power and its IR drop (which count each SRAM at the
  specification's power figure).
* Scan shift. The Liberty is functional mode only, with ``scan_en`` held at 0, so
  ``scan_en`` has no arc. Shift mode is timed flat with the netlist, the SPEF and
  ``hiz_cull_shift.sdc``, which leaves ``scan_en`` free with a 5 ns input delay against
  each shift clock. The top must deliver ``scan_en`` within that budget at 100 MHz. In run
  014 the block's own ``scan_en`` tree left over 4 ns of setup slack and 50 ps of hold slack
  at FF.
* The paths between registers inside the block and the crossings between ``clk`` and
  ``hclk``. The layout tool warns that the views leave out path exceptions with ``-through``
  or ``-to``. The block's only such exceptions are the bounds between its two clocks, which
  lie inside it.
* Power. The Liberty has no leakage or internal power groups. Its area (17,412.5 um2) is
  that of the cells and macros, not the outline (34,506.8 um2).
* Antenna data. The kit has no antenna rules, so the abstract has none.
* Corner spread of the wires. The SPEF is one extraction with the trimmed kit's rules and
  serves SS, TT and FF alike.
* Parasitics of unloaded outputs. The SPEF has 28,764 nets for the netlist's 28,799. The
  other 35 nets have a driver and no load, and 5 more cell outputs are unconnected (unused
  SRAM read bits and full-adder carries), so none of these has a wire.
* The fill and tap cells of the netlist have no Liberty, and a timer reads them as empty
  black boxes with a warning.

A flat run of the top on the block's netlist and SPEF (``read_spef -path`` for each
instance) is the final check, because the views cannot show paths that span the boundary
inside the block.

Checks
------

``make handoff`` checks every view and fails if any check fails. Each check prints one
``PASS`` or ``FAIL`` line, and one that stops without a ``PASS`` line, or cannot read a file
or a report section that it needs, fails. The results go to ``build/handoff/checks`` and
the tools' logs to ``build/handoff/logs``.

.. list-table::
   :header-rows: 1

   * - View
     - Checked against
     - Result on release 1.1's views (run 017)
   * - ``hiz_cull.lef``
     - the DEF, read back in a fresh OpenROAD session: size, class, pin count, each pin's
       direction, use, shapes and side, the two supply pins, and an obstruction over the
       whole outline on every routing layer up to M7
     - PASS: 993 pins, 58 supply shapes on M7, obstructions on M1 to M7
   * - ``hiz_cull_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - flat timing of the routed netlist and SPEF at the same corner, 16 arcs each, as in
       the table above (a missing arc fails)
     - PASS at each corner: within 2 ps optimistic and 10 ps pessimistic
   * - ``hiz_cull.v``
     - the RTL, by the equivalence target (``make equiv``) run on the view itself in
       ``build/equiv-handoff``, with ``scan_en`` held at 0 and ``scan_out`` set aside as in
       the synthesis proof
     - PASS: equivalent, view sha256 3d82206a
   * - ``hiz_cull.spef``
     - the netlist, both read in OpenSTA: the read must give no warning, and every net with
       a load must be annotated (none partly)
     - PASS: every loaded net annotated, 40 unloaded outputs without a wire
   * - ``hiz_cull.gds``
     - the installed kit's layer map for shapes on V7, M8, V8, M9, V9 and Pad (the GDS part
       of ``scripts/check_layers.py``), and the netlist for the count of each macro cell's
       placements
     - PASS: nothing above M7, 24 macro placements, every macro cell empty
   * - ``hiz_cull.sdc``, ``hiz_cull_shift.sdc``
     - the netlist with the SS Liberty in OpenSTA, each in a session of its own: the read
       must give no warning or error line
     - PASS for both, clocks ``clk`` and ``hclk``
   * - ``hiz_cull.gds``, ``.v``, ``.spef``, both SDC files, and the copied ``final.odb`` and
       ``final.def`` that the other views came from
     - byte for byte, the signed-off layout's files in ``build/pnr`` (``HANDOFF_FROM``) and
       the committed ``constraints/func.sdc`` and ``shift.sdc``
     - PASS: 7 files equal

The SPEF check counts unannotated drivers from the timer's annotation report, and passes
one only when its net has no load pin or port. The SDC check sets ``clock_tree_built`` as
the layout does, so that the port budgets take the mean clock arrival of the built tree,
and counts only the lines of the SDC read, since the netlist's fill and tap cells warn when
it is linked. The copies check runs at every ``make handoff``, because the layout folder can
change under the views.

Each check was seen to fail on a bad input, built by hand in a scratch copy of
``build/handoff`` (``HANDOFF_DIR=build/handoff/trial/NAME``, with links to the unchanged
files) and run with ``make handoff-check-NAME``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failure
   * - abstract without the pin ``alloc_valid``
     - ``FAIL abstract: 992 pins against 993 in the DEF``
   * - SS view with ``alloc_valid``'s late clock-to-output 30 ps shorter
     - ``FAIL timing view SS: clock_to_output_max at alloc_valid is 530.7 ps against 560.8 ps flat``
   * - netlist view with one AND2 (``_4890_``) made an OR2
     - ``FAIL netlist: no proof ...``, the proof reported the designs not equivalent
   * - netlist view missing
     - ``FAIL netlist: no proof ...``
   * - SPEF without the first net (``*D_NET *1``)
     - ``FAIL spef: nets with loads but no parasitics: 1, first driven by
       u_sequencer.scrub_count\[0\]$_DFFE_PP_/QN``
   * - SPEF cut at 20 MB
     - ``FAIL spef: reading ...: Error: 1670 ... line 748345, syntax error``
   * - GDS with a 2 x 0.025 um box on M8 (80/0) in the top cell
     - ``FAIL gds: shapes above M7 in ...: {'M8': '80/0'}``
   * - GDS missing
     - ``FAIL gds: cannot read: Unable to open file ...``
   * - ``hiz_cull.sdc`` with ``prim_*`` typed ``prm_*`` in the input delays
     - ``FAIL sdc hiz_cull.sdc: warnings or errors: 2, first: Warning 366: hiz_cull.sdc line
       40, port 'prm_*' not found.``
   * - ``hiz_cull_shift.sdc`` with ``set_flase_path`` for ``set_false_path``
     - ``FAIL sdc hiz_cull_shift.sdc: the read stopped: ... invalid command name
       "set_flase_path"``
   * - the SPEF above, and the two SDC files above, in place of the copies
     - ``FAIL copies: 1 differ, first .../hiz_cull.spef against build/pnr/final.spef`` (2 for
       the SDC files)
   * - GDS missing
     - ``FAIL copies: cannot read .../hiz_cull.gds, or it is empty``

On an earlier build of the views the recipe and the first two checks were also seen to fail
on ``HANDOFF_FROM`` with no final layout (``final.odb is missing or empty``), an emptied
``hiz_cull.v`` (``views/hiz_cull.v is missing or empty``), an abstract cut to its first
4,000 lines (the read fails with ODB-0292), the ``alloc_valid`` pin moved 1 um into the
outline, and an SS view without ``prim_valid``'s setup arc (``no setup arc at
prim_valid``).

We also wrote the FF view in one session with SS and FF both loaded (``-corner FF``), and it
matched flat timing as the one-corner view does, so the layout tool did not give the fast
view the slow clock-to-output there. The views are still written one corner a session.

Planted faults
--------------

``signoff/faults.toml`` has two release-only faults for the views. Each build damages one
view in the sign-off command's copy of the project, and the command runs that view's check
with ``make handoff-check-NAME``, which rebuilds nothing, so the damaged file is the one
judged. They need the views of ``make handoff`` in ``build/handoff``, so ``make handoff``
must run before a release sign-off.

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Expected failure
   * - ``timing_view_output_early``
     - ``alloc_valid``'s late clock-to-output 30 ps shorter in the SS view
     - ``FAIL timing view SS: clock_to_output_max at alloc_valid``
   * - ``abstract_pin_missing``
     - the pin ``alloc_valid`` removed from the abstract
     - ``FAIL abstract: 992 pins against 993 in the DEF``

Trimmed kit and macro views
---------------------------

The block was built and signed off on the installed ASAP7 platform cut to the M7-top stack.
``setup/trim_stack.py`` writes that platform, and the GPU top must use the same one (its
technology LEF at least) to read the abstract:

* It reads the layer stack of the kit's technology LEF and requires V7, M8, V8 and M9 right
  above M7. Every layer above M7 is removed, which is V7, M8, V8, M9, V9 and Pad in this
  kit.
* It stops if any cell or macro LEF of the kit has a pin or obstruction on a removed layer.
* It writes trimmed copies of five files: the technology LEF (the removed layers, and every
  via, via rule and non-default rule that uses them), ``setRC.tcl`` and
  ``openRoad/make_tracks.tcl`` (the lines that name a removed layer), the extraction rules
  (``LayerCount 7`` and only the tables among metals 1 to 7), and the KLayout technology
  (layer map entries and connections of the removed layers).
* It checks that each written file names no removed layer and holds only the kit's own
  lines, in the kit's order, and links every other file of the kit unchanged. The result
  replaces ``build/kit/asap7`` in one step, with a summary in ``trim_stack.txt``.

``setup/macro_views.py`` writes copies of the three macros' Liberty files without their
internal power groups and with their leakage set to 0, and checks that every arc and pin is
kept. Sign-off reads these copies at every corner and counts each SRAM at the
specification's power figure instead. They belong with the hand-off because they set how
the block's power and IR drop were counted.

To rebuild both from the installed kit:

1. Set ``FLOW_HOME`` to the installed flow (``/opt/orfs/flow`` here), so that
   ``KIT_SOURCE`` is ``$FLOW_HOME/platforms/asap7``.
2. Run ``make kit``. It runs ``python3 setup/trim_stack.py --kit $KIT_SOURCE --out
   build/kit/asap7`` and ``python3 setup/macro_views.py --lib-dir $KIT_SOURCE/lib/NLDM
   --out build/kit/macros fakeram_256x64 fakeram7_256x32 fakeregfile_64x64``.
3. Check ``build/kit/asap7/trim_stack.txt``. For this kit it reads "removed layers V7 M8 V8
   M9 V9 Pad" and "cell and macro LEFs checked 26, none above M7", and the technology LEF
   goes from 862 to 739 lines.

We ran both scripts again into a scratch folder and compared the result with
``build/kit``, from which the block was built: every file and link was the same.

What was run
------------

``make handoff`` ran on the final layout of run 014, and again within ``make release`` in
run 015 on a fresh clone of commit 707759e for release 1.0. For release 1.1 it ran within
``make release`` in run 017 on a fresh clone of commit 2a6a138. All ten checks passed each
time: the abstract, the three timing views, the netlist proof, the SPEF, the GDS, both SDC
files and the copies. The bad inputs above were run on the views of run 014.

The release sign-offs of runs 015 and 017 planted the two release-only faults with the other
15, and caught all 17 each time: the damaged SS view failed with ``FAIL timing view SS:
clock_to_output_max at alloc_valid``, and the abstract without a pin with ``FAIL abstract: 992
pins against 993 in the DEF``.

The views were not read into a GPU top, since none exists in this repository, and no flat
timing across a top was run.
