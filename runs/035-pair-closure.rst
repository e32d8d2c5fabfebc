035: closure of the dual-unit cluster
=====================================

Stage: ``make LEVEL=hiz_pair signoff SIGNOFF_FLAGS=--record`` on commit 9ca92ff, on the pair's
routed layout (final DEF sha256 99927dda), in the same build as both unit levels' whole runs on the
sources with the assertion guards: ``make signoff`` at ``hiz_cull`` (SIGNOFF PASS, 32 checks,
base DEF bf4e450a and changed DEF 6b8343ba as released) and at ``hiz_cull_l2`` (SIGNOFF PASS, 30
checks, DEF b1f55394 as released). The pair's run ended **SIGNOFF FAIL**: 27 checks passed, ``levels``, ``slack``, ``power``, ``ir``, ``equiv``, ``lvs``,
``mutants`` and ``goals`` among them; ``drc`` and ``gatesim`` were open on their pending rows, and
``faults`` stopped because the planted fault ``pair_ready_one_unit`` no longer applied to the new
broadcast stage. That patch was written again (commit c07cc10), and ``signoff run --only faults``
then caught 3 of 3. The pair is closed on its locked outline but not signed off****.

.. image:: ../doc/images/hiz_pair/layout.png

Sign-off's summary
------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 49 s
   PASS  rtl          6 of 6 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 588 s
   OPEN  drc          3 of 4 items passed, 793 s
           fail rule/M4.W.3: 1688 of 'M4 vertical width may not be an even integer multiple ...
   PASS  slack        36 of 36 items passed, 937 s
   PASS  power        4 of 4 items passed, 1185 s
   PASS  ir           2 of 2 items passed, 1506 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR faults       2 of 3 items passed, 200 s
           error pair_ready_one_unit: patch exited with 1: 1 out of 1 hunk FAILED
   SIGNOFF FAIL hiz_pair (not signed off): 27 passed; failed: faults; open: gatesim, drc

Figures
-------

================================== ======================== ========================
Figure                             Run 033                  Run 035
================================== ======================== ========================
Die, core                          265.68 x 505.68 um       the same (goal 134,340 to
                                                            134,360 um2: 134,349)
Cells of the pair, synthesized     4,100, 1,521 flops       5,788, 2,598 flops
Setup at func SS, TT, FF           -39.1, +60.9, +107.7 ps  +16.3, +100.9, +144.9 ps
Setup at shift SS                  +511.3 ps                +560.2 ps
Hold at FF, TT, SS                 +2.6, +18.0, +31.9 ps    +4.5, +18.9, +38.3 ps
Flat timing, worst setup, hold     -39.4, +6.9 ps           +14.8, +6.9 ps
Resets' bound flat, to u_odd       -8.4 ps                  +27.3 ps (func SS)
Flat skew at SS, FF                59.6, 55.4 ps            65.8, 56.1 ps
Clock-path slew at SS, TT, FF      62.7, -, 59.4 ps         74.7, 71.6, 71.0 ps
IR drop VDD, VSS at the pair       not run (39.0, 65.1% in  1.53%, 1.81% (estimate)
                                   a trial)
IR sum of the levels               not judged               3.92%, 4.28% (upper bound)
Idle over full load                7.7%                     9.7%, 3.739 of 38.350 mW
                                                            (estimate)
Straps M6, M7                      24.3%, 19.9%             24.3%, 20.5%
SLVT share                         8.5%                     4.9%
Power, sign-off                    not run                  153.09 mW (145.13 mW in the
                                                            units)
Latency, tests a kcycle, reload    11; 8,000; 64            12; 8,000; 64
Mutants, coverage                  28/30, 17/20; 99.4%,     30/30, 18/20; 98.5%, 97.9%
                                   99.1%
DRC markers on SRAM pins           1,504                    1,688, all on the pins
================================== ======================== ========================

Misses of run 033 and their causes
----------------------------------

* **Setup on the inputs** (-39.1 ps at func SS, 17 endpoints). The worst path,
  ``prim_data[124]`` into ``u_broadcast.record[124]``, spent 14 ps at the port, 57 ps in a port
  buffer, 76 ps in the stage's input mux and 243 ps in seven hold buffers, and its capturing
  clock stood 69 ps ahead of the reference register's, derates included. Hold at FF counts from
  the reference register's clock pin, early, to the capturing register's, late, with no credit
  for the shared trunk, and the stage registers sat behind clock gates on the deepest branch,
  31 ps behind the reference at FF before derates. So every input needed about 78 ps of hold
  delay at FF, about 240 ps at SS. ``dep_valid`` into the beat skid gate's enable (-8.5 ps) met
  a gate clocked 190 ps ahead of the registers, with 66 ps of setup. The RTL now takes every
  data input straight into a capture register on the free-running clock, and each valid through
  one gate into its flag, with the stages of three entries behind them (commit 6268e2d, a change
  after the freeze that this report asked for). Latency is 12 cycles, one transfer a cycle still
  passes on every stream, and the bench's figures stay 8 lanes, 8,000 tests a kcycle and 64
  cycles a tile.
