042: four lanes with the slew repair after the second hold round
=================================================================

Stage: ``make signoff SIGNOFF_FLAGS=--record`` at ``hiz_cull`` on commit 2c02258. Run 040 had
passed sign-off with its worst slew at SS 299 ps (93.4% of 320 ps), over the 90% margin of the
floorplan notes, at a delay cell that the ECO's second hold round had put alone on a queue
SRAM's write-data input (``hold6792`` to ``u_queue.u_copy1_lo.u_macro/wdata_in[13]``, 12.9 fF).
That round came with the two-lane level's hold settings in run 040, and no slew repair followed
it. The ECO now runs the slew and capacitance repair after it, as after the first round.
Sign-off gives **SIGNOFF PASS** with 30 checks and 18 planted faults, and every own check
passes. The two-lane level's layout is unchanged by the change (DEF 5b949eeb again), so run
041 stands for it.

.. image:: ../doc/images/layout.png

Figures
-------

=================================== ======================== ========================
Figure                              Run 040                  Run 042
=================================== ======================== ========================
Sign-off setup, func SS, TT, FF     +23.8, +128.2, +179.0 ps +23.8, +128.1, +178.1 ps
Sign-off hold, func FF, TT, SS      +4.3, +15.2, +25.6 ps    +4.6, +15.1, +25.6 ps
Sign-off setup, shift SS            +212.3 ps                +212.3 ps
Worst slew and capacitance at SS    93.4% (299 ps), 56.2%    85.5% (273.6 ps), 51.5% (11.9 fF)
Clock-path slew, SS and FF (own)    56.1, 46.0 ps            55.9, 46.0 ps
Core skew, clk at SS and FF         50.4, 29.4 ps            50.4, 29.4 ps
IR drop, VDD and VSS (estimate)     2.97%, 2.49%             2.97%, 2.50%
Idle over full load (estimate)      5.4%                     5.4%, 0.855 of 15.885 mW
Power in the workload (estimate)    72.43 mW                 72.43 mW, 57.11 of it macros
Hold cells                          708                      708
Final DEF sha256                    6c4e4061                 54a3fbd9
=================================== ======================== ========================

The worst slew at SS is now ``hold6793/Y``, 273.6 ps, a delay cell of the same kind. Grid
straps (24.0% on M6 and M7), SLVT share (4.7%), cells (21,100 synthesized, 25,674 placed),
mutants (29 of 30, 19 of 20) and coverage (100% of 685 lines and 253 branches) are as in run
040. The worst VDD drop, 20.8 mV (2.97%) at ``rebuffer345`` under the lower queue macros' halo,
is the closest margin of the level.

The unit's views were written again from this layout and committed (``views/hiz_cull``), and
sign-off's ``rebuilt`` check found them equal to the hand-off's (7 of 7). ``make top-check``
then passed on those views in both modes at SS, TT and FF (``PASS top: 2 modes at SS and TT and
FF, views and flat``). Not run here: ``make release`` and a clean clone.
