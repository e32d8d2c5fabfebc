024: power recovery trials
==========================

Stage: thirteen layouts from synthesis to GDS (``make gds`` into ``build/pnr-pN``), each read
by sign-off's parasitics, slack, electrical, clocks, power and IR groups on its own DEF
(``signoff run --only``), by ``make power-ratio`` and, for the kept ones, by the clock-slew
and skew checks and ``make setup-classes`` on sign-off's SS extraction. Power, IR drop and the
idle figure are estimates, on the SRAMs' typical-only abstracts.

Breakdown first
---------------

``make power-breakdown`` (new) split run 023's figures by clock branch and unit before any
change. At idle, 1.417 of the 1.966 mW were clock cells: the free-clock trunk 0.576 mW, the
banks' branch 0.502 mW (0.294 mW of it at the 20 macro clock pins), the retire stage's leaf
gates 0.229 mW, the spare flops 0.040 mW. The flops' own clock pins added 0.296 mW in retire
(the 192-bit ``out_data`` register, whose load enable is true whenever the output is empty),
0.090 mW in the spare flops and 0.031 mW in the banks. The floorplan notes give the table and
the projection: about 0.83 mW at idle and about 15.4 mW in the workload.

.. code-block:: text

   CLOCK GROUP BY BRANCH (run 023)             cells      idle  workload
   clk trunk                                      30     0.576     0.576
   banks and sequencer                            35     0.502     0.502
     macro clock pins, C V^2 f at 0.7 V           20     0.294     0.294
   other u_retire                                 81     0.229     0.229
   spare flops                                     4     0.040     0.040

Measures
--------

* RTL: a fifth root gate for the banks and the sequencer, enabled by every bank access; the
  state port's pass branch qualified by ``pass_active`` (finding P1); the retire output
  register loaded only with a record. The locked testbench passes unchanged, with
  accept-to-allocation at 9 cycles and 4,000 tile tests a kcycle.
* Spares: five gates (four quadrants of the core clock's clusters, one for the ``hclk``
  cluster), enables on their anchor cluster's tie.
* Layout: the clock-path slew read again on the routed design in the ECO stage; power recovery
  in the ECO stage down to 15 ps of setup; clock buffers placed between the straps.

The first two layouts (p1, p2) found faults in the new spare script (groups keyed by the wrong
list) and in the first bank enable, which was made of the units' busy flags. With that
enable the stale ``pass_own`` of finding P1 could not be reached, because the walker's busy
flag opens the gate two cycles before a lane read, so the own check could not fail with the
fix removed. The enable was rebuilt from the bank requests themselves. Trial p2's figures are
not used, since a ``make checks`` on it rebuilt the layout under a newer netlist while sign-off
was reading it.

Trials
------

Setup and hold are sign-off's; reset, port and clock-gate enable slack come from ``make
setup-classes`` on sign-off's SS extraction; clock slew is ``make check-clock-slew`` at SS
(limit 60 ps); skew is ``make check-skew`` at SS; power is ``make power-ratio`` on the routed
netlist (standard cells, TT, mW). A dash is a figure not read.

===== ======================================= ===== ====== ====== ===== ===== ===== ===== ===== =========== ===== ===============================
Trial Change                                  Idle  Work-  Setup  Reset Port  Gate  Hold  Clock IR VDD/VSS  Hold  Outcome
                                              mW    load   SS ps  ps    ps    ENA   FF ps slew  %           cells
===== ======================================= ===== ====== ====== ===== ===== ===== ===== ===== =========== ===== ===============================
p3    bank gate, retire register, spare       0.902 16.089 +34.4  +34.4 -     -     +4.8  56.3  2.89 / 2.84 -     idle met; workload over 1.4's
      gates, routed clock-slew repair                                                                              15.784
p4    p3 with power recovery in the ECO       0.858 15.884 +23.7  -     -     -     +6.0  -     3.03 / 2.80 -     VDD over at a queue clock
                                                                                                                   buffer under the queue macros
p5    p4 with BUFx4f and BUFx6f for the tree  0.807 15.581 +23.4  -     -     -     +4.1  59.8  3.12 / 2.86 -     VDD over, same row
      builder
p6    p4 with clock buffers on VDD straps     0.860 15.943 +18.9  -     -     -     +6.5  -     3.10 / 2.89 -     VDD over at a row end
p7    p5 with p6                              0.821 15.648 +30.8  -     -     -     +4.9  62.3  2.62 / 2.98 -     214 clock pins over 60 ps
p8    p4 with clock buffers on a VDD strap    0.868 15.949 +37.7  -     -     -     +6.3  -     2.86 / 3.98 -     VSS over: the buffers now 4 um
      of their own row piece                                                                                       from VSS
