003: first placement of the synthesized RTL
===========================================

Stage: detailed placement after repair, at SS with both corners loaded, functional constraints
with scan_en free. Netlist: the first synthesis of the full cull and reload paths (21,052 cells,
lanes inside the crossbar). Flow: floorplan, scan swap, timing-driven global placement, stitching,
scan_en tree, repair_design, repair_timing, detailed placement. 13 s on 8 threads.

Setup is met with 36.5 ps to spare. The worst paths, from ``worst_paths.tsv``:

========= ====================================== =================================================
Slack ps  Startpoint                             Endpoint
========= ====================================== =================================================
36.5      u_xbar.tile_offset_5[10]               u_xbar.g_lane[1].u_lane.tile_max6[23]
50.6      u_xbar.dzdx_4[1]                       u_xbar.quad_offset_5[106]
54.3      scan_en                                u_xbar.quad_offset_5[88]/SE
89.3      u_ahb.req_index[0] (hclk)              u_regs.count[159] (clk, 909 ps bound)
========= ====================================== =================================================

The worst path ends at the lane's tile maximum: the shared tile offset fans out to ten loads
through a repair buffer (63 ps), then an OA33, MAJ, OA33 and AO331 chain (244 ps) and four
full-adder carries (183 ps) reach tile_max6 at 810.7 ps against 847.2 ps required:

.. code-block:: text

     3    1.9   45.9   86.6   86.6 v u_xbar.tile_offset_5[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    10    8.4   51.2   63.3  150.0 v rebuffer2731/Y (BUFx2_ASAP7_75t_R)
     1    0.6   23.3   79.8  230.1 v u_xbar.g_lane[1].u_lane._2646_/Y (OA33x2_ASAP7_75t_R)
     ...
     1    1.5   63.3   53.3  760.8 v u_xbar.g_lane[1].u_lane._2674_/CON (FAx1_ASAP7_75t_R)
     1    0.6   25.8   49.8  810.7 v u_xbar.g_lane[1].u_lane._2677_/Y (XOR2x1_ASAP7_75t_R)

The AHB request index reaches the event counters through about 29 cells, inside the 909 ps
bound between the clocks. scan_en paths are timed only because the flow leaves it free;
they reach the SE pins through the two levels of the BUFx4 tree (222 leaves, 10 branches).

======================= ========================
Figure                  Value
======================= ========================
Cells (no taps)         22,934
Cell area               3,716 um2
SLVT share              10.0%
Utilization             42.7% (target 53%)
Setup WNS, TNS at SS    +36.5 ps, 0
Hold at FF              -10.6 ps, TNS -1,982 ps
Placement overflow      0.099
Scan chains             15 x 350 to 351 on clk, 1 x 56 on hclk
scan_en tree            268 buffers, fanout at most 63
======================= ========================

Hold is not repaired at this stage; the misses are SRAM inputs and scan shift paths, which the
clock tree stage pads. Utilization is ten points under the target, since the present RTL has
about half of the planned cells: the outline is derived again once the cell count settles.
Routing, clock trees and the sign-off early run have not been run on this placement.
