033: first full pass of the dual-unit cluster
=============================================

Stage: ``signoff run signoff/hiz_pair.toml --record`` on commit 5b1b4f8, on the pair's routed
layout from the netlist of commit 9a2116d (final DEF sha256 d541ca66), in the same build as
release 1.6's own whole run, which gave **SIGNOFF PASS** at ``hiz_cull`` just before it (32
checks, ``rebuilt`` 7 of 7, faults 21 of 21, record 23 of 23, base DEF bf4e450a and changed
DEF 6b8343ba as released). The pair's run ended **SIGNOFF FAIL**: 25 checks passed, ``levels``
among them, and gatesim, power, ir, drc and slack failed. Each miss now stands in
``signoff/pending`` with its figure. This is not a closure: the pair's views, a die goal and
the release follow.

.. image:: ../doc/images/hiz_pair/layout.png

The picture (``make LEVEL=hiz_pair pictures``) shows the two units as outlined boxes, the
pair's own cells by stage (orange the announce and beat stages in the west channel, yellow
the broadcast stage at the north edge, red the join in the east channel, purple the AHB
decoder, reset synchronizer and glue), the pins by interface, and the feed points, white for
VDD and blue for VSS.

Sign-off's summary
------------------

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 184 s
   PASS  crossings    8 of 8 items passed, 384 s
   PASS  grid         7 of 7 items passed, 395 s
   PASS  macros       7 of 7 items passed, 427 s
   PASS  lvs          7 of 7 items passed, 544 s
   FAIL  drc          3 of 4 items passed, 857 s
           fail rule/M4.W.3: 1504 of 'M4 vertical width may not be an even integer multiple ...
   FAIL  slack        34 of 36 items passed, 1094 s
           fail setup/func/SS: -0.039062 ns (at least 0), prim_data[124] to u_broadcast.record[124]$_DFF_P_/D; 17 of 4209 endpoints miss
           fail output_setup/func/SS: -0.020839 ns (at least 0), u_broadcast.record[101]$_DFF_P_/QN to scan_out[10]; 2 of 246 endpoints miss
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   SIGNOFF FAIL hiz_pair (not signed off): 25 passed; failed: gatesim, power, ir, drc, slack

================================== =================================================
Figure                             Run 033
================================== =================================================
Die, core                          265.68 x 505.68 um (134,349 um2), core 261.36 x 501.12 um
Utilization (sign-off)             53.9%, units 69,014 um2, cells 1,263 um2
Cells                              4,100 synthesized, 10,112 placed, 1,521 registers
Setup at SS, TT, FF (func)         -39.1, +60.9, +107.7 ps
Setup at SS (shift)                +511.3 ps
Hold at FF, TT, SS                 +2.6, +18.0, +31.9 ps
Skew over the pair's registers     35.1 ps (sign-off); 59.6 ps flat with both units
Lanes, tests a kcycle, reload      8; 8,000; 64 cycles a tile
Latency                            11 cycles (limit 12)
Coverage, mutants                  99.4% lines, 99.1% branches; 90% and 85%
All levels' cells                  46,425
Wire                               322 mm, 0 router violations
================================== =================================================

Misses and their causes
-----------------------

* **slack**: the primitive and depth inputs now fan into the two-entry stages through their
  muxes, and ``dep_ann_tile[0]`` and ``dep_valid`` into the readies' logic, 17 endpoints at
  -39.1 ps at most, within 5% of the period as the first pass allows. The chain's last flop
  feeds ``scan_out[10]``, which the functional constraints time at 455 ps, from a broadcast
  register 20.8 ps too far. These are the closure's work.
* **drc**: every M4.W.3 marker lies on an enclosure of the unit's grid vias on an SRAM's M4
  supply pin, inside a unit. Sign-off fills a black-box SRAM with its LEF pins at the top of a
  layout only, so at the unit those enclosures merge with the pins and at the pair they stand
  alone. ``make LEVEL=hiz_pair pair-drc-markers`` holds all 1,504 to those pins. Listed as a
  fault of the command. A trial with the SRAMs' LEFs named at the pair found the same markers (1,158 in its windows, as
  without them on the first layout).
