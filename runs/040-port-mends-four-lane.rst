040: the port mends, four lanes laid out from RTL
==================================================

Stage: ``make signoff SIGNOFF_FLAGS=--record`` at ``hiz_cull`` on commit 4bf7c3a, after four
layouts of the same RTL that each failed one check. The four-lane level is now built by the flow
from the tree with the locked metal-change patch and the port cases applied to a copy
(``build/eco/src``), as the two-lane level is, and no longer by the metal-only stage on release
1.5's base. Sign-off gives **SIGNOFF PASS** with 30 checks and 18 planted faults, and every own
check passes.

.. image:: ../doc/images/layout.png

Changes
-------

The RTL takes three mends at the ports. The AHB slave's held index, direction and offset check
load only while no request is open, so an ``hresetn`` that cuts an access can no longer give a
request that the core still performs the next transfer's address. ``prim_ready``,
``dep_ann_ready`` and ``dep_ready`` are their flops ANDed with the synchronized core reset, so
no transfer is taken at the edge at which the logic behind them is reset. The bench's new run
``reset_ports`` failed on the RTL as it stood (24 of 564 cut points changed a register, and a
transfer was taken at the third edge on all three inputs) and passes on the mended RTL. The
reset's path into the three readies reads +143 ps (``dep_ann_ready``) and +149 ps
(``prim_ready``) at SS in sign-off, since the port budgets count from a register's clock pin.

The first layout (DEF 091caae0) passed every check but ``ir``: 22.8 mV (3.26%) on VSS at
``rebuffer2257`` (100.76, 125.28), on the shadowed rail under the lower queue macros' halo. That
rail read 16 to 23 mV between its stacks at the M7 straps 8 um apart, against 11 to 13 mV on the
rails beside it. The cells on it draw little, so the drop was the 4 um of M1 between a cell and
the nearest stack. Two cuts in each stack instead of one gave 3.18%, and the worst point moved
to a clock leaf buffer on the same rail. Copies of the stack 2 um to either side of each
full-width strap gave 2.95% (VSS) on the next layout. Their first placement also copied the
stack beside the narrow row-end straps, which broke the via and M4 spacing rules at 20 to 31
places. Full-width straps only, and no copy within 1 um of any row-end strap, passed drc.

Each new grid also gave a new placement, and the clock stage's trunk drive stopped twice on it:
once at a repeater ahead of a repeater on a spare group's clock net (driven by an ICGx1, so the
group gates are now ICGx2), and once with splitting turned on, after five rounds, on a net
driven by a root clock gate that the repair could not size. The repair now gives a late clock
gate the next larger gate of its kind. Splitting stays off at four lanes, where repeaters
converged in two rounds.

Sign-off's hold at FF read -0.8 ps on one of those trials, at a queue SRAM's write-data input.
The level now takes the two-lane level's hold settings: the port budgets' reference register
is picked again on the wires, and the ECO repairs hold once more after power recovery.

The layout with all of that (DEF 39cc03f4) passed sign-off (30 checks, hold +3.6 ps at FF,
setup +20.7 ps at SS, IR 2.97%), but the project's clock-path slew check read 63.0 ps at SS at
``clkbuf_leaf_10__3257_/A`` (limit 60). Its driver, ``clkbuf_leaf_2__3257_``, is a BUFx16f
that feeds five queue clock gates and five leaf buffers up to 55 um away, and the ECO stage had
already printed that it could not size it further. The clock stage's trunk drive judged it on
placement estimates, which read 7 ps under the routed wire there. The trunk drive now aims 4
ps under the limit (``clock_stage_margin``, four lanes only), which put 13 repeaters on six
nets, and the worst clock-path pin reads 56.1 ps at SS.

Figures
-------

=================================== ======================== ========================
Figure                              Run 027 (release 1.6)    Run 040
=================================== ======================== ========================
Sign-off setup, func SS, TT, FF     +19.5, +131.2, +185.7 ps +23.8, +128.2, +179.0 ps
Sign-off hold, func FF, TT, SS      +6.2, +14.2, +23.7 ps    +4.3, +15.2, +25.6 ps
Sign-off setup, shift SS            +200.0 ps                +212.3 ps
Worst slew and capacitance at SS    70.0%, 41.2%             93.4% (299 ps), 56.2% (12.9 fF)
Clock-path slew, SS and FF (own)    59.9, 44.2 ps            56.1, 46.0 ps
Core skew, clk at SS and FF         46.7, 36.2 ps            50.4, 29.4 ps
IR drop, VDD and VSS (estimate)     2.78%, 2.88%             2.97%, 2.49%
Grid straps on M6 and M7            24.0%, 24.0%             24.0%, 24.0%
SLVT share                          5.3%                     4.7%
Idle over full load (estimate)      5.9%, 0.939 of 15.981 mW 5.4%, 0.855 of 15.886 mW
Power in the workload (estimate)    72.57 mW                 72.43 mW, 57.11 of it macros
Cells synthesized, placed           21,181, 25,683           21,100, 25,674
Spares                              20 used, 2 groups on     none used, 5 gates off
Mutants caught, all and control     29 of 30, 19 of 20       29 of 30, 19 of 20
Coverage, lines and branches        100%, 100%               100% (685), 100% (253)
Planted faults caught               24 of 24 (release)       18 of 18 (3 more at release)
Final DEF sha256                    6b8343ba                 6c4e4061
=================================== ======================== ========================

The worst VDD drop lies at ``rebuffer345`` (97.42, 125.01), on the row under the lower queue
macros' halo again, 20.8 mV, and the worst VSS drop at a queue clock leaf buffer beside it (17.5
mV). The worst slew at SS is a hold buffer, ``hold6792/Y``, at 299 ps on 12.9 fF, within
sign-off's 320 ps limit but over the 90% margin that the floorplan notes keep (Slew and
capacitance margin). The cell was put there by the ECO's second hold round, which no slew
repair followed; run 042 adds that repair and lays the level out again. The two surviving mutants are the bank
gate's enable mutants of release 1.5 (``wr_read[0]`` stuck at 1, ``wr_book != 0`` inverted).
The planted faults are the level's 18 without the metal-only change's three; the three
release-only view faults need ``make release``.

The first layout's own checks passed, as did the second's but for the clock-path slew. Not run
here: ``make release`` (the release bars), a clean clone, and ``make top-check`` on the new
views.
