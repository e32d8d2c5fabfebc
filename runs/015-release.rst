015: release 1.0 sign-off
=========================

Stage: ``make release`` on a fresh clone of commit 707759e with an empty ``build/``: kit and
macro views, synthesis, every layout stage to GDS, the clock reports, ``make handoff`` with
its ten checks, ``signoff run --release``, and the own checks. It took 20 minutes 26 seconds
here and exited 0. Neither ``signoff/pending`` nor ``tb/pending`` exists.

The layout is the one of run 014: the final DEF has the same sha256 (0419bd9a), so every
layout figure of run 014 holds for this run, and the record check compared all 23 recorded
figures.

.. code-block:: text

   PASS  lock         2 of 2      PASS  size         2 of 2      PASS  structure    7 of 7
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

The two faults above are planted only at a release, so this is the first run that judged
them. The other 15 were caught as in run 014.

Views built by ``make handoff`` in the same run, each with its check:

.. code-block:: text

   PASS abstract: matches build/handoff/src/final.def
   PASS timing view SS: 16 arcs within 2 ps optimistic and 10 ps pessimistic of flat timing
   PASS timing view TT: 16 arcs within 2 ps optimistic and 10 ps pessimistic of flat timing
   PASS timing view FF: 16 arcs within 2 ps optimistic and 10 ps pessimistic of flat timing
   PASS netlist: build/handoff/views/hiz_cull.v (sha256 dff583f294d3ee3b) is equal to the RTL
   PASS spef: hiz_cull.spef annotates every net with a load among the 30656 nets of hiz_cull.v
   PASS gds: no shape above M7 in hiz_cull.gds, 24 macro placements as in the netlist, every
        macro cell empty
   PASS sdc hiz_cull.sdc: read on hiz_cull.v with the SS Liberty, clocks clk and hclk, no
        warning or error
   PASS sdc hiz_cull_shift.sdc: read on hiz_cull.v with the SS Liberty, clocks clk and hclk,
        no warning or error
   PASS copies: 7 files equal their sources byte for byte

Own checks:

.. code-block:: text

   PASS utilization: 53.7%, target 53 +- 1
   PASS no GDS shape above M7: none on M8, V7, V8, M9, V9 or Pad
   PASS grid share M6: 24.0% of 2835 tracks under straps, limit 25%
   PASS grid share M7: 24.0% of 2835 tracks under straps, limit 25%
   PASS SLVT share: 5.2% of cells, at most 32%
   PASS skew clk slow: 40.0 ps over 5604 registers (24 macros), at most 80
   PASS scan shift: 16 chains, 5636 scan flops, longest chain 372, 0 faults (build/pnr/final.v)
   PASS four-state reset: 0 faults, 5456 samples of 6 control outputs after 25 ns of both resets
   PASS idle power ratio: 11.8% (at most 15%), standard cells 1.832 mW idle over 15.524 mW
        workload, typical corner, routed SPEF; estimate, macro pin loads from their abstracts

========================== ============ ============
Figure                     Run 014      Run 015
========================== ============ ============
Verdict                    PASS         PASS, release bars
Faults planted             15           17
Hand-off checks            2            10
Setup slack, func SS       +56.1 ps     +56.1 ps
Hold slack, func FF        +8.5 ps      +8.5 ps
IR drop VDD, VSS           2.87, 2.64%  2.87, 2.64%
========================== ============ ============

Power, IR drop, the idle power ratio and every path through the SRAMs rest on their
typical-only abstracts and the specification's macro figures, so those figures are estimates.
Not run: the views were not read into a GPU top, since none exists here, and no flat timing
across a top was made. The drc check ran the deck on 73 of the die's 361 windows, as sign-off
samples them.