* **power** and **ir**: the locked limits give macro power for the SRAMs, which at this level
  lie inside the units, and the command refuses a macro power for a cell that is not a macro of
  the layout. Each unit already counts with its own run's 72.57 mW. Listed as a fault of the
  command. A trial configuration with the SRAMs' figures left out (not committed) passed power
  and read IR drops of 39.0% (VDD) and 65.1% (VSS), at rows of the middle and north channels
  next to the units. We have not found the cause, and the closure must. ``make ir-sum`` on that
  trial reads 2.78% and 2.88% at the units' feed points, all of which the pair feeds directly.
* **gatesim**: the units are simulated as their RTL, whose lane-read assertion in ``sum_bank``
  is guarded by the unit's synchronized reset. From a random start that reset can read high
  before it has acted, and the assertion fails at time 0 from seed 2 and from all ones. The
  released unit RTL does not change at this level, and the unit's own gatesim runs netlists,
  which carry no assertions.

Trials before the pass
----------------------

The first netlist (commit 3888d4e, 2,457 cells) had combinational readies: ``prim_ready`` was
``u_even.prim_ready & u_odd.prim_ready``. A unit's ready leaves its pin 400 to 475 ps after its
clock pin at SS, and the pair's gates and up to 340 um of channel took more than the rest of
the output budget:

====================== ========== ========== ========= ========== ====
Stage (flow, SS / FF)  WNS (ps)   TNS (ps)   Hold (ps) Overflow   DRC
====================== ========== ========== ========= ========== ====
Placement              -142.7     -548.4     +5.3      -          -
Global route           -108.9     -629.7     +3.7      0          -
Final                  -87.5      -155.7     +10.9     0          0
====================== ========== ========== ========= ========== ====

``prim_ready`` missed by 87.5 ps, ``dep_ready`` by 52.4 and ``dep_ann_ready`` by 15.7. The
readies now come from registers, with two-entry stages so that one transfer a cycle still
passes (commits 9dd98fb and 9a2116d), and the owner FIFO grew to 33 entries. A sign-off run
on that first layout (``--only`` the layout, timing and logic checks) found the crossings
check failing on the units' reset pins, now listed as crossings into the units' own
synchronizers, and the same M4.W.3 markers (1,158 in its windows).

On the second netlist the flow gave, at the final stage, -51.4 ps of setup in its own timing
(scan paths timed at 833 ps) and +10.6 ps of hold, with no overflow and no router violation.

Mutants
-------

The run's draw caught 27 of 30 and 17 of 20. One survivor lay in the pair's own RTL: the owner
FIFO's ``owner_single`` stuck at 0, which takes the next owner from a stale entry when the last
beat of the only waiting tile and a new announce arrive in the same cycle. The bench had no such
case. Its directed run now offers both on one edge, in both orders of parity, and fails on the
mutant (its beats reach the unit without the announce, and the depth port stalls); the function
checks then caught 28 of 30 and 17 of 20 (``--only design,bench,coverage,mutants`` after the
run). The five survivors left are in the units' RTL: a stale mark in the tracker, a pass-owner
read in a bank, the slave's write data loaded every cycle (unobservable at compliant AHB ports,
review row E3), the cull clock gate held open (power only), and the walker's depth-write load.

RTL freeze and outline
----------------------

The pair's RTL is frozen at commit 9a2116d. Its outline, 265.68 x 505.68 um (134,349 um2), comes
from the channels that the bump grid sets (floorplan notes, Dual-unit cluster), and the next step
locks it as a goal. A later RTL change of the pair needs a reason from a report, a review or a
failing test; the setup misses above may give one.

What was not run
----------------

The pair's hand-off views, a release run and the clean-clone rebuild of releases 1.5 to 1.7
were not part of this pass. Sign-off's IR and power checks did not run (above). The own checks
ran on the same layout and are in the own-check notes (Dual-unit cluster).
