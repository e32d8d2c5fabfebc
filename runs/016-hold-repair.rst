016: hold repair at global route, delay cells, chains stitched by clock leaf
==========================================================================

Stage: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 844830e with an empty
``build/``, in 19 minutes 27 seconds. The RTL, the limits, the outline, the clocks and the port
constraints are those of release 1.0, and placement is unchanged (the placed DEF has the same
sha256 as run 015's). The layout from the clock tree on is new.

.. code-block:: text

   PASS  slack       36 of 36     PASS  electrical 13 of 13     PASS  ir           2 of 2
   PASS  clocks      16 of 16     PASS  drc          3 of 3     PASS  faults      15 of 15
   SIGNOFF PASS hiz_cull: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   setup/func/SS   0.038923 ns, u_xbar.tile_offset_5[9]$_DFF_P_/QN to u_xbar.g_lane[1].u_lane.tile_max6[32]$_DFF_P_/D
   hold/func/FF    0.003184 ns, dep_ann_tile[2] to u_ingest.ann_tile[2]$_DFFE_PP_/D
   setup/shift/SS  0.29064 ns
   drop/VDD        2.8279 % (at most 3), 19.8 mV at u_bank1._102_ (127.386, 55.35)
   drop/VSS        2.7717 % (at most 3), 19.4 mV at clkbuf_leaf_9__3255_ (100.062, 125.82)
   slew/func/SS    0 pins over; worst hold5233/Y 0.3145 ns (at most 0.32)

   PASS skew clk slow: 42.4 ps over 5604 registers (24 macros), at most 80
   PASS SLVT share: 4.5% of cells, at most 32%
   PASS scan shift: 16 chains, 5636 scan flops, longest chain 372, 0 faults (build/pnr/final.v)
   PASS idle power ratio: 12.0% (at most 15%), standard cells 1.828 mW idle over 15.169 mW
        workload, typical corner, routed SPEF; estimate, macro pin loads from their abstracts

The recorded figures in ``runs/signoff.csv`` were written by this run.

Hold cells by class
-------------------

``make buffer-classes`` counts the hold cells by what they serve, and ``make hold-classes``
(``HOLD_SPEF`` set to sign-off's extraction) gives the hold slack of each class's endpoints at
FF, in the open timer with one corner loaded and the flow's constraints. Run 015's columns come
from the same scripts on run 015's layout and sign-off's extraction of it.

=========================== ========== ========== ================ ================
Class                       Cells, 015 Cells, 016 FF worst / median  FF worst / median
                                                  015, ps           016, ps
=========================== ========== ========== ================ ================
Port ``dep_``               998        379        12.1 / 18.3      0.3 / 14.0
Port ``prim_``              182        34         10.6 / 21.1      1.7 / 11.9
Port ``alloc_``             3          1          21.6 / 74.6      5.1 / 88.7
Port ``ahb_``               10         8          11.8 / 16.7      8.8 / 18.4
Port ``scan_``              38         11         7.6 / 149.1      1.8 / 152.2
SRAM fakeram_256x64         336        82         21.5 / 76.7      6.5 / 66.6
SRAM fakeram7_256x32        59         8          21.5 / 61.4      9.3 / 62.7
SRAM fakeregfile_64x64      255        133        9.2 / 37.1       4.8 / 27.6
Shift paths (SI only)       632        29         7.6 / 24.2       1.8 / 26.4
Other                       14         0
Total                       2,527      685
=========================== ========== ========== ================ ================

The worst figures of this script lie up to 3 ps under sign-off's, because it takes the port
reference from its own session of one corner; sign-off's worst hold is +3.2 ps. Setup through
the hold cells at SS is at worst +108.7 ps (+95.1 ps in run 015), so the delay cells cost no
setup that matters.

Causes and fixes
----------------

Overshoot. Hold was repaired three times, after the tree on placement estimates (1,953 cells in
run 015), at global route (518) and in the ECO, and each repair also kept slack in hand at
endpoints that already met its 10 ps margin. A trial on one tree showed that padding directly:
one depth port path went from -26.6 ps to +45.6 ps with a delay cell and two more behind it.
The tree stage now repairs setup only, global route repairs hold without slack in hand past the
margin (a setting of the layout tool), and the ECO repairs what is left on extracted wires. The
margin is 8 ps, derived in the floorplan notes from the spread that ``make hold-spread`` gives:

.. code-block:: text

   extraction minus sign-off, ps, at endpoints 8 to 18 ps on the first:
     SRAM inputs             87  min   -8.1  median   +1.9  99%   +3.8  max   +3.8
     flop D and others      155  min   +0.0  median   +4.1  99%   +6.6  max   +7.2
     shift SI                97  min   -0.7  median   +0.5  99%   +6.4  max   +6.4
   global route minus sign-off, ps, at endpoints 8 to 18 ps on the first:
     all                    549  min  -35.5  median   +0.8  99%   +9.5  max  +10.2

The ECO found hold at -0.7 ps and three slew violations on its extraction, and repaired 32
endpoints with 29 buffers. ``dep_`` fell from 998 to 379 cells, about one for each used depth
bit, and its median slack from 18.3 to 14.0 ps.

Hold cells. The kit's HB1xp67 to HB4xp67 are freed for hold repair at global route alone; every
other fractional-drive cell stays barred, with its reason beside the pattern. 572 of the 685
hold cells are delay cells (HB3xp67 most often, 261), and the repair resized 103 more cells to
them. Delay cells broke the slew limit in two trials: three from global route that the ECO did
not yet check (0.344 ns at SS against 0.32), and one that the ECO's own repair put on a net to
two queue register files 20 um apart (0.409 ns). The ECO now repairs slew and capacitance
first, takes plain buffers (29 in this run) and places each new hold cell at the centre of its
loads. The other plain hold buffers come from the setup repairs after the tree (50) and at global
route (32), which mend the hold misses that they make.

Shift paths. After the tree the chains are stitched again a clock leaf at a time, with the
same 16 lengths (372 on each ``clk`` chain, 56 on ``hclk``). Leaf changes along the chains fell
from 2,893 to 356, chain wire grew from 12.9 to 19.6 mm, and the shift paths took 29 hold cells
against 632. The first version connected the new tail to an inverter that the repair had put on
the scan-out path, and the scan shift check failed on it ("chain 11: inverted after 372 QN
stages"). The chain ends now keep only the port buffers.

SRAM inputs. Read at FF on run 015's layout, every input of the three macro types asks for the
flat 50 ps of hold of the typical-only views, and the macro clock pin stands 16 to 23 ps after
its launching register (about half of it sign-off's OCV on the unshared clock path). The 10%
macro derate changed no slack, since it applies to the macros' output arcs. Only 273 of the
1,664 inputs needed any delay, 3,873 ps in all, while the 650 buffers added about 12,350 ps on
branches shared by up to 16 macro pins. The flow cannot change the macros' views, and clocking
the bank macros one level earlier moved the padding to the queue register files and the ports
(2,558 cells against 2,527 with the old repair), so only the repair changed: 223 cells now.

Skew. The rise from 23.3 to 40.0 ps came with run 014's placement, which split the 64 summary
registers of the reduction tree; the tree builder then moved their two leaf gates into the
spine and hung them a level deeper. Those registers carry no hold cells on D. Bounding skew at
30 ps gave 752 hold cells against 753 on the same placement, so the tree is unchanged; core skew
is 42.4 ps at SS and 27.4 ps at FF.

Before and after
----------------

===================================== ================== ==================
Figure                                Run 015            Run 016
===================================== ================== ==================
Hold cells                            2,527              685
Setup and design repair buffers       1,861              1,892
Standard cells, routed                27,118             25,261
Cell area (sign-off), um2             4,277              4,112
Standard-cell power, workload (est.)  15.52 mW           15.17 mW
Total power, workload (est.)          67.39 mW           67.02 mW
Idle over full load (est.)            11.8%              12.0%
IR drop VDD / VSS (est.)              2.87% / 2.64%      2.83% / 2.77%
Setup at SS, func                     +56.1 ps           +38.9 ps
Hold at FF, func                      +8.5 ps            +3.2 ps
Setup at SS, shift                    +250.6 ps          +290.6 ps
Core skew SS / FF                     40.0 / 26.3 ps     42.4 / 27.4 ps
SLVT share                            5.2%               4.5%
===================================== ================== ==================

The idle ratio rose because full-load standard-cell power fell by 0.36 mW while idle power
stayed at 1.83 mW. Setup slack at SS fell from +56.1 to +38.9 ps. The flow's own figure at the
end of the layout fell less, from +43.1 to +32.1 ps; the cause of the rest was not traced.

Attempts
--------

Each was routed, counted by ``make buffer-classes`` and, where a column entry is given, read
by sign-off's slack and electrical checks alone. The first ran from the floorplan, the rest
from the placement of release 1.0:

========================================================== =========== =====================
Change                                                     Hold cells  Sign-off
========================================================== =========== =====================
Delay cells freed, hold at global route only, 5 ps margin  2,360
and no slack in hand past the margin                       747         hold +1.2 ps, slew fails
and chains reordered within their stripes by clock leaf     793
chains stitched again by clock leaf across the stripes     714         hold +0.01 ps
margin 8 ps                                                750         hold +2.6 ps, slew fails
ECO with plain buffers                                     753         hold +1.8 ps, passes
chain ends keep the port buffers alone                     685         hold +3.2 ps, passes
========================================================== =========== =====================

A skew bound of 30 ps in place of 50 ps, tried on the fifth row, gave 752 hold cells.

What was not done
-----------------

* The worst output slew at SS is 314.5 ps on a delay cell (hold5233), against 320 ps. The flow
  keeps no slew margin.
* Hold at FF is met by 3.2 ps, less than release 1.0's 8.5 ps, since the repair no longer pads
  past its margin.
* The SRAM clock pins and the macros' 50 ps hold are unchanged, and so are the late port flops.
* The hold classes come from the project's script, not from sign-off, and TT was not read.
