009: supply drop and V1 corner spacing
======================================

Stage: a complete sign-off run on the layout of run 008.

.. code-block:: text

   ir drop/VDD fail 4.6379 % (at most 3), 32.5 mV at u_xbar.dzdy_3[14]$_DFF_P_ (80.703, 103.41)
   ir drop/VSS fail 7.244 % (at most 3), 50.7 mV at clkbuf_0_u_walker__0023_ (80.622, 115.56)
   drc rule/V1.S.3 fail 43 of 'Min. corner-to-corner spacing between two V1 instances—both
       without a 5 nm M2 end-cap : 30nm' at (96.41, 51.28) ... ; stock blocks have none

Placement, macros, grid, routing, power, LVS, clocks, electrical and the constraint checks
passed; the other failures (bench, gate-level simulation, crossings, coverage) are not the
layout's.

Supply drop. Both worst points lie on a rail under an M6 strap of its own net (y = 115.56 and
103.41 are on the M6 pitch of 8.1 um). The grid builder gives such a rail one single-cut stack
into the strap for each row piece:

.. code-block:: text

   NEW M1 18 + SHAPE FOLLOWPIN ( 79920 115560 ) ( 106920 115560 )
   NEW M1 0 + SHAPE STRIPE ( 93420 115560 ) via1_2_27000_18_1_1_36_36

so cells at the ends of this 27 um piece sat 13.5 um of M1 (1.27 ohm a square, 70 ohm/um) from
it. Away from those rails the drop was 15 to 20 mV everywhere, the spreading into the feed
points, of which VSS had 16 and VDD 25.

The drop was then compared on the same placement by OpenROAD's grid analysis in a scratch
session, with the kit's resistances, the run's instance powers and the macros' figures. It gave
4.59% and 7.20%, against sign-off's 4.64% and 7.24%:

============================================== ========= =========
Grid                                           VDD       VSS
============================================== ========= =========
As run                                         4.59%     7.20%
Shadowed rails: a stack under each M7 strap    4.51%     4.79%
and feeds 20 and 20 (VSS 20 um south of VDD)   4.81%     4.26%
and M7 straps of 0.80 um                       4.10%     3.87%
M6 every 4.86 um (more shadowed rails)         5.90%     5.24%
============================================== ========= =========

V1 spacing. The M1 to M2 via of each M7 stack ends its M2 2 nm past the outer cuts, and the
router sets a cell's V1 diagonally 5 nm from the end cut (all 43 markers sit at the right end of
a stack, x = strap centre + 0.243 um). The router's rules do not carry this deck rule.

Fix: the stacks under the M7 straps, feeds of 20 and 20, M7 straps of 0.80 um, and M2 drawn
8 nm past the outer cuts of every stack. Run 010 has the result.
