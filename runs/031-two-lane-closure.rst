031: the two-lane level closed on its outline, with its views and two-copy top
================================================================================

Stage: the clock stage's trunk-drive repair, the leaf aim chosen again on the kept channels,
the hold spread read and fixed at its cause, then ``make LEVEL=hiz_cull_l2 signoff
SIGNOFF_FLAGS=--record`` on commit c0b6c75, ``make LEVEL=hiz_cull_l2 handoff`` and ``make
LEVEL=hiz_cull_l2 top-check`` on its layout. Sign-off gave **SIGNOFF PASS** at ``hiz_cull_l2``
with 29 checks passed, 19 planted faults caught (the three release-only faults not run), every
own check passed and the die area within its locked goal. The final DEF's sha256 is b1f55394.
The level's RTL stayed frozen. The layout took about a minute a build at 8 threads, and the
record run 18 minutes.

Trunk-drive repair
------------------

On run 029's 80 ps trial the clock stage strung 54, 85 and 112 repeaters on eight overloaded
leaf nets, since a repeater on such a net only adds a load to it. The repair now splits such a
net when ``clock_trunk_split`` is set: a copy of the driver, on the same input net and so at
the same depth, takes the half of the loads farther from the driver (floorplan notes, Two-lane
derivative). On the same input:

.. code-block:: text

   trunk drive: clknet_leaf_3__3225_ split, 14 of 27 loads to clkbuf_split_2
   trunk drive round 0: 8 nets over 60 ps, 8 changes, 0 repeaters and 5 splits in all
   trunk drive round 1: 4 nets over 60 ps, 4 changes, 0 repeaters and 8 splits in all
   trunk drive round 2: 0 nets over 60 ps, 0 changes, 0 repeaters and 8 splits in all

With the setting off, as the four-lane block keeps it, the new guard stops the same input in
the second round, where it would have put a repeater ahead of a repeater:

.. code-block:: text

   trunk drive round 0: 8 nets over 60 ps, 57 changes, 54 repeaters and 0 splits in all
   FLOW ERROR: trunk drive: clknet_leaf_3__3225_ is over 60 ps at the repeater clkbuf_repeat3347,
   which a repeater ahead of it would not mend

The four-lane tree took two repeaters and one larger driver in round 0 and nothing in round 1,
so the guard does not touch it.

Leaf aim
--------

Both aims were built to GDS on the 23.328 um channels, first with the split alone and then with
the hold changes below, and read by sign-off's timing, electrical, power and IR groups and the
own skew, clock-slew and idle power checks:

=================================== =========== =========== =========== ===========
Figure                              80 ps       70 ps       80 ps,      70 ps,
                                    split       split       final       final
=================================== =========== =========== =========== ===========
Core skew at SS, FF (ps)            50.2, 31.0  26.5, 15.9  48.6, 31.2  27.1, 15.8
Setup at SS, sign-off (ps)          +17.4       +68.7       +60.5       +28.6
Power recovery in the ECO           kept        taken back  taken back  kept
Hold at FF, SS, sign-off (ps)       +4.0, +25.0 +2.4, +2.9  +4.5, +23.1 +5.5, +25.9
IR drop VDD, VSS                    2.67, 2.28% 2.59, 2.47% 2.71, 2.34% 2.58, 2.47%
Idle standard cells (mW)            0.602       0.755       0.607       0.749
=================================== =========== =========== =========== ===========

Setup at SS follows power recovery, which gives back all slack above 15 ps when the tool keeps
it. Before recovery the ECO read +48.3 ps at 80 ps and +53.0 ps at 70 ps. The level keeps
70 ps for half the skew and the lower VDD drop. The 80 ps tree saves 0.14 mW at idle and 0.4 mW
in the workload, and run 029's 0.600 mW came from that aim, not from the narrower channels.

The first reading of the final 80 ps trial's idle power gave 0.749 mW, the 70 ps layout's
figure. Its power check had run beside the level's record run, and both use the level's
``checks/power`` folder, so one read the other's dumps. Run again alone it gave 0.607 mW, the
figure above.

Hold
----

``make hold-spread`` now reads the level's own sign-off timing, by class. On the 70 ps trial
with the split alone, at the endpoints within 10 ps above the flow's 8 ps margin:

.. code-block:: text

   extraction minus sign-off, ps, at endpoints 8 to 18 ps on the first:
     SRAM inputs            198  min   -7.5  median   +2.3  99%   +4.1  max   +4.4
     port flops              87  min   -0.2  median   +5.7  99%   +8.4  max   +8.4
     shift SI                61  min   -1.6  median   +0.5  99%   +6.6  max   +6.6

