hiz_cull integration
====================

``hiz_cull`` is delivered to the GPU top as a hard block of 185.76 x 185.76 um on the
M7-top ASAP7 stack. The GPU carries two instances of the same block, one for each tile
column parity. These notes give what the top needs to place, feed, clock, reset and time
them, and what the hand-off views leave out. The views described here were built from the
routed database of run 014, which passed the complete sign-off.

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
recipe fails when an input is missing or empty, and when any view is missing or empty at
the end. The constraints copies source ``/opt/signoff/sdc.tcl`` for the port budgets'
reference pins, as the block's own runs do.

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

With ideal sources at the feed points, the block's static drop is 2.87% on VDD and 2.64% on
VSS (run 014), counting each SRAM at the specification's power figure. The specification's 3%
limit holds for the sum of the levels, so the package and the top's path to each feed point
may add at most 0.13% on VDD and 0.36% on VSS.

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
     - 214-255 / 157-190 / 126-155
     - 868 / 685 / 591
   * - ``hclk``
     - 2.5 ns
     - 64-71 / 48-53 / 39-44
     - 435 / 303 / 232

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
arrival at the block's registers (245 ps at SS and 146 ps at FF in run 011), not from the
pin. The top's flops that face the block must therefore be clocked about one block
insertion delay after the block's clock pin. The views carry that delay, and the hold arcs
show it: ``prim_valid`` needs 103 ps of hold after the pin's edge at SS.

The top must time the views with propagated clocks. With ideal clocks the timer takes the
view's tree delay off every arc: at SS ``prim_valid`` then reads about 408 ps of setup
instead of 194 ps, and ``alloc_valid`` about 268 ps of clock-to-output instead of 548 ps.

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
prim_valid      setup                  194.5   0.0     126.6   -0.1    92.2    0.0
prim_valid      hold                   102.5   0.1     86.5    0.1     74.9    0.0
dep_valid       setup                  27.9    5.5     1.9     3.7     -5.5    2.1
dep_valid       hold                   124.1   -0.1    104.1   0.0     90.3    0.0
alloc_ready     setup                  185.9   -0.1    121.3   0.0     86.1    0.0
alloc_ready     hold                   83.8    0.1     78.6    0.1     71.9    0.2
ahb_hsel        setup (hclk)           137.1   0.0     84.4    0.0     56.5    0.0
ahb_hsel        hold (hclk)            2.9     0.0     11.3    0.0     12.7    0.0
alloc_valid     clock to output, max   547.3   0.8     384.1   0.2     292.8   0.4
alloc_valid     clock to output, min   461.8   -0.1    329.4   -0.1    253.6   -0.1
prim_ready      clock to output, max   574.9   0.5     413.8   0.2     321.3   0.5
prim_ready      clock to output, min   498.5   -0.4    358.8   -0.3    278.5   -0.1
dep_ready       clock to output, max   453.1   0.4     326.0   0.4     254.6   0.5
dep_ready       clock to output, min   391.8   0.0     283.9   -0.1    221.3   -0.1
ahb_hreadyout   clock to output, max   287.7   0.1     196.6   0.2     147.7   0.1
ahb_hreadyout   clock to output, min   239.2   -0.1    165.5   0.0     123.8   0.0
=============== ====================== ======= ======= ======= ======= ======= =======

Figures are in ps, and each difference is the view's figure less the flat one. Every arc
agrees within 0.8 ps except the setup of ``dep_valid``, which the view gives 2.1 to 5.5 ps
longer. That is pessimistic, and its cause was not traced. The check fails on a view that
is more than 2 ps optimistic or 10 ps pessimistic on any arc.

The FF view's clock-to-output is the fast one (293 ps for ``alloc_valid`` against 548 ps at
SS), so hold at the top is not hidden by slow figures. No path from an input port reaches
an SRAM and none from an SRAM reaches an output port, so no port arc rests on the SRAMs'
typical-only views. The views' minimum periods include the SRAM paths inside the block and
are estimates.

What the views leave out
------------------------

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
* Power. The Liberty has no leakage or internal power groups. Its area (17,682.5 um2) is
  that of the cells and macros, not the outline (34,506.8 um2).
* Antenna data. The kit has no antenna rules, so the abstract has none.
* The SRAMs' layout. The memories are fake macros with no layout, so their cells are empty
  in the GDS. The top must merge the memories' own GDS.
* Corner spread of the wires. The SPEF is one extraction with the trimmed kit's rules and
  serves SS, TT and FF alike.
* The fill and tap cells of the netlist have no Liberty, and a timer reads them as empty
  black boxes with a warning.

A flat run of the top on the block's netlist and SPEF (``read_spef -path`` for each
instance) is the final check, because the views cannot show paths that span the boundary
inside the block.

Checks
------

``make handoff`` runs two checks and fails if either fails:

* The abstract is read back in a fresh OpenROAD session with the DEF. Size, class, pin
  count, each pin's direction, use, shapes and side, the two supply pins, and an
  obstruction over the whole outline on every routing layer up to M7 must match.
* Each timing view is read in OpenSTA, and its 16 arcs are compared with flat timing of the
  routed block at the same corner, as in the table above. A missing arc fails.

Each check was seen to fail once on a bad input, built by hand in a scratch copy of
``build/handoff`` (``HANDOFF_DIR``):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failure
   * - ``HANDOFF_FROM`` with no final layout
     - ``final.odb is missing or empty``
   * - ``hiz_cull.v`` emptied
     - ``views/hiz_cull.v is missing or empty``
   * - abstract cut to its first 4,000 lines
     - the read fails (ODB-0292)
   * - ``alloc_valid`` pin moved 1 um into the outline
     - ``pin alloc_valid has shapes {M4 184676 ...} against the DEF's {M4 185676 ...}``
   * - SS view without ``prim_valid``'s setup arc
     - ``no setup arc at prim_valid``
   * - SS view with ``alloc_valid``'s late rise 30 ps shorter
     - ``clock_to_output_max at alloc_valid is 535.0 ps against 547.3 ps flat``

We also wrote the FF view in one session with SS and FF both loaded (``-corner FF``), and it
matched flat timing as the one-corner view does, so the layout tool did not give the fast
view the slow clock-to-output there. The views are still written one corner a session.

What was run
------------

``make handoff`` ran on the final layout of run 014 (and before that of run 013), and both
checks passed at every corner.
The views were not read into a GPU top, since none exists in this repository, and no flat
timing across a top was run.
