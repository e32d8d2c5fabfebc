hiz_cull integration
====================

``hiz_cull`` is delivered to the GPU top as a hard block of 185.76 x 185.76 um on the
M7-top ASAP7 stack. The GPU carries two instances of the same block, one for each tile
column parity. These notes give what the top needs to place, feed, clock, reset and time
them, and what the hand-off views leave out.

The flow lays the four-lane block out from its RTL: the tree with release 1.6's patch
(``COUNT_HOLD`` and revision 3 of ``ID``) and the ports' test cases, applied to a copy of the
sources, is synthesized in ``build/synth`` (``build/synth/hiz_cull.v``) and placed and routed
in ``build/pnr``. Its function is release 1.6's, with the readies in a core reset and the
slave's held request as the interface specification gives them (Resets). The spare cells
stay in the layout, and none is used. Release 1.6 itself was a metal-only change on release
1.5's layout and spares, whose views ``make release`` built in run 027 from the changed
layout (final DEF sha256 6b8343ba, the same as the ``make signoff --record`` of run 026).
Every figure below was measured on those views, or on the two-copy top built from them,
unless a run is named with it. The layout that the flow now builds is a new placement and
routing of the whole block, for which these notes give no figure yet, and a top takes every
view of it again.

Release 1.7 adds a two-lane level of the block, ``hiz_cull_l2``: the four-lane level's
function at 909 ps with half the tile-test rate, on a smaller outline of its own. Its views
carry the same cell name, ``hiz_cull``, so a GPU top takes one level or the other, never both.
The sections below are the four-lane level's, and the last section before the run history
gives what differs at the two-lane level.

A third level, ``hiz_pair``, holds two hardened copies of the four-lane unit behind one
unit's interface (specification, Dual-unit cluster). A GPU top takes either one pair or two
separate units, never both, and a GPU that carries two separate units integrates them as
these notes say. The pair's views, its supplies, budgets and resets, and a top with one pair
are in the section Dual-unit cluster. The pair is not signed off.

Taking release 1.6
------------------

The clocks, budgets, modes, outline, pins and counted macro power are those of release 1.5,
and so is the function at the ports, except in two registers. ``CTRL`` bit 4
(``COUNT_HOLD``) is now read and written, and ``ID`` reads 0x48495A03. The change was made
in the metal layers of release 1.5's layout (floorplan notes, Metal-only changes). It
connects 22 spare cells, routes 47 nets again on M5 and below, and turns on two spare groups,
the ``hclk`` group (anchor c01) and the core clock's group with anchor c11. No cell was
added, removed, moved or resized, and V5, M6, V6 and M7 are release 1.5's.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.6 against 1.5
     - The top
   * - ``hiz_cull.gds``
     - new shapes on M1 to M5 and V1 to V4
     - takes it again
   * - ``hiz_cull.v``, ``hiz_cull.spef``
     - new netlist and extraction, with the spares connected and two spare gates on
     - takes them again for flat timing and simulation
   * - ``hiz_cull.lef``
     - the same 993 pins with the same layers and shapes, and the same obstructions, but
       the pin entries come in another order (``VDD`` and ``VSS`` first)
     - keeps its floorplan and pin connections, and takes the file anyway
   * - ``hiz_cull_SS.lib``, ``_TT``, ``_FF`` and the shift views
     - ``ahb_hwdata[4]``, which release 1.5 did not read, has setup and hold arcs against
       ``hclk``. At SS the latest ``hclk`` tree path at zero input slew is 105.5 ps in the
       functional view (84.7 ps in 1.5), because the group's flops are now clocked, and the
       shift views' ``scan_en`` hold against ``hclk`` is -115.7 ps (-172.2 ps)
     - takes them again
   * - ``hiz_cull.sdc``, ``hiz_cull_shift.sdc``
     - unchanged, byte for byte
     - keeps them

We compared each view with release 1.5's. The abstract's pin entries and the rest of the
file are equal text for text once the pins are sorted by name. Apart from the arcs above,
the clock-to-output of ``ahb_hrdata[31]`` grew by up to 9.4 ps at SS, since that flop now
also drives the stitched spare flop's scan input, and that of ``ahb_hrdata[18]`` by up to
7.2 ps, which was not traced. At zero input slew every other arc is within 1.5 ps of
release 1.5's, except ``hclk``'s minimum pulse width (4.1 ps more at SS) and the shift views'
``scan_en`` setup arcs (up to 3.7 ps more at SS).

Power of one copy, from the project's power check on the routed netlist (TT, estimates on the
SRAMs' abstracts):

========================================== ========== ============
Standard cells                             Idle       Workload
========================================== ========== ============
Release 1.4 (run 023)                      1.966 mW   15.784 mW
Release 1.5 (run 025)                      0.852 mW   15.890 mW
Release 1.6 (run 026)                      0.939 mW   15.981 mW
========================================== ========== ============

The idle figure rises by 0.087 mW, which includes the clock of the two groups now on. The
macros add the specification's counted power when accessed (56.8 mW for one block's 24 macros
if each is accessed every cycle), and sign-off gives an estimate of 72.57 mW for the block in
the workload (run 026, 72.47 mW in release 1.5). At idle no SRAM is enabled and no SRAM
clock pin toggles.

The top's own changes:

* The block's static drop stays 2.78% on VDD and 2.88% on VSS (run 026), so the package and
  the top keep 0.22 and 0.12 points of the 3% (Supplies).
* The bound on its own path to each reset pin stays 772 ps at SS and 802 ps at FF
  (Shift-mode views).
* ``ahb_hwdata[4]`` now reaches a register and takes the AHB budget like the other write
  data bits.
* In shift mode the hold of ``scan_en`` against ``hclk`` is -115.7 ps at SS (-172.2 ps in
  release 1.5), so a change of ``scan_en`` may now come at most 115.7 ps before the ``hclk``
  edge at the pin. The stitched spare flop of the ``hclk`` group sets this figure (Shift-mode
  views).
* The hold that the top keeps at the block's ports above the block alone becomes 2 ps, from
  3 ps, since no port of the flat pair lost more than 1.8 ps (Hold margin for the top).
* A top that times the block flat must free the turned-on spare gates first (Turned-on spare
  gates).

Software sees release 1.5's registers with ``COUNT_HOLD``, which gives one instant for
reading all five event counters, and revision 3 in ``ID``. The interface specification
(Counter hold) gives the rule at the ports. Chains 7 and 15 are one flop longer (373 and 57
flops), so the tester's patterns must be generated again from the new netlist. The changes
of earlier releases for the top are in the release notes.

Turned-on spare gates
~~~~~~~~~~~~~~~~~~~~~

A turned-on group has its ICG's enable on a TIEHI. The layout that the flow now builds uses
no spare and turns on no group, so a top needs nothing of this for it. Release 1.6's netlist
has two groups on, and the rest of this section applies to it. The timer passes no rising
edge through an ICG whose enable is held at 1, so the group's flops would be left without a
clock and untimed. Every timing session of our own (among them the views, their flat timing
and the two-copy top) takes the ``ENA`` pin of every ``spare_*_gate`` that a TIEHI drives off
its net in memory, and leaves it free. A top that times the block flat must do the same in its
own sessions, for each instance (``u_even/spare_c01_gate`` and so on). In a timer session on the
Verilog netlist the pin must be disconnected before ``read_sdc``. Freed after the constraints,
a gate still passed no edge in shift mode, and the ``scan_en`` hold arc of the ``hclk`` spare
flop was then missing from flat timing while the view carried it (57.9 ps apart at SS). It is
disconnected after ``read_spef``, so that the SPEF still finds every pin of the enable nets.
``flow/scripts/handoff_spare_gates.tcl`` does this for a block or for one instance of it
(``free_netlist_spare_enables u_even/``), and ``flow/top/pair_timing.tcl`` shows the order. A
top that reads only the timing views needs nothing of the kind, because the views were written
with the gates free.

Views
-----

``make handoff`` copies the final layout's files (``build/pnr/final.*``) into
``build/handoff/src`` and builds every view from that copy, so that a layout run in progress
cannot mix two databases. The views are written to
``build/handoff/views``, the checks' results to ``build/handoff/checks`` and the tools' logs
to ``build/handoff/logs``. ``HANDOFF_FROM`` names another layout folder.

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
       routed SPEF, clocks propagated, turned-on spare gates freed, constraints
       ``constraints/handoff.sdc``
   * - ``hiz_cull_shift_SS.lib``, ``hiz_cull_shift_TT.lib``, ``hiz_cull_shift_FF.lib``
     - timing views, scan shift and capture, library ``hiz_cull_shift_SS`` (and so on), cell
       ``hiz_cull``
     - ``write_timing_model`` as for the functional views, constraints
       ``constraints/handoff_shift.sdc``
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

