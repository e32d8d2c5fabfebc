018: spare cells, electrical margins and setup at the clock stage
=================================================================

Stage: eleven trial layouts from the floorplan (about three minutes each at 8 threads), five of
them read by sign-off's ``--only`` groups, then ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh clone of d198665 with an empty ``build/`` (16 minutes 19 seconds, exit 0). The clean run
gave the final DEF of the last trial (sha256 55dbe9dd), so the trial figures below for that
layout are those of the run.

.. code-block:: text

   PASS  slack       36 of 36     PASS  electrical 13 of 13     PASS  clocks      16 of 16
   PASS  ir           2 of 2      PASS  power        4 of 4     PASS  equiv        6 of 6
   PASS  structure    7 of 7      PASS  rtl          6 of 6     PASS  faults      15 of 15
   figures: power_mw=66.894 period_ns=0.909 setup_slack_ns=0.050963 hold_slack_ns=0.005133
   SIGNOFF PASS hiz_cull: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   slew/func/SS 0 pins over; worst hold5175/Y 0.276 ns (at most 0.32)
   capacitance/func/SS 0 pins over; worst hold5175/Y 11.98 fF (at most 23.04)
   drop/VDD 2.584 % (at most 3), 18.1 mV at clkbuf_leaf_26__3254_ (104.058, 70.47)
   drop/VSS 2.651 % (at most 3), 18.6 mV at hold5811 (99.873, 125.82)

   PASS spares: 30 clusters as planned, every input tied and every output open
   PASS clock slew slow clk: worst 69.6 ps at u_queue.clockgate$_6/CLK (at most 80), 0 of 6938 clock-path pins over
   PASS clock slew fast clk: worst 59.7 ps at u_reduce.clockgate$_2/CLK (at most 65), 0 of 6938 clock-path pins over
   PASS idle power ratio: 13.5% (at most 15%), standard cells 2.035 mW idle over 15.054 mW workload

Trials
------

Sign-off figures are from ``signoff run --only`` on the trial's DEF. Hold cells are those that
the repairs added (``make buffer-classes``).

===== =============================================== ======== ======= ====== ====== ======================
Trial Change                                          Setup SS Hold FF Slew   Hold   Outcome
                                                                       SS     cells
===== =============================================== ======== ======= ====== ====== ======================
1     spares on spans between macro boxes             -        -       -      -      spans from rows
2     spans from rows, 36 clusters; slew margin       -        -       -      1,205  margin after hold
      before hold repair too                                                         repair only
3     30 clusters; margin after hold repair only      +39.6    +1.9    72%    859
4     trial 3 without margins                         -        -       -      -      same DEF as trial 3
5     clock-path limits in the constraints; clock     +58.4    +2.6    83%    1,183  kept
      stage aims at 30 ps; setup after hold
6     trial 5 with the clock stage at 5 ps            -        -       -      1,119* hold rise not from
                                                                                     the clock stage
7     HB2 port buffers on depth and primitive inputs  +59.2    +4.6    75%    834    kept; IR 3.06%
8     trial 7 with a slew margin of 15% for 12%       -        -       -      -      same DEF as trial 7
9     row-end straps searched out to 3 um             -        -       -      -      M7 share 25.2%
10    row-end straps 0.16 um wide                     +62.2    +0.8    89%    -      kept; clock gate at
                                                                                     85.8 ps
11    long clock wires buffered after the tree        +51.0    +5.1    86%    773    run 018
===== =============================================== ======== ======= ====== ====== ======================

\* hold cells inserted at global route, against 1,073 in trial 5 on the same placement.

The first trial placed a cluster in the 12 um gap between the queue macros, where no row
exists, and legalization split it 34 um apart, so the spare check failed. Clusters now stand on
the spans of real rows. The clock-path limit in the constraints changed the timing-driven global
placement of trial 5, and the hold cells rose with the new placement rather than with the clock
stage's setup margin (trial 6). Trial 7 gave IR drop of 3.06% on VDD at the west row ends of the
east lane channel, which had no VDD strap within 5.3 um (floorplan notes, power grid). Trial 10
met IR (2.59% and 2.61%), but its tree had a clock gate's input at 85.8 ps at SS, over the 80 ps
limit, which the own check caught. Buffering long clock wires after the tree (trial 11) brought
it to 69.6 ps.

Setup
-----

The fall from +56.1 ps (run 015) to +38.9 ps (run 016) was read on the worst 20 paths of each
run, timed with each run's sign-off extraction (every one of run 016's 13,408 endpoints agreed
with sign-off's within 0.05 ps). The placement was the same. On 20 of the 25 worst pairs of run
016 the cells, wires and clock were the same, and 2 to 7 cells a path had a slower threshold
voltage (376 crossbar cells in all, each first different after the clock stage): +22 to +55 ps
of cell delay, against 0.0 to 1.2 ps of clock and -2.2 to +1.3 ps of wire. The clock stage's
setup repair had started in run 016 from -72 ps and stopped at its aim, where in run 015 it
started from -7.3 ps and stopped at +34.7 ps. Setting the 376 cells back to run 015's
threshold voltage on run 016's routed block gave +48.7 ps. The fix is the clock stage's 30 ps
aim, with setup repaired again after hold at global route: +51.0 ps in run 018.

Hold cells by class
-------------------

======================== ======== ========
Class                    Run 016  Run 018
======================== ======== ========
port ``dep_``            379      433
port ``prim_``           34       138
port ``alloc_``          1        3
port ``ahb_``            8        9
port ``scan_``           11       27
SRAM fakeram_256x64      82       63
SRAM fakeram7_256x32     8        0
SRAM fakeregfile_64x64   133      74
shift SI                 29       26
total                    685      773
======================== ======== ========

The port classes grew with the new tree. The flops that the depth and primitive inputs reach
through buffers alone (404 and 128 of them) are clocked later against the mean register
arrival than in run 016: at FF the depth flops' mean lateness went from -3.7 to -1.3 ps and the
primitive flops' from -3.4 to +3.7 ps (each flop midway between its early and late arrival, from
the routed skew reports). Every picosecond of that is padding at every such port. The SRAM
classes fell, and the total stays under the 1,250 target.

Unchecked
---------

- The clock-pin slew at TT that sign-off reports rose from 26.6 to 41.8 ps (limit 60 ps), and
  core skew at SS from 42.4 to 48.1 ps. Neither cause was traced.
- The idle power ratio rose from 12.0% to 13.5% (estimate). The clocked spare flops and the
  longer tree were not separated in it.
- The ECO ends with the worst data slew at 84.7% of its limit by the flow's extraction, under
  its 85% aim, but the ECO does not repeat its repair after its own routing.
