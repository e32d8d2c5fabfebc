hiz_cull release 1.0
====================

Release 1.0 is the ``hiz_cull`` block as signed off by run 015: ``make release`` on a fresh
clone of commit 707759e with an empty ``build/``. The RTL is the one frozen at run 013.
The block is a hard macro of 185.76 x 185.76 um on the ASAP7 stack without M8 and M9, closed
at 1.1 GHz, and the GPU top places two of them, one for each tile column parity.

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
* Margins are small on IR drop (VDD 2.87% of 3%, which leaves the package and the top 0.13%)
  and on the grid's track share (24.0% of 25% on M6 and M7).
* The block carries 2,527 hold buffers. Their three causes are named in run 014 and none has
  been changed.
* The timing views cover functional mode only. Shift mode is timed flat with the netlist, the
  SPEF and the shift constraints.
* The two-lane configuration is simulated and synthesized only. The release is four lanes.
* No GPU top exists in this repository, so the views have not been read into one and no
  flat timing across a top was run.
* The SRAM clock pins stay on the tree builder's register tree. Hanging them by hand on
  register-tree leaves made them 100 to 265 ps late (run 006).
* Core skew rose from 23.3 ps (run 013) to 40.0 ps with run 014's placement, inside the
  80 ps limit. The cause was not traced.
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
``--release`` and then the own checks. It took about 20 minutes on this machine (run 015).
``make signoff`` does the same without the release bars and without the views.
