023: release 1.4 sign-off
=========================

Stage: ``make release`` on a fresh clone of commit 36a9d58 with an empty ``build/``: kit and
macro views, synthesis, every layout stage to GDS, the clock reports, ``make handoff`` with its
thirteen checks, ``signoff run --release`` and the own checks. It took 18 minutes 16 seconds
and exited 0. Neither ``signoff/pending`` nor ``tb/pending`` exists.

A first ``make release`` on commit 53b7ec0 stopped in the hand-off: the timing view check read
the core period from the constraints into an array named ``period``, which its own clock loop
also uses (``can't set "period": variable is array``), so the check exited without a result,
the shift views were never written, and two release-only faults could not run ("the command
fails without the fault"). Sign-off passed its other 29 checks in that run. The array was
renamed (commit 89fa54d) and ``make handoff`` passed on the same build before the release ran
again.

The layout is the one of run 022: the final DEF has the same sha256 (663c37cd), and the record
check passed all 23 of its items against the figures that run 022 recorded.

.. code-block:: text

   PASS  faults      18 of 18     PASS  record      23 of 23     PASS  goals        8 of 8
   PASS  mutants      2 of 2      PASS  coverage     3 of 3      PASS  sdc         23 of 23
   (lock, size, structure, placement, grid, crossings, equiv, design, bench, parasitics,
    electrical, slack, corners, macros, rtl, lvs, routing, gatesim, power, drc, ir, clocks,
    constrained and exceptions passed as in run 022)
   SIGNOFF PASS hiz_cull: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   mutants all 100 % (at least 85), 30 of 30 caught
   mutants control 100 % (at least 70), 20 of 20 caught
   coverage lines 100 % (at least 90), 655 of 655 covered
   coverage branches 100 % (at least 90), 233 of 233 covered

   PASS abstract: matches build/handoff/src/final.def
   PASS timing view SS: 16 arcs within 2 ps optimistic and 10 ps pessimistic of flat timing
   PASS timing view shift SS: 72 arcs within 2 ps optimistic and 10 ps pessimistic of flat timing
   (the same for TT and FF)
   PASS netlist: build/handoff/views/hiz_cull.v (sha256 1a8d24aca12065f7) is equal to the RTL
   PASS spef: hiz_cull.spef annotates every net with a load among the 28556 nets of hiz_cull.v
   PASS gds: no shape above M7 in hiz_cull.gds, 24 macro placements as in the netlist, every macro cell empty

Against release 1.3
-------------------

Release 1.3's figures are from run 021 (its layout is run 020's) and 1.4's from runs 022 and
023, which share one layout. Power, IR drop and the idle ratio are estimates, on the SRAMs'
typical-only abstracts and the locked macro power of each release.

=========================================== =================== ===================
Figure                                      1.3 (run 021)       1.4 (run 023)
=========================================== =================== ===================
Core period                                 909 ps              833 ps
Setup func SS / TT / FF                     +50.8 / +196.2 /    +37.0 / +139.3 /
                                            +243.8 ps           +184.5 ps
Hold func SS / TT / FF                      +23.1 / +9.7 /      +23.9 / +14.8 /
                                            +5.2 ps             +5.4 ps
Setup shift SS / TT / FF                    +209.0 / +452.0 /   +231.6 / +431.5 /
                                            +582.2 ps           +533.0 ps
Hold shift SS / TT / FF                     as func             as func
Reset bound at SS                           +115.1 ps           +49.9 ps
Worst slew at SS                            276.0 ps (86.3%)    262.2 ps (81.9%)
Worst capacitance at SS                     11.98 fF (52.0%)    12.92 fF (56.1%)
Clock-path slew SS / FF (own check)         69.6 / 59.7 ps      58.8 / 42.2 ps
  against limits                            80 / 65 ps          60 / 85 ps
Register clock-pin slew at TT (sign-off)    41.8 ps             39.3 ps
Core skew SS / FF                           48.1 / 33.0 ps      61.7 / 44.9 ps
Mean clock arrival at SS                    259 ps              259.2 ps
SLVT share                                  5.1%                7.1%
Total power / clock power                   66.90 / 4.91 mW     72.41 / 4.66 mW
Macro power counted                         52.0 mW             56.8 mW
Idle over full load                         13.5%               12.5%
IR drop VDD / VSS                           2.58% / 2.65%       2.82% / 2.76%
Grid share M6 / M7                          24.0% / 24.0%       24.0% / 24.0%
Hold cells                                  773                 802
Cells, synthesized / placed                 20,993 / 25,967     21,027 / 25,469
Utilization after placement                 53.9%               53.8%
Wire length                                 326.5 mm            319.1 mm
Spares                                      480 in 30 clusters  512 in 32 clusters
                                            (11 used)
=========================================== =================== ===================

Total power rose by 5.5 mW: 4.8 mW is the counted macro power at the new clock, and the cells
add 0.7 mW, less than the 9% that the clock alone would give, because the gated nets' roots
went from BUFx16f to BUFx8 (clock power 4.91 mW at 909 ps, 4.66 mW at 833 ps). The same change
took the idle ratio down by one point. Setup margin at SS is 13.8 ps smaller against a period
76 ps shorter, with 2 points more SLVT cells.

Views and the top
-----------------

The abstract has the same 993 pins with the same layers and shapes and the same obstructions as
release 1.3's (compared in the main build), so no pin moved. Every timing view changed with the
clock. At SS the ``clk`` pin's capacitance fell from 2.58 to 1.06 fF (the tree's root buffer
is a BUFx8), the view's minimum period is 804.2 ps, and its clock tree path runs from 278.2 to
362.2 ps.

``make top-check`` on the release's views (two copies, shared clock and resets, ideal top
clock) passed in both modes at SS and FF:

.. code-block:: text

   PASS top: 2 modes at SS and FF, views and flat, summary in build/top/summary.tsv
   func   SS  alone  block    port setup 49.2  port hold 29.4  inside setup 34.5  inside hold 24.5
   func   SS  flat   even     port setup 65.6  port hold 28.0  inside setup 34.5 (+0.0)
   func   SS  flat   rst_n    40.0 (alone 49.2)
   func   FF  views  even     port hold 6.2    most pessimistic -6.0 (even_dep_last hold)
   func   FF  flat   even     port hold 7.0    inside hold 7.1 (+0.0)

Inside each copy the flat pair times as the block alone. The core reset loses 9.2 ps at SS in
the flat pair against the block alone and keeps +40.0 ps, and port hold at FF reads 6.2 ps
on the views against 7.6 ps alone. The top's reset bound is derived again in the integration
notes (779 ps at SS, 805 ps at FF, from a block's part of 53.8 and 27.9 ps on ``hresetn``).

The own checks passed: floorplan and scan targets, nothing above M7, grid share 24.0% on M6 and
M7, utilization 53.8% after placement, SLVT 7.1%, core skew 61.7 ps (SS) and 44.9 ps (FF),
clock-path slew 58.8 ps (SS) and 42.2 ps (FF), the clock-slew rule on both modes' constraints,
the spares (32 clusters), the scan shift through all 16 chains (longest 373), the four-state
reset check, and the idle power ratio at 12.5% (estimate).

What was not run: the two-copy top was timed at SS and FF only, not at TT, as in earlier
releases.
