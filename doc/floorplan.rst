Floorplan
=========

The block is a square of 185.76 um (34,507 um2) with a core of 181.44 um (672 rows of 0.27 um,
3,360 sites of 0.054 um) and a margin of 2.16 um for the pins. The 24 macros stand in four bank
columns against the north edge of the core, with a lane channel between each pair of banks and
the spine in the middle. The floorplan is written in ``flow/hiz_cull/floorplan.tcl`` and finds
every macro by its master and its bank or queue copy by instance name.

Core size
---------

Utilization is the area of standard cells, taps and macros over the core, measured after
placement repair and before the clock tree. The side must be a whole number of rows and of
sites and lie on the 48 nm grid of the M4 and M5 tracks, which makes it a multiple of 2.16 um.
The outline was set on the netlist of run 005, whose cells and taps took 3,970 um2 with
13,577 um2 of macros: 181.44 um gave 53.3%, and 183.60 um would have given 52.1%.

On the netlist of run 011 (21,294 synthesized cells) the cells and taps take 4,113 um2, so
181.44 um gives 53.7% and 183.60 um would give 52.5%. Both are within the check's one point; the
side stays until the RTL is frozen, when it is derived once more. The clock tree and hold repair
add about 1.4 points, so the routed design stands at 55.1%.

Columns
-------

From west to east, in core coordinates:

============== ======== ==================================================
Column         Width    Contents
============== ======== ==================================================
West           17.28    reload ingest and reduction tree, behind the depth pins
Bank 0         16.72    four summary macros, MY
West channel   25.38    lanes 0 and 3, state macros 0 and 3 at the foot
Bank 3         16.72    four summary macros, R0
Spine          30.24    queue, walker, interlock, crossbar, writer, AHB slave and registers
Bank 1         16.72    four summary macros, MY
East channel   25.38    lanes 1 and 2, state macros 1 and 2 at the foot
Bank 2         16.72    four summary macros, R0
East           16.22    retire and output skid buffer
============== ======== ==================================================

Columns start on a site, so a few gaps of 0.02 um remain. Every macro has its pins on one side,
so banks 0 and 1 are mirrored and each summary macro faces its channel. The macros of a column
stand 0.48 um (10 M4 tracks) apart, since a wire to the lowest pin of one (48 nm above its
bottom) otherwise breaks M4 spacing to the obstruction of the one below (run 007). A column is
169.44 um tall and stands flush with the north edge, which leaves 12 um of rows under it.

The west and east regions are narrow because the logic is small: by the synthesis figures,
grown by the 30% that placement adds, the reload path takes about 850 um2 and the retire path
about 720 um2, against 2,800 um2 and 2,600 um2 of rows.
Each keeps at least 14 um of row beside the macro halo, so that its rows get taps.

State macros
------------

The state macros stand at the foot of their channel, back to back in its middle, each facing its
own bank's column: state macros 0 and 1 are R0, 2 and 3 are MY. They are 42 um tall and the
lowest summary macro beside them reaches 30 um below their top, so each gap between a state
macro and its column carries the pins of both. The channel width follows from that:

- two state macros, 2 x 8.36 um, and 0.54 um between them;
- a pin gap of 4.06 um on each side. Each gap takes about 100 pins of the lowest summary macro
  (rd_out and the lower wd_in bits) and about 55 of the state macro's 75. In 4.06 um there are 112
  tracks of M3 and 84 of M5, and wires can also leave on M5 to M7 over the state macro;
- 25.38 um in all. Above the state macros the channel keeps 22.1 um of rows between the halos
  for the lanes and the SRAM inputs' hold buffers.

The four queue macros stand in two stacks of two against the north edge of the spine, 0.54 um
off the neighbouring column: copy 0 beside bank 3 (MY) and copy 1 beside bank 1 (R0), each with
its pins towards the middle of the spine. The two stacks are 12.4 um apart.

Lanes
-----

The floorplan script can fence each lane and its bank's logic into its channel for global
placement (odb regions and groups, found by instance name, ``lane_fences`` in the settings).
Run 005 compared three fences with none. None gained timing beyond the 28 ps that slack moves by
from any small change at placement, and each added 22% to 44% of wire, because a lane's inputs
from the crossbar are far wider than the 64-bit summary. The fences are off; without them the
placer puts each lane across its channel and the spine, next to the crossbar.

Keep-outs
---------

Rows within 1.62 um (x) and 1.08 um (y) of a macro are cut, and row pieces shorter than 14 um
are dropped, since they would get no tap. The gaps between the state macros and the columns
are therefore routing channels without cells. Taps stand every 25 um on every row and at each
row end.

Pins
----

Every pin is placed by script on a track, at an even spacing over its span, and gets a buffer of
its own in placement.

======== ====== ======================================================================
Edge     Layer  Pins and order
======== ====== ======================================================================
West     M4     dep_*: stencil bits of samples 0 to 7, depth pairs 0 to 3, stream
                control, depth pairs 4 to 7, stencil bits of samples 8 to 15
North    M5     prim_*: prim_data[63:0], prim_valid, prim_ready, prim_data[127:64], over
                the spine
East     M4     alloc_*: alloc_data[95:0], alloc_valid, alloc_ready, alloc_data[191:96]
South    M5     clk at the spine's centre, AHB bus, hclk, hresetn, rst_n, scan_en and
                chain 15 around it, chains 0 to 7 west of it and 8 to 14 east of it
======== ====== ======================================================================

A depth pair is the 48 depth bits of samples 2k and 2k+1 with their bits alternating, so the
first compare stage of each pair sits behind its own pins. Pairs follow in the tree's order, so
the second and third levels (samples 4k to 4k+3, then 8k to 8k+7) also sit behind adjacent
groups. The stencil bits are unread and take the ends of the edge.

Power grid
----------

The grid is written in ``flow/hiz_cull/pdn.tcl``.

========== ======== ======== ============================================ ===========
Layer      Width    Pitch    Placement                                    Track share
========== ======== ======== ============================================ ===========
M1         0.018    0.27     rails on every row
M6         0.288    3.78     VDD on a VDD rail, VSS 1.89 um (7 rows)      24.0%
                             above
M7         0.640    8.00     VDD from 4.16 um, VSS 4 um to the east       24.0%
M7         0.288             one of a net inside each row end that has
                             none of that net within 3 um (14 in all)
M5         0.216    8.00     over macros only, VDD and VSS 4 um apart
========== ======== ======== ============================================ ===========

The track share counts every track whose wire would come within the wide-metal spacing
(0.072 um) of a strap, and the layer checks measure it on the routed DEF (run 011). An M7 strap
of 0.64 um is the widest that the deck allows (M7.W.2, run 010).

Each M7 strap takes a via stack to every rail of its net that it crosses. The M6 straps are
0.288 um wide and centred on a rail of their own net, so that they clear the stacks to the rails
of the other net on either side; their pitch of 14 rows keeps every VDD strap on a VDD rail, and
the shift of 7 rows puts VSS on a VSS rail. The rail under an M6 strap is shadowed by it and
cannot take stacks from M7, so it is joined to the strap by single-cut stacks: the grid builder
makes one for each row piece, and the script copies it under every M7 strap of the net that
crosses the piece, and 2 um to either side of each full-width strap, unless a narrow row-end
strap of either net stands within 1 um. With one stack a piece, a cell could sit 13.5 um of M1
(70 ohm/um) away from it, and those rails held the worst drop of the die (run 009). With copies
under the straps alone a cell could still sit 4 um away, and on the first layout from RTL with
the port mends the shadowed VSS rail under the lower queue macros' halo read 22.8 mV (3.26%)
between two straps, 10 mV above the rails beside it (run 040). The copies at 2 um took that
layout's worst drop under 3% on both rails.

A row piece that ends at a macro halo or at the core edge can have the nearest M7 strap of a net
up to 8 um away, which is where clock and hold buffers crowd. The script reads the row ends from
the database and adds a narrow M7 strap of each missing net 0.45 um inside the end, or further
in, in steps of 0.45 um out to 3 um, where a strap of the other net is within 1 um. Up to
release 1.1 the search stopped after four steps, and the row ends on the west side of the east
lane channel kept no VDD strap within 5.3 um, because a VSS strap stands 1.26 um inside them.
Both releases had their worst VDD drop there (2.83% in run 016, and 3.06% on a trial layout of
1.2 with clock buffers crowded at those ends). The search now runs out to the reach, which adds
five straps, and the row-end straps are 0.16 um wide, the narrowest legal M7 width, so that M7
stays at 24.0% of its tracks. One row end (the east end of the rows west of bank 0) has no
room for a VSS strap within 3 um, and the flow says so.

The generated M1 to M2 via of each M7 stack ends its M2 2 nm past the outer cuts, and a signal
V1 beside it then breaks the deck's corner spacing for cuts without an M2 end cap (V1.S.3). The
script draws M2 8 nm past the outer cuts of every such stack.

The macros' M4 rails reach the grid through M5 straps over each macro and then the M6 straps,
not through stacks from M7. A stack from M7 to M4 passes M6, and the grid builder then clears M6
over the whole macro, which cut the mesh into five parts at the bank columns (run 001). An M5
strap may end up to 0.5 um past its macro to reach the next M6 strap.

The feed points for sign-off stand on the M7 straps on a 40 um pitch. VDD starts at
(12.16, 12.16) and VSS at 20 um east of each VDD point, in the same rows, which gives 25 VDD and
20 VSS points on this core, with rows of both nets within 12 um of the core's north and south
edges. An offset of 20 um north as well left VSS with 16 points (run 009), and one of 20 um
south left VDD 31 um from the queue macros at the north edge (run 010).
``scripts/feed_points.py`` writes them into ``signoff/power.toml`` from the placed DEF and fails
if any point is off a strap of its net. It centres the array on the core, which gives these
points here and keeps the outer rows and columns as near the edges on a smaller core (Two-lane
derivative).

Clock trees
-----------

The trees are written in ``flow/hiz_cull/clock.tcl``. The five root clock gates (the clock_gate
wrapper's ICGx1 cells on the clk port's net) are moved to the centre of the spine, straight
above the clk pin, before the tree is built. The tree takes BUFx8, BUFx12f and BUFx16f in LVT,
prices clock wires at M5 and bounds skew at 50 ps, which leaves room under the specification's
80 ps for routing. The SRAM clock pins stay on the tree: the layout tool's tree builder puts them
at the registers' depth, while taking them off and joining them to a leaf afterwards put them
100 to 265 ps late, because the free clock's leaves lie in the spine (run 006). A gated net of
ten registers or fewer that the builder leaves bare gets one buffer.

After the tree, long clock wires are buffered (``repair_clock_nets``), since a trunk wire can
break the constraints' clock-path limit and the data repairs leave clock nets alone. The
constraints are then read again, so that the port budgets count from the mean clock arrival,
and setup is repaired at both corners with a margin of 30 ps. Hold waits for global route.

The setup repair after the tree sizes every cell at once and gives back whatever slack lies
beyond its aim, in threshold voltage and drive, and no later stage takes that back. In release
1.1 it started from a worse path (-72 ps at a reload clock gate's enable, after the new chain
order hung a long scan wire on ``u_ingest.beat_valid``) and stopped right at its aim of the 5 ps
margin and about 10 ps for wires to come. On the crossbar lane paths it left 376 cells on a
slower threshold voltage than release 1.0 (LVT to RVT, SLVT to LVT), which cost 22 to 55 ps a
path with the same cells, wires and clock (0.0 to 1.2 ps of latency difference). Setup at SS
fell from +56.1 to +38.9 ps, and swapping those cells back on the routed block of run 016 gave
+48.7 ps. The remaining 8 ps lay on one path whose start flop also drives a 30 um scan wire.
The tree stage now aims at 30 ps, which sign-off reads about 15 ps better once routed, while
global route and the ECO keep 5 ps. Setup is also repaired once more after hold repair at
global route.

