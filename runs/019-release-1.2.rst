019: release 1.2 sign-off
=========================

Stage: ``make release`` on a fresh clone of commit 65972f7 with an empty ``build/``: kit and
macro views, synthesis, every layout stage to GDS, the clock reports, ``make handoff`` with its
thirteen checks, ``signoff run --release``, and the own checks. It took 20 minutes 46 seconds
here and exited 0. Neither ``signoff/pending`` nor ``tb/pending`` exists.

The layout is the one of run 018: the final DEF has the same sha256 (55dbe9dd), so every layout
figure of run 018 holds for this run, and the record check passed all 23 of its items against
the figures that run 018 recorded.

.. code-block:: text

   PASS  lock         3 of 3      PASS  size         2 of 2      PASS  structure    7 of 7
   PASS  placement    4 of 4      PASS  grid         7 of 7      PASS  crossings    8 of 8
   PASS  equiv        6 of 6      PASS  design      14 of 14     PASS  bench       15 of 15
   PASS  parasitics   3 of 3      PASS  electrical 13 of 13      PASS  slack       36 of 36
   PASS  corners     14 of 14     PASS  coverage     3 of 3      PASS  rtl          6 of 6
   PASS  macros      15 of 15     PASS  routing      6 of 6      PASS  lvs          7 of 7
   PASS  gatesim     22 of 22     PASS  power        4 of 4      PASS  drc          3 of 3
   PASS  mutants      2 of 2      PASS  ir           2 of 2      PASS  clocks      16 of 16
   PASS  exceptions   3 of 3      PASS  constrained 19 of 19     PASS  sdc         23 of 23
   PASS  goals        7 of 7      PASS  faults      18 of 18     PASS  record      23 of 23
   N/A   rebuilt, frozen, antenna, levels
   SIGNOFF PASS hiz_cull: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   faults timing_view_output_early  'FAIL timing view SS: clock_to_output_max at alloc_valid'
   faults shift_view_output_early   'FAIL timing view shift FF: clock_to_output_max at scan_out[15]'
   faults abstract_pin_missing      'FAIL abstract: 992 pins against 993 in the DEF'

Views built by ``make handoff`` in the same run, each with its check:

.. code-block:: text

   PASS abstract: matches build/handoff/src/final.def
   PASS timing view SS: 16 arcs within 2 ps optimistic and 10 ps pessimistic of flat timing
   PASS timing view shift SS: 72 arcs within 2 ps optimistic and 10 ps pessimistic of flat timing
   (the same for TT and FF)
   PASS netlist: build/handoff/views/hiz_cull.v (sha256 ca2a66537380d7a9) is equal to the RTL
   PASS spef: hiz_cull.spef annotates every net with a load among the 28782 nets of hiz_cull.v
   PASS gds: no shape above M7 in hiz_cull.gds, 24 macro placements as in the netlist, every
        macro cell empty
   PASS sdc hiz_cull.sdc and hiz_cull_shift.sdc: read on hiz_cull.v with the SS Liberty
   PASS copies: 7 files equal their sources byte for byte

The netlist proof covers the spare cells too: their outputs are open, so they reach no output.

Release 1.1 against release 1.2
-------------------------------

=========================================== =================== ===================
Figure                                      Run 017 (1.1)       Run 019 (1.2)
=========================================== =================== ===================
Standard cells placed, sign-off's count     25,539              25,967
Standard cells without spares               25,539              25,487
Spare cells                                 none                480 in 30 clusters
Utilization, routed, with taps and macros   54.3%               54.4% (54.2% without
                                                                spares)
Setup at SS                                 +38.9 ps            +51.0 ps
Hold at FF                                  +3.2 ps             +5.1 ps
Worst slew at SS                            314.5 ps (98.3%)    276.0 ps (86.3%)
Worst capacitance at SS                     13.73 fF (59.6%)    11.98 fF (52.0%)
Core skew at SS / FF                        42.4 / 27.4 ps      48.1 / 33.0 ps
Power, total                                67.02 mW            66.89 mW
Idle over full load                         12.0%               13.5%
IR drop VDD / VSS                           2.83% / 2.77%       2.58% / 2.65%
Hold cells                                  685                 773
=========================================== =================== ===================

Power, IR drop and the idle ratio are estimates, since they rest on the SRAMs' typical-only
abstracts and the specification's macro power. The slew and capacitance figures are sign-off's
worst pins (``hold5175/Y`` in 1.2, a delay cell in both releases).

The own checks passed: floorplan and scan targets (the spare flops off the chains), nothing
above M7, grid share 24.0% on M6 and M7, utilization 53.9% after placement, SLVT 5.1%, core
skew, clock-path slew (69.6 ps at SS against 80 ps, 59.7 ps at FF against 65 ps), the spares
as planned, the scan shift through all 16 chains, the four-state reset check, and the idle
power ratio.

Two copies in a top
-------------------

``make top-check TOP_VIEWS=build/handoff-019/views`` timed a top with two instances of the
block on this release's views, at SS and FF in both modes, on the views and flat. The
integration notes give its figures and the hold margin that the top should keep.

Unchecked
---------

- The two-copy top has no clock tree, floorplan or wires of its own; each clock port drives
  both copies' pins through one ideal net with a BUFx2 driver.
- The top check ran outside ``make release`` on a copy of the release's views.
