047: the pair without its announce stage, on units with the open announce port
==============================================================================

Stage: ``make LEVEL=hiz_pair signoff SIGNOFF_FLAGS=--record`` on commit 474af82, in the build of
runs 045 and 046, after the four-lane unit's whole run. The pair's announce stage (head, two skid
entries and their gates) is gone: every announce that the pair accepts goes from the capture
register to its unit in the next cycle, and an assertion holds that the unit takes it then. The
units' announce ports stay open while ``ENABLE`` is cleared (run 045), so the pair never holds an
announce that a unit's interlock and stale marks cannot see. Sign-off gives **SIGNOFF OPEN**: 29
checks passed and ``drc`` open on its 'tool:' row. Every own check passes but the IR sum of the
levels, the other 'tool:' row.

.. image:: ../doc/images/hiz_pair/layout.png

The cases
---------

The bench's ``enable`` run gained both cases of the fault, each at ``u_even`` with the write that
clears its ``ENABLE`` and announces offered once a cycle through it. On the design as it stood
(commit 7598005) the pair took 5 and 4 of 12 announces, 2 of each in the last cycles before its
record port closed, and held those in its stage::

    tile (46,18) culled, the rules give survival (record 09724b92038110000000000000000003)
    RELOADS of u_even 2 after reloads announced behind seventeen EPOCHs while ENABLE of u_even
      was cleared outside 0..0
    tile (44,20) culled, the rules give survival (record 09628b14038110000000000000000002)
    TESTS of u_even 20 after tests behind announces taken while ENABLE of u_even was cleared
      outside 16..16

The first case's two held reloads were written after seventeen EPOCHs had passed their epoch
minus 2, and the second case's records were culled against the summary that the held announce
was about to replace. On this run's RTL every one of the 12 announces is taken in each case, all
12 reloads of the first are discarded as stale, and every record of the second survives. The
bench's port rules now expect ``dep_ann_ready`` high while a unit's ``ENABLE`` is cleared once
both units have been enabled, and at most 16 reloads waiting at the pair for one unit.

Figures
-------

=================================== ======================== ========================
Figure                              Run 044                  Run 047
=================================== ======================== ========================
Sign-off setup, func SS, TT, FF     +27.1, +120.2, +167.0 ps +5.5, +100.2, +143.9 ps
Sign-off hold, func FF, TT, SS      +5.2, +12.8, +31.8 ps    +2.9, +17.1, +31.3 ps
Sign-off setup, shift SS            +522.1 ps                +488.8 ps
Flat setup at func SS, hold at FF   +19.6, +7.7 ps           +26.1, +3.7 ps
Flat skew, clk at SS and FF         54.1, 49.4 ps            58.4, 57.8 ps
Clock-path slew at SS, clk and hclk 55.9, 48.2 ps            56.1, 49.2 ps
Worst slew and capacitance at SS    73% (232.4 ps), 19%      75% (239.1 ps), 18% (4.19 fF)
IR drop at the pair, VDD and VSS    1.69%, 1.40%             1.61%, 1.43% (estimate)
IR sum of the levels, VDD and VSS   4.10%, 3.90%             3.68%, 3.99% ('tool:' row)
Idle over full load (estimate)      10.0%, 3.781 of 37.923   9.7%, 3.691 of 38.071 mW
Power in the workload (estimate)    152.60 mW                152.86 mW
M4.W.3 markers ('tool:' row)        1,582, all on SRAM pins  1,582, all on SRAM pins
Cells synthesized (pair's own)      5,915                    5,726
Mutants, all and control            30 of 30, 18 of 20       30 of 30, 18 of 20
Coverage, lines and branches        99.4%, 99.2%             98.8% (859), 99.1% (338)
Planted faults caught               3 of 3                   3 of 3
Final DEF sha256                    7bcba7f1                 45f7fa5a
=================================== ======================== ========================

Setup at func SS is now the closest margin: +5.5 ps from the broadcast stage's head register to
``u_even``'s ``prim_data[101]`` pin, timed through the unit's new view. The flat timing of the
same path with both units' netlists and parasitics keeps +26.1 ps. Hold at FF, +2.9 ps, is a
depth input into its capture register.

The 'tool:' rows were tried again with sign-off 1.6d on this layout. The pin nodes read the same
1.13% (VDD) and 1.40% (VSS) as in every run since 035, and the IR sum, an upper bound that counts
the unit's straps twice, reads the unit's new drops (2.54% and 2.58%, run 045) plus those. The
1,582 M4.W.3 markers all lie on the SRAMs' M4 pins inside the units (``PASS nested SRAM markers``).
The draw left the same two mutants that no port shows: the cull root gate's enable stuck at 1 in
``u_even``, and the write-data load of ``u_odd``'s slave stuck open.

``make LEVEL=hiz_pair pictures`` wrote the layout picture and then failed its own size bar on
the routing picture (322 kB against 300 kB), which is not committed for the pair. Not run here:
the pair's hand-off views and top check on this layout, and a clean clone.
