005: outline at 53% and lane fences
===================================

Stage: detailed placement after repair, second synthesis of the RTL (20,534 cells).

The core shrinks from 203.04 um to 181.44 um, the largest side on the 2.16 um grid (rows,
sites and the M4 and M5 tracks) that stays at or above 53%. The bank columns are unchanged, so
the lowest summary macro now reaches 28.6 um below the top of the state macros beside it (7 um
before), and the channels keep the back-to-back state macros with a pin gap of 4.06 um on each
side. The west region, spine and east region give up the 21.6 um.

The lanes were then fenced into their channels for global placement (odb regions, found by
instance name), in three shapes, and compared with no fence on the same netlist:

===================================== ========= ============ ============= ========
Fence                                 WNS (ps)  HPWL (mm)    Lane nets (mm) Cells
===================================== ========= ============ ============= ========
None                                  +58.0     268.0        29            22,390
Half channel each, full height        +15.1     386.3        90            24,242
Whole channel, 80 um, both lanes      +64.3     328.1        55            23,587
Same, box 0.4 um lower                +36.4     334.2        55            23,336
Whole channel, 40 um for each lane    +50.5     358.9        57            23,569
===================================== ========= ============ ============= ========

Without a fence the placer puts each lane across its channel and the spine, next to the
crossbar: the lane's inputs from the crossbar (plane offsets and slopes, over 300 bits) are far
wider than the 64-bit summary. A fence moves the lane to the summary and stretches the crossbar
side instead. The two boxes of nearly the same shape, 0.4 um apart, differ by 28 ps, so slack
at this stage moves by about that much from any change, and no fence gained beyond it. Every
fence cost 22% to 44% of wire.

Fix: the fences stay in the floorplan script behind ``lane_fences``, off. They are removed
after global placement when on, because hold, repair and clock buffers join no group and could
not be placed in the channel.

================================ =========== ===========
Figure                           Run 004     Run 005
================================ =========== ===========
Core side (um)                   203.04      181.44
Die area (um2)                   43,000      34,507
Utilization after repair         42.7%       53.3%
Setup WNS at SS (ps)             +31.0       +58.0
================================ =========== ===========

Routing and timing after the tree were not compared with fences.
