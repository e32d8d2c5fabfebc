020: DW_PASS as a metal-only change on release 1.2
===================================================

Stage: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit d987835 with an empty
``build/``. make rebuilt release 1.2's base from its own sources, found its final DEF equal to
run 019's (sha256 55dbe9dd), made the change on it, and ran the sign-off command and the own
checks. It took 16 minutes 15 seconds and exited 0. ``runs/signoff.csv`` was recorded from it.

The change
----------

Revision 2 of the block adds ``CTRL.DW_PASS`` and reads 0x48495A02 in ``ID``. The RTL change is
three lines of logic (the register, its read-back and the gating term at the walker's test
decision), carried with the model, testbench and case changes in ``eco/dw_pass.patch``. The
layout change connects 11 spares in clusters c01, c03 and c18 and routes 30 nets. The floorplan
notes ("Metal-only change") give each spare, net and reason.

Two things were found on the way. The walker's test decision takes ``CULL_OFF`` on ``net336``,
whose wires run on M6. A first edit moved that pin and changed three M6 shapes and two V5 vias,
so the new term went to pin C of the same AND, which has no wire above M3. The equivalence job
of the project's own proof, with a free register search, proved the edited netlist in 11 s but
left the same connections undecided once they were written in another instance order, so the
job against a netlist now pairs registers by name and takes clock gates as enables (tools
notes, "Equivalence").

Sign-off
--------

.. code-block:: text

   PASS  frozen       11 of 11 items passed      ports, base_layers, clock_tree, placement,
                                                 pins, pin_order, outline, layer V5, M6, V6, M7
   PASS  equiv        6 of 6 items passed        against the new RTL's netlist
   PASS  rtl          6 of 6 items passed
   PASS  faults      16 of 16 items passed
   PASS  goals        8 of 8 items passed        setup_slack_func_SS_ns 0.050773 (at least 0.03)
   SIGNOFF PASS hiz_cull: 30 passed; not applicable: antenna, rebuilt, levels, record

   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
                   nets_rerouted 30
   faults eco_term_polarity caught by equiv:registers: 10 of 5638 registers' next states
                   differ from the synthesised netlist: u_walker.r_tested, u_walker.w_banks[0] ...

The record check was not applicable, since this run wrote the file. Every other check passed,
among them bench (with the new case), coverage (100% lines and branches), mutants (30 of 30,
20 of 20), gatesim, drc, lvs, ir and power.

Sign-off's draw of 30 mutants puts none on the new lines (a draw with another seed put one
there, DW_PASS stuck at 0 after a write, and the ahb run caught it). Six mutants of the new
lines were therefore made by hand, each in a copy of the patched sources, and each failed the
bench:

============================================== ==============================================
Mutant                                         Failing runs
============================================== ==============================================
gating term inverted (``~(~cfg_dw_pass & ..)``) cases, random seed 1, random wrap
gating term without its inversion              10 of 11 runs (all but idle)
``DW_PASS`` not cleared by the core reset      reset_core, reset_both (CTRL reads 0x8)
``CTRL`` read-back without bit 3               cases (registers), ahb, reset_ahb
``ID`` left at 0x48495A01                      cases, ahb, reset_core, reset_ahb, reset_both
``NO_CULL`` in place of ``DEPTH_WRITE``        cases (dw_pass), random wrap
============================================== ==============================================

Own checks, all PASS, and ``make eco-equiv``, whose two proofs (the new RTL's netlist against
the new RTL, and the changed netlist against that netlist, register by register) both passed:

.. code-block:: text

   PASS spares: 30 clusters as planned, 11 used, every other input tied and output open
   PASS scan shift: 16 chains, 5637 scan flops, longest chain 373, 0 faults
   PASS four-state reset: 0 faults, 5456 samples of 6 control outputs after 25 ns of both resets
   PASS idle power ratio: 13.5% (at most 15%)

Masks
-----

The layers of the changed DEF against the base, shape by shape (all nets and special nets):

===================  ============================
Layers               Shapes removed / added
===================  ============================
M1, V1               79 / 84 each (pin vias)
M2 / V2              393 / 375, 140 / 138
M3 / V3              333 / 468, 45 / 138
M4 / V4              93 / 548, 10 / 190
M5                   15 / 311
V5, M6, V6, M7       unchanged
===================  ============================

Before and after
----------------

=========================================== =================== ===================
Figure                                      Run 019 (1.2)       Run 020 (1.3)
=========================================== =================== ===================
Masks changed                               (base)              M1 to M5, V1 to V4
Masks held                                  (base)              V5, M6, V6, M7 and
                                                                the base layers
Nets rerouted                               (base)              30
Spares used / left                          0 / 480             11 / 469
Setup at SS                                 +51.0 ps            +50.8 ps
Hold at FF / SS                             +5.1 / +23.0 ps     +5.2 / +23.1 ps
Shift setup at SS                           +262.4 ps           +209.0 ps
Worst slew at SS                            276.0 ps (86.3%)    276.0 ps (86.3%)
Worst capacitance at SS                     11.98 fF (52.0%)    11.98 fF (52.0%)
Core skew at SS / FF                        48.1 / 33.0 ps      48.1 / 33.0 ps
Power, total                                66.89 mW            66.90 mW
Idle over full load                         13.5%               13.5%
IR drop VDD / VSS                           2.58% / 2.65%       2.58% / 2.65%
Hold cells                                  773                 773
Wire length                                 326,229 um          326,538 um
=========================================== =================== ===================

Power, IR drop and the idle ratio are estimates, since they rest on the SRAMs' typical-only
abstracts and the specification's macro power.

Shift setup fell because ``u_regs._0188_``, the index decode "bit 1 or 0", drives three more
pins at cluster c01. Its NAND2 now has a slew of 214.5 ps at the far pin (67% of the limit), and
the crossing from ``u_ahb.req_index[0]`` to the ``COUNT`` registers, bounded by one core period
in both modes, has 209.0 ps left. In functional mode the worst setup path is elsewhere and
moved by 0.2 ps. The new nets' worst slew is that 214.5 ps; the worst pin of the block is still
``hold5175/Y``. At the changed pins the flow's timing at SS gives setup slack of 159.9 ps at the
walker's pin C (277.7 ps in 1.2), 255.3 to 390.7 ps at the three read-data flops and 430.5 ps
at the new register, and hold of at least 59.6 ps at FF.

Spares left by kind: INVx2 58, BUFx2 30, NAND2x1 60, NOR2x1 57, AOI22x1 28, OAI22x1 29, XOR2x1
30, XNOR2x1 30, AO22x1 28, TIEHIx1 30, SDFHx1 59, with the 30 ties. Clusters c01 (11 left of
16), c03 (12) and c18 (14) gave them; the other 27 are whole.

The run table's overflow column gives the change's own global route, which had none on the 30
nets; the base's global route keeps its 51 tracks of overflow from run 018, since the change
does not repeat it. The held special wires are not counted as used capacity by the global
router, so its figure says little here; the detailed route ended with no violation.

Not run here: ``make handoff`` and ``make top-check`` (run 021 and the integration notes).
