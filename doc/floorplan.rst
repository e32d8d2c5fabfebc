Floorplan
=========

The block is a square of 207.36 um with a core of 203.04 um (752 rows of 0.27 um, 3,760
sites of 0.054 um) and a margin of 2.16 um for the pins. The 24 macros stand in four bank
columns against the north edge of the core, with a lane channel between each pair of banks and
the spine in the middle. The floorplan is written in ``flow/hiz_cull/floorplan.tcl`` and finds
every macro by its master and its bank or queue copy by instance name.

Core size
---------

The macros cover 13,577 um2: 16 summary macros of 16.72 x 42 um (11,236 um2), four state
macros of 8.36 x 42 um (1,404 um2) and four queue macros of 8.36 x 28 um (936 um2). With the
planned 8,000 um2 of cells after scan, 53% utilization needs a core of 40,700 um2, a square of
201.8 um. We round up to a whole number of rows whose side is also a whole number of sites, and
whose edge lies on the 48 nm grid of the M4 and M5 tracks, which gives 203.04 um.

The first placement of the present RTL has 22,900 cells of 3,716 um2, which fills only 42.7% of
this core (cells, taps and macros). The outline is derived again from the cell count at RTL
freeze, and the floorplan check fails until utilization is within two points of 53%.

Columns
-------

From west to east, in core coordinates:

============== ======== ==================================================
Column         Width    Contents
============== ======== ==================================================
West           27.00    reload ingest and reduction tree, behind the depth pins
Bank 0         16.72    four summary macros, MY
West channel   24.30    lanes 0 and 3, state macros 0 and 3 at the foot
Bank 3         16.72    four summary macros, R0
Spine          36.72    queue, walker, interlock, crossbar, writer, AHB slave and registers
Bank 1         16.72    four summary macros, MY
East channel   24.30    lanes 1 and 2, state macros 1 and 2 at the foot
Bank 2         16.72    four summary macros, R0
East           23.78    retire and output skid buffer
============== ======== ==================================================

Every macro has its pins on one side, so banks 0 and 1 are mirrored and each summary macro
faces its channel. A column is 168 um tall and stands flush with the north edge, which leaves
rows under all columns along the south edge.

The state macros stand at the foot of their channel. A column and a state macro together are
210 um, 7 um more than the core, so the lowest summary macro of each column runs 7 um past the
top of the state macro beside it. To keep those summary pins free, the two state macros of a
channel stand back to back in its middle and each faces its own bank's column: state macros 0
and 1 are R0, 2 and 3 are MY. The channel width follows from that:

- two state macros, 2 x 8.36 = 16.72 um;
- a pin gap on each side of 3.79 um, through which the 75 pins of the state macro and the
  lowest summary pins escape on M3 and M5;
- 24.30 um in all (450 sites). Above the state macros the channel keeps 21.06 um of rows
  between the halos for two lanes and the SRAM inputs' hold buffers.

The four queue macros stand in two stacks of two against the north edge of the spine: copy 0
against bank 3 (MY) and copy 1 against bank 1 (R0), each with its pins towards the middle of
the spine. The two stacks are 20 um apart, since each macro draws 1.5 mW in 234 um2.

Keep-outs
---------

Rows within 1.62 um (x) and 1.08 um (y) of a macro are cut, and row pieces shorter than 14 um
are dropped, since they would get no tap. The gaps between the state macros and the columns
are therefore routing channels without cells. Taps stand every 25 um on every row and at each
row end.

Pins
----

Every pin is placed by script on a track, at an even spacing over its span.

======== ====== ======================================================================
Edge     Layer  Pins and order
======== ====== ======================================================================
West     M4     dep_*: stencil bits of samples 0 to 7, depth pairs 0 to 3, stream
                control, depth pairs 4 to 7, stencil bits of samples 8 to 15
North    M5     prim_*: prim_data[63:0], prim_valid, prim_ready, prim_data[127:64], over
                the spine
East     M4     alloc_*: alloc_data[95:0], alloc_valid, alloc_ready, alloc_data[191:96]
South    M5     clk at the spine's centre, AHB bus, hclk, hresetn, rst_n, scan_en and
                chain 15 around it, chains 0 to 7 west of it and 8 to 14 east of it
======== ====== ======================================================================

A depth pair is the 48 depth bits of samples 2k and 2k+1 with their bits alternating, so the
first compare stage of each pair sits behind its own pins. Pairs follow in the tree's order, so
the second and third levels (samples 4k to 4k+3, then 8k to 8k+7) also sit behind adjacent
groups. The stencil bits are unread and take the ends of the edge.

Power grid
----------

The grid is written in ``flow/hiz_cull/pdn.tcl``.

========== ======== ======== ============================================ ===========
Layer      Width    Pitch    Placement                                    Track share
========== ======== ======== ============================================ ===========
M1         0.018    0.27     rails on every row
M6         0.288    8.10     VDD on a VDD rail, VSS 4.05 um above         11.4%
M7         0.544    8.00     VDD from 4.16 um, VSS 4 um to the east       17.7%
M5         0.216    8.00     over macros only, VDD and VSS 4 um apart
========== ======== ======== ============================================ ===========

The track share counts every track whose wire would come within the wide-metal spacing
(0.072 um) of a strap. For M7 a strap blocks 0.544 + 2 x 0.072 + 0.032 = 0.72 um, or 11.25
tracks of 0.064 um in every 4 um (62.5 tracks), which is 18%. For M6 it is 0.464 um, or 7.25
tracks in every 4.05 um (63.3 tracks), which is 11.5%. Both are under the specification's 25%,
and the floorplan check measures them on the placed DEF.

Each M7 strap takes a via stack to every rail of its net that it crosses. Two points differ
from the plan:

- The M6 straps are 0.288 um wide on an 8.1 um pitch instead of 0.544 um on 8 um. A strap of
  0.544 um covers two rails, one of each net, and the grid builder then leaves the rail of the
  other net without a via stack at any M7 crossing. A strap of 0.288 um centred on a rail of
  its own net clears the rails on either side, and 8.1 um (30 rails) keeps every VDD strap on a
  VDD rail. The rail under each M6 strap takes one stack up into that strap.
- The macros' M4 rails reach the grid through M5 straps over each macro and then the M6
  straps, not through stacks from M7. A stack from M7 to M4 passes M6, and the grid builder then
  clears M6 over the whole macro, which cut the mesh into five parts at the bank columns.

The feed points for sign-off stand on the M7 straps on a 40 um pitch, VDD from (12.16, 12.16)
and VSS 20 um later in x and y, 25 of each. ``scripts/feed_points.py`` writes them into
``signoff/power.toml`` from the placed DEF and fails if any point is off a strap of its net.

Scan
----

After the floorplan every DFFHQNx* flop becomes its SDFHx* twin of the same drive and Vt.
After the first global placement the flops of clk are cut into 15 stripes of equal count from
west to east, and those of hclk form chain 15. A chain runs up the west half of its stripe and
down the east half, from scan_in[k] to scan_out[k] on the south edge. SDFH has only QN, so every
chain inverts at each flop. A synchronizer's first stage (stage1 of sync_2ff and reset_sync)
never ends a chain: the last other flop of the chain takes the end. The ties that the RTL puts
on scan_out are removed. scan_en drives a tree of BUFx4 built in chain order, 24 loads a buffer.

What was run
------------

The flow ran to detailed placement on the present RTL, and the floorplan check passed every
item but utilization. The early sign-off run passed the tap rule and the constraints on the
placed DEF, with a stand-in design description. Clock trees, routing, IR drop and DRC on this
floorplan have not been run.
