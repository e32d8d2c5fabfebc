036: one more buffer on the pair's clock string (trial, not kept)
=================================================================

Stage: the pair's layout to GDS in a scratch checkout of commit 1780b33 with the trial's clock
and ECO scripts, then ``signoff run --only slack,clocks,electrical`` and the project's flat
sessions at func SS, TT and FF. The trial met the clock-path slew limit, but sign-off's setup at
func SS fell to -1.3 ps, so the flow stayed as it was for run 035 and the release.

.. image:: ../doc/images/hiz_pair/trial-036.png

Cause
-----

The pair's whole tree hangs from one string of one-load buffers, from the south clock pin along
the south channel, up the west channel and along the north channel to ``clkbuf_5_0__f_clk``:
about 620 um in five wires of 120 to 128 um, which the midpoint moves of the clock stage had
already evened. Only one of them broke the limit. The wire from ``clkbuf_2_0_0_clk`` ran on M7
among the depth bus, turning between tracks round the grid's straps, and the flow's extraction
gave it 2,570 ohm and 18.8 fF with 6.3 fF of coupling, against 1,730 ohm and 14.8 fF for the
straight wire before it. Both are about 124 um long. Their loads read 74.7 and 50.8 ps at SS.

Trial
-----

A string whose wires average more than 105 um gets more buffers of its kind, and all its buffers
stand evenly along the channel path. Slew grows with the square of a wire's length, so 105 um
holds the worst wire of run 035 to about 54 ps. The pair's string took one buffer, giving six
wires of about 103 um. The delay is common to every pair register, and the levelling still
added its delay buffers at the root.

The first layout with it missed the resets' bound by 20.6 ps, because repair had sized the
reset trunk's buffers down to BUFx2 (run 035 had BUFx3). The trunk's buffers were then held as
well as its nets.

=================================== ======================== ========================
Figure                              Run 035                  Trial
=================================== ======================== ========================
Clock-path slew, pair's tree, SS    74.7 ps                  54.9 ps
Clock-path slew, TT, FF             71.6, 71.0 ps            50.7, 49.3 ps
Flat skew, SS and FF                65.8, 56.1 ps            60.9, 56.4 ps
Flow's setup and hold, final        +14.5, +11.4 ps          +10.2, +11.1 ps
Sign-off setup, func SS, TT, FF     +16.3, +100.9, +144.9    -1.3, +85.1, +132.5 ps
Sign-off hold, func FF, TT, SS      +4.5, +18.9, +38.3 ps    +7.3, +21.8, +36.8 ps
Sign-off setup, shift SS            +560.2 ps                +485.9 ps
Final DEF sha256                    99927dda                 73fab20a
=================================== ======================== ========================

Sign-off's worst setup path at func SS runs from the broadcast head in the east channel into
``u_even``'s primitive pins through five two-drive repeaters:

.. code-block:: text

     1   13.6683    0.0226    0.0446    0.3142 ^ clkbuf_string7239/Y (BUFx12f_ASAP7_75t_L)
                    0.0255    0.0003    0.6272 ^ u_broadcast.record[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2   12.1283    0.0975    0.0673    0.8175 ^ rebuffer1985/Y (BUFx2_ASAP7_75t_R)
     1    8.7083    0.0731    0.0823    0.8998 ^ load_slew7745/Y (BUFx2_ASAP7_75t_R)
     1   14.0364    0.1148    0.0834    1.1106 ^ rebuffer4500/Y (BUFx2_ASAP7_75t_R)
                    0.1177    0.0105    1.1211 ^ u_even/prim_data[51] (hiz_cull)
                    0.0087    0.0001    1.1424 ^ u_even/clk (hiz_cull)
                                       -0.0013   slack (VIOLATED)

Four endpoints missed, by 3.5 ps in all. The same path timed on the flow's final SPEF reads
+21.6 ps, and the whole difference is in the launching clock: the broadcast register's clock
pin stands at 608.3 ps at SS on the flow's parasitics and at 627.3 ps on sign-off's, while
``u_even``'s pin moves by 0.7 ps and the data path by 2 ps. Sign-off's extraction gives the
pair's clock nets about 10% more capacitance at the same resistance (17.2 against 15.7 fF on
the 103 um wire after ``clkbuf_2_0_0_clk``, 1,738 against 1,728 ohm), and the pair's tree is
some 600 ps deep. The levelling
works on the flow's parasitics, so at sign-off the pair's registers stand about 19 ps later
behind the units' pins than it aimed.

The ECO's last setup repair only resized on the routed wires. Two more layouts, with the repair
let to close reachable ends and then with area priced at a tenth, gave the same slacks and the
same count of vias. A third gave the flow's extraction the platform's via resistances, which the
technology LEF leaves out, and the ECO's figures did not move either, so the vias are not what
separates the two extractions. A fourth aimed the levelling 19 ps earlier (237 ps behind the
units' pins): the pair's tree could not come earlier, so the units' pins went later instead,
and sign-off's setup at func SS fell to -26.6 ps on another bit of the same link (10 endpoints,
-90.1 ps in all), with a repeater chain that the repair had built differently. None of these
was kept.

Next
----

Keep the string's buffer and close the broadcast head's links into the units by a scripted ECO
on the routed database with sign-off's parasitics, sizing their repeaters, since between these
layouts the links' repeater chains alone moved sign-off's setup by some 25 ps.

What was not run: gatesim, equivalence, DRC, LVS, power and IR on the trial's layout, and the
shift mode's flat sessions.