In release 1.2's run (run 019) ``make handoff`` took 3.3 minutes from an empty
``build/handoff``, at most four threads a tool. A second run with nothing changed only compares
the copies again. Each check is also a target of its own that runs on the files as they stand
and rebuilds nothing (``make handoff-check-gds``, ``handoff-check-timing-SS``,
``handoff-check-timing-shift-SS`` and so on, with ``HANDOFF_DIR`` for another folder), so a
delivered set of views can be checked again without the layout database.

The timing views come from the constraints with ``set_driving_cell`` turned off while they
are read. OpenROAD's ``write_timing_model`` counts the clock port's driving cell into every
arc. On this block that was 13 ps of clock-to-output and 10 ps of setup at SS, in a trial on
the final DEF. The layout tool wrote the same view with and without the drivers, and the
views are written without them in any case.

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

``VDD`` and ``VSS`` are pins on M7. Their 63 shapes are the block's own M7 straps, which
run from about y = 2.13 um to 183.63 um in block coordinates:

* VDD: 23 straps of 0.64 um centred on x = 4.16 + 8k um, and 9 row-end straps of 0.16 um;
* VSS: 22 straps of 0.64 um centred on x = 8.16 + 8k um, and 9 row-end straps of 0.16 um.

The grid was designed to be fed from the package layer at points on the M7 straps, as the
specification's stack requires. The block was signed off with these feed points, in block
coordinates:

* VDD at (12.16 + 40i, 12.16 + 40j) um for i, j = 0 to 4, 25 points;
* VSS at (32.16 + 40i, 12.16 + 40j) um for i = 0 to 3 and j = 0 to 4, 20 points.

``signoff/power.toml`` lists them. The top must feed the block at these points, or at more
points on the same straps, and must draw no M7 of its own over the block, because the
abstract closes M7 there. Two instances placed a multiple of 40 um apart in x and y keep
their points on one 40 um grid.

With ideal sources at the feed points, the block's static drop is 2.78% on VDD and 2.88% on
VSS (runs 024 to 026), counting each SRAM accessed every cycle at the counted macro power
(Taking release 1.6), so both are estimates. The specification's 3% limit holds for the sum of
the levels, so the package and the top's path to each feed point may add at most 0.22% on VDD
and 0.12% on VSS.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay in the view, SS / TT / FF (ps)
     - Minimum period in the view, SS / TT / FF (ps)
   * - ``clk``
     - 833 ps
     - 222-283 / 164-213 / 130-173
     - 793 / 632 / 554
   * - ``hclk``
     - 2.5 ns
     - 74-105 / 55-76 / 44-59
     - 436 / 304 / 233

The insertion delay is the view's clock-tree arc for the rising edge from the pin to the
registers at zero input slew, early to late. The late end for ``hclk`` is set by the flops of
the spare group that release 1.6 turned on, which are clocked behind their group gate. The
shift views give the same arcs and minimum periods. ``clk`` and ``hclk`` are asynchronous to
each other, and every path between them lies inside the block behind synchronizers. In scan
shift both clocks run at 100 MHz.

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
arrival at the block's registers, not from the pin. On the release layout that arrival is
256 ps at SS and 150 ps at FF for ``clk``, and 92 ps and 53 ps for ``hclk``, in both modes.
The top's flops that face the block must therefore be clocked about one block insertion
delay after the block's clock pin. The views carry that delay, and the hold arcs show it:
``prim_valid`` needs 132 ps of hold after the pin's edge at SS.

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
both clocks running. ``prim_ready``, ``dep_ann_ready`` and ``dep_ready`` are low from the
second ``clk`` edge after ``rst_n`` falls, and after ``rst_n`` is released they stay low
until the tile scrub has ended (256 cycles) and software has set ``CTRL.ENABLE``. The
senders may keep offering through the reset. A transfer taken at the first or second edge
is lost with everything inside the block, so to lose nothing the senders stop offering
first and software waits until ``STATUS.EMPTY`` is 1 and ``STATUS.RELOADS`` is 0, as in the
pair's drain. The full rules are in the interface specification (Resets, Dual-unit
cluster).

For timing, each reset has a bound of one core period (833 ps) from the pin to the first
synchronizer stages and no hold check. The views of both modes give ``rst_n`` and
``hresetn`` setup arcs against both clocks and no hold arcs, but they cannot hold the bound
itself. The bound that the top should use instead is derived under Shift-mode views.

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
prim_valid      setup                  102.0   0.1     62.1    0.0     41.7    0.0
prim_valid      hold                   131.7   -0.1    101.9   0.0     86.2    0.0
dep_valid       setup                  4.0     4.0     -10.7   3.0     -15.2   2.4
dep_valid       hold                   158.8   -0.1    127.1   0.0     110.1   0.0
alloc_ready     setup                  126.6   0.0     69.4    0.0     41.7    0.0
alloc_ready     hold                   142.5   0.0     115.1   0.0     99.6    0.0
ahb_hsel        setup (hclk)           122.1   0.0     74.4    0.0     48.4    0.0
ahb_hsel        hold (hclk)            20.7    0.0     22.3    0.0     20.0    0.0
alloc_valid     clock to output, max   491.8   -0.1    348.5   0.1     267.7   0.3
alloc_valid     clock to output, min   410.6   -0.2    296.4   -0.1    230.9   -0.1
prim_ready      clock to output, max   493.5   0.2     350.5   0.1     270.5   0.3
prim_ready      clock to output, min   417.9   -0.3    302.1   -0.1    235.5   -0.1
dep_ready       clock to output, max   433.6   0.0     317.4   0.2     252.0   0.3
dep_ready       clock to output, min   373.6   -0.2    275.0   -0.3    218.1   -0.2
ahb_hreadyout   clock to output, max   309.9   0.1     211.2   0.1     156.3   0.2
ahb_hreadyout   clock to output, min   252.7   -0.2    174.8   0.0     130.4   0.0
=============== ====================== ======= ======= ======= ======= ======= =======

Figures are in ps, and each difference is the view's figure less the flat one. Every arc agrees
within 0.3 ps except the setup of ``dep_valid``, which the view gives 4.0 ps longer at SS (3.0
ps at TT, 2.4 ps at FF). That is pessimistic, and its cause was not traced. The check fails on
a view that is more than 2 ps optimistic or 10 ps pessimistic on any arc. It also asks the view
for setup and hold arcs at every input that reaches a register or macro data pin in flat
timing, 579 inputs in release 1.6 (``ahb_hwdata[4]`` among them), and fails on one that is
missing.

The FF view's clock-to-output is the fast one (268 ps for ``alloc_valid`` against 492 ps at
SS), so hold at the top is not hidden by slow figures. No path from an input port reaches
an SRAM and none from an SRAM reaches an output port, so no port arc rests on the SRAMs'
typical-only views. The views' minimum periods include the SRAM paths inside the block and
are estimates.

Shift-mode views
----------------

The top times each block with the view of the mode that it is in:

========================= =============================== ===================================
Mode at the top           Timing view                     Constraints of the block
========================= =============================== ===================================
Functional                ``hiz_cull_SS.lib``, ``_TT``,   ``hiz_cull.sdc``
                          ``_FF``
Scan shift and capture    ``hiz_cull_shift_SS.lib``,      ``hiz_cull_shift.sdc``
                          ``_TT``, ``_FF``
========================= =============================== ===================================

The functional views hold ``scan_en`` at 0, so they have no ``scan_en`` arc and no shift
path. The shift views are written from the shift constraints, which leave ``scan_en`` free
and time both clocks at 100 MHz, so they cover the capture cycles as well as the shift. The
library is ``hiz_cull_shift_SS`` (and so on) and the cell is ``hiz_cull``, so a top that
reads a functional and a shift view must keep them in separate modes.

Every port of the block has its arcs in the shift views, but only the scan ports,
``scan_en`` and the resets are held to flat timing. Their flat figures on the release
layout, in ps, are the requirements after the pin's edge for the inputs and the latest and
earliest output times for the outputs. For chains 0 to 14 the table gives the worst chain.

=============================== ============== ======== ======== ========
Port                            Check          SS       TT       FF
=============================== ============== ======== ======== ========
``scan_in[14:0]`` (clk)         setup          -23.9    -37.4    -43.7
``scan_in[14:0]`` (clk)         hold           192.3    141.0    117.2
``scan_in[15]`` (hclk)          setup          29.6     13.7     6.3
``scan_in[15]`` (hclk)          hold           23.4     23.3     23.9
``scan_out[14:0]`` (clk)        latest output  481.9    338.9    264.4
``scan_out[14:0]`` (clk)        earliest       354.2    253.4    193.9
``scan_out[15]`` (hclk)         latest output  240.2    164.6    122.1
``scan_out[15]`` (hclk)         earliest       200.8    139.5    104.2
``scan_en`` against clk         setup          829.6    553.9    402.2
``scan_en`` against clk         hold           158.2    114.3    94.3
``scan_en`` against hclk        setup          433.2    297.2    222.1
``scan_en`` against hclk        hold           -115.7   -81.0    -60.8
``rst_n`` against clk           setup          -205.9   -161.8   -132.1
``rst_n`` against hclk          setup          -24.3    -20.0    -17.5
``hresetn`` against clk         setup          -195.2   -155.5   -128.3
``hresetn`` against hclk        setup          -13.6    -13.8    -14.0
=============================== ============== ======== ======== ========

