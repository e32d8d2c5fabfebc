045: four lanes with the open announce port
===========================================

Stage: ``make signoff SIGNOFF_FLAGS=--record`` at ``hiz_cull`` on commit df5b0ec. The unit's
announce port now stays open from the first ``ENABLE`` after a core reset until the next reset,
so that an announce which the pair has already taken in while a unit's ``ENABLE`` is being
cleared reaches the unit's tracker at once. The RTL change is one flop in the ingest. The port
cases' patch gains the part ``enable_ports`` of the run ``reset_ports``, which failed on the
design as it stood (``dep_ann_ready low at edge 128259 with 0 reloads in flight, ENABLE being
cleared or 0``, 48 errors in all). Sign-off gives **SIGNOFF PASS** with 30 checks and 18
planted faults, and every own check passes.

.. image:: ../doc/images/layout.png

IR drop on the first layout
---------------------------

The first layout of the new RTL, with the flow of run 042, failed sign-off's ``ir`` in a trial
(``--only slack,clocks,electrical,power,ir``)::

    FAIL  ir           1 of 2 items passed, 386 s
            fail drop/VDD: 3.1573 % (at most 3), 22.1 mV at clkbuf_leaf_11__3257_ (87.426, 125.01)

The spot lies on the rail at y = 125.01 um, just under the lower queue macros, where run
042 also had its worst drop (2.97% at x = 97.4 um). Along that rail the stack under the VDD
strap at x = 84.16 um read 13.8 mV and the one at 92.16 um 10.7 mV, while the cells between
them read up to 22.1 mV: 8 to 11 mV of the drop was M1. Three BUFx16f queue leaf buffers (27 to
34 uW each in the workload, about 25 times a flop) stood within 5 um on that one stretch of
rail. The clock stage moves every clock buffer to the nearest point midway between a VDD and a
VSS strap, and here it had sent all three to the same point, x = 86.16 um, where legalization
set them side by side.

The clock stage now takes a point only while no other clock buffer stands on either rail of the
row at that point or at the points on either side, which share a stretch of rail with it. A
buffer with no free point in its row takes the nearest free one two, four or six rows away
within one strap pitch, and keeps the nearest point in its row only when there is none. A first
version that searched the own row alone still left the three buffers together, since the
spine's rows under the queue macros hold 15 clock buffers; its trial read 3.36%. With the row
search, 2 of 418 buffers share a stretch of rail at four lanes and 6 of 400 at two, and the
trial read 2.54% on VDD and 2.58% on VSS.

Figures
-------

=================================== ======================== ========================
Figure                              Run 042                  Run 045
=================================== ======================== ========================
Sign-off setup, func SS, TT, FF     +23.8, +128.1, +178.1 ps +41.1, +134.4, +184.6 ps
Sign-off hold, func FF, TT, SS      +4.6, +15.1, +25.6 ps    +1.6, +13.8, +23.2 ps
Sign-off setup, shift SS            +212.3 ps                +193.1 ps
Worst slew and capacitance at SS    85.5% (273.6 ps), 51.5%  82.9% (265.4 ps), 51.2% (11.8 fF)
Clock-path slew, SS and FF (own)    55.9, 46.0 ps            56.1, 44.3 ps
Core skew, clk at SS and FF (own)   50.4, 29.4 ps            52.9, 36.7 ps
IR drop, VDD and VSS (estimate)     2.97%, 2.50%             2.54%, 2.58%
Idle over full load (estimate)      5.4%, 0.855 of 15.885 mW 5.7%, 0.907 of 16.051 mW
Power in the workload (estimate)    72.43 mW                 72.61 mW, 57.10 of it macros
SLVT share                          4.7%                     7.6%
Hold cells                          708                      784
Cells synthesized, placed           21,100, 25,674           21,124, 25,775
Mutants caught, all and control     29 of 30, 19 of 20       29 of 30, 19 of 20
Coverage, lines and branches        100% (685), 100% (253)   100% (687), 100% (253)
Final DEF sha256                    54a3fbd9                 78487eb8
=================================== ======================== ========================

Hold at FF is now the closest margin: +1.6 ps from ``u_reduce.summary[3]`` to a summary
SRAM's write-data pin (``u_bank0.u_sum3.u_macro/wd_in[3]``), whose typical-only view asks for
50 ps of hold. The two surviving mutants are the bank-gate enable mutants of every earlier
run. Grid straps stay at 24.0% on M6 and M7.

The unit's hand-off views were written from this layout, passed their 26 checks, and are
committed in ``views/hiz_cull`` with the pair's abstract of the unit; sign-off's ``rebuilt``
found them equal (7 of 7). ``make top-check`` then passed on those views in both modes at SS,
TT and FF (``PASS top: 2 modes at SS and TT and FF, views and flat``). Not run here: ``make
release`` and a clean clone.
