014: complete sign-off with scan_en timed, planted faults and the new limits
=============================================================================

Stage: ``make signoff`` on a fresh clone of commit b6137a7 with an empty ``build/``: kit,
synthesis (21,294 cells with the macros), every layout stage, GDS, the clock reports, the
sign-off command and the own checks, in 17 minutes on this machine.

.. code-block:: text

   PASS  crossings    8 of 8      PASS  slack     36 of 36     PASS  clocks    16 of 16
   PASS  ir           2 of 2      PASS  drc        3 of 3      PASS  lvs        7 of 7
   PASS  mutants      2 of 2      PASS  faults    15 of 15     PASS  record    23 of 23
   PASS  goals        7 of 7      PASS  exceptions 3 of 3      PASS  sdc       23 of 23
   SIGNOFF PASS hiz_cull: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   drop/VDD  2.8714 % (at most 3), 20.1 mV at hold5399 (127.305, 55.35)
   drop/VSS  2.6367 % (at most 3), 18.5 mV at clkbuf_leaf_9__3255_ (100.332, 125.82)
   mutants all      100 %, 30 of 30 caught
   mutants control  100 %, 20 of 20 caught (1 others proved equivalent)
   size cells       21252 cells (at most 66000), buffers and ties aside; 44000 planned
   goals die_area_um2/min 34507 (at least 34500), die_area_um2/max 34507 (at most 34510)

   PASS scan shift: 16 chains, 5636 scan flops, longest chain 372, 0 faults (build/pnr/final.v)
   PASS four-state reset: 0 faults, 5456 samples of 6 control outputs after 25 ns of both resets
   PASS idle power ratio: 11.8% (at most 15%), standard cells 1.832 mW idle over 15.524 mW
        workload, typical corner, routed SPEF; estimate, macro pin loads from their abstracts
   PASS skew clk slow: 40.0 ps over 5604 registers (24 macros), at most 80
   PASS SLVT share: 5.2% of cells, at most 32%
   PASS grid share M6: 24.0% of 2835 tracks under straps, limit 25%

The locked limits now carry the outline of run 013 as a goal on ``die_area_um2`` (34,500 to
34,510 um2) and a planned size of 44,000 cells. Both were copied in unchanged and both hold.
The recorded figures in ``runs/signoff.csv`` were written by ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of b7fd949, whose layout is the same one (final DEF
sha256 0419bd9a in both runs), and this run compared all 23 of them.

