044: the pair with its hclk root at the port, recorded
======================================================

Stage: ``make LEVEL=hiz_pair signoff SIGNOFF_FLAGS=--record`` on commit dd72f40, in the build of
run 042, with the pair bench's two new cases of commit 573b43e in the tree (they were committed
during the run; the report's checksum of ``tb/pair/hiz_pair_tb.sv`` is that commit's). The
root of the pair's own ``hclk`` tree now stands beside the port, and the pair's own checks read
the unit's layout in ``build/pnr``. Sign-off gives **SIGNOFF OPEN**: 29 checks passed and
``drc`` open on its 'tool:' row. Every own check passes but the IR sum of the levels, the other
'tool:' row.

.. image:: ../doc/images/hiz_pair/layout.png

Changes
-------

The clock stage moved ``clkbuf_0_hclk`` from 39 um of wire inside the die to the port, and the
``hclk`` port's net now reads 48 ps at its worst pin at SS (70.4 ps in run 043). The ``clk`` root
stands 3.5 um from its port and did not move.

The bench's ``enable`` run now ends with announces offered once a cycle to a unit whose
``ENABLE`` is being cleared, so that the pair holds two of them in its announce stage until
``ENABLE`` is set again, and the ``directed`` run with bursts of eight announces that must each
be taken in the cycle offered. Each failed, by the bench's own checks, on the mutant that run
043's draw left alive there (the skid pop stuck off; a unit's announce ready dropping for a
cycle after each take), built by hand in a scratch copy. The draw of this run left only the two
mutants that no port shows: the cull root gate's enable stuck at 1 in ``u_even``, and the
write-data load of ``u_odd``'s slave stuck open, which a bus that holds its write data through
the wait states does not show. The stage's second skid entry was not reached: the pair takes
at most two announces after a unit's ready falls with these ports, and we did not trace whether
the entry can be filled at all.

Figures
-------

=================================== ======================== ========================
Figure                              Run 043                  Run 044
=================================== ======================== ========================
Sign-off setup, func SS, TT, FF     +15.9, +113.2, +161.2 ps +27.1, +120.2, +167.0 ps
Sign-off hold, func FF, TT, SS      +3.0, +10.1, +22.3 ps    +5.2, +12.8, +31.8 ps
Sign-off setup, shift SS            +510.7 ps                +522.1 ps
Flat setup at func SS, hold at FF   +19.6, +7.3 ps           +19.6, +7.7 ps
Flat skew, clk at SS and FF         52.3, 48.1 ps            54.1, 49.4 ps
Clock-path slew at SS, clk and hclk 55.9, 70.4 ps (failed)   55.9, 48.2 ps
Worst slew and capacitance at SS    67% (215.8 ps), 18%      73% (232.4 ps), 19% (4.34 fF)
IR drop at the pair, VDD and VSS    1.70%, 1.40%             1.69%, 1.40% (estimate)
IR sum of the levels, VDD and VSS   4.10%, 3.90%             4.10%, 3.90% ('tool:' row)
Idle over full load (estimate)      10.0%                    10.0%, 3.781 of 37.923 mW
Power in the workload (estimate)    152.56 mW                152.60 mW
M4.W.3 markers ('tool:' row)        1,706                    1,582, all on SRAM pins
SLVT share                          0.4%                     2.5%
Mutants, all and control            29 of 30, 17 of 20       30 of 30, 18 of 20
Coverage, lines and branches        98.5%, 96.4%             99.4%, 99.2%
Planted faults caught               3 of 3                   3 of 3
Final DEF sha256                    5160d117                 7bcba7f1
=================================== ======================== ========================

The IR sum reads the unit's own worst drop (2.97% on VDD, 2.50% on VSS, run 042) plus the
pair's drop at the units' pin nodes, 1.13% and 1.40%, as in every run since 035: the 'tool:' row
stands. Every M4.W.3 marker lies on an SRAM's M4 pin inside a unit (``make LEVEL=hiz_pair
pair-drc-markers``).

Not run here: the pair's hand-off views and top check on this layout, and a clean clone.
