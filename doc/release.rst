hiz_cull releases
=================

Release 1.1 is the ``hiz_cull`` block as signed off by run 017: ``make release`` on a fresh
clone of commit 2a6a138 with an empty ``build/``. The previous release, 1.0, was signed off
by run 015 at commit 707759e. The RTL is the one frozen at run 013, and the limits, the outline,
the clocks and the port constraints are those of release 1.0. The block is a hard macro of
185.76 x 185.76 um on the ASAP7 stack without M8 and M9, closed at 1.1 GHz, and the GPU top
places two of them, one for each tile column parity.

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
in ``build/handoff/views``. None of them is committed, since the repository holds no GDS,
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
   * - Timing models at SS, TT and FF
     - ``hiz_cull_SS.lib``, ``hiz_cull_TT.lib``, ``hiz_cull_FF.lib``
   * - Constraints, functional and scan shift
     - ``hiz_cull.sdc``, ``hiz_cull_shift.sdc``

With them go the sources that rebuild them: the RTL (``rtl/``), the constraints
(``constraints/``), the script that trims the installed kit to the M7-top stack and the one
that writes the macro views without power groups (``setup/``), the layout flow (``flow/``),
and the sign-off configuration with its locked limits (``signoff/``).

Sign-off
--------

The release run gave SIGNOFF PASS under the release bars, with nothing pending, every own
check passing and every view checked. Its record is in ``runs/`` and its figures are in the
README's table. The figures that rest on the SRAMs' typical-only abstracts and the
specification's macro power are estimates: power, IR drop, the idle power ratio and every
path through an SRAM.

Known limitations
-----------------

* The SRAM macros have no layout in the kit. The GDS holds them as empty cells, which the
  top must fill with the real SRAM layouts, and the drc and lvs checks took them as their
  LEF pins.
* Every SRAM figure is an estimate from typical-only abstracts, with a 10% derate on their
  timing arcs.
* The drc check ran the flow's deck on 73 of the die's 361 windows, as the sign-off command
  samples them. ASAP7 has no LVS deck, so lvs traced metal and vias to the cells' pins and
  extracted no devices.
* Margins are small on IR drop (VDD 2.83% and VSS 2.77% of 3%, which leaves the package and
  the top 0.17%), on the grid's track share (24.0% of 25% on M6 and M7), on hold at FF
  (+3.2 ps) and on output slew at SS (314.5 ps of 320 ps at a delay cell).
* Most of the 685 hold cells serve the depth and primitive ports, whose flops are clocked about
  25 ps after the mean arrival that the port delays count from, and the SRAM inputs, which ask
  for 50 ps of hold in the typical-only views.
* The timing views cover functional mode only. Shift mode is timed flat with the netlist, the
  SPEF and the shift constraints.
* The two-lane configuration is simulated and synthesized only. The release is four lanes.
* No GPU top exists in this repository, so the views have not been read into one and no
  flat timing across a top was run.
* The SRAM clock pins stay on the tree builder's register tree. Hanging them by hand on
  register-tree leaves made them 100 to 265 ps late (run 006).
* Core skew rose from 23.3 ps (run 013) to 40.0 ps with run 014's placement and stands at
  42.4 ps, inside the 80 ps limit. The cause is named in the floorplan notes (two leaf gates of
  the reduction tree moved into the spine); removing it cost hold cells, so the tree is unchanged.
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

``make release`` trims the installed kit, synthesizes the RTL, runs every layout stage to
GDS, builds and checks the views with ``make handoff``, runs the sign-off command with
``--release`` and then the own checks. It took about 20 minutes on this machine (run 017).
``make signoff`` does the same without the release bars and without the views.
