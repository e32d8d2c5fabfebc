022: the 1.2 GHz grade, trials and sign-off
===========================================

Stage: fourteen trial layouts at 833 ps from release 1.3's RTL (each from the floorplan or from
the clock stage, three to five minutes at 5 to 8 threads), nine of them read by sign-off's
``--only`` groups (parasitics, slack, electrical, clocks, power, ir) on their own DEF, then
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of f6a9333 with an empty ``build/``.

The clean run took 15 minutes and exited 0. It built the final DEF of trial 11 (sha256
663c37cd), so that trial's sign-off figures are the run's, and ``runs/signoff.csv`` records them.

.. code-block:: text

   PASS  slack       36 of 36     PASS  electrical 13 of 13     PASS  clocks      16 of 16
   PASS  ir           2 of 2      PASS  power        4 of 4     PASS  sdc        23 of 23
   PASS  goals        8 of 8      PASS  faults      15 of 15    PASS  mutants     2 of 2
   figures: power_mw=72.407 period_ns=0.833 setup_slack_ns=0.037025 hold_slack_ns=0.005357
   SIGNOFF PASS hiz_cull: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   setup/func/SS 0.037025 ns, u_bank1.u_state.u_macro to u_bank1.u_state.u_macro
   setup/func/SS  rst_n to u_core_reset_hclk.stage1: +49.9 ps
   slew/func/SS 0 pins over; worst hold5505/Y 0.2622 ns (at most 0.32)
   drop/VDD 2.819 % (at most 3), 19.7 mV at clkbuf_leaf_8__3256_ (97.362, 125.55)
   drop/VSS 2.7574 % (at most 3), 19.3 mV at clkbuf_leaf_9__3256_ (100.224, 125.82)

   PASS clock slew slow clk: worst 58.8 ps at u_queue.p_data[72]$_DFFE_PP_/CLK (at most 60), 0 of 6957 clock-path pins over
   PASS skew clk slow: 61.7 ps over 5667 registers (24 macros), at most 80
   PASS constraints/func.sdc: set clock_transition_limits {SS 60 TT 60 FF 85}
   PASS spares: 32 clusters as planned, every input tied and every output open
   PASS idle power ratio: 12.5% (at most 15%), standard cells 1.966 mW idle over 15.784 mW workload

Starting point
--------------

Release 1.3's flow at 833 ps (trial 1) placed with +41.6 ps of setup at SS before the tree and
read +20.3 ps at global route, so the RTL needed no change: the worst classes at placement were
the reduction tree's first stage and the crossbar lanes, both register to register with 18 to
21 stages, and no class fell below the 15 ps goal once routed. Synthesis gave 21,051 cells with
6.7% SLVT. The work of this run went into the clock tree, the clock-path limits and the drop at
the spine's leaf buffers.

Path classes
------------

``make setup-classes`` takes the worst 50 setup paths of each path group at SS on a stage's
database and files each under the first class that its start or end point matches, with the
worst reset, clock-gate enable and core port path read apart. On the kept layout (trial 11):

=============== ================== ===================== ==========================
Class, worst    Placement (ideal   Global route (tree,   Routed, sign-off's
                clocks)            hold cells)           extraction
=============== ================== ===================== ==========================
Core ports      +30.3 ps           +51.7 ps              +62.5 ps
                (``prim_valid``)   (``dep_ann_valid``)   (``dep_ann_valid``)
Lanes, crossbar +67.6 ps           +24.8 ps              +50.7 ps
SRAM paths      +75.0 ps           +21.5 ps              +28.3 ps
Reload          +79.3 ps           +53.5 ps              not among the worst
Walker          not among worst    +56.0 ps              not among the worst
Register unit   +67.7 ps           +211.5 ps             not among the worst
Resets          +310.1 ps          +26.4 ps              +46.2 ps
Clock-gate ENA  +124.8 ps          +60.6 ps              +74.6 ps
=============== ================== ===================== ==========================

The interlock and the queue had no path among the worst at any stage. The resets read 310 ps
at placement because ideal clocks put no insertion delay into their input budget; after the
tree they are the class that falls furthest, which is why they are read on every trial after
the tree. The timer here reads a few ps under sign-off, which gives the resets +49.9 ps and the
state macro's read-modify-write +37.0 ps on this layout.

Trials
------

Setup, reset and hold are sign-off's (``--only`` on the trial's DEF); the port and clock-gate
enable columns come from ``make setup-classes`` on the same DEF with sign-off's SS extraction,
which reads a few ps under sign-off. Clock slew is ``make check-clock-slew`` at SS against the
new 60 ps limit. Hold cells are the cells named ``hold*`` in the routed netlist. IR is VDD / VSS.

===== ========================================= ====== ====== ===== ===== ===== ====== ========== ===== =============================
Trial Change                                    Setup  Reset  Port  Gate  Hold  Clock  IR         Hold  Outcome
                                                SS     SS     SS    ENA   FF    slew   %          cells
===== ========================================= ====== ====== ===== ===== ===== ====== ========== ===== =============================
1     release 1.3's flow at 833 ps, limits      -      -      -     -     -     -      -          -     +20.3 ps at global route;
      80/70/65 ps                                                                                       sign-off reading void\*
