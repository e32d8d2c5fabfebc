026: COUNT_HOLD as a metal-only change on release 1.5
======================================================

Stage: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 3bb6f8e with an empty
``build/``. make built release 1.5's base from its own sources, found its final DEF equal to
run 025's (sha256 bf4e450a), patched a copy of the sources, made the change on the base with
the new metal-change stage, and ran the sign-off command and the own checks. It took 17 minutes
and exited 0. ``runs/signoff.csv`` was recorded from it. Four layouts of the change came before
it, each made by the stage in about 25 seconds on the same base.

The change
----------

Revision 3 adds ``CTRL.COUNT_HOLD`` (bit 4), which stops the five event counters, and reads
0x48495A03 in ``ID``. The RTL change holds the five event registers of the register unit at 0
while the bit is set, adds the bit and its read-back, and holds a fifth write-data bit in the AHB
slave. It is carried with the model, testbench and case changes in ``eco/count_hold.patch``, and
as a gate-level patch of 18 cells in ``eco/count_hold.cells``.

Layout trials
-------------

================================= ================ ================ ==========================
Trial                             Setup at SS      Hold at FF       Result
                                  (flow's timer)   (changed nets)
================================= ================ ================ ==========================
t1: each event register's input   +3.2 ps          +1.1 ps          11 inverters were needed,
ANDed by a NAND2 and an inverter                                    two per cluster, so cells
(27 cells)                                                          stood up to 424 um away
t2: the hold joins the reset pins +2.9 ps          not read         the NOR2 on ``_3468_``
of the event gates (18 cells)                                       still 185 um away
t3: the stage measures every net  +19.7 ps         +1.0 ps          that NOR2 beside its gate;
to its nearest pin                (the base's)                      the port path short
t4: the stage holds every         +19.7 ps         +24.3 ps         kept
register that the patch feeds to
the 8 ps margin
================================= ================ ================ ==========================

The first patch put a NAND2 and an inverter in front of each of nine event registers. Each
cluster has two inverters, so the stage took them from clusters up to 424 um from their pins.
The NOR2 that joins the hold to the reset term of ``reload_q`` stood 185 um from its gate, and
its new wire on ``_3468_`` slowed that net's other loads, the enables of the register and bank
root gates, to +3.2 ps. ``reload_q``'s own input net runs on M6, so the stage refused the first
version that gated it (``u_regs._0733_ (M6 V5)``). In that first patch the hold term's
complement fed eight gates, came to 86% of its slew limit on the stage's estimate, and took a
spare BUFx2 for its four farthest loads (39% and 34% of the limit after), as the stage's fanout
rule asks.

The second patch moves the reset pins of the event gates instead: the released-reset pins
(``net1580``) of four gates take "released and not held" from one NOR2, the active-high reset
pins of ``record_q`` and ``stall_q`` its inverse, and ``tests_q[0]``, ``tests_q[2]`` and
``reload_q``, whose other reset net runs on M6, are gated on other pins. That is 18 cells. The
NOR2 still went 185 um away, because the stage summed the distance to every chosen cell on a
new net, and the hold term has four loads around cluster c05. The stage now measures each net
to its pin nearest the candidate, which is where the router joins it, and the NOR2 stands in
cluster c09 beside its gate. ``_3468_`` then has +55.7 ps.

The new port path from ``ahb_hwdata[4]`` to the spare flop had +1.0 ps of hold at FF in the
flow's timer, since the spare flop is clocked 20 ps after the slave's own flops behind its
group gate. The stage now holds every register that the patch feeds to the flow's 8 ps hold
margin on its own estimate before routing, and takes spare buffers where one misses. One BUFx2
went in front of the spare flop's D (2.8 to 19.6 ps on the estimate, +24.3 ps routed).

The kept layout
---------------

The stage's reports on the kept layout:

.. code-block:: text

   metal: hold at spare_c01_SDFHx1_1/D 2.8 ps, 19.6 ps behind spare_c03_BUFx2_0
   metal: spare_c01_SDFHx1_1 joins chain 15 between u_ahb.ahb_hrdata[31] and u_ahb.ahb_hrdata[28]
          (12.5 um), hold estimate in 19.7 ps, out 31.3 ps, arrivals keep hold
   metal: spare_c05_SDFHx1_1 joins chain 7 between u_regs.count[102] and u_regs.count[101]
          (16.0 um), hold estimate in 27.5 ps, out 13.7 ps, arrivals keep hold
   metal: group c01 turned on
   metal: group c11 turned on
   metal route: 0 violations, 0 changed nets open
   PASS spares: 30 clusters as planned behind 5 gates, 24 used, 2 groups on with their gates on
        their TIEHI, every other gate off, every other input tied and output open

The patch took 18 spares, the port buffer of ``ahb_hwdata[4]`` and one hold buffer, in clusters
c01, c03, c05 and c09, and turned on the ``hclk`` group (anchor c01) and the core clock's group
of eight clusters that holds c05 (anchor c11), each by its anchor's TIEHI. No fanout buffer was needed:
the hold term drives four loads and its complement three. The widest new net is ``running``,
the released-and-not-held term, with five loads. 47 nets were routed again on M5 and below, 22
of them new and 25 of the base (among them five tie nets, two chain links and two ``scan_en``
leaves), and every other net of the DEF is text for text the base's.

============== ======== =========== ===========================================================
Kind           Used     Left        Use
============== ======== =========== ===========================================================
INVx2          7        53          hold and write-data bit out of QN, old read bits, resets
NOR2x1         4        56          written bit, "released and not held", two held events
NAND2x1        1        59          ``tests_q[0]`` held
OAI22x1        2        28          ``ID`` bit 0 and ``CTRL`` bit 4 read back
AO22x1         2        28          load muxes of the two new flops
BUFx2          2        28          port buffer, hold buffer
SDFHx1         2        58          ``COUNT_HOLD``, ``req_wdata[4]``
TIEHIx1        2        28          enables of the two groups
ICGx1 (gates)  2 on     3 off       groups c01 and c11
============== ======== =========== ===========================================================

AOI22, XOR2 and XNOR2 spares are all left (30 each).

Sign-off
--------

.. code-block:: text

   PASS  frozen       11 of 11 items passed      ports, base_layers, clock_tree, placement,
                                                 pins, pin_order, outline, layer V5, M6, V6, M7
   PASS  equiv        6 of 6 items passed        against the new RTL's netlist
   PASS  faults      21 of 21 items passed
   PASS  goals        8 of 8 items passed        setup_slack_func_SS_ns 0.019467 (at least 0.015)
   SIGNOFF PASS hiz_cull: 30 passed; not applicable: antenna, rebuilt, levels, record

   frozen figures: cells_added 2, cells_removed 0, cells_resized 0, cells_moved 0,
                   nets_rerouted 47

The placement item finds no instance added, and the DEF's component list is the base's, name for
name. Sign-off's ``cells_added`` reads 2, which we did not trace further. The frozen table needed
no ``except`` entry. The record check was not applicable, since this run wrote the file.

Masks, from a shape-by-shape comparison of the two DEFs' nets and special nets (removed /
added):

=============== ============================================
Layer           Shapes removed / added
=============== ============================================
V1              135 / 143 (with their M1 and M2 pads)
M2 / V2         270 / 227, 221 / 227
M3 / V3         220 / 316, 46 / 238
M4 / V4         42 / 352, 17 / 289
M5              9 / 174
V5, M6, V6, M7  unchanged
=============== ============================================

Own checks, all PASS, among them ``make eco-equiv``, whose two proofs (the new RTL's netlist
against the new RTL, and the changed netlist against that netlist register by register, with
the two spare flops named after ``u_regs.cfg_count_hold`` and ``u_ahb.req_wdata[4]``) both
returned EQUIVALENT:

.. code-block:: text

   PASS skew hclk slow: 23.2 ps over 58 registers, latest spare_c01_SDFHx1_1/CLK 111.5 ps
   PASS skew spare groups: every flop of 2 groups turned on has an arrival at each corner
   PASS clock slew slow spare groups: 2 turned on, 36 clock-path pins, worst 35.9 ps at
        clkbuf_leaf_2_spare_c11_clock/A (at most 60), 0 over, 0 missing
   PASS scan shift: 16 chains, 5639 scan flops, longest chain 373, 0 faults
   PASS idle power ratio: 5.9% (at most 15%), standard cells 0.939 mW idle over 15.981 mW

Shift setup at SS fell from +234.5 to +200.0 ps. The index decode ``u_regs._0859_`` ("index bits
1:0 not zero") now also drives the ``ID`` read-back's OAI22 in cluster c03, and the crossing from
``u_ahb.req_index[0]`` to the counters, bounded by one core period in both modes, has 200.0 ps
left. In functional mode the worst setup path is elsewhere.

Function
--------

The patched copy passes all 11 runs of the patched testbench (the locked bench with its ``ID``
value, ``CTRL`` read-back and a hold-aware scoreboard), with the new ``count_hold`` case, 100% of
673 lines and 247 branches. The patched cases change three expected values of ``registers``
(``ID`` twice, ``CTRL`` after the all-ones write, 0x9 to 0x19) and add ``count_hold``.
Sign-off's draw of 30 and 20 mutants puts none on the new lines, so 21 mutants of them were
made by hand (``make eco-mutants``), each in a copy of the patched sources, and each failed the
bench:

============================================== ==============================================
Mutant                                         Failing runs
============================================== ==============================================
each event gate inverted or stuck at 1         every run with traffic (the assertion first),
(record, tests, culls, reload)                 all but idle
stall gate inverted or stuck at 1              the same but ahb
each event gate stuck at 0 (five)              cases, with the assertion
load of ``COUNT_HOLD`` inverted or stuck at 1  every run with traffic
load of ``COUNT_HOLD`` stuck at 0              cases, ahb, reset_ahb
``COUNT_HOLD`` not cleared by the core reset   reset_core, reset_both
``ID`` left at 0x48495A02                      cases, ahb, reset_core, reset_ahb, reset_both
``CTRL`` read-back without bit 4               cases, ahb, reset_ahb
============================================== ==============================================

The bench's own checks catch all 21 without the assertion too (a run with it removed). The
mutant that takes the fifth write-data bit straight from the pin or loads it in every cycle is
not on the list: the bench keeps write data stable through wait states, as AHB requires, so no
port can see it (design review, E3). The planted fault ``eco_wdata4_enable`` stands for it. The
scoreboard's ranges for a hold change that meets an event are written but not exercised with a
range above zero, since the case changes the hold only at barriers.

A second patch through the same stage
-------------------------------------

To show that the stage serves more than this change, a second patch of another kind ran
through it unchanged on the same base, in ``build/eco-trial``. It is not released. A primitive
whose x or y slope lies outside -2^22 to 2^22 - 1 (bits 23 and 22 of ``dzdx`` or ``dzdy``
differ) now passes unculled, for a tiler that clamps an overflowing slope instead of setting
``no_cull``. The RTL change is one term in the walker (``eco/trial/walker_condition.patch``),
and the gate patch (``eco/trial/walker_condition.cells``) ORs it in front of the register
``u_xbar.blocked_3`` with an XOR2, an XNOR2, a NAND2 and an AO22 in clusters c10, c15 and c18.

The stage routed 12 nets on M5 and below with 0 violations and held every other net text for
text. The flow's timer gives the same worst slacks as the base (+19.7 ps setup, +7.0 ps hold),
and +241.7 ps setup and +28.7 ps hold on the changed nets. The changed netlist was proved
EQUIVALENT, register by register, to the netlist synthesized from the trial's RTL, which was
itself proved against that RTL, and release 1.5's netlist was found NOT EQUIVALENT to it at
``u_xbar.blocked_3`` alone. Not run on the trial: the model and testbench, sign-off, the GDS and
the clock reports.

Before and after
----------------

The release run 027 has the table against run 025, since its figures equal these.