Every figure fits well inside the 5 ns that the shift constraints leave outside the block at
each port, so hold is the part to watch. A ``scan_in`` of chains 0 to 14 must be held up to
192 ps after the ``clk`` edge at the pin at SS (``scan_in[13]``), because the block's tree
delays the capturing flops. ``scan_en``'s hold against ``hclk`` is set by the spare flop that
release 1.6 stitched into chain 15 (``spare_c01_SDFHx1_1``), whose clock comes late behind its
group gate. Release 1.5 had -172.2 ps there at SS, at the slave's read-data flops.

``scan_en`` has setup and hold arcs against both clocks, each for that clock's own registers
and clock gates. The block's shift constraints check hold on ``scan_en`` only against each
register's own clock:

.. code-block:: tcl

   set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
   set_false_path -hold -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

``write_timing_model`` leaves out exceptions with ``-through`` or ``-to``, so the top must
give ``scan_en`` a delay against each clock and keep both exceptions itself, on its own
``scan_en`` ports.

The resets have setup arcs against both clocks and no hold arcs, as the constraints give
them a bound and no hold check. Note that the bound itself is not in the views, in either
mode. It counts one core period (833 ps) from the pin to the first synchronizer stages and
ignores clock latency. ``write_timing_model`` writes the same setup arcs with and without
it, counted from the clock pin with the block's tree delay inside, as for every other input.
A top that puts the 833 ps bound on the view's reset pins with ``-ignore_clock_latency``
therefore reads them optimistic by the clock latency of the first stages, about one
insertion delay of the capturing clock (222 to 283 ps for ``clk`` and 74 to 105 ps for
``hclk`` on the rising edge at SS). The two-copy top below shows it. The top should instead
bound its own path to each reset pin by 833 ps less the block's part:

======= ========================== =========================== ==========================
Corner  Block's part, worst reset  Path                        Bound for the top's path
======= ========================== =========================== ==========================
SS      60.7 ps                    ``hresetn`` to              772 ps
                                   ``u_ahb_reset.stage1``
FF      30.4 ps                    ``hresetn`` to              802 ps
                                   ``u_ahb_reset.stage1``
======= ========================== =========================== ==========================

The block's part is 833 ps less the slack of the bound in flat timing of release 1.6's
netlist and SPEF under the shift constraints, without clock uncertainty and without a
driving cell, so the top counts its own driver. The turned-on spare gates were freed before
the constraints were read. ``rst_n`` needs 49.9 ps at SS and 26.8 ps at FF (to
``u_core_reset_hclk.stage1``). About 38 ps of the part at SS is the first stage's setup time,
and the rest is the port buffer. With the constraints' BUFx2 driver the worst part is 66.5 ps
at SS and 33.1 ps at FF. Release 1.5 gave the same parts, since the change left the path from
each reset pin to its first stages alone, and release 1.4's were 53.8 and 27.9 ps, for bounds
of 779 and 805 ps.

The shift views agree with flat timing of the routed netlist under the shift constraints
within 0.6 ps on all 72 compared arcs at every corner (0.6, 0.3 and 0.3 ps at SS, TT and
FF). The check allows 10 ps pessimistic and 2 ps optimistic, the bounds of the functional
views. For the comparison the resets are timed as setup against each clock on both sides,
with the bound taken off in the flat run, because the view cannot hold it.

Two copies in one top
---------------------

We timed both instances together in a netlist top, ``hiz_cull_pair``, to see whether the
views and the block's budgets still hold when the two copies share their clocks. ``make
top-check`` (``flow/top.mk``) builds the top from the hand-off views, times it and writes
``summary.tsv`` to ``TOP_DIR`` (``build/top`` by default). It builds the views with ``make
handoff`` first, unless ``TOP_VIEWS`` names another views folder, which is then taken as it
stands.

The top is generated from the module header of the hand-off netlist
(``flow/top/pair_netlist.py``), so it follows the block's port list:

* ``u_even`` and ``u_odd`` are the two instances, both of ``hiz_cull``.
* ``clk``, ``hclk``, ``rst_n`` and ``hresetn`` are shared top ports.
* Every other port of a copy goes to a top port of its own with the prefix ``even_`` or
  ``odd_`` (``even_prim_valid``, ``odd_dep_data[511:0]`` and so on), 1,978 top ports in all.
* Each copy keeps its own ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``, so the top
  has 32 chains and two enables. Functional mode holds both enables at 0.

The top's constraints are ``constraints/top_func.sdc`` and ``constraints/top_shift.sdc``
(``constraints/hiz_cull_l2/`` at the two-lane level), which ``make constraints`` writes from
templates at the level's periods and ``make ci-constraints`` holds current. They create
``clk`` and ``hclk`` on the shared ports at the block's periods and uncertainties, with
propagated clocks, the block's 5% derates (10% on the macros), a BUFx2 driver on every input
and 5 fF on every output. Each copy's ports take the block's budgets, and the shift
constraints keep both ``scan_en`` hold exceptions for each copy.

In shift mode the crossing exceptions between ``clk`` and ``hclk`` must start at the top's
own registers and leave the view instances out. The timer counts a view among the registers
of both clocks, and with the views taken in, those exceptions put the 833 ps bound and no
hold check on every output of both copies.

Port budgets with two copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's budgets count from the mean clock arrival at its registers. Called on the flat
top, the constraints' procedure would take one mean over the registers of both copies. We
count each copy's budgets from the mean of its own registers instead, by the same rule (the
register nearest that mean), because that is how the block was signed off. A shared mean
would move each copy's budgets by half of any difference between the two trees, and the
top's own clock distribution will make them differ. On this top each copy picks the register
that the block alone picks, in both modes:

======= ============================================= ==================================
Corner  ``clk``                                       ``hclk``
======= ============================================= ==================================
SS      ``u_xbar.g_lane[1].u_lane.quad_min6[0][6]``   ``u_ahb.ready_q``
TT      ``u_xbar.g_lane[2].u_lane.slope_sum4[6]``     ``u_ahb.u_ack_sync.stage2``
FF      ``u_xbar.g_lane[1].u_lane.slope_sum4[13]``    ``u_ahb.req_index[1]``
======= ============================================= ==================================

The shared resets take the even copy's reference.

On the timing views the registers are inside each view. The budgets then count from the
copy's clock pin, later by the block's own latency from its clock port to the reference
register, measured flat on the block alone at the same corner and mode:

======= ====================== ====================== ======================
Clock   SS, late / early (ps)  TT, late / early (ps)  FF, late / early (ps)
======= ====================== ====================== ======================
clk     274.3 / 231.4          200.8 / 170.7          160.0 / 137.2
hclk    93.2 / 78.2            67.8 / 57.5            53.5 / 45.5
======= ====================== ====================== ======================

Both figures are kept because a delay with a reference pin launches from the late arrival
on setup paths and from the early one on hold paths.

Flat timing of the pair
~~~~~~~~~~~~~~~~~~~~~~~

Each copy reads the block's SPEF with ``read_spef -path``. That alone leaves every port net
without a wire, because the timer looks for a net's parasitics where its driver or load sits
at the top, and the SPEF roots the port nets at the block's pins. In a trial on the views of
release 1.1, 1,650 drivers were then only partly annotated, and the ports read up to 28 ps
of hold less and 32 ps of setup more than the block alone. ``flow/top/pair_spef.py``
therefore writes ``hiz_cull_pair.spef`` from the same file, with each port net's wire rooted
at its top port and the shared clocks and resets joining both copies' wires at the port. On
the release views it wrote 1,978 top nets from the block's 991 port nets. With it read after
the two copies' files, no driver is partly annotated and 968 drivers have no wire, the 484
unloaded outputs of each copy.

The block alone and the flat top free the turned-on spare gates of every copy after the
parasitics are read and before the constraints (Turned-on spare gates). Each session then
checks that a clock edge passes every freed gate.

What fails the check
~~~~~~~~~~~~~~~~~~~~

Every session reads one corner and one mode, so ``make top-check`` runs eighteen: the block
alone, the top on the views and the top flat, in both modes at SS, TT and FF. It fails on any
of these:

