029: first full pass of the two-lane level, RTL freeze and outline
===================================================================

Stage: ``make LEVEL=hiz_cull_l2 signoff SIGNOFF_FLAGS=--record`` on commit 7e4019f, from
synthesis to GDS and the full sign-off run with every own check of the level. It gave
**SIGNOFF PASS** at ``hiz_cull_l2`` with 29 checks passed, every own check passed, and the
figures in ``runs/signoff.csv`` under the level's name. Two layout trials came before it, both
with the same RTL and outline. This pass is not a release: the hand-off views were not built,
and the release-only faults did not run.

Synthesis and size
------------------

The level's sources are the tree with release 1.6's patch and the lane patch, which sets the
default of ``LANES`` to 2. Synthesis at 909 ps gave 17,200 cells (17,176 standard cells,
SLVT 4.0%) against 17,432 for run 014's two-lane synthesis of the release 1.0 to 1.2 RTL and
21,205 for release 1.6's four lanes. The two lanes (1,935 and 1,967 cells) and the crossbar
account for the difference. Sign-off counts 21,288 placed cells in the routed block against
the locked 35,000.
No logic was added to reach a size.

Outline
-------

The project's utilization script counts standard cells, taps and macros over the core. The
first placement on a 179.28 um core measured 3,291 um2 of cells, 171 um2 of taps and
13,577 um2 of macros, 17,039 um2 in all. Against the squares on the 2.16 um row grid:

============ ============ ===============
Core (um)    Area (um2)   Utilization
============ ============ ===============
177.12       31,371       54.3%
179.28       32,141       53.0%
181.44       32,920       51.8%
============ ============ ===============

179.28 um is the nearest square to 53%, and the check measured 53.0% on it. The die is
183.60 um square (core margin 2.16 um), **33,708.96 um2**, which sign-off records as
``die_area_um2`` 33709. The next step locks it as a goal. The floorplan notes (Two-lane
derivative) derive the width budget on this core and on 177.12 um.

RTL freeze
----------

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, left +52.5 ps of setup
slack on the first placement and +59.5 ps on the kept one, so no path needed an RTL change.
The level's RTL is frozen here: the tree's sources at this commit with release 1.6's patch and
the lane patch. A later RTL change of this level needs a reason from a report, a review or a
failing test.

Trials
------

The first trial used channels of 22.68 um, one lane's width narrower than the four-lane
25.38 um. It routed clean with 52.1 ps of core skew, but the floorplan check failed:

.. code-block:: text

   FAIL macro pins face open space: 8 macros with another within 3 um of the pin edge

The state macros stand back to back at the foot of each channel, and 22.68 um left their pin
gaps at 2.71 um. The channel became 23.328 um (432 sites), which gives 3.03 um.

The second trial, with the four-lane clock settings, failed the own skew check at 83.8 ps
against 80 ps at SS, while sign-off passed with setup at +26.6 ps and hold at +5.2 ps:

.. code-block:: text

   FAIL skew clk slow: 83.8 ps over 4742 registers (24 macros), at most 80; earliest
        u_ingest.beat_valid$_SDFF_PP0_/CLK 237.2 ps (free), latest
        u_retire.mask_buf[502]$_DFFE_PP_/CLK 321.0 ps (u_cull_gate)

The late leaf sat three repeaters below a full leaf buffer of the cull tree:

.. code-block:: text

   clkbuf_leaf_3__3225_/Y    fanout 27   63.4 fF   slew 63.8   224.5 ps
   clkbuf_repeat3450/Y                                          260.9
   clkbuf_repeat3423/Y                                          279.3
   clkbuf_repeat3371/Y                                          297.2
   u_retire.clockgate$_5/GCLK                                   315.5
   u_retire.mask_buf[502]/CLK                                   348.1

The tree builder works to its own leaf aim of 80 ps, below which the constraints' 60 ps limit
is restored and the clock stage's trunk-drive repair mends each pin over it. On this placement
eight leaf nets read over 60 ps. Their drivers were the largest clock buffer already, so the
repair put a repeater halfway to each late pin, and in the next rounds a repeater ahead of the
repeater, because it stays on the same overloaded net (54, then 85, then 112 repeaters). The
level therefore builds to a leaf aim of 70 ps. Three nets then read over 60 ps, three
repeaters mend them, and skew fell to 31.7 ps. The four-lane tree took two repeaters in run
027 and keeps its 80 ps aim, which run 022 chose for IR drop. The repair's way of stringing
repeaters is left as it is and listed below.

