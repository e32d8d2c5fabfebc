025: release 1.5 sign-off
=========================

Stage: ``make release`` on a fresh clone of commit 17cd767 with an empty ``build/``: kit and
macro views, synthesis, every layout stage to GDS, the clock reports, ``make handoff`` with its
thirteen checks, ``signoff run --release`` and the own checks. It took 21 minutes 54 seconds
and exited 0. Neither ``signoff/pending`` nor ``tb/pending`` exists.

The layout is the one of run 024's ``make signoff --record`` on commit 1cd5cff and of its
trial p10: the final DEF has the same sha256 (bf4e450a), and the record check passed all 23
items against the figures recorded there. That record run had first stopped on a planted
fault whose build script could not read the skew report's new ``off`` arrivals of the spare
flops behind their gates (``ValueError: could not convert string to float: 'off'``); the
script was mended (commit 1cd5cff) and the record run repeated with SIGNOFF PASS.

.. code-block:: text

   PASS  faults      21 of 21     PASS  record      23 of 23     PASS  goals        8 of 8
   PASS  mutants      2 of 2      PASS  coverage     3 of 3      PASS  ir           2 of 2
   (lock, placement, size, structure, design, grid, equiv, bench, parasitics, electrical,
    slack, corners, crossings, macros, routing, lvs, rtl, gatesim, power, drc, clocks,
    constrained, exceptions and sdc passed)
   SIGNOFF PASS hiz_cull: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   mutants all 96.667 % (at least 85), 29 of 30 caught
   mutants control 95 % (at least 70), 19 of 20 caught
     survivor 5: rtl/hiz_cull.sv:392: u_writer.wr_read[0] stuck at 1 in 'wr_read != 4'd0'
     survivor 97: rtl/hiz_cull.sv:392: 'wr_book != 4'd0' inverted, in the logic of bank_request
   ir drop/VDD 2.7817 % (at most 3), 19.5 mV at clkbuf_leaf_8__3256_ (86.724, 125.01)
   ir drop/VSS 2.8799 % (at most 3), 20.2 mV at clkbuf_leaf_7__3256_ (85.536, 125.28)

   PASS stale pass owner: tile B survives (mask 0000000000000001, TESTS 1, CULLS 0)
   PASS spares: 30 clusters as planned behind 5 gates, every input tied, every output open
        and every gate off
   PASS idle power ratio: 5.4% (at most 15%), standard cells 0.852 mW idle over 15.890 mW
        workload
   PASS abstract: matches build/handoff/src/final.def
   PASS netlist: build/handoff/views/hiz_cull.v (sha256 2acbb86612b094ef) is equal to the RTL

Both surviving mutants keep the bank gate open, which no output shows and the locked
testbench's idle watch does not read (it reads the SRAMs' enables). The RTL's idle assertion
fails on each of them in every locked run: both were applied by hand to a copy of the RTL and
sign-off's bench failed 11 of 11 runs on ``hiz_cull.sv:399`` (run 024). Sign-off draws and
judges mutants without assertions, so they stand as survivors within the bars.

Against release 1.4
-------------------

Power, IR drop and the idle figures are estimates, on the SRAMs' typical-only abstracts and
the locked macro power. Standard-cell power is the project's power check.

=========================================== =================== ===================
Figure                                      1.4 (run 023)       1.5 (run 025)
=========================================== =================== ===================
Standard cells, idle                        1.966 mW            0.852 mW
  clock / sequential / combinational        1.417 / 0.522 /     0.720 / 0.112 /
                                            0.027 mW            0.021 mW
Standard cells, workload                    15.784 mW           15.890 mW
  clock / sequential / combinational        4.720 / 7.727 /     4.943 / 7.674 /
                                            3.338 mW            3.275 mW
Idle clock by branch: trunk / banks /       0.576 / 0.502 /     0.270 / 0.001 /
  retire / spares                           0.229 / 0.040 mW    0.174 / 0.012 mW
Workload clock by branch: trunk / banks /   0.576 / 0.502 /     0.270 / 0.645 /
  cull gate                                 1.709 mW            1.869 mW