* an unresolved reference (only the netlist's fill and tap cells may lack a Liberty view),
  a view that cannot be read, or a missing copy;
* a pin of either copy that is not on its own top port;
* a warning or error while the netlists, parasitics or constraints are read, a driver whose
  parasitics miss some of its pins, or unannotated drivers other than twice the block's;
* a turned-on spare gate that passes no clock edge once freed;
* a port path present in one session and absent in the other, or any negative slack;
* a port of either copy outside the tolerance below, against the block alone.

The tolerance starts from what the hand-off holds a view to against flat timing of the
block, 2 ps optimistic and 10 ps pessimistic with an ideal clock at the pin. In the pair one
driver serves both copies' clock pins, which moves the clock edge at each pin:

======= ================ ================ ================
Clock   Block alone      Pair, views      Pair, flat
======= ================ ================ ================
clk     3.6 / 2.7        7.0 / 5.3        7.2 / 5.4
hclk    6.6 / 5.4        12.2 / 10.0      12.8 / 10.5
======= ================ ================ ================

These are the late and early edges at the pins at SS, in ps. Each session adds the largest
move to both sides: 5.6 ps at SS, 3.7 ps at TT and 2.6 ps at FF on the views, so a view may be
7.6 ps optimistic and 15.6 ps pessimistic at SS (5.7 and 13.7 ps at TT, 4.6 and 12.6 ps at
FF). The flat top gets the move alone (6.2 ps at SS, 4.3 ps at TT, 3.2 ps at FF). In every
session the largest move is that of ``hclk``. The shared resets are reported but not compared,
because their bound ignores clock latency, which a view holds inside its arcs.

Figures
~~~~~~~

Slacks are the worst over each copy's ports and over paths between its own registers, and
the last column is the range of each port's slack less the block alone's. Both copies gave the
same figures in every session.

===== ====== ====== ========== ========= ============ =========== =====================
Mode  Corner Run    Port setup Port hold Inside setup Inside hold Against alone (ps)
===== ====== ====== ========== ========= ============ =========== =====================
func  SS     alone  12.9       27.9      40.4         23.9
func  SS     views  13.3       23.1                               -11.7 to +3.2
func  SS     flat   11.5       26.1      40.4         23.9        -1.8 to +0.1
func  TT     alone  126.2      14.9      204.5        15.8
func  TT     views  126.3      11.7                               -7.2 to +2.2
func  TT     flat   125.3      13.7      204.5        15.8        -1.2 to +0.1
func  FF     alone  186.0      8.4       279.7        6.9
func  FF     views  186.3      6.2                                -5.2 to +1.5
func  FF     flat   185.3      7.6       279.7        6.9         -0.8 to +0.0
shift SS     alone  3814.8     27.9      190.0        23.9
shift SS     views  3811.9     23.1                               -11.7 to +3.2
shift SS     flat   3813.4     26.1      190.0        23.9        -1.8 to +0.1
shift TT     alone  4186.1     14.9      410.6        15.8
shift TT     views  4182.7     11.7                               -7.2 to +2.4
shift TT     flat   4185.2     13.7      410.6        15.8        -1.2 to +0.1
shift FF     alone  4391.8     8.4       529.0        6.9
shift FF     views  4387.5     6.2                                -5.2 to +2.6
shift FF     flat   4391.1     7.6       529.0        6.9         -0.8 to +0.1
===== ====== ====== ========== ========= ============ =========== =====================

Figures are in ps, and ``make top-check`` passed. The block alone's port setup is given here
without the resets, which the pair lists apart. In functional mode the worst port is
``dep_ann_valid`` at every corner with or without them. In shift mode the worst with them is
``hresetn`` on its 833 ps bound (766.5, 787.6 and 799.9 ps at SS, TT and FF), and that is the
figure in ``summary.tsv``. The worst port hold is at ``ahb_hwdata[1]`` in every session. The
inside figures count paths to and from the SRAMs on their typical-only views, so they are
estimates.

* Both kinds of view pass at every corner. The largest pessimism is the hold of ``dep_last``
  (11.7 ps at SS, 7.2 ps at TT, 5.2 ps at FF). The largest optimism is the hold of
  ``ahb_hresp`` at SS (3.2 ps), of ``ahb_hrdata[31]`` and ``ahb_hrdata[21]`` in functional
  mode at TT and FF (2.2 and 1.5 ps), and of ``scan_en`` in shift mode at TT and FF (2.4 and
  2.6 ps).
* Flat, every port of both copies is within 1.8 ps of the block alone at SS, 1.2 ps at TT and
  0.8 ps at FF. The largest losses are at the ``ahb_haddr`` inputs (setup of ``ahb_haddr[3]``
  and hold of ``ahb_haddr[6]`` at SS), since ``hclk``'s edge moves most in the pair. The shared
  clock driver costs the input ports that much, because the port's launch and the register's
  capture both pass through it with OCV and no common-path credit.
* In shift mode the views read the resets 78 ps optimistic at SS, 57 ps at TT and 45 ps at FF
  against the block alone (``rst_n`` 855.7 against 778.1 ps at SS). Their worst arcs are those
  against ``hclk``, so the error is about the ``hclk`` latency of the first stages (Shift-mode
  views). Flat, the resets are within 3.8 ps of the block alone. In functional mode, where the
  resets also take the even copy's input budget, flat gives them 9.4 ps (``rst_n``) and
  13.4 ps (``hresetn``) less slack than the block alone at SS (6.6 and 9.2 ps at TT, 4.9 and
  6.6 ps at FF), and ``rst_n`` keeps 35.8 ps. That was not traced.

Against release 1.5's top check (run 025), the flat pair's worst port setup at SS rose from
9.7 to 11.5 ps and its worst port hold from 25.5 to 26.1 ps, mainly because the register
nearest the mean arrival, from which the budgets count, is another one on this layout
(``u_retire.acc[13]`` for ``clk`` at SS in release 1.5, 1.6 ps later). The functional inside
figures are unchanged. In shift mode the inside setup at SS fell from 225.9 to 190.0 ps, on
the crossing from the slave's held index to the counters, whose decode now also drives the
``ID`` read-back (run 026). At FF it fell from 534.0 to 529.0 ps.

Hold margin for the top
~~~~~~~~~~~~~~~~~~~~~~~

Flat, each copy's register-to-register setup and hold equal the block alone's in both modes
and at every corner (hold 23.9 ps at SS, 15.8 ps at TT and 6.9 ps at FF). Every path inside a
copy starts and ends behind that copy's own clock pin, so the pair's shared driver is common to
both clocks of the check and its OCV is credited back. The top therefore needs no hold margin
inside the block beyond the block's own 8 ps repair margin. The ports are where the pair
costs hold. Flat, the worst port hold fell from 27.9 to 26.1 ps at SS, from 14.9 to 13.7 ps at
TT and from 8.4 to 7.6 ps at FF, and no port lost more than 1.8 ps of hold. The top should keep
2 ps of hold at the block's ports above what the block alone shows (1.8 ps rounded up), or time
them flat.

Bad inputs
~~~~~~~~~~

The check was seen to fail on each of these, built by hand in a scratch ``TOP_DIR`` on the
views of release 1.1:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failure
   * - top netlist without ``u_odd``
     - ``FAIL top views func SS: no copy u_odd in hiz_cull_pair``, and the same from the flat
       session
   * - views folder with ``hiz_cull_SS.lib`` cut at 200 kB
     - ``FAIL top views func SS: reading .../hiz_cull_SS.lib: Error: 1866 ... line 5630,
       unterminated string constant``
   * - views folder without ``hiz_cull_FF.lib``
     - ``FAIL top views func FF: no timing view .../hiz_cull_FF.lib``

Unchecked
~~~~~~~~~

* The top has no wires of its own, so the pins see only the shared BUFx2 drivers. A real top
  tree to the two clock pins will change the edges at the pins, and the tolerance follows it.
* The bad inputs above were not built again on the views of release 1.6.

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
  counted macro power of Taking release 1.6).
* The resets' bound, and the two hold exceptions on ``scan_en`` between the clocks. Both
  are given above (Shift-mode views) and must be set at the top.
* The paths between registers inside the block and the crossings between ``clk`` and
  ``hclk``. The layout tool warns that the views leave out path exceptions with ``-through``
  or ``-to``. Apart from the ``scan_en`` exceptions above, the block's only such exceptions
  are the bounds between its two clocks, which lie inside it.
* Power. The Liberty has no leakage or internal power groups. Its area (17,420.7 um2) is
  that of the cells and macros, not the outline (34,506.8 um2).
* Antenna data. The kit has no antenna rules, so the abstract has none.
* Corner spread of the wires. The SPEF is one extraction with the trimmed kit's rules and
  serves SS, TT and FF alike.