p9    p4 with clock buffers midway between    0.850 15.842 +22.2  +51.1 +28.8 +43.9 +5.4  61.4  2.88 / 2.83 617   12 clock pins over 60 ps
      a VDD and a VSS strap
p10   p9 with buffers next to a macro halo    0.852 15.890 +18.4  +52.0 +24.8 +45.0 +6.2  59.9  2.78 / 2.88 627   kept
      moved two rows in
p11   p10 with no two buffers on one point    -     -      +20.3  -     -     -     +5.8  55.9  2.69 / 3.43 -     VSS over under the queue macros
p12   p10 with BUFx6f for the tree builder    0.746 15.820 -      -     -     -     -     -     - / 3.36    -     VSS over, same place
p13   p10 with buffers four rows from a halo  -     -      -      -     -     -     -     -     - / 3.02    -     VSS over, one row lower
===== ======================================= ===== ====== ====== ===== ===== ===== ===== ===== =========== ===== ===============================

The bank gate's own enable is timed as a class of its own: +72.7 ps on p9 and +74.3 ps on p10
(``u_writer.wr_write`` to the gate's ENA). The worst clock-gate enable is a retire leaf gate
behind ``alloc_ready``.

IR drop
-------

Every trial's worst drop lay at a clock buffer of the queue tree, in the rows under the queue
macros at the top of the spine or at a row end beside a macro:

.. code-block:: text

   p4   drop/VDD: 3.0327 %, 21.2 mV at clkbuf_2_0__f__3256_ (98.118, 125.55)
   p6   drop/VDD: 3.099 %,  21.7 mV at clkbuf_0_u_queue__0035_ (127.332, 143.37)
   p8   drop/VSS: 3.9839 %, 27.9 mV at clkbuf_2_0__f__3256_ (100.278, 125.28)
   p10  drop/VDD: 2.7817 %, 19.5 mV at clkbuf_leaf_8__3256_ (86.724, 125.01)
        drop/VSS: 2.8799 %, 20.2 mV at clkbuf_leaf_7__3256_ (85.536, 125.28)

Along row 125.55 of trial p5 the drop rose from 12 mV at the VDD straps (x 84.2 and 92.2) to
21.8 mV at the leaf buffer between them, 9 mV above the row below: the buffer's current runs
4 um through the M1 rail. The row at the end of a row piece (p6) had the same 8 mV over 2.7 um
on the rail's only side. Moving the buffers onto the VDD straps moved the same drop to VSS
(p8), and midway between the straps both rails see 2 um (p9, p10). Four BUFx16f leaves of
the queue tree (27 uW each in the workload) stand within 13 um under the queue macros, where
the straps also carry the macros' current, and spreading them (p11) or moving them further
(p13) put the drop back over 3% on VSS. p10 is the only recent layout inside 3% on both rails.
It misses the 2.75% trial aim of finding S1 on both rails (2.78% and 2.88%).

Workload power
--------------

The goal of 15.4 mW was missed on every trial. Three attempts were made:

* power recovery in the ECO stage (p3 to p4): 16.089 to 15.884 mW, sign-off's combinational
  power 3.27 to 3.14 mW, setup at SS +34.4 to +23.7 ps. The tool takes the recovery back
  where it would end under its margin, which it did on p10;
* smaller buffers for the tree builder (p5, p7, p12): 0.3 mW less clock power, but with BUFx4f
  the leaves broke the clock-path limit (214 pins over 60 ps on p7), and with BUFx6f alone
  the gain was 0.07 mW and the VSS drop went over;
* the breakdown of p10 against run 023: the clock cells take 4.94 against 4.72 mW. The bank
  gate's tree from the spine's centre to all four bank columns costs 0.11 mW more than the free
  branch did in the workload, where one bank or another is read in almost every cycle, and the
  cull gate's tree came out 0.16 mW larger (181 cells against 175). Sequential and
  combinational power fell by 0.05 and 0.06 mW.

The best workload figure that meets every other target is p10's 15.890 mW. What limits it is
the full-load clock of the lanes (2,933 flops behind the cull gate, 4.46 mW of flop power and
1.87 mW of tree), which no measure of this release gates.

Kept layout
-----------

p10 is what the flow builds: idle 0.852 mW (goal 1.30 mW), workload 15.890 mW, setup +18.4 ps
and hold +6.2 ps by sign-off, clock-path slew 59.9 ps at SS, core skew 46.6 ps, IR 2.78% and
2.88%, 627 hold cells. The ECO stage's power recovery was taken back on p10, since it would
have ended under its 15 ps margin. Setup at SS ranged from +18.4 to +37.7 ps over the trials
with the recovery and the buffer moves, and p10 keeps less in hand than release 1.4's
+37.0 ps.

Not run: the trials were read after routing, not at global route, since a whole layout takes
about a minute here; the placement estimates of power were not used.
