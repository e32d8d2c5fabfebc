013: complete sign-off, SIGNOFF PASS, and RTL freeze
====================================================

Stage: ``make signoff`` on commit 49c61d4, with ``--record``. The layout stamps matched those of
run 011, so the run reused its routed database and GDS (the rtl and equiv checks compare it
with the RTL of this commit) and went straight to the sign-off command and the own checks.

Two constraint changes came first, both from run 011. In shift mode the resets had kept a 5 ns
input delay under the one-period bound, which read as 4.4 ns of negative setup at the reset
synchronizers' first stages; they now take the bound alone, as asynchronous inputs. The
shift-mode crossing entry for the resets matched nothing, because sign-off does not search
crossings in a mode that only shifts, and it was removed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir            2 of 2 items passed
   PASS  drc           3 of 3 items passed
   PASS  lvs           7 of 7 items passed
   PASS  mutants       2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  goals         5 of 5 items passed
   SIGNOFF PASS hiz_cull: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS scan shift: 16 chains, 5636 scan flops, longest chain 372, 0 faults (build/pnr/final.v)
   PASS four-state reset: 0 faults, 5456 samples of 6 control outputs after 25 ns of both resets
   PASS idle power ratio: 11.3% (at most 15%), standard cells 1.762 mW idle over 15.626 mW
        workload, typical corner, routed SPEF; estimate, macro pin loads from their abstracts
   PASS skew clk slow: 23.3 ps over 5604 registers (24 macros), at most 80
   PASS SLVT share: 7.4% of cells, at most 32%

=============================== ============ ============
Figure                          Run 011      Run 013
=============================== ============ ============
Setup slack, SS (ps)            +42.5        +42.5
Hold slack, FF (ps)             +7.8         +7.8
Shift-mode setup, SS (ps)       -4,419       +256.6
Crossing entries failed         1            0
IR drop VDD (%)                 2.67         2.67
Power (mW)                      67.5         67.5
Placed cells                    28,416       28,416
=============================== ============ ============

Power, IR drop and every path through the SRAMs rest on their typical-only abstracts and the
specification's macro figures, so those figures are estimates. The drc check ran the flow's
deck on 73 of the die's 361 windows. Two drawn mutants survive, and both change no output
(the testbench notes give the reasoning).

A second ``make signoff`` on commit 7175f8d, which changed only documents, make files and the
testbench's log filter, reused the same layout and gave SIGNOFF PASS with 29 checks, the record
check now among them (23 of 23 figures within 2% of ``runs/signoff.csv``). Every own check
passed again.

RTL freeze
----------

The RTL is frozen at this commit. After the freeze an RTL change needs a reason from a report,
a review or a failing test.

The square outline that gives 53% utilization by the project's own measure (cells, taps and
macros over the core, after placement repair) has a core of 181.44 x 181.44 um and a die of
185.76 x 185.76 um, a die area of 34,507 um2. Utilization is 53.7% there. The next size on the
2.16 um grid (a 183.60 um core) would give 52.5%, so this outline is the nearest that the grid
allows. It can be fixed as a goal on ``die_area_um2``.
