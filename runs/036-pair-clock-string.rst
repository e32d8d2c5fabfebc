036: one more buffer on the pair's clock string (trial, not kept)
================================================================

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

Four endpoints missed, by 3.5 ps in all. The broadcast register's clock came 25 ps later than in
run 035 and ``u_even``'s registers 19 ps later (flat arrivals at SS, 608.3 against 583.3 ps and
627.2 against 607.9 ps), and the flow's extraction read the link above its 30 ps margin where
sign-off's read it 1.3 ps short. The ECO's last setup repair only resized on the routed wires,
and two more layouts, with the repair let to close reachable ends and then with area priced at a
tenth, gave the same slacks and the same count of vias.

Next
----

Keep the string's buffer and close the link by a scripted ECO on the routed database with
sign-off's parasitics, sizing the link's repeaters, or move the broadcast head's fence so that
the link to ``u_even`` shortens.

What was not run: gatesim, equivalence, DRC, LVS, power and IR on the trial's layout, and the
shift mode's flat sessions.