================= ======= ======= ======= ======= ======= =======
Run               011     011     016     016     018     018
Corner            SS      FF      SS      FF      SS      FF
================= ======= ======= ======= ======= ======= =======
Core skew         23.3 ps 19.0 ps 42.4 ps 27.4 ps 48.1 ps 33.0 ps
Mean arrival      245 ps  146 ps  259 ps  156 ps  259 ps  156 ps
================= ======= ======= ======= ======= ======= =======

Skew is the spread of the registers' clock arrivals (each midway between early and late) over
every flop and macro of clk, root gates included, from the routed design's extracted wires in one
timer session a corner.

Core skew rose to 40.0 ps at SS with the placement of run 014, which spread the 64 summary
registers of the reduction tree across the die after the flow's ``scan_en`` constraints changed.
The tree builder then moved the two leaf clock gates that drive them (``u_reduce.clockgate$_1``
and ``$_2``, behind the reload root gate) into the spine and hung their registers one level deeper
on 50 um of wire, which alone takes 8.4 ps of the rise; the rest is one more level behind every
root gate. Those registers carry no hold cells on their D pins. Holding the gates in place or
bounding skew at 30 ps brought skew to 35.8 or 24.2 ps, but with the hold repair of release 1.0
each cost about 700 hold buffers, and with the new hold repair the 30 ps bound gave 752 hold
cells against 753 without it, in a trial on the same placement. The tree stays as it is, and
core skew stands at 42.4 ps at SS in run 016.

In release 1.2 skew rose to 48.1 ps at the late end alone. Measured again on the routed blocks
of runs 016 and 019, the earliest register stays on the free clock (239.6 and 238.8 ps), and
the latest, nine cells deep behind the reload root gate, moves from 282.0 ps
(``u_reduce.summary[23]``) to 286.9 ps (``u_ingest.head[1]``). 17.1 ps of that register's
later arrival lies on the reload tree's first trunk, whose far end slews at 65 ps (52 ps
before), because the tree builder took 1.2's new clock-path limit of 80 ps as its leaf aim
(61.6 ps against 37.5 ps before) and built 393 clock buffers where 1.1 had 491. The spare
flops (253.1 to 275.2 ps) set neither end, and the long-wire repair added no buffer.

Release 1.4 changes the tree in two ways (run 022). The builder puts a root buffer on every
gated net, 182 of them, and up to 1.3 that was a BUFx16f. Two of them abutting a reload leaf
buffer in the spine held the VDD drop at 3.25% in a trial, so the roots are now BUFx8, and the
late-pin repair below upsizes any that must drive more. Clock power fell from 4.95 to 4.57 mW
(estimates, trials 5 and 6 of run 022), and to 4.66 mW in the released tree. Core skew is 61.7 ps at SS and 44.9 ps at FF (run 022), with the latest register
on the free clock (``u_sequencer.scrub_count[8]``, 286.0 ps) and the earliest on it as well
(``u_ingest.beat_valid``, 224.2 ps); sign-off reads 62.6 ps across the root gates.

Clock-path transition
---------------------

The constraints hold every pin on the clock paths, tree buffers and clock gates included, to a
transition limit for each corner (``set_max_transition -clock_path``). Sign-off names the corner
in ``SIGNOFF_CORNER`` when it reads the constraints, and the layout flow, which times both
corners in one session, takes the slow limit. Both modes carry the same table.

The limits follow a rule that was written before the 1.4 tree was built, from the kit's tables
alone. At each corner the limit is the largest clock slew at which no register's clock-to-output
plus setup time, and no clock gate's clock-to-gated-clock delay, grows by more than 8 ps over its
value at a nominal slew of 30 ps, rounded down to 5 ps. The cells are the registers that scan
can give (DFFHQNx1 to x3, SDFHx1 to x4) and the two clock gates that the netlist holds (ICGx1
in the wrapper, ICGx2 from synthesis), in all three threshold voltages, read at 1.5 fF and
20 ps on D, taking the worse of rise and fall. The layout never chooses a clock gate. 8 ps is
under a third of the setup uncertainty and about 1% of the period. The TT limit may not exceed
sign-off's own 60 ps on register clock pins.

======= ===================== ============== ========================
Corner  Slew at 8 ps growth   Limit          Set by
======= ===================== ============== ========================
SS      62.5 ps               60 ps          ICGx2 (RVT)
TT      70.5 ps               60 ps          sign-off's register limit
FF      86.5 ps               85 ps          ICGx2 (RVT)
======= ===================== ============== ========================

Release 1.1 to 1.3 used 80, 70 and 65 ps, the 1.1 tree's worst slews with 10% over them. That
let a tree follow itself, and at SS it allowed 13.3 ps more growth than the rule does.
``scripts/clock_slew_rule.py`` derives the table and prints the growth by slew;
``make check-clock-rule`` fails when either constraints file differs from it, and was seen to
fail on a copy of the functional constraints with the TT limit raised to 65 ps.

The tree builder sizes its leaves to the clock-path limit that it finds in the constraints.
Against the new 60 ps it aimed them lower than against the old 80 ps. In the trials of run 022
that tree cost 0.7 points of idle ratio (13.2% against the released 12.5%), 18 ps more
insertion delay and 0.3 points of VDD drop at the spine's leaf buffers (3.11%), for no gain at
the limit: the pins over it were trunk inputs, not leaves. The
flow therefore gives the builder an aim of its own (``clock_tree_slew``, 80 ps), and restores
the constraints' limit for everything after the tree.

After the tree the flow mends every clock-path pin over the slow limit, on estimated wires,
in up to three rounds. The driver of such a pin takes the next larger clock buffer, or the next
larger clock gate of its kind up to ICGx5 (a spare group's gate excepted). Where the driver is
a BUFx16f already, the pin gets a BUFx12f of its own halfway along its wire
(``clkbuf_repeat``). In run 022 this took three drivers and seven repeaters. The layout tool's
own long-wire repair with a shorter wire limit was tried instead. It put small buffers on the
free clock's trunk, which added their own slow edges and raised core skew over 80 ps. At four
lanes the repair aims 4 ps under the limit (``clock_stage_margin``): on the first layout with
the port mends a BUFx16f that feeds five queue clock gates and five leaf buffers over 55 um read
7 ps more once routed than on these estimates, 63.0 ps at SS, which no larger buffer could mend
(run 040).

Those estimates read a few ps low on some leaf nets once routed (15 pins at up to 61.5 ps on
trial 12 of run 022), and fill adds up to 3 ps more. The ECO stage therefore reads every
clock-path pin again on the routed design's extracted wires, and the driver of each pin
within 4 ps of the SS limit takes the next larger clock buffer or clock gate (ICGx2 to ICGx3
for a leaf gate that drives its registers directly). In the trials of release 1.5 that took
about 20 drivers, and the worst clock-path slew at SS fell from 58.8 to about 56 ps.

Clock buffers draw more current than any other cell, and every trial's worst drop lay at one
of them (IR drop, below). After the tree each clock buffer is moved to the nearest point
midway between an M7 VDD strap and its VSS neighbour, 2 um from each, within its own row
piece and clear of the piece's ends, and a buffer in the row next to a macro's lower or upper
halo moves two rows inwards first. Legalization follows.

``make check-clock-slew`` measures every clock-path pin on the routed design at SS and FF;
``flow/scripts/skew.tcl`` walks every clock net from the clock ports through buffers and clock
gates to the registers, and the check fails if any pin exceeds its corner's limit.

Hold repair
-----------

Hold is repaired at global route and again on extracted wires in the ECO stage, both at both
corners with a margin of 8 ps on top of the specification's 8 ps of uncertainty:

* At global route the repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the
  fractional-drive bar of the flow's cell list holds back from every other step. One delay cell
  replaces the two or three buffers that a port path used to take.
* The repair pads only the endpoints under the margin. By default the layout tool also keeps slack
  in hand at endpoints that already meet it, which left port paths 40 ps past the margin (the
  setting is in ``tools/``).
* The ECO repairs on the flow's own extraction whatever global route's estimate left short, with
  plain buffers, because a delay cell that drove two queue macros 20 um apart broke the slew limit
  once routed. It also repairs slew and capacitance first, places each new hold cell at the centre
  of its loads and extracts again to report the result.

The margin covers what changes between the flow's timing and sign-off's. ``make hold-spread``
compares the endpoints' hold slack on global route's estimate, on the flow's extraction and in
sign-off's timing at FF. On run 016, at the endpoints that the flow's extraction puts within
10 ps above the margin, sign-off reads up to 7.2 ps less (3.8 ps at the SRAM inputs and 6.4 ps
on the shift paths). The port flops lead that spread:
sign-off times each corner alone and takes the port delays from that corner's mean register,
while the flow's session of both corners takes one register for both, whose early arrival at FF
stood 2.6 ps after sign-off's. The margin is the largest of these differences, rounded up.
Global route's estimate spreads further (up to 10.2 ps), and the ECO takes that up: in run 016
it repaired 32 endpoints with 29 buffers.

Since release 1.2 the buffers of the depth and primitive input ports (536 of them) are HB2xp67
delay cells rather than BUFx2. The flops behind those ports are clocked after the mean arrival
that the port delays count from, so every such path needs padding. At FF and the port nets'
loads an HB2xp67 is about 5 ps slower than a BUFx2, and many port paths had missed the margin
by less than that, each then taking a whole hold cell. On the same placement this took the hold
cells from 1,183 to 834, of which the depth ports' fell from 790 to 414. The port paths keep
about 100 ps of setup slack at SS (102 ps on ``dep_``, 99 ps on ``prim_``, flow extraction of
the layout of run 018). Sign-off counts a delay cell at a port as the port's buffer.

Each delay cell that hold repair adds at global route is moved to the centre of its loads
before the slew repair, as the ECO does with its buffers, so that no delay cell drives a long
net.

The port flops and the SRAM inputs still take most of the hold cells. The depth and primitive
flops are clocked about 25 ps after the mean arrival at FF, which is where their ports' delays
count from. Every SRAM input asks for 50 ps of hold in the macros' typical-only views, and the
macro clock pins stand 16 to 23 ps after their launching registers. The flow cannot change the
macros' views. Clocking the bank macros one tree level earlier saved 155 hold buffers on their
inputs but cost 192 more on the queue register files and the ports, so it was not kept.

Slew and capacitance margin
---------------------------

The repairs after hold repair at global route and in the ECO hold every data pin to 85% of
Liberty's slew and capacitance limits (``slew_margin`` and ``capacitance_margin`` of 15%).
The margin is derived from two figures:

- The kit's delay and transition tables reach 320 ps of input transition, which is also the
  limit. A slew at the limit is therefore at the edge of the tables, and one past it is
  extrapolated, so sign-off's figure there is least certain. Capacitance limits (23.04 fF for
  most x1 outputs) lie at half the tables' load range and are less critical.