The port flops went past the margin, and they read 5.7 ps better in the flow than in sign-off
at the median, a shift of the whole class. Their budgets count from the register nearest the
mean clock arrival, which the constraints pick as they are read, and each stage reads them
before it has any wire, so the flow's reference can sit several ps from sign-off's. On that
trial sign-off read a port flop (``u_queue.p_data[86]``) at +2.9 ps of hold at SS. With
``port_reference_on_wires`` set, global route and the ECO read the constraints again on their
wires, and on the kept layout:

.. code-block:: text

   extraction minus sign-off, ps, at endpoints 8 to 18 ps on the first:
     SRAM inputs            201  min   -7.7  median   +2.4  99%   +4.0  max   +4.4
     flop D and others        7  min   -0.1  median   +1.1  99%   +1.3  max   +1.3
     port flops              88  min   -3.1  median   +0.6  99%   +2.4  max   +2.4
     shift SI                53  min   -2.2  median   +0.4  99%   +2.5  max   +2.5

With that change the tool kept power recovery in the ECO, which resized 1,283 cells and routed
3,755 nets again, and the flow's extraction then read four bank SRAM inputs under the margin
(4.2 ps at worst). ``eco_hold_rounds`` at 2 repairs hold once more on that extraction: three
buffers and six nets, and the flow reads 8.1 ps. At SS no endpoint lies within 10 ps above the
margin in the flow's extraction, so ``make LEVEL=hiz_cull_l2 hold-spread HOLD_CORNER=slow``
stops with ``FAIL hold spread: extraction minus sign-off: no common endpoint``; sign-off's hold
at SS is +25.9 ps.

