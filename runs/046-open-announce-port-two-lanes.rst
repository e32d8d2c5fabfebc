046: two lanes with the open announce port
==========================================

Stage: ``make LEVEL=hiz_cull_l2 signoff SIGNOFF_FLAGS=--record`` on commit df5b0ec, in the
build that had just signed off the four-lane level (run 045). The level's sources take the same
RTL change and port cases as run 045, so its bench has the part ``enable_ports`` in the run
``reset_ports``, which failed on the design as it stood (``dep_ann_ready low at edge 131030``,
48 errors). It also takes the clock stage's new rule that no two clock buffers share a stretch of
rail (run 045), which leaves 6 of its 400 clock buffers sharing one. Sign-off gives **SIGNOFF
PASS** with 29 checks and 19 planted faults, and every own check passes.

.. image:: ../doc/images/hiz_cull_l2/layout.png

Trials on this RTL (``--only slack,clocks,electrical,power,ir``) read, on VDD and VSS and for
setup at SS: 2.54%, 2.73% and +19.0 ps before the rule, 2.34%, 1.96% and +30.9 ps with its first
version, which searched the buffer's own row only, and 2.31%, 1.98% and +23.7 ps with the rule
as committed. At two lanes the rule takes about 0.2 points off VDD and 0.75 off VSS.

Figures
-------

=================================== ======================== ========================
Figure                              Run 041                  Run 046
=================================== ======================== ========================
Sign-off setup, func SS, TT, FF     +30.4, +181.5, +241.2 ps +23.7, +183.1, +238.3 ps
Sign-off hold, func FF, TT, SS      +5.8, +14.1, +23.0 ps    +5.1, +12.6, +21.6 ps
Sign-off setup, shift SS            +197.5 ps                +209.9 ps
Worst slew and capacitance at SS    72.3% (231.2 ps), 49.0%  74.1% (237.2 ps), 44.6% (10.3 fF)
Clock-path slew at SS and FF (own)  54.2, 39.5 ps            55.0, 42.4 ps
Core skew, clk at SS and FF (own)   37.2, 26.2 ps            46.3, 28.1 ps
IR drop, VDD and VSS (estimate)     2.37%, 2.58%             2.31%, 1.98%
Grid straps on M6 and M7            24.0%, 24.1%             24.0%, 24.1%
SLVT share                          2.3%                     2.4%
Idle over full load (estimate)      6.7%, 0.732 of 10.856 mW 6.7%, 0.716 of 10.758 mW
Power in the workload (estimate)    62.69 mW                 62.56 mW, 52.14 of it macros
Hold cells                          685                      705
Cells synthesized, placed           17,146, 21,332           17,435, 21,906
Mutants caught, all and control     29 of 30, 19 of 20       29 of 30, 19 of 20
Coverage, lines and branches        100% (690), 100% (257)   100% (692), 100% (257)
Final DEF sha256                    5b949eeb                 34aec52d
=================================== ======================== ========================

The surviving mutants are again the two bank-gate enable mutants. Not run here:
``make LEVEL=hiz_cull_l2 release``, its hand-off views and top check, and a clean clone.