* Parasitics of unloaded outputs. The SPEF has 28,427 nets for the netlist's 28,477, and
  484 outputs have no load and no wire: those of the 428 unused spare cells other than each
  cluster's TIELO, which are left open, and 56 others (12 unused read bits of a queue
  register file and 44 full-adder carries).
* The fill and tap cells of the netlist have no Liberty, and a timer reads them as empty
  black boxes with a warning.

A flat run of the top on the block's netlist and SPEF (``read_spef -path`` for each
instance) is the final check, because the views cannot show paths that span the boundary
inside the block. The port nets then need parasitics rooted at the top's ports (Two copies
in one top).

Checks
------

``make handoff`` checks every view and fails if any check fails. Each check prints one
``PASS`` or ``FAIL`` line, and one that stops without a ``PASS`` line, or cannot read a file
or a report section that it needs, fails. The results go to ``build/handoff/checks`` and
the tools' logs to ``build/handoff/logs``. There are thirteen checks: the abstract, six
timing views, the netlist proof, the SPEF, the GDS, both SDC files and the copies.

.. list-table::
   :header-rows: 1

   * - View
     - Checked against
     - Result on release 1.6's views
   * - ``hiz_cull.lef``
     - the DEF, read back in a fresh OpenROAD session: size, class, pin count, each pin's
       direction, use, shapes and side, the two supply pins, and an obstruction over the
       whole outline on every routing layer up to M7
     - PASS: 993 pins, 63 supply shapes on M7, obstructions on M1 to M7
   * - ``hiz_cull_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - flat timing of the routed netlist and SPEF at the same corner, 16 arcs each, as in
       the table above, and a setup and a hold arc at every input that flat timing finds
       reaching a data pin (a missing arc fails)
     - PASS at each corner: at most 0.3 ps optimistic and 4.0 ps pessimistic, arcs for all
       579 inputs
   * - ``hiz_cull_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - flat timing of the routed netlist and SPEF under the shift constraints at the same
       corner, 72 arcs each: setup and hold of every ``scan_in``, both output times of every
       ``scan_out``, setup and hold of ``scan_en`` against each clock, and setup of each
       reset against each clock (a missing arc fails, and so does a hold arc at a reset)
     - PASS at each corner: every arc within 0.6 ps
   * - ``hiz_cull.v``
     - the netlist synthesized from the patched RTL (``build/synth/hiz_cull.v``), by the
       equivalence target (``make equiv``) run on the view itself in ``build/equiv-handoff``,
       register by register with any used spare flop named after its register (two in
       release 1.6), ``scan_en`` held at 0 and ``scan_out`` set aside as in the synthesis
       proof
     - PASS: equivalent, view sha256 c9249794
   * - ``hiz_cull.spef``
     - the netlist, both read in OpenSTA: the read must give no warning, and every net with
       a load must be annotated (none partly)
     - PASS: every loaded net annotated, 484 unloaded outputs without a wire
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
     - byte for byte, the final layout's files in ``build/pnr`` (``HANDOFF_FROM``)
       and the committed ``constraints/func.sdc`` and ``shift.sdc``
     - PASS: 7 files equal

The SPEF check counts unannotated drivers from the timer's annotation report, and passes
one only when its net has no load pin or port. The SDC check sets ``clock_tree_built`` as
the layout does, so that the port budgets take the mean clock arrival of the built tree,
and counts only the lines of the SDC read, since the netlist's fill and tap cells warn when
it is linked. The copies check runs at every ``make handoff``, because the layout folder can
change under the views. A failing arc of ``scan_en`` or a reset names its clock (``setup at
scan_en against hclk``).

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
   * - shift SS view with ``scan_in[3]``'s setup tables against ``clk`` 30 ps lower
     - ``FAIL timing view shift SS: setup at scan_in[3] is -92.8 ps against -62.8 ps flat``
   * - shift FF view without ``scan_en``'s arcs against ``hclk``
     - ``FAIL timing view shift FF: no setup arc at scan_en against hclk`` (and the hold arc)
   * - shift SS view with a hold arc at ``rst_n``
     - ``FAIL timing view shift SS: hold arc at rst_n against clk, which the constraints do
       not check``
   * - functional FF view in place of the shift FF view
     - ``FAIL timing view shift FF: no cell hiz_cull in library hiz_cull_shift_FF``
   * - shift SS view with no flat table beside it
     - ``FAIL timing view shift SS: stopped with exit 1 and no result``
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

``signoff/faults.toml`` has three release-only faults for the views. Each build damages one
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
   * - ``shift_view_output_early``
     - ``scan_out[15]``'s late clock-to-output 30 ps shorter in the shift FF view
     - ``FAIL timing view shift FF: clock_to_output_max at scan_out[15]``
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
kept. Sign-off reads these copies at every corner and counts each SRAM at the counted macro
power instead (Taking release 1.6). They belong with the hand-off because they set how the
block's power and IR drop were counted.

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


Two-lane level
--------------

``make LEVEL=hiz_cull_l2 handoff`` builds the level's views in
``build/hiz_cull_l2/handoff/views``, with the file names of release 1.6's and the cell name
``hiz_cull``. They were built from run 031's layout (final DEF sha256 b1f55394), and the
release run (run 032) built them again from the same DEF and passed every check. What differs
from release 1.6:

* The block is 183.60 x 183.60 um. The pins keep their sides, layers and order, and the feed
  points are centred on the core as at release 1.6 (``signoff/hiz_cull_l2.power.toml``, 25 VDD
  and 20 VSS points on the M7 straps).
* ``clk`` runs at 909 ps. ``hclk``, the shift clock, the uncertainties, the derates, the port
  budgets and the modes are release 1.6's, and so are the resets' bounds in core periods.
* The constraints copies are ``constraints/hiz_cull_l2/func.sdc`` and ``shift.sdc``, and the
  views' constraints for the timing models are ``handoff.sdc`` and ``handoff_shift.sdc`` in the
  same folder.
* Every timing view was written in a session of its own with only its corner's Liberty read.
  The FF view's latest ``alloc_valid`` output is the fast corner's (291.8 ps, against
  549.7 ps in the SS view, on the views of run 029's layout).

Every hand-off check passed on run 031's views: the abstract against the DEF (993 pins), the
six timing views against flat timing (16 functional arcs and the reads of all 579 inputs, 72
shift arcs), the netlist's proof against the level's synthesized netlist, the SPEF read
(23,649 nets), the GDS (24 macro placements, nothing above M7), both SDC reads and the seven
copies. Every view arc lay within 0.6 ps of flat timing in functional mode and within 0.7 ps in
shift mode, at every corner, against the bounds of 2 ps optimistic and 10 ps pessimistic.

``make LEVEL=hiz_cull_l2 top-check`` passed in both modes at SS, TT and FF, on the views and
flat. Its tolerance comes from the level's own clock-pin moves in the pair, which the summary
measures in each session, so none of release 1.6's figures is carried over:

====== ============== ================= ============= ================
Corner Move, views    Views tolerance   Move, flat    Flat tolerance
====== ============== ================= ============= ================
SS     5.2 ps         -15.2 / +7.2 ps   5.7 ps        +-5.7 ps
TT     3.6 ps         -13.6 / +5.6 ps   4.1 ps        +-4.1 ps
FF     2.5 ps         -12.5 / +4.5 ps   3.0 ps        +-3.0 ps
====== ============== ================= ============= ================

The figures, as in the table for release 1.6:

===== ====== ====== ========== ========= ============ =========== =====================
Mode  Corner Run    Port setup Port hold Inside setup Inside hold Against alone (ps)
===== ====== ====== ========== ========= ============ =========== =====================
func  SS     alone  82.0       24.3      21.1         29.2
func  SS     views  82.3       21.8                               -10.3 to +2.9
func  SS     flat   80.5       22.8      21.1         29.2        -1.6 to +0.1
func  TT     alone  196.8      14.2      259.9        19.5
func  TT     views  196.6      11.3                               -6.6 to +2.0
func  TT     flat   195.8      13.1      259.9        19.5        -1.1 to +0.0
func  FF     alone  253.8      8.1       347.7        8.2
func  FF     views  253.7      6.0                                -5.1 to +1.5
func  FF     flat   253.1      7.3       347.7        8.2         -0.8 to +0.1
shift SS     alone  844.8      24.3      155.4        29.2
shift SS     views  3931.6     21.8                               -10.3 to +2.9
shift SS     flat   3930.5     22.8      155.4        29.2        -1.6 to +0.1
shift TT     alone  866.8      14.2      406.9        19.5
shift TT     views  4295.4     11.3                               -6.6 to +2.0
shift TT     flat   4295.2     13.1      406.9        19.5        -1.1 to +0.0
shift FF     alone  877.2      8.1       544.9        8.2
shift FF     views  4490.6     6.0                                -5.1 to +1.5
shift FF     flat   4491.0     7.3       544.9        8.2         -0.8 to +0.1
===== ====== ====== ========== ========= ============ =========== =====================

Figures are in ps, from run 031's views. The inside figures are the flow's extraction as
carried in the views' SPEF (setup at SS 21.1 ps, where sign-off's own extraction reads
28.6 ps), and count paths through the SRAMs on their typical-only views, so they are
estimates. In shift mode the block alone's port setup is the ``hresetn`` bound.