2     limits 60/60/85 ps from the rule          -      -      -     -     -     61.7   -          767   root gate input over
3     BUFx16f beside the clk pin                +26.6  +26.6  +48.9 +55.7 +1.4  53.6   3.11/2.88  811   VDD over; 18 ps more
                                                                                                        insertion
4     tree builder aims at 80 ps, limit         +28.4  +28.4  +39.0 +88.8 -0.1  64.4   3.25/2.83  843   13 trunk inputs over
      restored after the tree
5     driver of a late clock pin upsized        +21.5  +31.1  +11.7 +87.0 +0.4  58.6   3.25/2.71  814   two BUFx16f abut at the
                                                                                                        VDD hot spot
6     gated roots on BUFx8                      +23.0  +23.0  +59.7 +64.8 +4.7  65.3   2.74/2.71  679   one 113 um leaf trunk over
7     trial 6 with clock buffers padded 10      +24.2  +24.2  +54.4 +80.0 +5.1  64.5   2.86/2.54  674   no gain, padding dropped
      sites a side
8     long-wire repair at 60 um                 -      -      -     -     -     -      -          -     1,150 cells more, flow
                                                                                                        setup -8.6 ps
9     long-wire repair at 100 um                -      -      -     -     -     67.8   -          -     core skew 81.2 ps
10    trial 9 without the pin buffer            -      -      -     -     -     76.0   -          -     core skew 89.3 ps
11    no pin buffer; halfway repeater where     +37.0  +49.9  +62.5 +74.6 +5.4  58.8   2.82/2.76  802   kept
      the driver is a BUFx16f already
12    trial 11 with three rows cut under the    -      -      -     -     -     61.5   -/3.08     -     hot row moved down one row
      lower queue macros
13    trial 12 with register clock pins in      -      -      -     -     -     -      -          -     not read, reverted with 12
      the repair
===== ========================================= ====== ====== ===== ===== ===== ====== ========== ===== =============================

\* Trial 1's layout was rebuilt under newer settings while sign-off was reading it, so its
sign-off figures are not used. Trials 12 and 13 were reverted, and trial 11 is what the flow
builds.

Clock tree
----------

The new limit of 60 ps at SS (floorplan notes, Clock-path transition) first failed at one root
clock gate's input, 61.7 ps (trial 2). A BUFx16f beside the clk pin cured that but added 18 ps
of insertion delay, and the tree builder, which sizes its leaves to the limit in force, spent
0.5 mW more clock power (5.62 against 5.11 mW) with VDD drop at 3.11% on the reload gate's leaf
buffers in the spine (trial 3). Its idle ratio, read afterwards with ``scripts/power_ratio.py``
on its routed netlist, is 13.2% (2.222 mW idle, 1.656 mW of it in the clock network, over
16.842 mW) against 12.5% (1.966 and 1.417 mW over 15.784 mW) for the released tree. With its own leaf aim of 80 ps and the limit restored after it,
13 trunk inputs of the cull gate's tree went over (trial 4). Upsizing their driver passed the
limit (trial 5), but the drop stayed at 3.25%, at two BUFx16f that abut in the spine (a reload
leaf and a walker gated net's root):

.. code-block:: text

   drop/VDD: 3.2483 % (at most 3), 22.7 mV at clkbuf_leaf_1__3256_ (94.554, 114.75)
   row 114.75: 13.8 mV at 91 um, 22.7 mV at 94.6 um, 13.9 mV at 100 um

The drop is local: 9 mV above the row's level over 3 um of M1 between two M7 stacks. The tree
builder puts a BUFx16f at the root of every gated net, 182 of them, most of them in the spine.
With those roots on BUFx8 the drop fell to 2.74% and 2.71%, and clock power to 4.57 mW
(trial 6). The one pin still over was a leaf trunk input 113 um from its BUFx16f driver, below
the long-wire repair's 174 um. That repair at a shorter length put plain buffers on the free
clock's trunk and broke the skew limit (trials 8 to 10). A BUFx12f halfway along such a wire,
only where the driver is the largest already, passed the limit with seven repeaters, and without
the pin buffer the resets gained 27 ps (trial 11).

IR drop
-------

The floorplan notes project 2.82% (VDD) and 2.90% (VSS) from release 1.3 at the new macro power,
and ask a trial for 2.75% before routing, against a spread of 0.25 points between layouts.
Trial 11 reads 2.82% and 2.76%, at the spine's top row under the lower queue macros' halo
(y = 125.55 um), where the worst point of both rails has stood since run 011. Trials 6 and 7
read 2.74% / 2.71% and 2.86% / 2.54% with the same grid, which is the spread at work. Cutting
the three rows under the halo (trial 12) moved the hot row down with it and raised VSS to
3.08%, so it was reverted. The flow repeats exactly at 8 threads, so the released layout keeps
the figure that sign-off reads here, and the spread applies only to the next layout. The trial
target of 2.75% is missed by 0.07 points on VDD, and the block keeps 0.18 points to the limit.

What went unchecked
-------------------

* The idle ratio was measured on trial 3 and the clean run only.
* Trial 13 (register clock pins in the clock-pin repair) was stopped before it was read.
