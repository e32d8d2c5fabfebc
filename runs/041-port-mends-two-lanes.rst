041: the port mends, two lanes
==============================

Stage: ``make LEVEL=hiz_cull_l2 signoff SIGNOFF_FLAGS=--record`` on commit f0acfaf, in the
build that had just laid out the four-lane level. The level's sources take the port cases'
patch between release 1.6's patch and the lane count's patch, so its bench has the
``reset_ports`` run, and its RTL the three mends at the ports. Sign-off gives **SIGNOFF PASS**
with 29 checks and 19 planted faults, and every own check passes, the latency stream among
them.

.. image:: ../doc/images/hiz_cull_l2/layout.png

Changes
-------

The level sources the four-lane block's setup, grid and clock scripts, so it takes their new
steps: the shadowed rails' stacks 2 um to either side of each full-width M7 strap, ICGx2 spare
group gates and the sizing of late clock gates. Its own settings already picked the port
budgets' reference register on the wires and repaired hold twice. Commit 4bf7c3a then gave the
four-lane level a trunk-drive aim 4 ps under the clock-path limit, and the level sets its own
aim at the limit (``clock_stage_margin`` 0), which its tree meets once routed (54.2 ps at SS),
so that commit leaves its stages as run here.

Figures
-------

=================================== ======================== ========================
Figure                              Run 031 (release 1.7)    Run 041
=================================== ======================== ========================
Sign-off setup, func SS, TT, FF     +28.6, +198.3, +256.4 ps +30.4, +181.5, +241.2 ps
Sign-off hold, func FF, TT, SS      +5.5, +13.7, +25.9 ps    +5.8, +14.1, +23.0 ps
Sign-off setup, shift SS            +167.7 ps                +197.5 ps
Worst slew and capacitance at SS    69.3%, 37.7%             72.3% (231.2 ps), 49.0% (11.3 fF)
Clock-path slew at SS (own check)   54.3 ps                  54.2 ps
Core skew, clk at SS and FF         27.1, 15.8 ps            37.2, 26.2 ps
IR drop, VDD and VSS (estimate)     2.58%, 2.47%             2.37%, 2.58%
Grid straps on M6 and M7            24.0%, 24.1%             24.0%, 24.1%
SLVT share                          2.8%                     2.3%
Idle over full load (estimate)      6.8%                     6.7%, 0.732 of 10.856 mW
Power in the workload (estimate)    62.9 mW                  62.69 mW, 52.15 of it macros
Cells synthesized, placed           17,176, 21,316           17,146, 21,332
Mutants caught, all and control     29 of 30, 19 of 20       29 of 30, 19 of 20
Coverage, lines and branches        100%, 100%               100% (690), 100% (257)
Final DEF sha256                    b1f55394                 5b949eeb
=================================== ======================== ========================

The worst VSS drop now lies at a queue clock leaf buffer under the queue macros
(``clkbuf_leaf_8__3226_``, 18.1 mV), and VDD's at its neighbour (16.6 mV). The surviving
mutants are the two bank-gate enable mutants that survive at four lanes too.

Not run here: ``make LEVEL=hiz_cull_l2 release``, its hand-off views and top check, and a
clean clone.
