004: second synthesis, placement and the early sign-off run
===========================================================

Stage: detailed placement, then the early sign-off run on the placed DEF.

The second synthesis of the RTL (20,524 cells) placed in 13 s on 8 threads with setup met at
SS by 31.0 ps. The worst paths now end inside the lanes' plane arithmetic:

========= ============================================== ==============================================
Slack ps  Startpoint                                     Endpoint
========= ============================================== ==============================================
31.0      u_xbar.g_lane[0].u_lane.slope_sum4[0]          u_xbar.g_lane[0].u_lane.origin5[32]
36.3      u_xbar.g_lane[3].u_lane.slope_sum4[0]          u_xbar.g_lane[3].u_lane.origin5[32]
42.6      u_walker.r_dzdy[2]                             u_xbar.dzdy3_3[23]
50.6      u_xbar.g_lane[0].u_lane.origin5[0]             u_xbar.g_lane[0].u_lane.quad_min6[3][32]
========= ============================================== ==============================================

The lanes sit inside the crossbar in this RTL, and the placer pulls most of them into the spine
beside the crossbar; the east channel holds one cluster and the west channel little. The
floorplan check passed every item but utilization (42.7%).

The early sign-off run was made with a configuration copied into the build folder, since the
project's design description does not exist yet, and with signoff/power.toml included:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 5 s
           note: only taps were judged, by the rows and by the 22708 of 22708 cells that lie on one
   PASS  constrained  19 of 19 items passed, 52 s
   PASS  exceptions   3 of 3 items passed, 52 s
   PASS  sdc          23 of 23 items passed, 52 s
   SIGNOFF PARTIAL hiz_cull (not signed off): 5 passed; ...

============================= ========== ==========
Figure                        Run 003    Run 004
============================= ========== ==========
Synthesized cells             21,052     20,524
Placed cells                  22,934     22,522
Cell area (um2)               3,716      3,779
Setup WNS at SS (ps)          +36.5      +31.0
Hold at FF before repair (ps) -10.6      -10.8
scan_en tree buffers          268        624
============================= ========== ==========

The early run with the project's own configuration, routing, clock trees and IR drop have not
been run.