Worst hold at FF by class, in the flow's extraction and in sign-off's (our own timer session
on each SPEF, which gives sign-off's worst figure exactly):

=========================== ========== ===========
Class                       Flow (ps)  Sign-off (ps)
=========================== ========== ===========
Depth inputs                14.6       14.4
Primitive inputs            8.0        8.6
Allocation inputs           14.4       14.2
AHB inputs                  8.1        7.9
Scan inputs                 13.6       13.6
Summary SRAM inputs         8.2        5.5
Queue SRAM inputs           10.0       8.3
State register-file inputs  8.8        6.6
Shift SI pins               8.7        7.7
=========================== ========== ===========

The flow added 665 hold cells against run 029's 656: 417 on depth inputs (427), 59 on
primitive inputs (45), 144 on SRAM inputs (152), 16 on shift paths (14) and 29 on the AHB,
allocation and scan ports (18).

Closure by class
----------------

The worst setup path at SS runs in lane 0's offset compare, a chain of full adders:

.. code-block:: text

   286.8 ^ u_xbar.quad_offset_5[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   393.0 v u_xbar.quad_offset_5[27]$_DFF_P_/QN
   480.3 ^ u_xbar.g_lane[0].u_lane._2749_/CON (FAx1_ASAP7_75t_L)
   ... 11 more adder and majority stages ...
  1088.2 ^ u_xbar.g_lane[0].u_lane.quad_min6[1][32]$_DFF_P_/D
  1149.4 ^ u_xbar.g_lane[0].u_lane.quad_min6[1][32]$_DFF_P_/CLK
          28.6   slack (MET)

By class at SS: registers +28.6 ps (lanes), port inputs +86.5 ps (``prim_valid`` to
``u_queue.prim_ready``), clock-gate enables +91.1 ps, SRAM inputs +104.4 ps, resets +113.6 ps,
SRAM outputs +208.7 ps, shift SI +536.8 ps. Shift mode's worst setup is +167.7 ps, from the
slave's held index to the counters. Power recovery gave the lane paths back to its 15 ps aim
plus the spread to sign-off. A raise of ``power_recovery_margin`` would be tried first if the
lanes needed more, and a faster adder map for the offset compare after that.

The worst hold path at FF is a summary SRAM's write data:

.. code-block:: text

   139.9 ^ u_reduce.summary[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   196.4 ^ u_reduce.summary[14]$_DFFE_PP_/QN
   217.1 v rebuffer1609/Y (INVx5_ASAP7_75t_R)
   225.6 v u_bank0.u_sum1.u_macro/wd_in[14] (fakeram_256x64)
   167.7 ^ u_bank0.u_sum1.u_macro/clk
    50.0   library hold time
     5.5   slack (MET)

The macro's clock arrives 28 ps after its launching flop's and its typical-only view asks for
50 ps. By class at FF: SRAM inputs +5.5 ps, shift SI +7.7 ps (into a lane's SI from the queue's
capture register), port inputs +7.9 ps (``ahb_hwdata[2]``), registers +15.1 ps, clock-gate
enables +64.1 ps. The next try for the SRAM inputs would be a hold margin of their own in the
ECO's second round, which the spread of at most 4.4 ps would size. Clocking the bank macros
one tree level earlier cost more hold cells than it saved on the four-lane block.

Every other class met its bar: slew 221.9 of 320 ps at SS (69.3%), capacitance 8.69 of
23.04 fF (37.7%), clock-path slew 54.3 ps at SS and 41.9 ps at FF against 60 and 85 ps, core
skew 27.1 ps, IR drop 2.58% and 2.47%, straps 24.0% and 24.1%, SLVT 2.8% (4.8% in run 029,
since recovery moved cells to higher thresholds), idle 6.8% of full load.

Release 1.6 unchanged
---------------------

Every change above is off in the four-lane settings. A scratch clone of commit ec36b05, with
the clock, global route and ECO changes in, rebuilt release 1.5's base and the 1.6 change from
an empty ``build/`` in about 6 minutes to their released DEFs:

.. code-block:: text

   bf4e450ab618ed45  build/pnr/final.def
   6b8343bad5dc5051  build/eco/pnr/final.def

The commits after ec36b05 change the top's constraints and make rules and two analysis
scripts, which the layout does not read.

Views and two-copy top
----------------------

``make LEVEL=hiz_cull_l2 handoff`` built the views in ``build/hiz_cull_l2/handoff/views`` and
passed all thirteen checks, with every view arc within 0.6 ps of flat timing in functional mode
and 0.7 ps in shift mode. ``make LEVEL=hiz_cull_l2 top-check`` first failed in one flat
session:

.. code-block:: text

   FAIL top flat shift FF: parasitics_top gave 182 warnings or errors, first: Warning 1650:
        build/hiz_cull_l2/top/hiz_cull_pair.spef line 93172, net u_even/rebuffer3452 not found.

The pair's netlist and parasitics had been made from the views of run 029's layout, and their
rules did not name the views, so new views left them stale. They now depend on the views'
netlist and SPEF, and the check passed in both modes at SS, TT and FF on the views and flat, in
9.5 minutes at three sessions side by side. The integration notes give its tables.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 106 s
   PASS  electrical   13 of 13 items passed, 105 s
   PASS  ir           2 of 2 items passed, 392 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       19 of 19 items passed, 242 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hiz_cull_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

============================================= ======================= =======================
Target                                        Run 029                 Run 031
============================================= ======================= =======================
Setup at SS, TT, FF (ps)                      +57.7, +207.5, +257.8   +28.6, +198.3, +256.4
Hold at FF, TT, SS (ps)                       +2.5, +8.7, +11.7       +5.5, +13.7, +25.9
Shift setup at SS (ps)                        +215.8                  +167.7
Core skew at SS and FF (own, ps)              31.7, 18.1              27.1, 15.8
Clock-path slew at SS and FF (own, ps)        55.8, 42.7              54.3, 41.9
IR drop VDD, VSS (estimate)                   2.65%, 2.55%            2.58%, 2.47%
Idle over workload (own, estimate)            0.756 of 11.156 mW      0.749 of 11.079 mW
Total power (estimate)                        63.0 mW                 62.9 mW
Hold cells                                    656                     665
Placed cells                                  21,288                  21,316
Die area (goal 33,700 to 33,715 um2)          33,708.96 um2           33,708.96 um2
============================================= ======================= =======================

The recorded figures differ from run 029's in setup (0.028581 against 0.05769 ns), hold
(0.005458 against 0.002507 ns), power, cell area and wire length, and ``runs/signoff.csv``
carries the new row set.

What was not run or is open
---------------------------

- The release run of both levels on a fresh clone, which runs the three release-only faults
  at this level, is the next run.
- The spread at the SRAM inputs was not traced to its cause. It lies inside the margin.
- Two trial runs at one level share the power check's work folder. That mixed one trial's
  figure here, which was run again alone.
- ``make hold-spread`` at SS has no endpoint in its band on this layout and stops, as it
  should when it has nothing to compare.