Two earlier clean runs failed and led to the last two commits before the run. At 0dabe6f every
timing check stopped with "there is no file build/kit/macros/fakeram_256x64.lib": ``make
signoff`` did not build the macro views without power groups, which run 013 had found left over
in its build folder. The target now builds ``kit`` first. At b7fd949 ``crossings`` failed on
four reset crossings in shift mode ("hresetn (asynchronous) to u_ahb_reset.stage1 ... with no
[[crossing]] entry"). With ``scan_en`` free, sign-off now searches the capture cycles of shift
mode, and the resets got an entry for that mode.

scan_en timing
--------------

Functional mode holds ``scan_en`` at 0, and run 013's shift mode held it at 1 by case analysis,
so the ``scan_en`` tree into the 5,884 SE pins (5,636 flops and 248 clock gates) was timed in
neither mode. Shift mode now leaves ``scan_en`` free with its 5 ns budget against each clock,
so shift, capture and ``scan_en`` paths are all timed at 10 ns, each SE pin against its own
register's clock. The shift crossing bounds now start at the registers, so ``scan_en`` is not
bounded as a crossing, and ``scan_en`` against one clock at the other clock's registers keeps
its setup check at 10 ns and loses only the hold check. A full false path there failed the
constrained check on the early run ("no bound on the paths to u_ahb.ahb_hrdata[0]/SE ... and
5821 more").

The layout's own constraints had taken ``scan_en`` free under the functional clocks, with its
functional budget against ``clk``. Its paths to the ``hclk`` SE pins then fell under the 909 ps
crossing bound, and repair chased a check that sign-off never makes: 5,331 failing endpoints at
placement (-429 ps at ``u_queue_gate.u_cell/SE``) and 62 after the tree (-60.6 ps), and 611
buffers on the ``scan_en`` tree, sized in SLVT. The flow's constraints now give ``scan_en`` the
shift mode's delays and multicycles of 11 core and 4 fabric cycles (hold at the launch edge),
and cut the cross pairings that only the flow would bound. Sign-off's shift mode times the same
paths at 10 ns with no multicycle, which is what the flow's exceptions rest on. Hold repair of
the SI and SE paths stays.

Worst ``scan_en`` paths in sign-off's shift mode, from an OpenSTA session on this layout and
its SPEF (sign-off reports only the worst path of each group):

=========== ===================== ================ ===================== ================
Corner      Setup, clk registers  Hold, clk        Setup, hclk registers Hold, hclk
=========== ===================== ================ ===================== ================
SS          +4,099.3 ps           +97.5 ps         +4,325.3 ps           +299.5 ps
TT          +4,380.5 ps           +66.5 ps         +4,525.1 ps           +202.4 ps
FF          +4,536.3 ps           +50.5 ps         +4,638.3 ps           +146.7 ps
=========== ===================== ================ ===================== ================

.. code-block:: text

   SS setup, clk
             5000.0 5283.3 ^ input external delay
        2      40.5 5323.7 ^ scan_en (in)
                5.3 6036.8 ^ u_reduce.quad_high[73]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
                0.5 10233.1 ^ u_reduce.quad_high[73]$_DFFE_PP_/CLK
              -70.0 10136.1   library setup time
                    4099.3   slack (MET)
   FF hold, clk
                0.6  231.6 v u_xbar.quad_offset_5[22]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                3.3  181.1   library hold time
                      50.5   slack (MET)

The tree is now RVT, about 750 ps from the port to the last SE pin at SS.

Repair, summed over the stages, from the layout logs:

============================== ================ ================
Cells                          Run 013          Run 014
============================== ================ ================
Setup buffers, in and out      1,984 and 1,391  632 and 624
Setup resizes                  18,206           11,553
Hold buffers                   3,111            2,532
Hold resizes                   1,083            468
Buffers on the scan_en tree    611              307
============================== ================ ================

Hold and repair buffers by class
--------------------------------

``make buffer-classes`` counts the repair buffers of the final layout by what they serve. A
buffer whose fan-in reaches an input port counts with that port's interface, one whose
fan-out reaches an SRAM with that macro, one that ends only on SI pins as a shift path, and the
rest as other. Run 013's column comes from the same script on sign-off's copy of its database.

=========================== ============ ============ ============= =============
Class                       Hold, 013    Hold, 014    Setup, 013    Setup, 014
=========================== ============ ============ ============= =============
Port ``dep_``               1,366        998          1             2
Port ``prim_``              335          182          2             1
Port ``alloc_``             6            3            4             1
Port ``ahb_``               10           10           0             0
Port ``scan_``              55           38           470           166
SRAM fakeram_256x64         410          336          514           445
SRAM fakeram7_256x32        98           59           200           162
SRAM fakeregfile_64x64      208          255          173           201
Shift paths (SI only)       576          632          9             6
Other                       47           14           992           877
Total                       3,111        2,527        2,365         1,861
=========================== ============ ============ ============= =============

The ``scan_en`` timing was the one plain flow fault, and its fix removed 304 setup buffers and
every hold buffer on the ``scan_en`` tree. The rest is left for later work, with three causes
seen: port hold is padded past the flow's 10 ps margin (``dep_`` median +22.4 ps at FF), the
kit's hold delay cells are barred by the ``*xp*`` pattern of the cell exclusions, and chains
stitched by location before the tree put neighbours on different gated branches. The worst
VDD drop of this run sits on a hold buffer (hold5399), as in run 011.

Testbench, faults and two lanes
-------------------------------

* The specification now states the idle behaviour (root gates closed, no SRAM enabled) and that
  an SRAM is enabled only for a used read or a write. The macro models count their pin activity,
  the idle run watches for any enable or queue clock edge while idle, and the workload holds the
  summary enables to ``TESTS`` + ``RELOADS`` and the queue writes to ``RECORDS``. The two drawn
  mutants that had survived (a state macro's enable and the queue's root gate held on) now fail
  the idle run, so all 30 and 20 are caught.
* Fifteen planted faults are configured: ten RTL patches for the review's findings, one
  synchronizer stage removed for crossings, and damaged inputs for the scan shift, four-state, layer and
  skew checks. All 15 items were caught. The walker's writer stall was first missed, because the
  bank booking already keeps the window off the macros and only ``STALLS`` changes. The
  interface now gives ``STALLS`` exactly (3 for a window on the written tile, 2 for its bank),
  and the interlock run checks it.
* ``make sim-two-lanes`` runs the cases and the workload with two lanes in CI: 2,000 tests a
  kcycle, 64 cycles a tile and a latency of 10 cycles (9 with four lanes). ``make
  synth-two-lanes`` gives 17,432 cells with the macros, against 21,294 with four.

Before and after
----------------

=============================== ============ ============
Figure                          Run 013      Run 014
=============================== ============ ============
Setup slack, func SS (ps)       +42.5        +56.1
Hold slack, func FF (ps)        +7.8         +8.5
Setup slack, shift SS (ps)      +256.6       +250.6
scan_en paths timed             none         5,884 SE pins
Exceptions, excepted endpoints  14, 956      15, 6,840
IR drop VDD, VSS                2.67, 2.50%  2.87, 2.64%
Core skew SS, FF (ps)           23.3, 19.0   40.0, 26.3
Port skew, clk (ps)             12.5         16.6
Clock slew at TT (ps)           31.0         27.5
Power (mW)                      67.5         67.4
Standard cells, routed          28,138       27,118
SLVT share                      7.4%         5.2%
Idle power ratio                11.3%        11.8%
Global route overflow (tracks)  46           62
Mutants caught                  29/30, 19/20 30/30, 20/20
Faults caught                   none listed  15 of 15
=============================== ============ ============

Power, IR drop and every path through the SRAMs rest on their typical-only abstracts and the
specification's macro figures, so those figures are estimates. The drc check ran the deck on
73 of the die's 361 windows, as sign-off samples them. The core skew rose from 23.3 to 40.0 ps
with the new placement and was not traced further. The VDD drop has 0.13 points of margin left.
``make handoff`` was run on this layout after the sign-off run, outside it: the abstract
matched the DEF, and the SS, TT and FF views each held their 16 arcs within 2 ps optimistic
and 10 ps pessimistic of flat timing.