* Flat, no port of either copy lost more than 1.6 ps against the block alone (the hold of
  ``dep_data[364]`` at SS), so the top's 2 ps of hold at the block's ports holds at this level
  too. The worst port hold at FF is 8.1 ps alone, 7.3 ps flat and 6.0 ps on the views.
* The largest view pessimism is the hold of ``dep_last`` at SS and TT and of ``dep_ann_valid``
  at FF. The largest optimism is the hold of ``scan_out[15]`` at SS and TT (2.9 and 2.0 ps) and
  of ``prim_data[55]`` at FF (1.5 ps).
* In shift mode the views read the resets 76 ps optimistic at SS (``rst_n`` 927.6 against
  851.5 ps alone), 56 ps at TT and 45 ps at FF, as at release 1.6. Flat they are within
  3.3 ps of the block alone.
* In functional mode flat gives ``rst_n`` 9.1 ps and ``hresetn`` 11.9 ps less than the block
  alone at SS (6.3 and 8.7 ps at TT, 4.6 and 6.2 ps at FF), and ``rst_n`` keeps 102.4 ps.

Against the views of run 029's layout, on which the top check also passed, the worst port
hold at FF rose from 3.5 to 8.1 ps alone and from 2.2 to 6.0 ps on the views, because the flow
now picks the port budgets' reference register on its wires (floorplan notes, Two-lane
derivative, Hold).

Dual-unit cluster
-----------------

``make LEVEL=hiz_pair handoff`` builds the pair's views in ``build/hiz_pair/handoff/views``
from the pair's final layout (``build/hiz_pair/pnr/final.*``) and the four-lane level's layout
of the unit (``build/pnr/final.*``), with the same copy, build and check steps as the unit's
(``flow/handoff.mk``, with the pair's settings at the end of ``levels/hiz_pair.mk``). The
figures below come from the layout with final DEF sha256 3d5573bf, a layout of the pair's
closure that is not yet recorded, and from views built at commit 60e36c8, unless another layout
is named. Every layout of the pair named here holds release 1.6's units, not the four-lane
level's new layout. The pair is not signed off, and every figure here must be taken again
from the recorded closure run.

A GPU top takes either one pair or two separate units, never both. The GPU has one unit for
each tile column parity, and the pair already holds both. The pair's netlist view also defines
the module ``hiz_cull`` for its units, so a top that placed separate units beside it would hold
two blocks of one name.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Made by
   * - ``hiz_pair.lef``
     - abstract, 265.68 x 505.68 um, 993 pins, every routing layer closed
     - ``write_abstract_lef -bloat_occupied_layers``, with the pair's M7 stripes over the
       units added to the supply pins (Supplies of the pair)
   * - ``hiz_pair_SS.lib``, ``_TT``, ``_FF``
     - functional timing views, cell ``hiz_pair``
     - ``write_timing_model`` on the pair's database with the units' committed functional views
       of the same corner, one session a corner with only that corner's Liberty, constraints
       ``constraints/hiz_pair/handoff.sdc`` (the functional constraints without
       ``set_driving_cell``)
   * - ``hiz_pair_shift_SS.lib``, ``_TT``, ``_FF``
     - shift-mode timing views
     - as above, on the units' shift views, with ``handoff_shift.sdc``
   * - ``hiz_pair.v``
     - the pair's routed netlist followed by the unit's routed netlist (module ``hiz_cull``),
       both unchanged
     - the two final netlists joined
   * - ``hiz_pair.spef``, ``hiz_cull.spef``
     - the pair's extraction, whose nets end at the units' pins, and the unit's
     - copies of the two final SPEFs
   * - ``hiz_pair.gds``
     - the pair's layout with both units' layout merged (cell ``hiz_cull``)
     - copy of the pair's final GDS
   * - ``hiz_pair.sdc``, ``hiz_pair_shift.sdc``
     - the pair's constraints, ``clk`` at 833 ps
     - copies of ``constraints/hiz_pair/func.sdc`` and ``shift.sdc``

A top that times the pair flat reads ``hiz_pair.v``, the unit's SPEF under each unit
(``read_spef -path u_even`` and ``u_odd``) and then the pair's SPEF with the unit's port wiring
joined to the pair's nets at the unit pins, as ``flow/pair/stitch_spef.py`` writes it. The
timer reads a net's wire at the net's top, so without the joined file the pair's nets that end
on unit pins lose the wire inside the unit. A top that holds the pair as an instance must read
under each unit the unit's SPEF without the port nets that the joined file carries, as
``flow/top/unit_spef.py`` writes it, because the timer then counts a wire read from both files
twice (One pair in a GPU top). With release 1.6's units, each unit's turned-on spare gates
are freed as for a unit (``free_netlist_spare_enables u_even/`` and ``u_odd/``). The
four-lane level's layout turns on none.

Pins of the pair
~~~~~~~~~~~~~~~~

The pair has the unit's ports, edges and layers. The order along each edge is the pair's own
(floorplan notes, Dual-unit cluster).

======== ======= ======= ========================================================
Edge     Layer   Pins    Ports
======== ======= ======= ========================================================
West     M4      537     ``dep_*``
North    M5      130     ``prim_*``
East     M4      194     ``alloc_*``
South    M5      130     ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``ahb_*``,
                         ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
======== ======= ======= ========================================================

The pair answers AHB offsets 0x000 to 0x0FF at ``u_even`` and 0x100 to 0x1FF at ``u_odd``
(specification, Dual-unit cluster), and each of its 16 chains runs through the pair's own flops
and both units.

Supplies of the pair
~~~~~~~~~~~~~~~~~~~~

The pair's grid continues the units' M7 straps on their 8 um pitch over the whole die. In the
channels the pair's straps are the pins of its DEF. Over the units the pair draws M7 stripes
onto the units' own straps, which its DEF does not give as pins, so the hand-off adds every M7
stripe of each supply to that supply's pin. The abstract then has 214 ``VDD`` and 212 ``VSS``
shapes (80 and 84 of the DEF's pins, 134 and 128 stripes), 0.64 um wide on the strap columns
and 0.16 um at the row ends.

The pair is fed at M7 points on one 40 um bump grid, which over each unit are the unit's own
points (``signoff/hiz_pair.power.toml``):

* VDD at (13.2 + 40i, 13.2 + 40j) um for i = 0 to 6 and j = 0 to 12, 91 points;
* VSS at (33.2 + 40i, 13.2 + 40j) um for i = 0 to 5 and j = 0 to 12, 78 points.

The abstract check finds all 169 on a shape of their net's pin. The top must feed the pair at
these points and draw no M7 of its own over it, since the abstract closes M7 over the whole
outline. The 3% IR limit holds for the sum of the levels, and the pair's share is given in the
own-check notes (IR sum of the levels).

Clocks and budgets of the pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay in the view, SS / TT / FF (ps)
     - Minimum period in the view, SS / TT / FF (ps)
   * - ``clk``
     - 833 ps
     - 465-544 / 349-416 / 276-344
     - 827.5 / 591.8 / 467.3
   * - ``hclk``
     - 2.5 ns
     - 329-371 / 242-283 / 192-234
     - 799.0 / 558.5 / 428.9

The insertion delay is the view's clock-tree arc for the rising edge at zero input slew, early
to late, and the shift views give the same. It is about twice the unit's, because the pair's
registers are clocked one unit insertion delay behind the units' clock pins. The minimum
periods include paths through the units' views, whose SRAMs have typical views only, so they
are estimates.

The port budgets are the unit's (Clocks and budgets) and count from the mean clock arrival at
the pair's own registers, the units' registers left out. In the flat top below that register
(``u_broadcast.skid_record_1[127]``) is 545.8 ps late and 470.3 ps early behind the pair's
``clk`` pin at SS in functional mode, and the ``hclk`` one (``u_ahb.odd_selected``) 372.3 and
325.2 ps. The resets take their 455 ps budget from the clock's edge at the port, as the pair's
own constraints do.

Resets of the pair
~~~~~~~~~~~~~~~~~~

``rst_n`` and ``hresetn`` go to the pair's own synchronizer and to both units, each of which
synchronizes both into both of its clocks. The bound of one core period from the pin to every
first synchronizer stage is the unit's, and the pair takes more of it than the unit does,
because the resets cross the channels to ``u_odd``. The part that the pair takes is 833 ps less
the slack of the bound in the flat shift session of the hand-off, without clock uncertainty
and without a driving cell (``resets_CORNER.tsv`` in the checks folder):

======= ================================= =============== ========================
Corner  Worst path                        Pair's part     Bound for the top's path
======= ================================= =============== ========================
SS      ``rst_n`` to ``u_odd``'s          344.6 ps        488 ps
        ``u_core_reset_hclk.stage1``
TT      the same                          249.6 ps        583 ps
FF      the same                          196.4 ps        636 ps
======= ================================= =============== ========================

``hresetn`` takes 293.4 ps at SS. The same session on release 1.6's unit gives its parts of
60.7 ps (``hresetn``) and 49.9 ps (``rst_n``) at SS and 30.4 and 26.8 ps at FF, which are the
figures of Shift-mode views. These figures are run 035's layout (final DEF sha256 99927dda),
with the resets to ``u_odd`` on their trunks of BUFx12f (floorplan notes, Dual-unit cluster). A
closure trial's layout (3d5573bf) had given 437.4 ps on ``hresetn``, and run 033's layout 369.8
and 257.3 ps at SS.

On the pair's own constraints, with the 455 ps budget at its pins, flat timing of run 035 reads
the bound at +27.3 ps to ``u_odd``, +246.5 ps to ``u_even`` and +130.1 ps to the pair's own
synchronizer at func SS. The views read the two unit figures 77.7 and 77.9 ps better (57 ps at
TT). A unit's view folds its internal clock latency into a setup time at its reset pins (about
-205 ps against ``clk`` and -24 ps against ``hclk`` at SS), which the bound's
``-ignore_clock_latency`` cannot take out, while flat timing ends the bound at the synchronizer's
D pin, behind the unit's own reset wiring. A top that times the resets on the views must
therefore keep the flat figures above, or time them flat.

Views of the pair against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off times the unit's 16 functional and 72 shift arcs and, because the pair's AHB data
passes through the units' views, the five write data bits that the units read
(``ahb_hwdata[4:0]``) and all 32 read data bits: 90 functional and 146 shift arcs at each
corner. The flat side is the pair's netlist view with both units' netlists and SPEFs. On run
035's layout every arc lay within the tolerances below at every corner and mode. The largest
differences were 7.0 ps on the earliest clock-to-output of ``ahb_hrdata[30]`` at SS, on the
pessimistic side, and 4.2 ps on ``scan_en``'s setup in shift mode at SS. On a closure trial's
layout (3d5573bf) ``scan_en``'s hold against ``hclk`` had read 3.6 ps optimistic at SS (1.7 ps at
TT, 1.0 ps at FF).