- Sign-off's extraction and the flow's differ. Over the pins whose slew exceeds half the limit
  at SS, sign-off read from 13.8 ps less to 13.6 ps more than the flow's extraction on a trial
  layout (263 pins), and from 11.8 ps less to 10.3 ps more on the layout of run 018 (327 pins).

Sign-off must see at most 90% of the limit (288 ps). The flow may therefore leave at most
288 - 13.6 = 274 ps, or 85.7% of 320 ps, so it keeps 15% in hand. The same share is kept for
capacitance. The margin applies to the repairs that follow hold repair at global route and to
the ECO. In the first trial it was applied before hold repair as well, and that repair inserted
1,098 cells against 762 in the next trial without it; the two trials also differed in their
spare clusters (36 and 30), so the share of the rise that the margin caused is not known. It
is kept out of that step.

Each delay cell that hold repair adds at global route is moved to the centre of the pins that it
drives before the slew repair, so that its weak output drives a short wire. The ECO's second
hold round, where a level sets one, is followed by the same repair. Without it, a delay cell that
the round put alone on a queue SRAM's write-data input read 299 ps (93.4%) at SS in sign-off
(run 040). The worst slew on
the routed block of run 018 is still that of a delay cell (``hold5175``), 270.9 ps at SS in the
flow's extraction and 276.0 ps (86.3%) in sign-off's, against 314.5 ps (98.3%) in release 1.1.

The ECO's trigger and its report take the worst slew and capacitance of every pin as a share of
its limit. The clock pins count in that share against the constraints' clock-path limit, so the
report can stand above 85% with every data pin below it (87.1% in run 018, from a clock gate's
pin at 69.6 ps against 80 ps).

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7, with the trimmed technology. Global routing
holds back 25% of every layer; its last overflow was 46 tracks on 45 gcell edges over that
share (run 011), all with free tracks, at the edges of banks 3 and 1 where wires cross the columns on M6.
No layer adjustment or channel blockage was needed. Detailed routing ends with no violation.

After routing, ``flow/hiz_cull/eco.tcl`` extracts the wires, reads them back for each corner and
repairs only if setup or hold misses or a slew or capacitance limit is broken, then routes the
touched nets again (incremental global route, their wires destroyed, detailed route). Every row is then filled and the final database,
DEF, netlist and SPEF are written. The GDS is merged from the DEF and the cells' GDS by KLayout
with the platform's layer map, with the LEFs named by absolute path and a check that every
signal via of the DEF is in the GDS. The fake macros have no layout and stay empty.

Scan
----

After the floorplan every DFFHQNx* flop becomes its SDFHx* twin of the same drive and Vt.
After the first global placement the flops of clk are cut into 15 stripes of equal count from
west to east, and those of hclk form chain 15. A chain runs up the west half of its stripe and
down the east half, from scan_in[k] to scan_out[k] on the south edge. SDFH has only QN, so every
chain inverts at each flop. scan_en drives a tree of BUFx4 built in chain order, 24 loads a
buffer. The ties that the RTL puts on scan_out are removed.

After the clock tree the chains are stitched again by clock leaf. The flops of each clock are
dealt out to its chains in equal counts from west to east a leaf net at a time, splitting a leaf
only where a chain is full, and a chain takes its leaves north up its west half and south down
its east half. Neighbours on a chain then share a clock buffer, so a shift path sees almost no
skew. On run 016 the leaf changes along the chains fell from 2,893 to 356 and the chain wire grew
from 12.9 to 19.6 mm, and the shift paths took 29 hold cells against 632 in release 1.0. The
buffers of the scan ports stay, and no chain ends on a synchronizer's first stage (stage1 of
sync_2ff and reset_sync): the last other flop of the chain takes the end. Spare flops stay off
the chains.

Spare cells
-----------

The block carries spare gates and flops, so that a logic fix after tape-out can be made in the
metal layers alone. The kinds and counts follow from the fixes that this RTL is likely to need:

- A new register bit behind the AHB decode takes a flop in ``u_regs`` (core domain), a two-input
  gate for its write enable (the decoded address and the write strobe), a mux for the load (an
  AO22 with an inverter on its select, since the library has no two-input mux) and a gate for the
  synchronous reset. Read-back adds an AO22 into the read mux.
- An added or inverted condition on a control path of the walker, the interlock or the retire
  unit takes an inverter and a NAND2 or NOR2, and a compound condition an AOI22 or OAI22.
- A compare or parity fix takes an XOR2 or XNOR2.
- A retimed bit takes a flop and a buffer, and a long new wire a buffer.

Each cluster therefore holds 16 cells:

===================== ===== ========================================================
Cell                  Count Use
===================== ===== ========================================================
INVx2                 2     inversion, mux select
BUFx2                 1     retiming, a long new wire
NAND2x1, NOR2x1       2, 2  added conditions
AOI22x1, OAI22x1      1, 1  compound conditions
XOR2x1, XNOR2x1       1, 1  compares and parity
AO22x1                1     two-input mux with a spare inverter, read-back
SDFHx1                2     a new or retimed register bit
TIEHIx1               1     a constant one for a changed input
TIELOx1               1     the tie of every spare input in the cluster
===================== ===== ========================================================

All are RVT at x1 or x2 drive, so that a fix on a path with slack is not slowed by the spare
itself. The fractional-drive cells stay barred here as in the rest of the flow.

Clusters stand on a regular grid of rows 30.24 um (112 cell rows) apart, starting 7.56 um above
the core's south edge. Each grid row gets a cluster at the middle of every span of cell rows
that it crosses, which puts one in each of the five columns of cells (west, the two lane
channels, the spine and east) wherever rows exist. The rows at half pitch get a cluster only
where at least 150 cells of the control units (walker, interlock, retire, sequencer, writer,
queue, registers and AHB slave) lie within 10 um of the point, so the spine and the retire
column are twice as dense as the datapath columns. Spans narrower than 8 um get none. On this
floorplan that gives 24 clusters on the grid and 6 at half pitch, 30 in all, with 480 cells,
1.8% of the 25,967 placed standard cells. They take 63.9 um2 (1.5% of the standard-cell area)
and leak 65 nW at TT, taken as the mean of the Liberty's input states. On the routed block of
run 018, cells, taps and macros cover 54.4% of the core with the spares and 54.2% without them.

The same rule gives 32 clusters on the placement of release 1.4 (run 022): the 24 on the grid
and 8 at half pitch, where two more points of the spine and the retire column now have 150
control cells within reach. That is 512 cells, 2.0% of the placed standard cells, against the
30 clusters and 480 cells of releases 1.2 and 1.3. We keep the rule rather than the count,
since the two extra clusters stand where fixes are most likely.

The spares are inserted after global placement, once the chains are stitched, at their
cluster's point, and legalized there with the rest (``flow/scripts/spares.tcl``). Every input
is tied to the cluster's TIELO and every output is left open. Every spare except the flops and
the group gates, and each tie net, is marked dont_touch, so that no repair resizes, moves or
buffers them. The flops and gates stay free because the tree builder must reach their clock
pins, and each gate is held FIRM after its first legalization, because the tree builder moves
a gate towards its sinks (22 um on one trial).

The spare flops sit behind clock gates in groups (release 1.5). The core clock's clusters form
four groups by quadrant and the cluster beside the AHB slave, on ``hclk``, a group of its own.
Each group's ICGx2 stands in its anchor cluster, the one nearest the group's centre, with its
enable on that cluster's tie and ``scan_en`` as its test enable. The gate is an ICGx2 because
its clock net spans several clusters, and an ICGx1 left one such net over the 60 ps clock-path
limit at the repeater that the clock stage had put halfway along it. The layout leaves ``scan_en``
free, so the timer passes the clock through the gate and the tree builder builds and balances
the group's branch like any other. In functional mode the gate is off and its flops see no
edge, so the skew report lists them apart and sign-off leaves them untimed. A metal-only change
turns a group on by moving the gate's enable from the anchor's tie to the anchor's TIEHI, which
stands beside it. D, SE and SI of each flop are tied low, and a change that stitches a spare
flop into a chain also turns its group on, since ``scan_en`` then passes the gate. An ECO then
only connects data:

- D from the new logic, through a spare AND-type gate (NAND2 and an inverter, or NOR2 of the
  inverted terms) with the unit's synchronized reset for a bit that must clear on reset, since
  no scan flop of the library has an asynchronous reset;
- SE to the nearest leaf of the ``scan_en`` tree, and SI by breaking the nearest chain between
  two flops of the same clock leaf: the earlier flop's QN goes to the spare's SI, and the
  spare's QN to the later flop's SI. The chain then inverts once more, which the scan shift
  check reads from the chain table;
- the group gate's enable from the anchor's tie to its TIEHI.

