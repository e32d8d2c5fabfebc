027: release 1.6 sign-off
=========================

Stage: ``make release`` on a fresh clone of commit 54eea5a with an empty ``build/``: kit and
macro views, synthesis and every layout stage of the 1.5 base to GDS, the patched copy of the
sources and its netlist, the metal-only change, the clock reports, ``make handoff`` with its
thirteen checks, ``signoff run --release`` and the own checks. It took 23 minutes 27 seconds
and exited 0. Neither ``signoff/pending`` nor ``tb/pending`` exists.

The base's final DEF is release 1.5's (sha256 bf4e450a), and the changed DEF is the one of run
026's ``make signoff --record`` (sha256 6b8343ba), against whose figures the record check passed
all 23 items. A first release run on commit 454624c stopped at the planted faults: the disk
holding ``/var/tmp`` filled while the faults' copies of the project were made beside old trial
folders (``No space left on device``), and 12 of 24 faults could not run. The old folders were
removed and the run was repeated on the next commit, which changes only the layout picture.

.. code-block:: text

   PASS  frozen      11 of 11     PASS  equiv        6 of 6      PASS  rtl          6 of 6
   PASS  faults      24 of 24     PASS  record      23 of 23     PASS  goals        8 of 8
   PASS  mutants      2 of 2      PASS  coverage     3 of 3      PASS  ir           2 of 2
   (lock, placement, size, structure, design, grid, bench, parasitics, electrical, slack,
    corners, crossings, macros, routing, lvs, gatesim, power, drc, clocks, constrained,
    exceptions and sdc passed)
   SIGNOFF PASS hiz_cull: 31 passed; not applicable: antenna, rebuilt, levels

   frozen figures: cells_added 2, cells_removed 0, cells_resized 0, cells_moved 0,
                   nets_rerouted 47
   faults eco_hold_polarity caught by equiv:registers: 6 of 5641 registers' next states differ
                   from the synthesised netlist: u_regs.culls_q[0], u_regs.culls_q[1] ...
   faults eco_wdata4_enable caught by equiv:registers: 10 of 5639 registers' next states differ
   faults group_gate_off: the command exited with 1 and printed 'the group is off with used flop'
   mutants all 96.667 % (at least 85), 29 of 30 caught
   mutants control 95 % (at least 70), 19 of 20 caught
   ir drop/VDD 2.7823 % (at most 3), 19.5 mV at clkbuf_leaf_8__3256_ (86.724, 125.01)
   ir drop/VSS 2.8803 % (at most 3), 20.2 mV at clkbuf_leaf_7__3256_ (85.536, 125.28)

   PASS skew spare groups: every flop of 2 groups turned on has an arrival at each corner
   PASS spares: 30 clusters as planned behind 5 gates, 24 used, 2 groups on with their gates
        on their TIEHI, every other gate off, every other input tied and output open
   PASS idle power ratio: 5.9% (at most 15%), standard cells 0.939 mW idle over 15.981 mW
   PASS netlist: build/handoff/views/hiz_cull.v (sha256 c9249794a4e6f55f) is equal to the new
        RTL's netlist build/eco/synth/hiz_cull.v
   PASS timing view shift SS: 72 arcs within 2 ps optimistic and 10 ps pessimistic of flat timing

Both faults of the gate-level patch rebuild the change on the base in the fault's copy
(``make metal-layout``) and are caught by sign-off's equivalence against the new RTL's netlist.
The two surviving mutants are release 1.5's, in the bank gate's enable (run 025). The draw puts
none on the change's new lines, which run 026's 21 hand-made mutants cover.

The views check first failed in development on the shift view at SS: ``scan_en``'s hold arc
against ``hclk`` was -115.8 ps in the view and -173.7 ps in flat timing. Flat timing freed the
turned-on spare gates after reading the constraints, and the timer then still passed no edge
through them in shift mode, so the path into the ``hclk`` spare flop's SE pin was missing. Freed
before the constraints, flat timing gives -115.7 ps. The loss of 56.5 ps against release 1.5's
-172.2 ps is that new path, and the integration notes give it to the top.

``make top-check`` on this layout's views (same final DEF, built in the development tree) passed
in both modes at SS, TT and FF, on the views and flat (16 minutes, three sessions at a time).

Against release 1.5
-------------------

Power, IR drop and the idle figures are estimates, on the SRAMs' typical-only abstracts and
the locked macro power. Standard-cell power is the project's power check.

=========================================== =================== ===================
Figure                                      1.5 (run 025)       1.6 (run 027)
=========================================== =================== ===================
Masks changed                               (base)              M1 to M5, V1 to V4
Masks held                                  (base)              V5, M6, V6, M7 and
                                                                the base layers
Nets rerouted                               (base)              47, 22 of them new
Spares used / left                          0 / 485             24 / 461 (20 logic
                                                                cells, 2 TIEHI, 2
                                                                gates)
Spare groups on                             0 of 5              2 of 5 (c01 on hclk,
                                                                c11 on clk)
Setup func SS / TT / FF                     +18.4 / +129.9 /    +19.5 / +131.2 /
                                            +186.1 ps           +185.7 ps
Hold func SS / TT / FF                      +23.7 / +13.7 /     +23.7 / +14.2 /
                                            +6.2 ps             +6.2 ps
Setup shift SS / TT / FF                    +234.5 / +435.1 /   +200.0 / +416.7 /
                                            +538.4 ps           +533.6 ps
Hold shift SS / TT / FF                     as func             as func
Worst slew at SS                            224.1 ps (70.0%)    224.1 ps (70.0%)
Worst capacitance at SS                     9.50 fF (41.2%)     9.50 fF (41.2%)
Clock-path slew SS / FF (own check)         59.9 / 44.2 ps      59.9 / 44.2 ps;
                                                                turned-on groups
                                                                35.9 / 25.4 ps
Core skew SS / FF (own check)               46.6 / 36.2 ps      46.7 / 36.2 ps
hclk skew SS / FF (own check)               3.8 ps at SS        23.2 / 11.4 ps, spare
                                                                flop latest
Standard cells, idle / workload             0.852 / 15.890 mW   0.939 / 15.981 mW
Spare flops' clock branch, idle             0.012 mW            0.073 mW
Idle over full load                         5.4%                5.9%
Total power (sign-off) / clock power        72.47 / 4.87 mW     72.57 / 4.93 mW
IR drop VDD / VSS                           2.78% / 2.88%       2.78% / 2.88%
Hold cells                                  627                 627
Wire length                                 327,391 um          327,898 um
Synthesized cells (reference netlist)       21,137              21,181
=========================================== =================== ===================

The idle figure rises by 0.087 mW, of which 0.061 mW is the clock of the two groups turned on
(``make power-breakdown`` on the changed netlist). ``make spare-group-power`` had projected
0.081 mW for the largest group alone in release 1.5. Setup at SS moved by +1.1 ps, which we
did not trace. Release 1.5's ``hclk`` skew was read by the own check on the rebuilt 1.5 layout
during this work, not in run 025. Shift setup at SS fell to +200.0 ps on the index
decode that the ``ID`` read-back now also loads (run 026).

Targets of the change, all met: SIGNOFF PASS with ``frozen`` judged, setup at SS at least
+15 ps, hold at SS and FF in both modes, slew and capacitance at SS at most 90% of their
limits, clock-path slew within the rule and core skew at most 80 ps with the turned-on flops
measured, IR drop at most 3% on each rail, idle at most 1.30 mW and 15% of full load, and the
grid straps unchanged (24.0% of the tracks on M6 and M7). The workload goal of 15.4 mW, carried
from release 1.5, is still missed (15.981 mW).
