043: the pair on the mended units
=================================

Stage: ``make LEVEL=hiz_pair signoff SIGNOFF_FLAGS=--record`` on commit c635387, in the build
that had just made run 042 at ``hiz_cull``, then ``make LEVEL=hiz_pair -k checks`` again after
the own checks' paths were mended. The pair's RTL takes the announce path and counts and the
readies gated by reset, its bench the port cases, and its units run 042's layout (DEF
54a3fbd9) through the committed views. Sign-off gives **SIGNOFF OPEN**: 29 checks passed,
``gatesim`` among them from every start, and ``drc`` open on its 'tool:' row. Two own checks
failed: the clock-path slew of ``hclk`` and the IR sum of the levels (a 'tool:' row).

Changes and findings
--------------------

The pair's own checks still read the unit's layout in ``build/eco/pnr``, where the metal-only
stage had put it, and the scan, four-state, power, layer and marker checks failed on the
missing files. They now read ``build/pnr``, and the flat skew and clock-path slew count no
turned-on spare group, since the units turn none on. Every check then ran.

``gatesim`` passes from the random and the all-ones starts (24 of 24), since the locked patch's
COUNT_HOLD check now also waits for the synchronized reset to have been seen, so the pending row
``hiz_pair:gatesim`` is removed.

Aiming the pair's registers at the mended units' register mean (285 ps on ``clk``, 119 ps on
``hclk``, against release 1.6's 256 and 92) was tried before this run and left the broadcast
head's link into ``u_even`` 4.9 ps short of setup at SS, so the pair keeps release 1.6's aim.

The clock-path slew check failed on ``hclk``:

.. code-block:: text

   FAIL clock slew SS hclk: worst 70.4 ps at clkbuf_0_hclk/A (at most 60), 3 of 305 clock-path pins over

The ``hclk`` port's net feeds the two units' trunk buffers beside the pin and the root of the
pair's own ``hclk`` tree, which has one sink, the data-phase select, and which the builder had
put 39 um of wire from the port. Three BUFx16f inputs and that wire behind the port's BUFx2
read 70.4 ps. The root now moves beside its port when the builder puts it more than 10 um in,
which ``clk``'s root at 3.5 um does not need; a trial read 48.2 ps on ``hclk`` (run 044).

Figures
-------

=================================== ======================== ========================
Figure                              Run 038                  Run 043
=================================== ======================== ========================
Sign-off setup, func SS, TT, FF     +15.1, +95.1, +135.9 ps  +15.9, +113.2, +161.2 ps
Sign-off hold, func FF, TT, SS      +3.2, +19.4, +38.1 ps    +3.0, +10.1, +22.3 ps
Sign-off setup, shift SS            +564.2 ps                +510.7 ps
Flat setup and hold, func SS and FF +12.9, +6.9 ps           +19.6 ps (SS), +7.3 ps (FF)
Flat skew, clk at SS and FF         61.1, 57.3 ps            52.3, 48.1 ps
Clock-path slew at SS, clk and hclk 59.9 ps (all pins)       55.9 ps, 70.4 ps (failed)
IR drop at the pair, VDD and VSS    1.58%, 1.77%             1.70%, 1.40% (estimate)
IR sum of the levels, VDD and VSS   3.92%, 4.28%             4.10%, 3.90% ('tool:' row)
Idle over full load (estimate)      9.8%                     10.0%, 3.778 of 37.868 mW
Power in the workload (estimate)    153.15 mW                152.56 mW
M4.W.3 markers ('tool:' row)        1,634                    1,706, all on SRAM pins
Pair's cells, synthesized           5,787                    5,915
Mutants, all and control            30 of 30, 18 of 20       29 of 30, 17 of 20
Coverage, lines and branches        98.5%, 97.9%             98.5%, 96.4%
Planted faults caught               3 of 3                   3 of 3
Final DEF sha256                    9e8dfea6                 5160d117
=================================== ======================== ========================

The pair's own logic grew by 128 cells with the reload counts, the announce bypass and the
beats' end flags; the owner FIFO shrank from 34 to 32 entries.

Sign-off's draw left four mutants alive. Two cannot be seen at the ports: the cull root gate's
enable stuck at 1 in ``u_even`` (power only), and the slave's write-data load stuck open in
``u_odd``, which a bus that holds write data through the wait states, as AHB requires, does not
show. Two can: the announce stage's skid entries never popped (``pair_reload.sv``, line 108),
which only a unit's ports closing with announces in flight exercises, and a unit's
``dep_ann_ready`` dropping for a cycle after each announce (``rld_ingest.sv``, line 79), which
only lowers the announce rate. The bench takes cases for both (run 044).

Not run here: the pair's hand-off views and top check.
