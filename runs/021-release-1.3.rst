021: release 1.3 sign-off
=========================

Stage: ``make release`` on a fresh clone of commit 50f68d7 with an empty ``build/``: kit and
macro views, synthesis of release 1.2's RTL, every layout stage of the base to GDS, the base
held to run 019's final DEF (sha256 55dbe9dd), the patched sources and their synthesis, the
metal-only change and its GDS, the clock reports, ``make handoff`` with its thirteen checks,
``signoff run --release``, and the own checks. It took 20 minutes 41 seconds here and exited 0.
Neither ``signoff/pending`` nor ``tb/pending`` exists.

The changed layout is the one of run 020: the final DEF has the same sha256 (06c0bcff), so every
layout figure of run 020 holds for this run, and the record check passed all 23 of its items
against the figures that run 020 recorded.

.. code-block:: text

   eco: base build/pnr/final.def matches release 1.2 (sha256 55dbe9dd)
   PASS  frozen      11 of 11     PASS  equiv        6 of 6      PASS  rtl          6 of 6
   PASS  faults      19 of 19     PASS  record      23 of 23     PASS  goals        8 of 8
   (lock, size, structure, placement, grid, crossings, design, bench, parasitics, electrical,
    slack, corners, coverage, macros, routing, lvs, gatesim, power, drc, mutants, ir, clocks,
    exceptions, constrained and sdc passed as in run 020)
   SIGNOFF PASS hiz_cull: 31 passed; not applicable: antenna, rebuilt, levels

   faults timing_view_output_early  'FAIL timing view SS: clock_to_output_max at alloc_valid'
   faults shift_view_output_early   'FAIL timing view shift FF: clock_to_output_max at scan_out[15]'
   faults abstract_pin_missing      'FAIL abstract: 992 pins against 993 in the DEF'

Views built by ``make handoff`` in the same run, each with its check:

.. code-block:: text

   PASS abstract: matches build/handoff/src/final.def
   PASS timing view SS: 16 arcs within 2 ps optimistic and 10 ps pessimistic of flat timing
   PASS timing view shift SS: 72 arcs within 2 ps optimistic and 10 ps pessimistic of flat timing
   (the same for TT and FF)
   PASS netlist: build/handoff/views/hiz_cull.v (sha256 4023c39335aebe84) is equal to the new
        RTL's netlist build/eco/synth/hiz_cull.v
   PASS spef: hiz_cull.spef annotates every net with a load among the 28793 nets of hiz_cull.v
   PASS gds: no shape above M7 in hiz_cull.gds, 24 macro placements as in the netlist, every
        macro cell empty
   PASS sdc hiz_cull.sdc and hiz_cull_shift.sdc: read on hiz_cull.v with the SS Liberty
   PASS copies: 7 files equal their sources byte for byte

Against release 1.2's views (run 019), compared in the main build on the same layout: the
abstract has the same 993 pins with the same shapes and the same obstructions, and only the
order of its PIN entries differs. The functional timing views' arcs agree with 1.2's within
0.1 ps at SS, TT and FF. In the shift views ``scan_out[7]``'s clock to output is 4.7 ps later at
SS (2.3 ps at FF) and ``scan_en``'s setup 3.2 ps longer. ``make top-check`` on the same views
passed in both modes at SS and FF.

The own checks passed: floorplan and scan targets on the base placement, nothing above M7, grid
share 24.0% on M6 and M7, utilization 53.9% after placement, SLVT 5.1%, core skew 48.1 ps (SS)
and 33.0 ps (FF), clock-path slew 69.6 ps (SS) and 59.7 ps (FF), the spares with 11 used, the
scan shift through all 16 chains (chain 6 with 373 flops), the four-state reset check on the
patched sources and their netlist, the idle power ratio at 13.5% (estimate), and ``make
eco-equiv`` (both proofs passed).

The figures against release 1.2 are in run 020 and the release notes.