* **The chain's tail** (-20.8 ps into ``scan_out[10]``). The tail rule took the flop nearest the
  port from the chain's own stripe of flops, all at the north edge. Each chain now ends on the
  flop of its clock nearest its port, taken out before the flops are dealt.
* **Clock-path slew** (62.7 ps at SS). The tree builder bisects the whole die, units included,
  so the branch to the north edge ran through buffers of one load each, and one of them drove
  115 um of the north channel, zigzagging between M6 and M4 round the grid's straps. Each such
  buffer now moves to the middle of the channel path between its driver and its load, which
  cured the north branch; the west branch of run 035's tree still misses (Open, below).
* **IR drop** (39.0% and 65.1% on a trial without the SRAMs' power). Rails under an M6 strap of
  their own net had one stack to M7 a channel row, in the middle of the row, and some row ends
  lay up to 6.3 um from a VSS strap. The grid now copies the stack to every M7 strap of the net
  across the rail and puts a narrow strap by each such row end (commit 93f3dbd). The mended
  limits let sign-off's power and IR run at the pair.
* **Resets, flat** (``hresetn`` into ``u_odd``'s AHB synchronizer -8.4 ps). Repair had strung
  seven BUFx2 on ``hresetn``; both resets now reach ``u_odd`` on trunks of BUFx12f.
* **gatesim** (every item from seed 2 and all ones). The unit's assertions were guarded by the
  synchronized reset alone; they now wait until it has been seen asserted (commit 106ba93), and
  the unit levels' netlists and DEFs are unchanged. From all ones the COUNT_HOLD check that the
  locked metal-change patch adds still fires, since its own guard starts at all ones; it stays
  pending, as only a change to the locked patch could guard it.

Trials on the way
-----------------

=============================================== ========================= =======================
Layout                                          Flow, final (SS / FF)     Sign-off, func SS / FF
=============================================== ========================= =======================
Capture registers, one broadcast head by the    -71.1 / +6.2 ps           not run
north edge, chains ending on ``u_even``
Head held once for each unit                    -17.1 / +5.9 ps           not run (6,048 cells)
One head fenced into the east channel           +9.3 / +8.8 ps            +14.3 / +6.3 ps
Early register padded (flat skew 81.8 ps)       -0.4 / +8.1 ps            -18.7 / +6.4 ps
ECO setup margin 30 ps                          +13.2 / +8.1 ps           +4.6 / +6.4 ps
Chains back to u_even, u_odd, pair flops        +14.5 / +8.2 ps           +16.3 / +4.5 ps
=============================================== ========================= =======================

* With the pair's flops between the ``scan_in`` ports and ``u_odd``, sign-off's ``equiv`` and
  ``rtl`` failed on the 16 ``u_odd/scan_in`` pins: scan added after synthesis may rewire only the
  ports. With ``u_odd`` before ``u_even``, their 400 um link missed by 18.7 ps at SS.
* A copy of the broadcast head for each unit met the far unit's inputs, but took the pair's
  synthesized cells to 6,048, over sign-off's 1.5 times the 4,000 that the limits plan. The head
  is instead fenced into the east channel during global placement, half way between the units'
  primitive pins.
* The rst_n synchronizer's second stage stood 42 ps ahead of the pair's mean and set flat skew at
  81.8 ps; a register more than 30 ps ahead now takes leaf buffers.
* Sign-off's extraction read a 400 um unit-to-unit link 25 ps slower than the flow's, so the
  ECO's last setup repair keeps 30 ps in hand.

Worst paths
-----------

Worst setup at func SS, by class (flat timing of the pair with both units, run 035):

========================= ========= ================================================================
Class                     Slack     Path
========================= ========= ================================================================
ports                     +16.3 ps  ``scan_in[3]`` to ``u_even/scan_in[3]`` (sign-off, on the views)
u_even into the pair      +14.8 ps  ``u_even/u_queue.prim_ready`` to the broadcast head's gate enable
resets to ``u_odd``       +27.3 ps  ``rst_n`` to ``u_odd/u_core_reset_hclk.stage1``
between the units         +28.3 ps  ``u_even/u_retire.out_valid`` to ``u_odd``'s retire clock gate
inside a unit             +40.5 ps  a lane's summary register to its cull flop, as the unit alone
========================= ========= ================================================================

.. code-block:: text

                              0.4550    1.0692 ^ input external delay
     1    3.0873    0.0231    0.0100    1.0791 ^ scan_in[3] (in)
     1    2.0888    0.0181    0.0270    1.1062 ^ input5569/Y (BUFx2_ASAP7_75t_L)
                    0.0182    0.0009    1.1071 ^ u_even/scan_in[3] (hiz_cull)
                                        1.1071   data arrival time
                    0.0086    0.0001    1.1266 ^ u_even/clk (hiz_cull)
                             -0.0270    1.0996   clock uncertainty
                              0.0239    1.1234   library setup time
                                        0.0163   slack (MET)

The budget of ``scan_in`` counts from the pair's reference register, 614 ps late at SS, while
``u_even``'s clock pin stands at 293 ps and the unit's own registers about 256 ps behind it, so
the port path carries the 5% derate on the pair's whole arrival. Next we would try standing the
pair's registers some 15 ps earlier behind the units' pins than the 256 ps that the levelling
aims at, which moves the reference towards the units' own mean.

Worst hold at FF, by class:

========================= ========= ================================================================
Class                     Slack     Path
========================= ========= ================================================================
ports                     +4.5 ps   ``prim_data[114]`` to its capture register (sign-off)
inside a unit             +6.9 ps   ``u_queue.p_data[6]`` to a queue SRAM's write data, as alone
the pair                  +11.4 ps  a beat skid register to the next skid entry's SI
u_odd into the pair       +38.4 ps  ``u_odd/u_bank0.pass_ptr[7]`` to a beat capture register's SI
========================= ========= ================================================================

.. code-block:: text

                              0.0000    0.3467 v input external delay
     1    3.9771    0.0132    0.0070    0.3536 v prim_data[114] (in)
     1    0.4897    0.0092    0.0349    0.4083 v hold7585/Y (HB2xp67_ASAP7_75t_R)
     1    0.6683    0.0051    0.0129    0.4213 v hold7586/Y (BUFx2_ASAP7_75t_R)
                    0.0271    0.0040    0.4005 ^ u_broadcast.capture_record[114]$_DFF_P_/CLK
                              0.0080    0.4085   clock uncertainty
                              0.0083    0.4168   library hold time
                                        0.0045   slack (MET)

The capture registers stand on the free-running clock by the pins, so each input now needs about
35 ps of hold delay at FF instead of 78 ps. Next we would try the flow's hold margin at the ports
alone, since the flow's own timing read this path 3.7 ps better than sign-off.

Open
----

* **drc** (tool): 1,688 M4.W.3 markers on the enclosures of the units' grid vias over their SRAMs'
  M4 pins, all of them on those pins by ``pair-drc-markers``.
* **IR sum** (tool): sign-off draws each unit's whole current at one node on its middle feed row,
  1.13% and 1.40% there, so the sum reads 3.92% and 4.28%, an upper bound. The pair's own cells
  read 1.53% and 1.81%.
* **gatesim**: from all ones, the COUNT_HOLD check of the locked metal-change patch fires, since
  its own guard starts at all ones; seeds 1 to 3 pass.
* **Clock-path slew**: 74.7 ps at SS and 71.6 ps at TT at ``clkbuf_3_0_0_clk/A``. With the chains
  back in the order u_even, u_odd, pair, the builder reached the west channel through a string of
  four one-load buffers over about 500 um, which the midpoint moves even out to 124 um apart. A
  trial with double-width wires on the tree's long nets left three drivers over 56 ps in the ECO,
  and one that split every one-load net longer than 85 um with copies of its buffer met the limit
  at every driver, but its depth stood both units' clock pins 135 ps later (430 against 293 ps at
  SS), the pair's registers followed, and setup at func SS fell to -37.2 ps in the flow's timing
  (``u_even``'s ready into the broadcast gate). Neither was kept. The builder's own spacing
  (``-distance_between_buffers 80``) and an estimate on M5 instead of M7 gave the same tree.
  Next we would build the pair's tree from trunks of its own to each channel's registers, like
  the units' clock trunks, so that the strings and the levelling are planned together.
* **Top check**: ``make LEVEL=hiz_pair handoff`` passes every check on this layout, and
  ``make LEVEL=hiz_pair top-check`` fails on the views only. Flat, every budget holds (ports +30.0
  ps of setup and +25.2 ps of hold at func SS, resets +26.4 and +69.1 ps), while on the ports
  that pass through the units the views differ from flat by up to 14.2 ps (``scan_in``) and 50.1
  ps (``scan_en`` in shift mode), beyond the bounds. Not traced (integration notes).
* The pair's grid repeats the unit grid's steps for shadowed rails and row ends (about 46 lines
  of ``flow/hiz_pair/pdn.tcl`` against ``flow/hiz_cull/pdn.tcl``), and the skew report repeats the
  layout stages' reading of a level's unit views (8 lines); neither is shared yet.
* The release of all three levels from one clean clone was not run.

What was not run: a second whole run after the fault's patch was written again (only ``--only
faults``).
