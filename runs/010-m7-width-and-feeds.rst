010: M7 strap width, feed rows and the west edge
================================================

Stage: sign-off's ir and drc groups on the layout with the fixes of run 009.

.. code-block:: text

   FAIL  drc   fail rule/M7.W.2: 43 of 'Max. horizontal width of M7 : 640nm' at (88.16, 92.87)
               in hiz_cull, (92.16, 92.88) in hiz_cull, (96.16, 92.87) ...
   FAIL  ir    fail drop/VDD: 4.1039 % (at most 3), 28.7 mV at input2958 (127.143, 181.17)
               fail drop/VSS: 4.5963 % (at most 3), 32.2 mV at hold8234 (2.403, 67.5)

The end caps cleared V1.S.3. The 0.80 um M7 straps broke the deck's widest M7 of 0.64 um, which
the router's rules do not carry. The drop fell from 7.24% to 4.60% on VSS and from 4.64% to 4.10%
on VDD, and moved to two places that the grid served badly:

- VDD at the north edge, 29 um from the top row of VDD feeds at y = 152.16, beside the queue
  macros (1.5 mW each in 234 um2) and the primitive port buffers;
- VSS at the west edge, among the depth ports' hold buffers, 5.8 um of M1 from the first VSS
  strap at x = 8.16.

Fix: M7 straps of 0.64 um; feed rows of both nets at y = 12.16 to 172.16, with VSS 20 um east
of VDD in the same rows (25 VDD and 20 VSS points); one more VSS strap 0.48 um inside the west
core edge. A matching strap inside the east edge left 546 router faults on V6 and M7 at
x = 182.2 and was dropped for now (run 011 found the cause). The ir and drc groups, run again
on that layout, passed drc and left the drop at 4.63% on VDD and 3.35% on VSS; run 011 took it
under the limit.

============================== =========== =========== ===========
Figure                         Run 009     Run 010     After fix
============================== =========== =========== ===========
M7 strap width (um)            0.544       0.80        0.64
M7 track share                 17.5%       23.8%       21.1%
Feed points VDD, VSS           25, 16      20, 20      25, 20
IR drop VDD                    4.64%       4.10%       4.63%
IR drop VSS                    7.24%       4.60%       3.35%
DRC rules failed               1           1           0
============================== =========== =========== ===========