============================== ================ ================ ================
Figure                         22.68 um, 80 ps  23.33 um, 80 ps  23.33 um, 70 ps
============================== ================ ================ ================
Floorplan check                1 failed         passed           passed
Trunk-drive repeaters          not read         112              3
Core skew at SS (own)          52.1 ps          83.8 ps          31.7 ps
Setup at SS (sign-off)         not run          +26.6 ps         +57.7 ps
Hold at FF (sign-off)          not run          +5.2 ps          +2.5 ps
Cells (flow's count)           20,936           20,954           20,957
============================== ================ ================ ================

The flow's own figures of the first trial are setup +16.5 ps and hold +7.6 ps. Its clock
log was overwritten by the second trial before its repeaters were counted.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 96 s
   PASS  electrical   13 of 13 items passed, 95 s
   PASS  ir           2 of 2 items passed, 304 s
   PASS  faults       19 of 19 items passed, 193 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hiz_cull_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=============================================== =========================== ================
Target (SS 0.63 V 100 C, 5% OCV; hold at FF too) Limit                      Measured
=============================================== =========================== ================
Setup slack at SS, TT, FF (func)                909 ps, 27 ps uncertainty   +57.7, +207.5, +257.8 ps
Hold slack at FF, TT, SS                        8 ps uncertainty            +2.5, +8.7, +11.7 ps
Shift setup at SS                               10 ns                       +215.8 ps
Worst slew and capacitance at SS                Liberty limits              243.6 of 320 ps, 10.55 of 23.04 fF
Clock-path slew at SS and FF (own)              60 and 85 ps                55.8 and 42.7 ps
Core skew at SS and FF (own)                    at most 80 ps               31.7 and 18.1 ps
Static IR drop, VDD and VSS                     at most 3%                  2.65% and 2.55% (estimate)
Grid straps on M6 and M7                        at most 25% of tracks       24.0% and 24.1%
SLVT share (own)                                at most 32%                 4.8%
Idle over workload standard-cell power (own)    at most 15%                 6.8%, 0.756 of 11.156 mW (estimate)
Total power in the workload                                                 63.0 mW, 52.2 mW of it macros (estimate)
Utilization (own)                               53%, square                 53.0%, 179.28 um core
Hold cells                                                                  656
Spare cells                                                                 485 in 30 clusters behind 5 gates
Lanes, tile tests per 1,000 cycles              2; 1,000 a lane             2; 2,000
Cycles per reloaded tile                        at most 64                  64
Accepted to allocation (bench; stream, own)     at most 12 cycles           10; 10 over 400 at one every second cycle
Coverage, lines and branches                    at least 90%                100% and 100%
Mutants caught                                  26 of 30, 14 of 20          29 of 30, 19 of 20
Planted faults caught                           every one                   19 of 19
=============================================== =========================== ================

The idle run of the power check reads 0.756 mW here, against 0.600 mW on the first trial's
layout, whose tree was built to 80 ps. Hold at FF keeps 2.5 ps above the 8 ps uncertainty,
where the flow's own extraction read +8.2 ps. The own scan shift, four-state, stale pass owner,
floorplan, layer, clock-slew rule and spare checks passed too.

What was not run or is open
---------------------------

- The hand-off views, their checks, the two-copy top and the three release-only faults belong
  to the next step, with the die area as a locked goal.
- Hold at FF has 2.5 ps of margin in sign-off against 8.2 ps in the flow, a spread of 5.7 ps
  that the flow's hold margin does not cover on this layout.
- The clock stage's trunk-drive repair can put a repeater ahead of a repeater on the same
  overloaded net. The 70 ps aim avoids the case here; the repair itself was not changed.
- The planted fault of the latency stream check (``walker_bubble``) is also caught by the
  bench, and no fault was found that only the stream check sees (own-check notes).
- IR drop, power and every figure through the SRAMs rest on their typical-only abstracts and
  are estimates.
