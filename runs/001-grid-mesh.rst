001: power grid cut at every bank column
========================================

Stage: floorplan, on a stand-in netlist with the real ports and the 24 macros.

The first grid followed the plan: M1 rails, VDD and VSS straps of 0.544 um on M6 and M7 every
4 um, and via stacks from M7 to every rail and to the macros' M4 rails. The grid builder stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 3.2310) - (44.2260, 4.5990) on M1 for nets: VDD, VSS
   ... 239 such channels, one under every M6 strap in every row region
   [ERROR PDN-0179] Unable to repair all channels.

A 0.544 um strap on M6 runs along the rails and covers one rail of each net (rails are 0.27 um
apart). A stack from an M7 strap to a rail passes M6, so every rail under an M6 strap of the
other net, and also the one under a strap of its own net, had no stack anywhere along its length.

Fix, first part: M6 straps of 0.288 um, centred on a rail of their own net, on an 8.1 um pitch
(30 rails, so VDD straps stay on VDD rails), and one stack from that rail up into the strap. The
rails of the other net beside it are then clear. The channels were gone, but the supply check
then found the net in five pieces:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 4 part(s) with 6088 cell and 20 block
   pins. The largest: (161.460, 2.151) - (205.200, 205.209) um ...
   [ERROR PSM-0069] Check connectivity failed on VDD.

The macro grid's stacks from M7 to M4 pass M6 over the macro, so the grid builder clears every
M6 strap there, and each bank column (168 um tall, flush with the north edge) then split the
mesh. The west lane channel had no VDD feed point of its own.

Fix, second part: the macro grid takes the M4 rails up to M6 through short M5 straps over each
macro (0.216 um, VDD and VSS 4 um apart), and M6 then runs the full width.

=========================== ============== ===========
Figure                      Plan's grid     Fixed grid
=========================== ============== ===========
Remaining channels          239            0
Pieces of VDD and of VSS    (not built)    1
M6 track share              about 18%      11.4%
M7 track share              about 18%      17.7%
=========================== ============== ===========

The track shares are measured by the floorplan check on the placed DEF of run 003. IR drop on
the new grid has not been run; the narrower M6 straps carry less lateral current than the plan's.