That ``scan_en`` figure comes from the units' views. A unit's view gives each pin one lumped
load, where flat timing sees the unit's port wire behind the pin, 12 fF on ``scan_en``. The
pair's last buffer before ``u_ahb.odd_selected``, which also drives ``u_even``'s ``scan_en``
pin, then reads 3.5 ps slower on the views than flat (run 033's layout), and the ``hclk``
flop's hold looks that much easier. The pair's shift views are therefore held to 5 ps of
optimism, against 2 ps for the unit's and for the pair's functional views, and a top should
keep 4 ps more hold on the pair's ``scan_en`` against ``hclk`` than the shift views give, or
time it flat. The pessimism bound is 10 ps in both modes.

On run 033's layout (DEF d541ca66) the functional views at SS read ``ahb_hrdata``'s earliest
clock-to-output up to 22.7 ps shorter and its latest up to 14 ps longer than flat timing, both
pessimistic, and failed the check, while the unit's 16 arcs passed on the same views. The
cause was not traced.

One pair in a GPU top
~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=hiz_pair top-check`` builds a netlist top ``hiz_pair_top`` with one pair,
``u_pair``, whose ports are the top's ports with the prefix ``pair_`` and the shared clocks
and resets. The constraints are ``constraints/hiz_pair/top_func.sdc`` and ``top_shift.sdc``,
written from the unit's top templates, with the pair's budgets counted from the pair's own
registers and its resets from the clock's edge at the port. The top is timed flat first, with
both units' netlists, under each unit the unit's SPEF without the port nets that the joined SPEF
carries, and the pair's joined SPEF, and that session gives each clock's latency from the pair's
pin to the register that the budgets count from. The session on the views then counts from the
pin with that latency. Six flat and six view sessions run, both
modes at SS, TT and FF, and the summary fails on any negative slack, flat or on the views, and
on a port whose slack on the views differs from flat by more than the hand-off's bounds plus the
move of the clock pin's edge between the two sessions.

On the views of run 038's layout (final DEF sha256 9e8dfea6) the check passes. Flat, every
port, every path inside the pair and both units and both resets meet their budgets in both
modes at every corner, and every port on the views lies within the bounds:

===== ====== ===== ========== ========= ============ =========== ================================== ================================
Mode  Corner Run   Port setup Port hold Inside setup Inside hold Most pessimistic (ps)              Most optimistic (ps)
===== ====== ===== ========== ========= ============ =========== ================================== ================================
func  SS     flat  35.7       34.5      40.4         23.9
func  SS     views 36.2       34.3                               -7.6 ``pair_ahb_hready`` hold        +1.3 ``pair_prim_valid`` hold
func  TT     flat  114.0      22.4      204.5        15.8
func  TT     views 114.7      22.1                               -5.4 ``pair_ahb_hrdata[30]`` hold    +1.3 ``pair_prim_valid`` hold
func  FF     flat  153.7      8.7       279.7        6.9
func  FF     views 154.5      7.9                                -4.3 ``pair_ahb_hrdata[30]`` hold    +1.4 ``pair_scan_in[15]`` setup
shift SS     flat  2967.3     24.5      190.0        23.9
shift SS     views 2963.4     24.6                               -7.6                               +1.3
shift TT     flat  3576.2     16.7      410.6        15.8
shift TT     views 3573.6     16.8                               -5.4                               +1.3
shift FF     flat  3901.8     8.7       529.0        6.9
shift FF     views 3900.2     7.9                                -4.3                               +1.4
===== ====== ===== ========== ========= ============ =========== ================================== ================================

Figures are in ps. The tolerance was -10.9 to +2.9 ps at SS, -11.0 to +3.0 ps at TT and -11.1 to
+3.1 ps at FF, the hand-off's bounds and the move of the clock pin's edge. The inside figures are
flat over the pair's and both units' registers, with paths to and from the SRAMs on their
typical-only views, so they are estimates. Flat, the resets keep +69.4 ps (``rst_n``) and
+40.7 ps (``hresetn``) of their bound at func SS, with the top's 455 ps budget at the pair's
pins.

On run 035's views the check had failed on one port, ``prim_data[23]``, whose hold the views gave
5.7 to 6.6 ps more than flat timing (below). Run 038's layout asks the repairs to keep the port
buffers, and that port's first cell now stands 34 um from its pin.

The first runs of the check read each unit's whole SPEF under ``u_pair/u_even`` and
``u_pair/u_odd``. Its port nets are also in the joined SPEF, read under ``u_pair``, and one level
down the timer adds the two annotations of such a net rather than taking the one at the net's
top, as it does in the hand-off's sessions on the pair alone. Every pair net that ends on a unit
pin then carried the unit's port wire twice, and every path through a unit pin was slower flat
than the same path in the hand-off's flat timing. The loads read by the driver on the pair's side
at func SS were:

================================ ======================== ========== ============ ===========
Driver                           Unit pin                 Pair alone Top, before  Unit's wire
================================ ======================== ========== ============ ===========
``input5575/Y``                  ``u_even/scan_in[9]``    4.29 fF    7.21 fF      2.92 fF
``u_odd/output2980/Y``           ``u_odd/ahb_hrdata[29]`` 6.40 fF    8.17 fF      1.77 fF
``clkbuf_delay9893/Y``           ``u_odd/hclk``           2.19 fF    3.40 fF      1.22 fF
``clkbuf_delay7289/Y``           ``u_even/clk``           1.11 fF    1.43 fF      0.32 fF
================================ ======================== ========== ============ ===========

On ``pair_scan_in[9]`` the two BUFx2 in front of the scan flop took 48.0 and 48.9 ps flat against
41.8 and 42.9 ps, and the views read its setup 14.2 ps better than flat. ``scan_en``, whose wire
inside each unit holds 12.3 fF, read 50.1 ps better in shift mode. The views agree with the
hand-off's flat timing, so 157 rows failed as optimistic views. The hand-off's comparison times
the pair at the top of its session and could not see this. The composition that writes the
views (the pair's netlist and SPEF on the units' Liberty views), timed with the top's drivers on
the same ports, agreed with the hand-off's flat timing within 0.7 ps, so neither the units' arcs
at the channel's slews and loads nor the table ranges nor the common clock path was the cause.
The check now reads under each unit the unit's SPEF without the port nets that the joined file
carries (991 at ``u_even`` and 863 at ``u_odd``, whose 128 port nets on no pair net stay), as
``flow/top/unit_spef.py`` writes it, and every load above reads as on the pair alone. The views
were not changed. Flat port hold at func SS fell from 25.2 to 22.6 ps and ``scan_en``'s setup in
shift mode rose from 2906.0 to 2960.0 ps.

In run 035 ``prim_data[23]`` had no buffer at its pin. Its first cell was the hold buffer
``hold8888`` about 118 um south of the pin, so the top's driver saw 11.9 fF of wire. The view
held that wire in a lumped pin capacitance of 12.3 fF, into which the driver took 25.5 ps at SS,
against 31.0 ps and a slew of 71.5 ps at the buffer into the wire flat. The hand-off's comparison
drives the pins with no cell and does not time this port. Run 035's views therefore needed 7 ps
more hold on that port; run 038's do not.

Bad inputs of the pair
~~~~~~~~~~~~~~~~~~~~~~

Each check that the pair adds or changes was seen to fail on these, built in scratch folders
(``HANDOFF_DIR``) from the views of DEF 3d5573bf:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failure
   * - abstract written without the M7 stripes over the units
     - ``FAIL abstract: pin VDD has shapes {M7 100880 2151 101520 40936} {M7 100880 226904 101520 280936} against the DEF's ...``
   * - feed file with one more VDD point at (1.2, 250.0) um
     - ``FAIL abstract: VDD feed point (1.200, 250.000) on M7 lies on no shape of the pin VDD``
   * - SS view with ``ahb_hrdata[0]``'s late clock-to-output 30 ps shorter
     - ``FAIL timing view SS: clock_to_output_max at ahb_hrdata[0] is 1039.3 ps against 1069.8 ps flat``
   * - shift SS view with ``scan_en``'s hold against ``hclk`` 6 ps lower
     - ``FAIL timing view shift SS: hold at scan_en against hclk is -534.0 ps against -524.4 ps flat``
   * - all 32 write data bits compared, of which the units read five
     - ``FAIL flat timing: no path for setup at ahb_hwdata[5] against hclk``, and the view checks stop with no result
   * - netlist view with one NAND2 of the unit's module made a NOR2
     - ``FAIL netlist: module hiz_cull has sha256 b42ecae44f9bf4d2, and the unit's proved netlist c9249794a4e6f55f``
   * - netlist view of run 033 with one AND2 of the pair's module (``_1999_``) made an OR2
     - ``FAIL netlist: no proof ...``, the proof reported the designs not equivalent
   * - joined SPEF without its first net
     - ``FAIL spef: nets with loads but no parasitics: 1, first driven by u_reload.beat_depth\[0\]$_DFF_P_/QN``
   * - DEF with ``u_odd`` placed 1 um further east
     - ``FAIL gds: hiz_cull placed at [(41.04, 41.04, 'N'), (41.04, 281.04, 'N')] in the GDS against [(41.04, 41.04, 'N'), (42.04, 281.04, 'N')] ...``
   * - unit GDS with one box more on M1 (19/0)
     - ``FAIL gds: cell hiz_cull differs from the top cell of .../final.gds: shapes ['19/0 2831 against 2832'] ...``
   * - ``hiz_pair.sdc`` with ``prim_*`` typed ``prm_*`` in the input delays
     - ``FAIL sdc hiz_pair.sdc: warnings or errors: 2, first: Warning 366: hiz_pair.sdc line 56, port 'prm_*' not found.``
   * - the unit's SPEF view without its first net, and the netlist view above
     - ``FAIL copies: 2 differ, first .../hiz_pair.v against .../joined.v``
   * - views folder without ``hiz_pair_FF.lib``
     - ``FAIL top views func FF: no timing view .../hiz_pair_FF.lib``
   * - top netlist with the pair named ``u_other``
     - ``FAIL top views func SS: no copy u_pair in hiz_pair_top``

The netlist check failed on a closure trial's layout (DEF 3d5573bf), whose chains put the pair's
flops ahead of ``u_odd``'s ``scan_in`` pins, which scan added after synthesis may not rewire; on
run 033's layout and on run 035's it passed.

What was run for the pair
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make LEVEL=hiz_pair handoff`` on run 035's layout (DEF 99927dda): every check passed,
  the netlist proof among them, in about 12 minutes beside other runs.
* ``make LEVEL=hiz_pair top-check`` on run 035's views: about 24 minutes, failed on the views
  at 157 rows from the doubled unit port wires (One pair in a GPU top).
* ``make LEVEL=hiz_pair handoff`` in the release run 037, on a clean clone of commit 0f1ef54
  after the pair's sign-off: every one of its 13 checks passed on the same layout.
* ``make LEVEL=hiz_pair top-check`` in the working build on run 035's views with the mended
  flat side (commit 1db2691): failed on ``prim_data[23]``'s hold alone, the six rows of the
  table above.
* Both targets again on run 035's layout in folders of their own, with the unit's SPEF without
  its port nets in the top: the hand-off in 11 minutes with every check passing and its views
  equal byte for byte to the earlier ones, and the top check in 24 minutes beside another run,
  failing on ``prim_data[23]``'s hold alone in each of the six sessions. ``make top-check`` at
  ``hiz_cull`` with the changed scripts then passed, with a summary and all 18 session tables
  byte for byte those of the run before.
* The same two targets on a closure trial's layout (DEF 3d5573bf) at commit 60e36c8: the
  hand-off in 7.8 minutes, with every check passing except the netlist proof, and the top
  check in 13.3 minutes, failing flat as well on that layout's resets and one inner path.
* The hand-off on run 033's layout (DEF d541ca66) in a folder of its own, with the RTL and
  synthesis of commit 9a2116d: 5.8 minutes. Every check passed except the functional SS view on
  ``ahb_hrdata``.
* ``make top-check`` at ``hiz_cull`` on release 1.6's views, with the generalized top: 17.8
  minutes, passed, with a summary and all 18 session tables byte for byte those of the run
  before the change. The unit's hand-off, built again into a scratch folder with the changed
  scripts, gave LEF and Liberty views equal to the committed ones and the same flat tables, and
  its checks passed.

* ``make LEVEL=hiz_pair handoff`` and ``top-check`` on run 038's layout (DEF 9e8dfea6) in the
  working build, beside the pair's record run: every check of the hand-off passed, and the top
  check passed in all twelve sessions (table above).

Not done: the pair's views were not read into a GPU top with its own floorplan, tree or wires.

What was run
------------

``make handoff`` ran on the final layout of run 014, within ``make release`` in run 015 on a
fresh clone of commit 707759e for release 1.0, and in run 017 on a fresh clone of commit
2a6a138 for release 1.1, each time with ten checks. For release 1.2 it ran within ``make
release`` in run 019 on a fresh clone of commit 65972f7, for release 1.3 in run 021, and for
release 1.4 in run 023 on a fresh clone of commit 36a9d58, and for release 1.5 in run 025 on
a fresh clone of commit 17cd767, and all thirteen checks passed each time. The first release
run at 833 ps stopped in the timing view check, which read the core period into an array whose
name its own clock loop also used, and so gave no result. The check was fixed in commit 89fa54d
before run 023. The functional bad inputs above were run on the views of run 014, and the
shift-mode ones on copies of shift views built from the layout of run 016.

For release 1.6 the views and checks quoted here come from ``make handoff`` on the changed
layout (final DEF sha256 6b8343ba) ahead of run 027, and all thirteen checks passed. Run 027
builds them again on a fresh clone. We compared them with release 1.5's views of run 025 by
``cmp`` and by reading both Liberty and abstract files entry by entry. The resets' bound and
the mean clock arrivals come from timer sessions of our own on the release netlist and SPEF,
with the turned-on spare gates freed before the constraints were read.

The release sign-offs of runs 015 and 017 planted the two release-only faults of their time
with the other 15 and caught all 17 each time. The release sign-off of run 019 gave SIGNOFF
PASS and caught all 18 planted faults, among them the three for the views: the damaged SS
view failed with ``FAIL timing view SS: clock_to_output_max at alloc_valid``, the damaged
shift FF view with ``FAIL timing view shift FF: clock_to_output_max at scan_out[15]``, and
the abstract without a pin with ``FAIL abstract: 992 pins against 993 in the DEF``.

The release sign-offs of runs 021, 023 and 025 gave SIGNOFF PASS and caught all 19, all 18
and all 21 planted faults, the three for the views among them each time.

``make top-check`` passed on the views of releases 1.2 to 1.5 in both modes at SS and FF,
and on release 1.6's views at SS, TT and FF, in 16 minutes. On releases 1.4 and 1.6 it ran
with its default views folder, so ``make handoff`` ran first and only compared the copies
again. The views were read into no GPU top with its own clock tree,
floorplan or wires, since none exists in this repository.
