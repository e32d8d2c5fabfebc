011: complete sign-off from make signoff
========================================

Stage: ``make signoff`` from the checkout, which synthesized the present RTL (21,294 cells),
ran every layout stage to GDS and the clock arrival reports, then the sign-off command and the
own checks.

.. code-block:: text

   PASS  placement    4 of 4      PASS  grid      7 of 7      PASS  routing   6 of 6
   PASS  macros      15 of 15     PASS  power     4 of 4      PASS  ir        2 of 2
   PASS  drc          3 of 3      PASS  lvs       7 of 7      PASS  clocks   16 of 16
   PASS  electrical  13 of 13     PASS  sdc      23 of 23     PASS  constrained 19 of 19
   FAIL  slack      33 of 36
     fail setup/shift/SS: -4.4193 ns (at least 0), rst_n to u_core_reset_hclk.stage1$_DFF_P_/D;
          4 of 13162 endpoints miss, by 17.33 ns in all
   FAIL  crossings   5 of 6
     fail other/rst_n: rst_n, hresetn: matches no crossing that an earlier entry has not taken
   ERROR record      runs/signoff.csv has no row for hiz_cull: run once with --record
   SIGNOFF FAIL hiz_cull (not signed off): 26 passed; failed: crossings, slack, record

   drop/VDD pass 2.673 % (at most 3), 18.7 mV at hold9462 (88.155, 125.55)
   drop/VSS pass 2.4986 % (at most 3), 17.5 mV at clkbuf_leaf_9__3255_ (101.088, 125.82)

Every layout check passed. The grid of run 010 had left 4.63% on VDD and 3.35% on VSS, at row
ends beside the columns (VDD 6.7 um of M1 from the nearest stack at x = 106.9) and at the east
core edge (VSS 7.4 um). Two changes followed, judged first with OpenROAD's grid analysis in a
scratch session (4.23% and 3.42% on that layout): M6 straps every 3.78 um instead of 8.1 um
(3.73% and 3.05%), and a narrow M7 strap of each net inside every row end without one within
3 um. An extra VSS strap at 0.45 um inside the east edge had first left 546 router faults: the
stack copies took along the 0.64 um strap's own via to M6 where they landed under the narrow
strap. Copies now leave that via out. The ir and drc groups then passed on the previous netlist
(2.94% and 2.50%), and this run on the new one.

The three failures are not the layout's. The shift-mode constraints changed during the run:
they now bound rst_n and hresetn by the functional 909 ps with a 5 ns input delay, which
leaves 4.4 ns of negative setup slack at the reset synchronizers' first stages. The crossing
entries and the record row belong to the sign-off configuration.

============================ =========== ===========
Figure                       Run 009     Run 011
============================ =========== ===========
Setup slack, func SS (ps)    +32.0       +42.5
Hold slack, func FF (ps)     +11.0       +7.8
Hold slack, shift FF (ps)    -121        +7.8
IR drop VDD, VSS             4.64, 7.24% 2.67, 2.50%
DRC rules failed             1           0
Clock skew (ps)              21.9        23.9
Port skew (ps)               not read    12.5
Power (mW)                   64.5        67.5
Utilization, routed          55.1%       55.1%
Die area (um2)               34,507      34,507
============================ =========== ===========

The own checks on this layout, from ``make checks``:

.. code-block:: text

   PASS no routed shape or via above M7: layers of wires, vias and pins in the DEF: M1 M2 M3 M4
        M5 M6 M7 V1 V2 V3 V4 V5 V6
   PASS no GDS shape above M7: none on M8, V7, V8, M9, V9 or Pad
   PASS grid share M6: 24.0% of 2835 tracks under straps, limit 25%
   PASS grid share M7: 24.0% of 2835 tracks under straps, limit 25%
   PASS feed points: 25 VDD and 20 VSS on M7 straps of their net
   PASS utilization: 53.7%, target 53 +- 1
   PASS SLVT share: 7.4% of cells, at most 32%
   PASS skew clk slow: 23.3 ps over 5604 registers (24 macros), at most 80
   PASS skew clk fast: 19.0 ps over 5604 registers (24 macros), at most 80

The constraints changed while the sign-off ran, and the own checks then rebuilt the layout from
the floorplan, since the stamps held every constraint file; the rebuilt final DEF has the same
hash as the one that sign-off read (44e048b5). The stamps now hold only the flow's own
constraints and the files that they source.

Each own check was also run on a bad input and failed: a DEF with one wire moved to M8 and a
feed point moved 2 um off its strap (check_layers), a placed DEF without the summary macros
(19.4%, check_utilization), a DEF with every RVT cell turned SLVT (88.1%, check_slvt), a slow
report with one register 100 ps late (106.8 ps, check_skew). Each stops with "could not run" and
exit 1 on a missing DEF, GDS, kit or report, and check_skew on a report cut short.