Idle over full load                         12.5%               5.4%
Total power (sign-off) / clock power        72.41 / 4.66 mW     72.47 / 4.87 mW
Setup func SS / TT / FF                     +37.0 / +139.3 /    +18.4 / +129.9 /
                                            +184.5 ps           +186.1 ps
Hold func SS / TT / FF                      +23.9 / +14.8 /     +23.7 / +13.7 /
                                            +5.4 ps             +6.2 ps
Setup shift SS / TT / FF                    +231.6 / +431.5 /   +234.5 / +435.1 /
                                            +533.0 ps           +538.4 ps
Hold shift SS / TT / FF                     as func             as func
Worst slew at SS                            262.2 ps (81.9%)    224.1 ps (70.0%)
Worst capacitance at SS                     12.92 fF (56.1%)    9.50 fF (41.2%)
Clock-path slew SS / FF (own check)         58.8 / 42.2 ps      59.9 / 44.2 ps
Core skew SS / FF                           61.7 / 44.9 ps      46.6 / 36.2 ps
Mean clock arrival at SS                    259.2 ps            256.1 ps
SLVT share                                  7.1%                5.3%
IR drop VDD / VSS                           2.82% / 2.76%       2.78% / 2.88%
Grid share M6 / M7                          24.0% / 24.0%       24.0% / 24.0%
Hold cells                                  802                 627
Cells, synthesized / placed                 21,027 / 25,469     21,137 / 25,683
Utilization after placement                 53.8%               53.9%
Wire length                                 319.1 mm            327.4 mm
Spares                                      512 in 32 clusters  485 in 30 clusters
                                                                behind 5 gates
=========================================== =================== ===================

The idle figure fell by 1.11 mW: the banks' branch and flops (0.53 mW), the retire
register's flops and leaf gates (0.34 mW), the trunk (0.31 mW, now feeding fewer sinks) and
the spare flops (0.12 mW), less 0.19 mW in the clock cells that now feed only the port stages
of ingest and queue, which the breakdown counted as trunk before. The workload figure rose by 0.11 mW (run 024, Workload
power). Setup at SS has less in hand, from +37.0 to +18.4 ps, against the 15 ps goal.

Views and the top
-----------------

The abstract has the same 993 pins with the same layers and shapes and the same obstructions
as release 1.4's (compared with the views of the main build). At SS the ``clk`` pin's
capacitance is 1.14 fF, the view's minimum period 793.2 ps, and its clock tree path runs from
221.8 to 357.9 ps. The resets' bound for the top is derived again from flat timing of the
release netlist and SPEF: the block's part is 60.7 ps at SS and 30.4 ps at FF (``hresetn`` to
``u_ahb_reset.stage1``), so the top's bound becomes 772 and 802 ps.

``make top-check`` on the release's views (two copies, shared clock and resets, ideal top
clock) passed in both modes at SS and FF, in 26 minutes:

.. code-block:: text

   PASS top: 2 modes at SS and FF, views and flat, summary in build/top/summary.tsv
   func   SS  alone  block    port setup 11.2  port hold 27.2  inside setup 40.4  inside hold 23.9
   func   SS  flat   even     port setup 9.7   port hold 25.5  inside setup 40.4 (+0.0)
   func   SS  flat   rst_n    34.2 (alone 43.5)
   func   FF  views  even     port hold 5.9    most pessimistic -5.2 (even_dep_last hold)
   func   FF  flat   even     port hold 7.2    inside hold 6.9 (+0.0)

Own checks passed: floorplan and scan targets, nothing above M7, grid share 24.0% on M6 and
M7, utilization 53.9%, SLVT 5.3%, core skew 46.6 ps (SS) and 36.2 ps (FF), clock-path slew
59.9 ps (SS) and 44.2 ps (FF), the clock-slew rule, the spares (30 clusters, 5 gates, every
gate off), the scan shift through all 16 chains (longest 373), the four-state reset check,
the stale pass-owner check and the idle power ratio. On the same layout (run 024's record
run) ``make power-breakdown`` passed and ``make spare-group-power`` gave 0.933 mW idle and
15.971 mW workload with the largest group turned on.

What was not run: the two-copy top at TT; the timing tables of the integration notes other
than the resets' bound and the top's summary, which keep release 1.4's figures; an
equivalence of the RTL with its gate enable held at 1 against release 1.4's RTL.
