017: release 1.1 sign-off
=========================

Stage: ``make release`` on a fresh clone of commit 2a6a138 with an empty ``build/``: kit and
macro views, synthesis, every layout stage to GDS, the clock reports, ``make handoff`` with its
ten checks, ``signoff run --release``, and the own checks. It took 21 minutes 39 seconds here
and exited 0. Neither ``signoff/pending`` nor ``tb/pending`` exists.

The layout is the one of run 016: the final DEF has the same sha256 (42ada7d8), so every layout
figure of run 016 holds for this run, and the record check passed all 23 of its items against
the figures that run 016 recorded.

.. code-block:: text

   PASS  lock         3 of 3      PASS  size         2 of 2      PASS  structure    7 of 7
   PASS  placement    4 of 4      PASS  grid         7 of 7      PASS  crossings    8 of 8
   PASS  equiv        6 of 6      PASS  design      14 of 14     PASS  bench       15 of 15
   PASS  parasitics   3 of 3      PASS  electrical 13 of 13      PASS  slack       36 of 36
   PASS  corners     14 of 14     PASS  coverage     3 of 3      PASS  rtl          6 of 6
   PASS  macros      15 of 15     PASS  routing      6 of 6      PASS  lvs          7 of 7
   PASS  gatesim     22 of 22     PASS  mutants      2 of 2      PASS  drc          3 of 3
   PASS  power        4 of 4      PASS  ir           2 of 2      PASS  clocks      16 of 16
   PASS  constrained 19 of 19     PASS  exceptions   3 of 3      PASS  sdc         23 of 23
   PASS  goals        7 of 7      PASS  faults      17 of 17     PASS  record      23 of 23
   N/A   rebuilt, frozen, antenna, levels
   SIGNOFF PASS hiz_cull: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   faults timing_view_output_early  the command exited with 2 and printed 'FAIL timing view
                                    SS: clock_to_output_max at alloc_valid'
   faults abstract_pin_missing      the command exited with 2 and printed 'FAIL abstract: 992
                                    pins against 993 in the DEF'

Views built by ``make handoff`` in the same run, each with its check:

.. code-block:: text

   PASS abstract: matches build/handoff/src/final.def
   PASS timing view SS: 16 arcs within 2 ps optimistic and 10 ps pessimistic of flat timing
   PASS timing view TT: 16 arcs within 2 ps optimistic and 10 ps pessimistic of flat timing
   PASS timing view FF: 16 arcs within 2 ps optimistic and 10 ps pessimistic of flat timing
   PASS netlist: build/handoff/views/hiz_cull.v (sha256 3d82206a9a0b5cf2) is equal to the RTL
   PASS spef: hiz_cull.spef annotates every net with a load among the 28799 nets of hiz_cull.v
   PASS gds: no shape above M7 in hiz_cull.gds, 24 macro placements as in the netlist, every
        macro cell empty
   PASS sdc hiz_cull.sdc: read on hiz_cull.v with the SS Liberty, clocks clk and hclk
   PASS sdc hiz_cull_shift.sdc: read on hiz_cull.v with the SS Liberty, clocks clk and hclk
   PASS copies: 7 files equal their sources byte for byte

The own checks passed as in run 016: floorplan and scan targets, nothing above M7, grid share
24.0% on M6 and M7, utilization 53.7%, SLVT 4.5%, core skew 42.4 ps (SS) and 27.4 ps (FF), the
scan shift through all 16 chains, the four-state reset check, and the idle power ratio of
12.0% (estimate).

The worst ``scan_en`` paths, from an open-timer session with shift mode's constraints on this
layout and sign-off's extraction, one corner at a time:

=========== ===================== ================ ===================== ================
Corner      Setup, clk            Hold, clk        Setup, hclk           Hold, hclk
=========== ===================== ================ ===================== ================
SS          +4,080.0 ps           +108.9 ps        +4,140.1 ps           +289.4 ps
FF          +4,531.2 ps           +50.6 ps         +4,533.3 ps           +142.0 ps
=========== ===================== ================ ===================== ================

Against release 1.0 (run 015):

===================================== ================== ==================
Figure                                Run 015            Run 017
===================================== ================== ==================
Hold cells                            2,527              685
Standard cells, routed                27,118             25,261
Standard-cell power, workload (est.)  15.52 mW           15.17 mW
Total power, workload (est.)          67.39 mW           67.02 mW
Idle over full load (est.)            11.8%              12.0%
IR drop VDD / VSS (est.)              2.87% / 2.64%      2.83% / 2.77%
Setup at SS / hold at FF              +56.1 / +8.5 ps    +38.9 / +3.2 ps
Setup at SS, shift                    +250.6 ps          +290.6 ps
Core skew SS / FF                     40.0 / 26.3 ps     42.4 / 27.4 ps
Port skew                             16.6 ps            24.9 ps
===================================== ================== ==================

Not run: the TT corner of the ``scan_en`` table, a GPU top to read the views into, and flat
timing across such a top.
