007: first route, abutting macros and per-corner parasitics
===========================================================

Stage: global and detailed route, extraction.

Global route ended with 8 gcell edges over the adjusted capacity (25% held back), all with free
tracks, at the edges of bank 3 and bank 1 where wires cross the columns on M6. Detailed routing
left 14 violations after 16 rounds:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_2997_ inst:u_bank0.u_sum3.u_macro
     bbox = (36.1360, 57.6000) - (36.1600, 57.6480) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_queue.u_copy0_hi.u_macro inst:u_queue.u_copy0_lo.u_macro

The macros of a column abutted, so the wire to rd_out[0], 48 nm above the bottom of each upper
macro, came within M4 spacing of the full M4 obstruction of the macro below. The queue stacks,
and the queue stacks against the columns, touched in the same way.

Fix: 0.48 um (10 M4 tracks) between the macros of a column and 0.54 um (10 sites) between
macros side by side, the back-to-back state macros included. The channels grow to 25.38 um and
the spine shrinks to 30.24 um. Detailed routing then ended with no violation.

The first final report showed hold at -30 ps on the queue macros' write data. Extraction had
annotated only the first corner, so the fast corner ran without wires. The flow now writes the
SPEF and reads it back for each corner; the same paths then met hold by 49 ps, and the ECO stage
found nothing to repair.

=============================== ============ ============
Figure                          First        After fix
=============================== ============ ============
Router violations               14           0
Hold WNS at FF, final (ps)      -30.0        +6.7
Setup WNS at SS, final (ps)     +56.0        +15.4
=============================== ============ ============

The slow corner's slack also fell once each corner had its own annotation; the earlier figure
was not trusted.