Up to release 1.4 the spare flops ran on the free clock, which cost idle power. Measured on
the routed block of run 019 (estimates, on the SRAMs' typical-only models), the 60 spare
flops' clock pins took 0.079 mW of the 2.035 mW idle figure, the 19 tree buffers that clock
only spares 0.133 mW, and their share of 14 shared buffers 0.030 mW: 0.242 mW in all, or about
1.5 points of the idle ratio. On run 023 the breakdown gave 0.130 mW (0.040 mW in four clock
buffers and 0.090 mW in the flops' clock pins).

The group size is chosen against two figures: the base's idle power with every group off,
and the idle power after a first change turns one group on. One gate for all flops would
give the whole branch back at the first change, and a gate for each cluster would keep the
branch that feeds 30 gates switching, about as costly as the flops' own pins. Four groups of
4 to 11 clusters cost five gates' clock pins and their feed. ``make spare-group-power`` turns
the largest group on in a copy of the routed netlist (its gate's enable on 1, as the change
would) and runs the power check on it:

========================================= ======== ======== ============
Layout                                    Idle     Workload Spare clock
                                                            cells, idle
========================================= ======== ======== ============
1.5, every group off (runs 024, 025)      0.852 mW 15.890   0.012 mW
1.5, largest group on (11 clusters)       0.933 mW 15.971
1.4, free clock (run 023)                 1.966 mW 15.784   0.130 mW
========================================= ======== ======== ============

Turning the largest group on costs 0.081 mW, so the first change keeps the block near
0.93 mW against the 1.30 mW goal. A single gate for all 60 flops would cost about three
times that at the first change, and the branch to the five gates costs 0.012 mW at idle.

Other checks treat the spares as follows:

- The equivalence proofs of the placed netlist (in CI) and of the routed netlist view (the
  hand-off's netlist check, run 019) pair registers freely and compare outputs. A spare's output
  is open, so it reaches no output, and both proofs pass without a waiver.
- The scan checks (the placed-design check and the scan shift simulation) leave the spare flops
  out of the chains and fail if one is found on a chain.
- Sign-off's structure, equiv and rtl checks pass them without an entry (runs 018 and 019).

``make spares`` lists the routed block's spares by kind and cluster, with the distance from
each cluster to the leaf buffer that clocks its flops, and fails if a planned cluster is
missing or short, if a spare stands over 12 um from its cluster, if an input is not on its
cluster's tie, or if an output drives anything. A change names the spares that it takes
(``SPARES_USED``, the stage's ``reports/spares_used.tsv``), and the check holds those to the
opposite rule: some input off the tie and an output that drives a net. The gate of every group
with a used flop must be on its anchor's TIEHI, every other gate on its tie, and a TIEHI that
drives a gate counts as used. It prints the spares used and those left by kind and cluster.

Release 1.6 took these spares (run 026, the stage's ``reports/spares_used.tsv``):

======= ======= ================================================================================
Cluster Group   Spares taken
======= ======= ================================================================================
c01     c01     SDFHx1 (``req_wdata[4]``), AO22x1 (its load), two INVx2 (its QN, the old
                ``CTRL`` read bit), BUFx2 (port buffer of ``ahb_hwdata[4]``), TIEHIx1 and the
                gate (group on)
c03     c11     OAI22x1 (``ID`` bit 0), two INVx2 (the hold from QN, the old ``ID`` read bit),
                NOR2x1 (the written bit), BUFx2 (hold buffer of ``req_wdata[4]``)
c05     c11     SDFHx1 (``COUNT_HOLD``), AO22x1 (its load), OAI22x1 (``CTRL`` bit 4), two NOR2x1
                (released and not held, ``tests_q[2]``), two INVx2, NAND2x1 (``tests_q[0]``)
c09     c04     NOR2x1 and INVx2 (the reset term of ``reload_q``)
c11     c11     TIEHIx1 and the gate (group on)
======= ======= ================================================================================

The three other gates stay off, and 461 of the 485 spares are left.

Margins at 833 ps
-----------------

Release 1.4 runs the core clock at 833 ps on release 1.3's outline, stack, grid and port
budgets. Three margins were projected from 1.3's records before the first trial and read again
on every kept trial after the clock tree and hold repair (run 022).

IR drop
~~~~~~~

The counted macro power rises from 52.0 to 56.8 mW at the same energy per access, and the cells'
dynamic power with the clock, by 909 / 833 = 1.09. Static drop on a fixed grid grows with the
currents, so 1.3's 2.58% (VDD) and 2.65% (VSS) project to about 2.82% and 2.90% (estimates).
The worst points of runs 014 to 021 moved by up to 0.23 points between layouts on one grid
(2.83% in run 016, 3.06% on a trial of run 018), or 0.25 points at the new power, so a trial
should read 2.75% or less before it is taken further. The grid has no room to grow: M7 straps are
at the deck's widest and both layers at 24.0% of their tracks against 25%. Remedies are
therefore placement and clock power: cells away from the hot rows, smaller clock buffers, and
the feeds' offset.

The released layout reads 2.82% (VDD) and 2.76% (VSS), at the spine's top row under the lower
queue macros' halo, where the worst point of both rails has stood since run 011. Of the
remedies tried in run 022, smaller roots for the gated nets took the drop from 3.25% to 2.74%
and were kept, padding around clock buffers gained nothing, and cutting three rows under the
queue macros moved the hot row down with them and raised VSS to 3.08%. The feeds' offset was
not tried. No kept trial had both rails under 2.75% together with the clock-path limit. The 2.75% aim is missed by 0.07
points on VDD. The flow repeats exactly at 8 threads, so the spread applies to the next layout,
not to this one; the GPU top keeps 0.18 points of the 3% (integration notes, Supplies).

Release 1.5 reads 2.78% (VDD) and 2.88% (VSS), again at the queue tree's leaf buffers under
the queue macros (run 024). Three of its trials went over 3% on one rail at a clock buffer
midway between two straps of its net or at a row end, which led to the buffers' placement
between the straps (Clock trees, above). Four BUFx16f leaves of the queue tree stand in that
region, where the straps also carry the macros' current, and spreading or moving them raised
the VSS drop over 3%. The 2.75% aim is missed by 0.03 points on VDD and 0.13 on VSS, and the
top keeps 0.12 points. The feeds' offset was again not tried, since the feed points stand for
the package's bumps, which the top places.

Port window
~~~~~~~~~~~

The port budgets are absolute and count from the mean register arrival, so a registered input
keeps the period less its budget and the setup uncertainty: 833 - 455 - 27 = 351 ps for the
depth inputs and 833 - 365 - 27 = 441 ps for the primitive and allocation ports (427 and 517 ps
at 909 ps). A depth path holds the constraints' BUFx2 driver, the HB2xp67 port buffer
(50 to 58 ps at SS, 25 to 27 ps at FF at 1.44 fF), any hold cell and the flop's setup, against
the reference register's late arrival. Release 1.2's routed port paths (+102 and +99 ps in the
flow's extraction) would keep +26 and +23 ps, and the smallest delay cell costs 37 ps at SS, so
there is no room for another hold cell on a port path and the port flops may not be clocked
later against the mean than in 1.2. The released block keeps +62.5 ps on its worst core input
(``dep_ann_valid``) and +74.6 ps on its worst clock-gate enable, in the flow's timer with
sign-off's extraction (run 022).

Reset margin
~~~~~~~~~~~~

The resets take the 455 ps input delay from the reference register, and their bound of one
core period replaces only the capture edge and latency, with no setup uncertainty. Their check
is therefore 833 - 455 - L - P, with L the reference register's late clock latency and P the
block's own part (driver, port buffer, wires and the first stage's setup). With release 1.3's
L of 273.4 ps and P of 65.5 ps at SS that leaves 39 ps, and every picosecond of insertion delay
comes off it. For +15 ps, L must stay under about 297 ps. The first 1.4 trials lost up to
19 ps here to a buffer at the clk pin and to slower gated roots; the released tree puts its
mean arrival at 259.2 ps at SS and the resets keep +49.9 ps, where they are the worst setup
path after the state macro's own +37.0 ps (run 022).

Standard-cell power
-------------------

The unit idles for most of each frame, and the phone's budget counts the idle figure of both
copies. ``make power-breakdown`` splits the project's power figure (``make power-ratio``: the
routed netlist with its SPEF at TT, activity from the idle run and the workload's window) by
clock branch and by unit. It follows both clock trees from their ports through buffers and
gates to the register and macro clock pins, puts each clock cell in the branch of its sinks (a
cell whose sinks lie in more than one branch is trunk), and fails unless every group adds up to
the power tool's own total. On release 1.4 (run 023, estimates, macro pins from their
abstracts), in mW:

================================================ ====== ======== =========================
Clock cells by branch                            Idle   Workload Sinks
================================================ ====== ======== =========================
Free-clock trunk, to the root gates and leaves   0.576  0.576    30 cells
Banks and sequencer, free clock                  0.502  0.502    69 flops, 20 macro pins
  of which the 20 macro clock pins (25 fF)       0.294  0.294
Retire output stage, free clock, leaf gates      0.229  0.229    581 flops
Spare flops, free clock                          0.040  0.040    64 flops
Ingest and queue port stages, leaf gates         0.042  0.494    578 flops
Reload, cull, queue, register root gates         0.003  2.854
``hclk`` domain                                  0.025  0.025    58 flops
All clock cells                                  1.417  4.720
================================================ ====== ======== =========================

The flops' own clock-pin energy is in the sequential group. At idle it is 0.296 mW in retire
(0.288 mW of it in the 192 ``out_data`` flops), 0.090 mW in the spare flops, 0.067 mW in the
ingest port registers and 0.031 mW in the banks. Combinational power at idle is 0.027 mW and
leakage of every cell 0.036 mW, so idle power is clock power. In the workload the crossbar and
lanes take 4.28 mW of sequential and 1.16 mW of combinational power, the reduction tree 0.60
and 0.63 mW.

Three causes stand out at idle, and each has a measure of release 1.5:

* The banks and the sequencer are on the free clock, so the 20 summary and state macros' clock
  pins switch at idle. A root gate for the banks should save the whole branch at idle, about
  0.53 mW with the flops, and under 0.1 mW in the workload, where at least one bank is read in
  almost every cycle.
* The retire stage's 192-bit output register loads whenever the output is empty
  (``load = !out_valid | alloc_ready``), so its leaf gates stay open at idle. Loading it only
  with a record should save about 0.49 mW at idle (flops, their leaf gates and their share
  of the trunk) and, in the workload, that share in cycles with no new record.
* The spare flops run on the free clock. Gates for groups of clusters with their enables tied
  off should save about 0.13 mW in both runs, less the gates' own clock pins.

Together that projects about 0.83 mW at idle against the goal of 1.30 mW, and about 15.4 mW
in the workload (0.05, 0.13 and about 0.2 mW off 15.78 mW) against the goal of 15.4 mW. Leaf
gating leaves little: synthesis put 244 leaf gates over 3,109 register bits and left 67 bits
in small sets ungated, with no late enable. The ingest port registers (``ann_*``, 20 bits)
load whenever their port is ready, as the retire register did, but their enable would then
take the depth port's valid into its budget of 351 ps, so they stay as they are (0.10 mW).

The measures of release 1.5 gave, on the kept layout (run 024, trial p10, estimates):

================================================ ============= =============
Standard-cell power, mW                          Idle          Workload
================================================ ============= =============
Release 1.4 (run 023)                            1.966         15.784
Projection                                       0.83          15.4
Release 1.5 layout                               0.852         15.890
  clock cells                                    0.720         4.943
  sequential                                     0.112         7.674
  combinational                                  0.021         3.275
================================================ ============= =============

The idle figure came out as projected. Clock cells at idle are now the free trunk (0.270 mW),
the leaf-gated port stages of ingest, queue and retire with the trunk cells that feed only
them (0.406 mW) and the ``hclk`` domain. In the workload the clock cells rose by 0.22 mW
against run 023: the bank gate's tree from the spine's centre to all four bank columns costs
0.11 mW more than the free branch that it replaced, since one bank or another is read in
almost every cycle, and the cull gate's tree came out 0.16 mW larger on this placement. The
workload goal of 15.4 mW was missed after three attempts (run 024): power recovery in the
ECO stage, smaller buffers for the tree builder, which broke the clock-path limit or the VSS
drop, and the breakdown itself, which leaves the lanes' full-load clock (2,933 flops behind
the cull gate) as the cause that no measure here reaches. Sign-off's ``power_mw`` is 72.47 mW
against run 022's 72.41 mW, so no goal on it is set.

Metal-only changes
------------------

The four-lane level is now laid out by the flow from RTL that holds release 1.6's change, so
``make`` no longer runs this stage, and it uses no spare. The stage and its inputs stay in the
tree as they were, and they build release 1.6 at commit 72db286.

A change of function after tape-out is made in the metal layers of the released block, on its
spares. Release 1.6 (``CTRL.COUNT_HOLD`` and revision 3 of ``ID``) is the first change made
this way on the 1.5 base. Release 1.3 made ``DW_PASS`` on the 1.2 base with a connection script
that named its spares and nets one by one. That stage was retired with the 1.2 base, and the
stage that replaces it takes the change as data.

The base is the released routed block, rebuilt by the flow from the release's own sources into
``build/pnr``. The stage refuses a base whose final DEF differs from the released one
(``eco/base.sha256``), so the masks that it keeps are the released masks. The change itself has
two parts in ``eco/``: a source patch that make applies to a copy of the RTL, model, testbench
and cases (``eco/source.mk``), and a gate-level patch in the spare kinds, written by hand from
the RTL change against the base netlist (``eco/count_hold.cells``). ``flow/metal.mk`` runs the
stage, and its scripts in ``flow/metal`` name no spare, cluster, group or net of a change.

Patch format
~~~~~~~~~~~~

One statement a line, ``#`` to the end of a line is a comment:

============================================ ===================================================
Line                                         Meaning
============================================ ===================================================
``cell NAME KIND``                           a patch cell of a spare kind (``INVx2``,
                                             ``NAND2x1``, ``AO22x1`` and so on)
``cell NAME SDFHx1 clock=C register=R``      a patch flop on clock ``C`` (``clk`` or
                                             ``hclk``), paired for equivalence with register
                                             ``R`` of the new RTL's netlist
``NAME.PIN NET``                             a pin of a patch cell on a net
``drive INSTANCE/PIN NET``                   an input pin of the base moved onto a net
============================================ ===================================================

``base:X`` names a net of the routed base, which the patch reads. Any other net is new and is
written ``eco_X`` in the layout, with exactly one driver among the patch cells. A patch cell's
input that no line names stays on its cluster's tie (logic 0), and an output that no line names
stays open. A flop's ``CLK``, ``SE`` and ``SI`` belong to the stage. A net that the change
connects or disconnects is routed again on M5 and below, so the patch may not touch a net with
wiring on V5 or above: the stage stops and names it (``u_regs._0733_``, the input of
``reload_q``, was one), and the patch takes the signal from another pin.

The stage
~~~~~~~~~

``make metal-layout`` does the following on the base database, in one session of the layout
tool for the edit, one for the route and one for the checks and extraction:

- A spare is free when every input is on its cluster's tie and every output is open. Each
  patch cell takes the free spare of its kind (a flop only from a cluster of its clock) whose
  summed distance to the nets that it connects is least, each net measured to its pin nearest
  the candidate, since that is where the router joins it. Cells that drive a moved base pin are
  placed first, then those with the most known pins. The choice and its distance are listed in
  ``reports/spares_used.tsv``.
- A patch input from a port that has no load in the base takes the free BUFx2 nearest the pin
  as its port buffer, as every other port has one (``ahb_hwdata[4]`` in release 1.6).
- A new net whose estimate (its pins' load and a spanning-tree wire) comes within the flow's
  15% margin of a slew or capacitance limit takes a spare BUFx2 for the farther half of its
  loads.
- Each used flop breaks a chain link A to B of its clock: A's net ends at the spare's SI and the
  spare's QN drives B's SI. The link is the nearest one whose hold at FF, estimated from the
  clock arrivals on both sides, keeps the 8 ps hold margin. Where none within the 40 nearest
  links does, the nearest one takes a spare BUFx2 on the side that misses. SE goes to the
  nearest ``scan_en`` leaf. The chain table of the changed layout is written again.
- Every register that the patch feeds is held to the 8 ps hold margin at FF, on the base's
  extraction with no wire yet on the new nets, and a miss takes up to three spare BUFx2 in front
  of its D pin.
- The gate of every group with a used flop is turned on: its enable moves from the anchor's
  tie net to a new net from the anchor's TIEHI.
- The changed nets lose their wires and are routed with every other net held as special wires,
  on M2 to M5. The routed nets are spliced into the edited DEF, and the splice proves every
  other net and every line outside the nets equal to the base DEF, text for text.
- The changed block's database, netlist and SPEF are written (the flow's own extraction), with
  its placement, supply, antenna and DRC checks, and the register map for equivalence
  (``reports/registers.txt``).

No cell is added, removed, moved or resized. ``make metal-equiv`` proves the changed netlist
against the netlist synthesized from the patched RTL, registers paired by name with each used
flop named after its register. Sign-off's ``[frozen]`` table in the change's configuration
holds ports, base layers, clock tree, placement, pins, pin order, outline and the layers V5,
M6, V6 and M7 to the base DEF.

The timer passes no rising edge through an ICG whose enable is held at 1, so a turned-on group
would be untimed in every timing session of our own. Each such session (the stage's own
timing, the skew and clock-slew reports, the views and the two-copy top) therefore takes the
enable of every spare gate that a TIEHI drives off its net in memory
(``flow/scripts/spare_gates.tcl``), and the database and netlist are never written from such a
session. Sign-off times those gates itself.

Two-lane derivative
-------------------

``hiz_cull_l2`` is the block with two cull lanes on a floorplan of its own, a core of 179.28 um
(664 rows, 3,320 sites) in a die of 183.60 um. Its settings (``flow/hiz_cull_l2/setup.tcl``)
take the four-lane ones and set again only the core side and the channel width, so macros,
pins, grid and keep-outs follow the rules above. The four-lane plan already puts banks 0 and 3
on either side of the west channel and banks 1 and 2 on either side of the east one. Lane 0
therefore takes the west channel and lane 1 the east one, each with the state macros of its two
banks at its foot.

Width budget
~~~~~~~~~~~~

The width binds, not the height. The floorplan script starts each column on the first site
after the one west of it, so a bank column ends 0.02 um short of a site and three such gaps
remain. From west to east, in core coordinates:

============== ============ ============ ==========================================
Column         179.28 core  177.12 core  Contents
============== ============ ============ ==========================================
West           17.28        17.28        reload ingest and reduction tree
Bank 0         16.72        16.72        four summary macros, MY
West channel   23.33        23.33        lane 0, state macros 0 and 3 at the foot
Bank 3         16.72        16.72        four summary macros, R0
Spine          30.24        30.24        queue, walker, interlock, crossbar, writer,
                                         AHB slave and registers
Bank 1         16.72        16.72        four summary macros, MY
East channel   23.33        23.33        lane 1, state macros 1 and 2 at the foot
Bank 2         16.72        16.72        four summary macros, R0
East           18.16        16.00        retire and output skid buffer
============== ============ ============ ==========================================

Everything west of the east region takes 161.12 um, gaps included, and the east region takes
what is left. Rows shorter than 14 um get no tap, so an edge region must keep at least 14 um of
row beside the 1.62 um halo. The east region keeps 16.54 um at 179.28 um and 14.38 um at
177.12 um, and the west region 15.66 um on both. 177.12 um is the smallest core on the 2.16 um
grid at which the floorplan stands, since 174.96 um would leave the east region 12.22 um of row
and the floorplan stage stops. The four-lane channels of 25.38 um would leave 12.44 um on a
179.28 um core.

Each channel now holds one lane, so it narrows. The state macros stay back to back at its foot
(2 x 8.36 um, 0.54 um apart), and the floorplan check holds 3 um clear in front of every macro's
pin edge. A first placement with 22.68 um channels failed that check for the four state macros
and the lowest summary macro of each bank, whose gaps were 2.71 and 2.72 um. The channel is
therefore 23.328 um (432 sites), the narrowest that gives gaps of at least 3.03 um on each
side. Above the state macros it keeps 20.09 um of rows between the halos, against 22.14 um for
two lanes.

A bank column is four 42.0 um macros with three gaps of 0.48 um, 169.44 um in all, and stands
flush with the north edge. It leaves 9.84 um of rows under it at 179.28 um and 7.68 um at
177.12 um, and its lowest macro reaches 32.16 um and 34.32 um below the top of the state macros
beside it. The queue stacks stand against the north edge of the spine as in the four-lane block.

If the core came out smaller than 177.12 um, we would rearrange the columns rather than change
the utilization. The bank columns are fixed by their macros and the channels by the state
macros and their pin gaps, so the width would come first from the west region, which has
1.62 um above its row minimum, and then from the spine, whose queue stacks stand 12.44 um apart
and bring their supply load closer together as it narrows.

Feed points for the outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/feed_points.py`` fits as many VDD columns across the core as the 40 um pitch allows
and centres them, then moves the first column to the nearest VDD strap from which every point
of both nets lands on a strap of its net. The rows keep the columns' margin from the south
edge, so the points form a square array, and VSS stands 20 um east of VDD in the same rows. Up
to release 1.6 the script started 10 um inside the core and stopped 10 um short of the far
edge. Both rules give the same points on the 181.44 um core, so ``signoff/power.toml`` is
unchanged. On 179.28 um the old margin dropped the row and column at 172.16 um and left the top
row 49.28 um below the north edge, where the queue stacks and the tops of the bank columns
stand. A gap of 29 um at that edge held the four-lane block's worst VDD drop in run 010 (4.10%).

==================================== ============== ============== ==============
Feed points                          181.44 core    179.28 core,   179.28 core,
                                                    10 um margin   centred
==================================== ============== ============== ==============
VDD points                           25             16             25
VSS points                           20             16             20
Outer VDD columns, west and east     10.00, 11.44   10.00, 49.28   10.00, 9.28
Outer rows, south and north          10.00, 11.44   10.00, 49.28   10.00, 9.28
Outer VSS columns, west and east     30.00, 31.44   30.00, 29.28   30.00, 29.28
==================================== ============== ============== ==============

Distances are in um from the core edge. The derivative's file
(``signoff/hiz_cull_l2.power.toml``, written by ``make LEVEL=hiz_cull_l2 power-sources``) holds
the same coordinates as release 1.6's, because both cores start 2.16 um from the die corner on
the same strap grid. On a 177.12 um core the rule would keep these points, with the east column
and the north row 7.12 um inside the core.

The floorplan check holds every level to the four-lane block's edge distances (``feed edges``).
It reads that block's core side from the first settings file, which every level's settings
source, and centres the feeds on it as the script does, which gives 11.44 um for the outer rows
and VDD columns and 31.44 um for the VSS columns. It also fails when a net's feeds do not fill
whole rows and columns 40 um apart. It passed on both levels' files and failed on a file made
with the old margin on the derivative's placed layout, and on the derivative's file with one corner
point taken out:

.. code-block:: text

   FAIL feed edges: VDD east column 49.28 um from the edge, limit 11.44; VDD north row 49.28 um
        from the edge, limit 11.44; VSS north row 49.28 um from the edge, limit 11.44
   FAIL feed edges: VDD grid lacks 1 of 25 points

Sign-off's IR check took these points in the level's first full pass (run 029) and read
2.65% on VDD and 2.55% on VSS, estimates on the specification's macro power at 1.1 GHz.

Clock tree
~~~~~~~~~~

The level builds its tree as the four-lane block does, with a leaf aim of 70 ps instead of
80 ps and one setting of its own in the trunk-drive repair (``clock_trunk_split``). After the
tree, the repair finds every clock buffer or gate input over the 60 ps limit and gives its
driver the next larger clock buffer. Where the driver is the largest already, the four-lane
block puts a repeater halfway to each late pin. That only mends a far pin on a long wire: on a
leaf net with many loads the repeater's own input stays on the same overloaded net, so in the
next round it takes a repeater ahead of it. At an 80 ps aim eight leaf nets of the level were so
driven, and the repair strung 54, then 85, then 112 repeaters, with a leaf gate of the retire
mask buffer three repeaters deep and 83.8 ps of core skew at SS (run 029).

With ``clock_trunk_split`` set, such a net is split instead. A copy of its driver, on the same
input net and therefore at the same depth of the tree, takes the half of the loads farther from
the driver along the longer side of their box, and both buffers move to the middle of their
halves before they go between the straps. The parent net gains one load, which the next round
reads again. A repeater is put only on a net with one load, and a repeater ahead of another
repeater stops the stage with the net's name. With splitting, any pin still over the limit
after five rounds stops the stage as well. The four-lane settings keep the repeaters, which took
two in run 027, and their layout is unchanged (run 031).

On the 80 ps trial input the stage now splits eight nets in two rounds and puts no repeater.
Run again with splitting off, the same input stops in its second round:

.. code-block:: text

   trunk drive round 0: 8 nets over 60 ps, 8 changes, 0 repeaters and 5 splits in all
   trunk drive round 1: 4 nets over 60 ps, 4 changes, 0 repeaters and 8 splits in all
   FLOW ERROR: trunk drive: clknet_leaf_3__3225_ is over 60 ps at the repeater clkbuf_repeat3347,
   which a repeater ahead of it would not mend

We chose the aim again from both aims on the kept 23.328 um channels, each built with the
level's final settings (the split above and the hold changes below) and read by sign-off's
timing, electrical, power and IR groups and the own skew, clock-slew and idle power checks
(run 031):

==================================== ================ ================
Figure                               80 ps            70 ps (kept)
==================================== ================ ================
Trunk drive                          8 splits,        1 split,
                                     4 larger         2 larger
Core skew at SS and FF (own)         48.6, 31.2 ps    27.1, 15.8 ps
Clock-path slew at SS and FF (own)   56.8, 41.1 ps    54.3, 41.9 ps
Setup at SS in the ECO, before       +48.3 ps         +53.0 ps
power recovery (flow)
Setup at SS (sign-off)               +60.5 ps         +28.6 ps
Hold at FF and SS (sign-off)         +4.5, +23.1 ps   +5.5, +25.9 ps
IR drop, VDD and VSS                 2.71%, 2.34%     2.58%, 2.47%
Idle standard-cell power (own)       0.607 mW, 5.7%   0.749 mW, 6.8%
Workload standard-cell power         10.664 mW        11.079 mW
==================================== ================ ================

The 80 ps tree has fewer and larger leaves. It saves 0.14 mW at idle and 0.4 mW in the workload,
and the idle figure of 0.600 mW that run 029 gave for its first trial came from that aim, not
from the narrower channels. It doubles the skew, though, puts VDD's drop 0.13 points nearer the
3% bound and leaves the ECO 4.7 ps less setup before power recovery. The sign-off setup figures
are not comparable: power recovery was kept at 70 ps and gives back all slack above its 15 ps
aim, while at 80 ps the tool took it back, as it left a path short of that aim. Both aims meet
every limit. The level keeps 70 ps, for the skew and the VDD drop, and its idle ratio stays
under half its 15% bound.

Hold
~~~~

Run 029 read hold at FF 2.5 ps above the uncertainty in sign-off, against 8.2 ps in the flow's
own extraction. ``make hold-spread`` now compares each endpoint that the flow puts within 10 ps
above its 8 ps margin with sign-off's timing of the same level, by class. On the 70 ps trial the
port flops led the spread:

=============================== ========= ================ ================
Extraction minus sign-off at FF Endpoints 70 ps trial        kept layout
=============================== ========= ================ ================
Port flops                      87, 88    +5.7 (max +8.4)  +0.6 (max +2.4)
SRAM inputs                     198, 201  +2.3 (max +4.4)  +2.4 (max +4.4)
Shift SI                        61, 53    +0.5 (max +6.6)  +0.4 (max +2.5)
Other flops                     2, 7      +0.5 (max +0.5)  +1.1 (max +1.3)
=============================== ========= ================ ================

Figures are medians in ps, with the largest in brackets. The port flops' spread was no wire
effect. The constraints pick the register that the port budgets count from (the one nearest
the mean clock arrival) as they are read, and every stage reads them before it has any wire, so
the register picked can sit several ps from the mean once the wires are in. Sign-off picks it
on its extraction. On the 80 ps trial before the change the pick fell on the other side and the port flops
read 3.9 ps better in sign-off than in the flow. With ``port_reference_on_wires`` set, global
route and the ECO read the constraints again once their wires are estimated or extracted, and
``make hold-spread`` does the same. The spread of the port flops fell to a median of 0.6 ps,
and sign-off's hold at SS, which a port flop held at +2.9 ps, rose to +25.9 ps.

Power recovery in the ECO was then kept (on the 70 ps trial before this change the tool took it
back, as it left one path short of its 15 ps aim), and 3,755 nets were routed again. The flow's
own extraction then read four bank SRAM inputs under the margin, the worst at 4.2 ps. With
``eco_hold_rounds`` at 2 the ECO repairs hold once more on that extraction and routes the
changed nets again. It took three buffers and six nets, after which the flow's worst reads 8.1
ps and sign-off's 5.5 ps at FF, at ``u_bank0.u_sum1.u_macro/wd_in[14]``. The remaining spread at
the SRAM inputs, at most 4.4 ps, lies inside the margin and was not traced further, so no hold
cell was added for it. Setup at SS fell from +68.7 ps on that trial to +28.6 ps, since recovery
gives back the slack above its aim.

The four-lane settings keep all three switches off, so release 1.6's base and change rebuild to
their released DEFs (run 031). Its margin was set on run 016's spread of 7.2 ps, of which the
port pick was 2.6 ps.

Gates, spares and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level has the same five root clock gates, the bank gate among them, at the centre of the
spine. Its spares follow the four-lane rule unchanged, a cluster every 30.24 um of rows where
the control logic is dense, behind four quadrant gates and the ``hclk`` gate. On the kept
placement the rule planted 485 spare cells in 30 clusters, as on the four-lane block, since
the control logic that sets their places is the same. The flow added 665 hold cells (656 in run
029, 627 on the four-lane block): 417 on depth inputs, 59 on primitive inputs, 144 on SRAM
inputs in the channels and the spine, 16 on shift paths and 29 on the AHB, allocation and scan
ports (``make LEVEL=hiz_cull_l2 buffer-classes`` on run 031's layout). The primitive and scan
ports took 22 more than in run 029, because the flow now reads their reference as sign-off does.

Checks
------

============================ =========================================================
Script                       Holds
============================ =========================================================
check_floorplan.py           placed design and flow settings: outline, macros, pins,
                             scan, layers, grid share, feed points and their edge
                             distances
check_layers.py              routed DEF and GDS: nothing above M7, grid share of M6 and
                             M7 at most 25%, every feed point on a strap of its net
check_utilization.py         placed design: 53% within one point
check_slvt.py                routed design: SLVT at most 32% of standard cells
check_skew.py                clock arrivals of the routed design at SS and FF: core skew
                             at most 80 ps over every register
check_clock_slew.py          clock-path slews of the routed design at SS and FF: every
                             pin within the constraints' limit for its corner
check_spares.py              routed DEF against the spare plan: every cluster complete
                             and in place, inputs tied, outputs open
clock_slew_rule.py           both modes' clock-path limits against the rule that derives
                             them from the kit's tables
============================ =========================================================

``make checks`` runs them all. The two checks added in release 1.2 were seen to fail on bad
inputs: ``check_spares.py`` on a copy of the routed DEF with one spare NAND input taken off its
tie (``spare_c05_NAND2x1_0/A is not tied``) and on a plan with a cluster that the layout lacks
(``cluster c30 is missing``), and ``check_clock_slew.py`` on a clock report with one pin raised
to 85 ps at SS (1 of 6,922 pins over) and on constraints without the limits (it cannot run and
fails). On the changed layout of release 1.3, with the used spares listed, ``check_spares.py``
failed as it should on a copy of the DEF with an unused spare's input taken off its tie
(``spare_c05_NAND2x1_0/A is not tied``), on a plan with a cluster that the layout lacks, and
on release 1.2's DEF with the list given (52 problems, every listed spare still tied).

What was run
------------

``make signoff`` built the present RTL from synthesis through every layout stage to GDS and ran
the complete sign-off and the own checks (run 011). Every layout group of sign-off passed:
placement, macros, grid, routing, power, IR drop (2.67% on VDD and 2.50% on VSS), DRC, LVS,
clocks and electrical, and functional timing met setup by 42.5 ps at SS and hold by 7.8 ps at
FF. The run failed on shift-mode setup at the reset inputs and on a crossing entry, which lie
in the constraints and the sign-off configuration, and it had no record row yet. Run 013, on the
same layout with those fixed, gave SIGNOFF PASS. Run 014, from a clean clone after the
``scan_en`` constraints changed, placed and routed the block anew and passed again, with IR
drop of 2.87% on VDD and 2.64% on VSS, core skew of 40.0 ps at SS, and setup met by 56.1 ps
and hold by 8.5 ps. The own checks passed. The ECO stage ran and found nothing to repair.
Run 016, from a clean clone after the hold repair and the chain order changed, passed again
on a new routed layout with the same placement: 685 hold cells against 2,527, setup met by
38.9 ps at SS and hold by 3.2 ps at FF, IR drop of 2.83% on VDD and 2.77% on VSS, and core
skew of 42.4 ps at SS. ``make handoff`` writes the block's abstract and timing views, as the
integration notes describe.

Release 1.2 changed the layout (spare cells, the electrical margins, the clock stage's setup
aim, delay cells at the depth and primitive ports and the row-end straps). Eleven trial layouts
led to it, five of them read by sign-off's timing, electrical and IR groups (run 018). ``make
signoff`` on a clean clone then gave SIGNOFF PASS with every own check passing (run 018): setup
met by 51.0 ps at SS and hold by 5.1 ps at FF, the worst slew at 86.3% and the worst
capacitance at 52.0% of their limits at SS, 773 hold cells, IR drop of 2.58% on VDD and 2.65% on
VSS, and core skew of 48.1 ps at SS. ``make release`` rebuilt the same layout from a clean clone
and passed under the release bars (run 019).

Release 1.3 changed the metal layers only. ``make signoff`` on a clean clone rebuilt the 1.2
base, found its DEF equal to run 019's, made the change and gave SIGNOFF PASS with the frozen
check holding V5 to M7, the base layers, placement, clock tree, pins and outline, and every own
check passing (run 020): setup met by 50.8 ps at SS and hold by 5.2 ps at FF, 30 nets rerouted,
no cell added, removed, resized or moved.

Dual-unit cluster
-----------------

``hiz_pair`` holds two hardened copies of release 1.6's unit, ``u_even`` and ``u_odd``, with the
pair's own logic in channels around them. Both units stand R0, the only orientation that their
abstract allows, ``u_even`` to the south, next to the AHB, clock and scan pins that it takes first,
and ``u_odd`` one unit pitch to the north. The floorplan is written in
``flow/hiz_pair/floorplan.tcl``, which finds both units by name and every pin of the pair by the
unit pin of the same name. The level's settings (``flow/hiz_pair/setup.tcl``) take the four-lane
block's and set what the pair changes. The abstract closes M1 to M7 over each unit, so every pair
wire runs in the channels.

Unit pitch
~~~~~~~~~~

The units keep their own signed-off feed points, so their origins lie a whole number of bump
pitches (40 um) apart. Their west and east pins are M4 stubs at 0.012 + 0.048k um in unit
coordinates, and both units' pins fall on the pair's M4 tracks only if the pitch is also a
multiple of 48 nm. The smallest pitch that is both, and leaves a channel, is 240 um (5,000 M4
tracks), which gives a middle channel of 240 - 185.76 = 54.24 um. At 200 um the channel would
be 14.24 um, with no feed row in it, and ``u_odd``'s 731 west and east pins would stand 32 nm off
``u_even``'s tracks. At 240 um the middle channel holds a feed row 26.40 um above ``u_even``
(its feed row at 172.16 um plus 40 um) and 27.84 um below ``u_odd``.

Channel widths
~~~~~~~~~~~~~~

Each channel must carry its buses and hold feed points of both nets. A channel's tracks come
from the free layers across it. Vertically M3 gives 27.8 tracks a micron, M5 20.8 and M7 15.6,
less the grid's 19.9% of M7, which makes 61.1, and 45.8 after the router's 25% reserve.
Horizontally M2 gives 25.9 (seven tracks a row), M4 20.8 and M6 11.8 after the grid's 24.3%,
which makes 58.5, and 43.9 after the reserve. The nets that cross each channel's narrowest cut:

* West: the beat stage and the announce capture register drive both units' west pins, so at
  the middle channel's height all of them cross: 384 depth bits, ``dep_last``, 20 announce
  bits, four valids and four readies, 413 nets or 9.0 um. The pair's depth pins stand midway between the units' pins, so
  their own nets are short.
* East: the join sits between the units' east pins and takes half of each unit's 193 output
  nets across the middle, 193 in all; the primitive record for ``u_even`` comes down from the
  north-east corner (130 nets) beside them, with the units' clock trunks, 325 nets or 7.1 um.
* Middle: the primitive record enters from the east channel for ``u_even``'s north pins, and the
  AHB bus (93 nets), the 32 scan links, ``scan_en`` and both resets for ``u_odd``'s south pins,
  about 260 nets or 5.9 um.
* South and north: about 130 nets each, from the pair's pins to the side channels, 3.0 um.

The cells need little room: 909 um2 in all after routing. The bump grid sets every width. On
the units' grid the nearest VDD column stands 27.84 um west or 26.40 um east of a unit and the
nearest row 27.84 um below or 26.40 um above it. We keep the outer feed columns and rows at
least 10 um inside the core, as the four-lane block's stand (10.00 um west and south, 11.44 um
east and north), behind the 2.16 um margin for the pins, and round up to the 2.16 um step on
which both units' origins stay on the rows, sites and M4 and M5 tracks:

========== ============ ================================ ========
Channel    By tracks    By the bump grid                 Width
========== ============ ================================ ========
West       9.0          27.84 + 10 + 2.16 = 40.00        41.04
East       7.1          26.40 + 10 + 2.16 = 38.56        38.88
South      3.0          27.84 + 10 + 2.16 = 40.00        41.04
North      3.0          26.40 + 10 + 2.16 = 38.56        38.88
Middle     5.9          the unit pitch, 240 - 185.76     54.24
========== ============ ================================ ========

A side channel sized by its tracks would hold a VSS column but no VDD one, and its cells would
draw VDD through 100 um and more of M6 from the north and south channels, since M6 cannot cross
a unit (design review, finding H4). The outline is therefore 41.04 + 185.76 + 38.88 =
265.68 um wide and 41.04 + 240 + 185.76 + 38.88 = 505.68 um tall, 134,349 um2. The core's
outline is 261.36 x 501.36 um inside the 2.16 um margins, and its 1,856 rows of 0.27 um fill
501.12 um of that height, 130,973 um2, the core area that the flow and sign-off report. The units alone take 52.7% of the core, and with the placed
cells and taps the project's measure reads 53.5%. Global route used 5.9% of the tracks, 9.2% on
M7 at most, and left no overflow.

Nearly all channel rows stay empty, and the fill stage fills them with the kit's two fillers,
one and two sites wide: 1,985,785 of them in run 035, so the final DEF takes 205 MB. The kit's wider fill
cells are decaps, which its Liberty does not describe, so neither sign-off's power nor its IR
drop would count them; we use none. Rows only where cells can go would cut the count, at the
cost of the placer's freedom in the channels; we have not tried it.

Pins
~~~~

======== ====== ========================================================================
Edge     Layer  Pins and placement
======== ====== ========================================================================
West     M4     dep_* (537), each midway between the two units' pins of the same name,
                at 41.04 + y + 120 um for a unit pin at y
East     M4     alloc_* (194), placed as the depth pins
North    M5     prim_* (130), over the east channel in the units' order, from 231.12 um
South    M5     ahb_*, clk, hclk, rst_n, hresetn, scan_en, scan_in and scan_out (130),
                each under ``u_even``'s pin of the same name, clk 1.6 um from the centre
======== ====== ========================================================================

The primitive pins stand over the east channel rather than over ``u_odd``'s primitive pins.
From ``u_even``'s pins in the middle channel the way to any point of the north edge runs
through a side channel; ending it at the top of the east channel saves half a unit width
(93 um) against the middle of the north edge, and the broadcast stage then sits between the
pins and both units. On the first netlist, whose ``prim_ready`` was the AND of both units'
readies, it missed by 272 ps at placement with the pins over ``u_odd``'s and by 81 ps with them
over the east channel. The pair's readies now come from registers (First pass).

Power grid
~~~~~~~~~~

The grid is written in ``flow/hiz_pair/pdn.tcl``.

========== ======== ======== ================================================ ===========
Layer      Width    Pitch    Placement                                        Track share
========== ======== ======== ================================================ ===========
M1         0.018    0.27     rails on every channel row
M6         0.288    3.78     in the channels, VDD on a VDD rail, VSS 1.89 um  24.3%
                             above, as in the unit
M7         0.640    8.00     the units' strap pitch and offset, read from     20.5%
                             the abstract, through every channel and drawn
                             over each unit's 45 regular straps, with
                             0.160 um straps at five row ends
========== ======== ======== ================================================ ===========

The abstract leaves M7 open over each unit strap and over its column on to the unit's edge
where the unit has no M7 signal beyond the strap: all 45 regular straps at each unit's south
edge and 41 at its north edge. The grid builder stops the channel straps 0.104 um short of each unit, so the
script draws M7 over every regular unit strap and joins it to the channel strap of its net in
line with it at each open end (44 of 46 VDD and 42 of 44 VSS ends a unit). Sign-off's
``macros`` and ``grid`` checks then find every unit supply pin on the grid and both nets in one
piece, where the released abstract, with M7 closed over the whole unit, left both units cut off.
The stacks into M1 take the same 8 nm M2 end caps as the unit's (Power grid).

Two details of the unit's grid (Power grid) are needed in the channels too, and the first
sign-off of the pair's IR drop (``--only power,ir`` on run 033's layout) showed why:

* A rail under an M6 strap of its own net takes no stack from the M7 straps, only the grid
  builder's single stack up into the M6 strap at the middle of its row piece. The middle, south
  and north channel rows run the whole core, so cells up to 100 um from that stack drew through
  M1 alone. The VDD rail at y 270.81 um carried 42 uA from its one stack at x 132.84 um to the
  cells near x 33 um and read 39.0%, and the VSS rail at y 469.26 um carried 249 uA to the
  broadcast stage and read 65.1%. Each such stack is now copied to every M7 strap of its net
  that crosses the rail (232 stacks a net).
* With that fixed, a clock root buffer at the east end of the middle channel, 5.6 um from the
  nearest VSS strap, read 3.41% of VSS. Every row end without a strap of a net within 3 um now
  gets a narrow strap of that net: VDD at the west core edge, VSS at both core edges and beside
  both sides of the units.

On the same netlist the rebuilt layout reads 1.60% (VDD, the reload stage's clock root buffer)
and 1.40% (VSS), with no router violation, and the floorplan and layer checks pass with M7 at
20.5%.

Sign-off counts each unit with its own run's 72.57 mW, 103.7 mA a rail at 0.7 V, and draws it
all at one node of the unit's supply pin. That node is joined to each drawn-over strap at the
strap's node nearest the unit's middle row (y 133.67 um in ``u_even``, 373.67 um in ``u_odd``),
0.47 um from the unit's middle feed row. The five VDD feed points of that row therefore carry
19.73 mA each, and the four VSS points 24.41 mA, through one 0.64 um length of strap, and the
pin node reads 7.9 mV (1.13%) and 9.8 mV (1.40%). The 1.40% above is that node. The unit's cells
draw along every row from all 45 of its points, as its own run counts them, so this is the
solver's lumped model of the unit and not a drop of the pair's grid. The narrow row-end straps
of the unit are not drawn over, and carry no current in the solver.

The feed points continue the units' own. ``scripts/feed_points.py`` takes ``u_even``'s origin
and the unit's first feed point from ``signoff/power.toml``, fails if the other unit lies off
that 40 um grid, and fills the core with every lattice point at least 10 um inside it: 7 VDD
columns and 6 VSS columns in 13 rows, 91 VDD and 78 VSS points, among them each unit's 25 VDD
and 20 VSS signed-off points. The outer columns and rows stand 11.04 um (west, south) and
10.32 um (east, north) inside the core. Every channel holds points of both nets: 13 of each in
the side channels and 5 VDD and 4 VSS in each of the others.

The floorplan check holds the pair to these rules with ``--rules pair``: the outline as set, two
units R0 and stacked, their offsets a whole number of bump pitches with all their own feed
points among the pair's, feed points of both nets in every channel that holds cells, outer rows
and columns between 10 and 50 um inside the core, and the unit's pin, scan, layer and grid
rules. It passed on the placed layout (28 items) and failed on a copy with ``u_odd`` moved 8 um
north, as did the feed script:

.. code-block:: text

   FAIL unit offsets on the bump grid: u_odd (0, 248) um from u_even; u_odd VDD (12.16, 12.16);
        u_odd VDD (52.16, 12.16); u_odd VDD (92.16, 12.16)
   feed points: unit u_odd at (41.04, 289.04) um is off the bump grid of u_even

Clock trees
~~~~~~~~~~~

The trees are written in ``flow/hiz_pair/clock.tcl`` and ``flow/hiz_pair/level.tcl``. Left to
itself the tree builder balances each unit's clock pin against the pair's registers by the
unit's insertion delay from its Liberty. With ``u_odd``'s pins 430 um of channel from the south
clock pins, it put both units' pins near 300 ps and the pair's registers near 620 ps at SS. The
units' pins are therefore taken off before the tree and joined afterwards, each by a trunk of
BUFx16f: one beside the port, one at each turn through the channels, one every 80 um between
and one beside the pin (8 buffers for ``u_odd``, 2 for ``u_even``). With steps of 110 um two
trunk inputs read 65 ps against the 60 ps limit at SS; the repair of long clock wires had strung
six small buffers to ``u_odd`` instead, 394 ps at SS.

The earlier unit pin then gets leaf buffers until both pins arrive together, and the side that
is early gets buffers until the pair's registers follow the pins by the units' own register mean
behind their clock pins at SS (256 ps on clk and 92 ps on hclk in release 1.6): trunk buffers
ahead of the root of the pair's tree on clk, and leaf buffers ahead of the one ``hclk``
register, the data-phase select. The units with the port mends have a later mean (285 and 119
ps, run 040), but the pair keeps release 1.6's figures: aiming at the new ones put the
broadcast head's link into ``u_even`` 4.9 ps short of setup at SS on a trial, while the old aim
met it with 13.5 ps. The clock stage does this on placement estimates, which read
the pair's tree about 100 ps slower than its routed wires (572 against 464 ps at SS), so the ECO
does it again on the extracted layout and repairs setup and hold once more:

=================================== ============ ============
At SS, routed wires                 clk          hclk
=================================== ============ ============
``u_even`` pin                      301.8 ps     303.8 ps
``u_odd`` pin                       299.0 ps     306.3 ps
Pair's registers, mean              560.1 ps     404.7 ps
Behind the pins                     258 to 261   98 to 101
=================================== ============ ============

The pair's own tree spans the die, from the south clock pin to the primitive capture registers
in the north-east corner, about 600 um of channel. The builder made it about 420 ps deep at SS
whatever root buffer, wire layer, skew bound or cluster size it was given, because it bisects
the whole die, the units' area included, where no register stands. A branch to a far corner
then passes levels that have one child each: in run 033 the way to the broadcast stage ran
through four buffers of one load each, 12 levels in all for 1,520 registers. The depth costs
little. The budgets pin the pair's registers one unit insertion delay behind the units' clock
pins, about 560 ps after the clock port at SS, and the levelling pads a shallower tree back to
that at its root. Between the pair's own registers the timer credits the shared trunk, and on a
port path it credits nothing, since the budget counts from a reference register's clock pin: the
5% derate there is 5% of the 560 ps arrival, whatever the tree's shape.

Those one-load buffers also set the clock-path slew. The builder puts each beside its load, so
in run 033 one drove 115 um of the north channel, zigzagging between M6 and M4 round the grid's
M6 straps, and its load read 62.7 ps of slew at SS against the 60 ps limit. After the tree, each
buffer of one load now moves to the middle of the shortest channel path between its driver and
its load, found on a 4 um grid that leaves out the units, in two passes. That evens the wires
along each string without adding a buffer (45 moves in run 035), and brought the north branch
under the limit. It is not enough where a string is long for its buffers. In run 035 the whole
tree hangs from one string, from the south clock pin along the south channel, up the west
channel and along the north channel to the buffer that fans out, about 620 um in five wires of
120 to 128 um. Only one of them broke the limit: the wire after ``clkbuf_2_0_0_clk`` turned
between M7 tracks among the depth bus, with 2,570 ohm and 18.8 fF against 1,730 ohm and 14.8 fF
for the straight wire before it, and its load read 74.7 ps at SS where the other read 50.8 ps.

Four trials did not close it. Wires of twice the width and spacing on the tree's long nets left
three drivers over 56 ps. Splitting every one-load net longer than 85 um with copies of its
buffer met the limit, but the added depth stood both units' clock pins 135 ps later, the
levelling moved the pair's registers with them, and setup at func SS fell to -37.2 ps in the
flow's timing. The builder's own spacing and an estimate on M5 gave the same tree. One more
buffer on the string alone, with its six wires spread evenly at about 103 um (run 036), met the
limit at 54.9 ps, but sign-off's setup at func SS fell to -1.3 ps on the broadcast head's link
into ``u_even``: sign-off's extraction gives the pair's clock nets about 10% more capacitance
than the flow's, which puts the broadcast register's clock 19 ps later than the flow saw, and
the link's repeaters came out weaker. In that trial the repair had also sized the reset trunks
to ``u_odd`` down to BUFx2, which missed the reset bound by 20.6 ps.

The clock stage now does run 036's change as a rule. It follows each string of one-load buffers
from its first buffer's driver to its last buffer's load along the channel path, and where the
wires would average more than 105 um it inserts buffers of the string's own kind until they do
not, and spaces all of them evenly along that path. A one-load wire's slew grows about with the
square of its length, so 105 um brings the detoured 124 um wire's 74.7 ps near 54 ps. The reset
trunks are held against resizing, and placement asks the repairs to keep each port's buffer
(Inputs, below). In run 038 the 620 um string took one more buffer, six wires of about 103 um.
The worst clock-path pin of the pair's own tree read 52.0 ps at SS, at a depth skid register
(``clkbuf_3_0_0_clk/A`` 50.9 ps, from 74.7 ps), and 45.0 ps at FF. The worst over the pair and
both units stayed a unit's register pin at 59.9 ps at SS, as in release 1.6. Sign-off's setup at
func SS read +15.1 ps. Run 036's trial had the same string and held trunks without the port
buffers' setting, and we did not trace which difference moved the broadcast link from -1.3 ps.

Scan
~~~~

The pair's flops are swapped for scan flops after the floorplan and stitched after the first
placement as the unit's are, with two settings of the level. Each chain starts at ``u_odd``'s
``scan_out`` pin of its index (``scan_chain_head``), since the RTL runs it through ``u_even`` and
``u_odd`` first. Scan that the layout adds may rewire only the ports, so the pair's flops must
come last: a trial that put them between the ``scan_in`` ports and ``u_odd`` failed sign-off's
equivalence and RTL checks on the 16 ``u_odd/scan_in`` pins, and one that ran ``u_odd`` before
``u_even`` missed setup by 18.7 ps on the 400 um link between them.

Each chain ends on the flop of its clock nearest its ``scan_out`` port (``scan_tail_near_port``),
which is taken out before the flops are dealt to the chains and is no synchronizer's first
stage, because the port also carries that flop's output in functional mode, within the 455 ps
budget. Run 033 took the nearest flop of the chain's own stripe instead, and chain 10 ended on
a broadcast register at the north edge, 20.8 ps short at SS. The 15 ``clk`` chains hold 173 or
174 flops and chain 15 the one ``hclk`` flop.

Constraints
~~~~~~~~~~~

The pair's constraints are generated from ``constraints/templates/pair`` at the locked periods.
Its port budgets count from the mean clock arrival at the pair's own registers, which leaves
the units out as macros. The tree stands those registers one unit insertion delay behind the
units' clock pins, so the pair's mean lies within a few picoseconds of each unit's own register
mean, from which the unit's views and budgets count. A pair input that goes straight to a unit
(the AHB bus) therefore arrives at the unit's pin as the unit's budget assumed, less the pair's
wire, and a unit output that goes straight to a pair port (the readies, the read data) leaves
it as the unit's did, plus the pair's wire and gates.

``rst_n`` and ``hresetn`` take their budget from the clock's edge at its port instead. Each
reaches ``u_odd``'s pin in the middle channel by the way round that its clocks take, on a trunk of
BUFx12f at the clock trunks' points (8 buffers), which the later repairs leave as it is. In run
033 the placement's repair had strung seven BUFx2 on ``hresetn``, about 300 ps at SS, and the
bound to ``u_odd``'s AHB reset synchronizer read -8.4 ps in flat timing. Counted
from the pair's register mean they would charge the pair's whole tree (560 ps) to a bound that
leaves out the first stages' latency, and those stages lie inside the units, behind the same
insertion delay. The bound of one core period to every first stage, without a hold check, stays.
The layout's constraints leave ``scan_en`` free as the unit's do, with its setup over twelve core
cycles and four fabric cycles.

Inputs
~~~~~~

Run 033 missed setup at func SS by 39.1 ps on ``prim_data`` into the broadcast stage and by up to
10.8 ps on the depth inputs. The worst path (``prim_data[124]`` to ``u_broadcast.record[124]``)
spent 14 ps at the port, 57 ps in a port buffer, 76 ps in the stage's input mux and 243 ps in
seven hold buffers, and its capturing clock arrived 69 ps before the reference register's,
derates included. The hold buffers were the cause. Hold at FF counts from the reference
register's clock pin, early, to the capturing register's, late, with no credit for the shared
trunk, and the stage registers sat behind clock gates on the deepest branch of the tree, 31 ps
behind the reference at FF before derates. Each input then needed about 78 ps at FF, which is
about 240 ps at SS.

The pair's RTL now takes each data input straight into a capture register on the free-running
clock, and each valid input through one gate into its flag, with the stages' muxes, gates and
the owner FIFO behind them (specification, Dual-unit cluster). The capture registers stand by
the pins. In run 035 the worst input path at SS, ``dep_data[465]`` into its capture register,
has +14.3 ps, and hold at FF is +6.3 ps at ``prim_data[111]``.

Placement asks the repairs to keep each port's buffer at its pin. In run 035 they had taken
``prim_data[23]``'s away, and the pin's first cell was a hold buffer 118 um south, so the pair's
view lumped that wire into the pin and read its hold 6.6 ps easier than flat timing. The repairs
still put buffers of their own in front of some ports (in run 038, 315 of the 621 loaded inputs
start on placement's buffer, 185 on a repair buffer and 114 on a hold cell), but every input's
first cell stands within 62 um of its pin, and the top check passes on the views.

The broadcast stage's head drives both units' primitive pins, which face the north channel
(``u_odd``) and the middle channel (``u_even``), 240 um apart. Left to itself the placer put it by
the primitive ports, and on the capture-register netlist the record then reached ``u_even``
33.9 ps late at SS in the flow's timing. During global placement the stage, its capture
registers aside, is now fenced into the east channel, 60 um tall, half way between the two rows
of pins. A copy of the head for each unit met the timing too, but took the pair's synthesized
cells to 6,048, over 1.5 times the 4,000 that its limits plan.

First pass
~~~~~~~~~~

The first netlist (2,457 cells, 979 flops) went through every stage to a merged GDS on
``PNR_THREADS=8`` in about five minutes. Its readies were combinational from the units' readies,
and they missed at the final stage: ``prim_ready`` by 87.5 ps, ``dep_ready`` by 52.4 ps and
``dep_ann_ready`` by 15.7 ps at SS. A unit's ready leaves its pin 400 to 475 ps after its clock
pin, which the unit's own budget allowed with about 200 ps to spare, and the pair adds its gates
and up to 340 um of channel, however the pins are placed. The readies now come from registers,
with two-entry stages (specification, Dual-unit cluster).

The second netlist (4,100 cells, 1,521 flops) is the one of run 033. The flow's own figures, at
SS for setup with the scan paths timed at the core period, and at FF for hold:

============ ========== ========== ========= ========== ===== =======
Stage        WNS (ps)   TNS (ps)   Hold (ps) Overflow   DRC   Cells
============ ========== ========== ========= ========== ===== =======
Final        -51.4      -200.6     +10.6     0          0     9,854
============ ========== ========== ========= ========== ===== =======

Sign-off reads -39.1 ps of setup at func SS on the primitive and depth inputs into the stages,
within 5% of the period, and +2.6 ps of hold at FF (run 033). The cells take 1,263 um2, and
with the units 53.9% of the core by sign-off's measure.

The pair's RTL is frozen at commit 9a2116d, and the outline above (265.68 x 505.68 um,
134,349 um2) is the one that the next step locks as a goal. It follows from the channels'
widths, which the bump grid sets, and not from a utilization aim: two hard units of 34,507 um2
each and about 1,300 um2 of cells leave the channels mostly empty.

Closure
~~~~~~~

The closure changed the RTL once after the freeze, for the capture registers at the ports that
run 033's setup report asked for (Inputs, above), and the layout in the ways given above: the
broadcast fence, the one-load buffers moved to their channel's middle, the resets' trunks, the
early-register limit of the levelling, a setup margin of 30 ps in the ECO's last repair, and the
grid's stacks and row-end straps (Power grid). The outline is the locked one. Run 035's flow
figures, at SS for setup with the scan paths timed at the core period and at FF for hold:

============ ========== ========== ========= ========== ===== =======
Stage        WNS (ps)   TNS (ps)   Hold (ps) Overflow   DRC   Cells
============ ========== ========== ========= ========== ===== =======
Final        +14.5      0          +11.4     0          0     12,034
============ ========== ========== ========= ========== ===== =======

Sign-off read +16.3 ps at func SS and +4.5 ps of hold at FF, with the cells at 1,756 um2 and
54.3% of the core by its measure (run 035). Three trials on the way decided the chain order and
the broadcast stage (run 035 gives them): the pair's flops ahead of ``u_odd``'s ``scan_in`` pins
failed sign-off's equivalence on those pins, ``u_odd`` ahead of ``u_even`` left their 400 um link
18.7 ps short, and a head for each unit took the cells over 1.5 times the plan. Run 035 still missed the
clock-path slew at one input of the pair's tree (74.7 ps at SS). Run 038 closed it with one more
buffer on the tree's string and kept the port buffers (Clock trees and Inputs above), with
sign-off's setup at +15.1 ps at func SS and hold at +3.2 ps at FF.
