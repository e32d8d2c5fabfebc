hiz_cull specification
======================

``hiz_cull`` is the hierarchical-depth reload and cull unit of the GPU's tiler. When the
parameter buffer overflows, the GPU flushes a partial render and saves depth. The unit
reloads that depth, keeps a summary of every tile, and tests each newly binned primitive
against the summaries before the allocator gives it parameter-buffer space. The GPU
carries two copies, and each owns the 32-pixel tile columns of one parity, so the RTL is
the same for both.

The block is one flat level, also named ``hiz_cull``, closed on ASAP7 with M8, M9 and
their vias removed (signals on M2 to M7) at 1.2 GHz. About 21,000 synthesized cells
(27,000 once the layout has added its buffers) and 24 SRAM macros time and route as one
level in minutes, and a flat block needs no split of the IR-drop or port budgets.

A second level, ``hiz_cull_l2``, is the same unit with two cull lanes at 909 ps on an
outline of its own. It is described where it differs and in its own section (Two-lane
level). A third level, ``hiz_pair``, holds two hardened copies of the four-lane unit behind
one unit's interface (Dual-unit cluster).

What the unit shows at its ports and registers is given in the interface specification.
This document gives the plan behind it: units, memories, pipeline, clocks, floorplan and
power grid, with their sizes and margins.

Tiles, banks and memories
-------------------------

A render target of 4096 x 2048 has 128 x 64 tiles. A unit holds the 64 x 64 tiles of its
own columns, with local column ``c = x[6:1]``.

* Bank ``{y[0], c[0]}``. Any 2 x 2 block of local tiles therefore touches each of the
  four banks exactly once, and a window of four tiles is tested without a bank conflict.
* Entry ``{y[5:1], c[5:1]}`` within the bank. ``entry[9:8]`` picks one of the bank's four
  summary macros and ``entry[7:0]`` is the address.
* The summary word is 64 bits: the tile minimum (16 bits, rounded down) and four
  quadrant maxima (12 bits each, rounded up, with 0xFFF for no bound).
* The state byte holds valid (1 bit), the depth function (3) and the epoch (4). A 32-bit
  state word holds four tiles (``entry[1:0]`` picks the byte, ``entry[9:2]`` is the
  address), so a state update is a read-modify-write.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Notes
   * - Summary
     - fakeram_256x64
     - 16
     - 16.72 x 42.0
     - four per bank
   * - Occluder state
     - fakeram7_256x32
     - 4
     - 8.36 x 42.0
     - one per bank, no write mask
   * - Primitive queue
     - fakeregfile_64x64
     - 4
     - 8.36 x 28.0
     - 64 records of 128 bits, held twice

All macro pins lie on the left edge on M4, with the clock near the top-left corner. The
macros' Liberty is typical only and they have no GDS, so timing through them carries a
10% derate, and every power or timing figure that rests on them is an estimate. The
register file's shipped simulation model has other ports than its LEF and Liberty, so we
wrote its model from those. Every macro sits behind a wrapper module.

The queue is written once, at acceptance, into both copies. The walker reads the head of
one copy and the retire stage reads the head of the other, which gives two reads a cycle
on different entries.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Reload ingest
     - ``rld_ingest``
     - port registers, announce tracker of 16 reloads, beat framing
   * - Reduction tree
     - ``rld_reduce``
     - minimum and maximum of 16 samples a beat, per-tile accumulation and rounding
   * - Reload writer
     - ``rld_writer``
     - state read, then summary and state write in the tile's bank
   * - Summary bank
     - ``sum_bank`` x 4
     - four summary macros, one state macro, port arbitration, scrub and epoch pass
   * - Primitive queue
     - ``prim_queue``
     - input register, two-copy queue, bypass to the walker
   * - Tile walker
     - ``tile_walker``
     - clip to own columns, 2 x 2 window walk, epochs and direction flags
   * - Interlock
     - ``cull_interlock``
     - compares window tiles with the writer and the tracker, stalls the walker
   * - Crossbar
     - ``cull_xbar``
     - window slots to lanes, verdicts back to slots
   * - Cull lane
     - ``cull_lane`` x LANES
     - plane at the quadrant corners, compare with summary and state
   * - Mask and retire
     - ``cull_retire``
     - mask buffer, join with the record, output register
   * - AHB-Lite slave
     - ``ahb_slave``
     - protocol, toggle handshake to the core domain
   * - Registers
     - ``cull_regs``
     - control, status, errors and event counters

The number of lanes is a parameter, 2 or 4. With four, lane ``l`` serves bank ``l``.
With two, lane 0 serves banks 0 and 3 and lane 1 serves banks 1 and 2 (lane
``c[0] ^ y[0]``), so any horizontal or vertical pair of tiles reaches both lanes. The
tile-test rate equals the number of lanes. ``hiz_cull`` is built with four lanes, the
largest count allowed (run 012), and ``hiz_cull_l2`` with two.

Size as built
~~~~~~~~~~~~~

The plan put the unit at about 48,000 cells with four lanes before scan, tree and repair,
against the requirement's estimate of about 50,000. The units came out smaller. The table
gives the synthesized cells of run 014 (21,294 with the 24 macros), by the hierarchy that
synthesis keeps, against the plan's figure for each unit. Two more columns give release
1.6's RTL with four lanes (21,205 cells with the macros, of which 21,181 are the standard
cells that run 027 records) and the first synthesis of ``hiz_cull_l2``, the same RTL with
two lanes (17,200 with the macros, 17,176 standard cells). In those two columns the bank
and queue rows include their macros, one cell each.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Run 014
     - Release 1.6
     - ``hiz_cull_l2``
     - Why run 014 differs from the plan
   * - Reload ingest
     - 3,000
     - 1,214
     - 1,213
     - 1,219
     - The stencil byte of each sample is dropped at the port, so the port register holds
       384 data bits, not 512. The tracker is 16 entries of tile, epoch, function and
       stale mark.
   * - Reduction tree
     - 6,000
     - 2,948
     - 2,972
     - 2,933
     - One comparator of each pair serves both the minimum and the maximum, so the two
       trees share their compares.
   * - Reload writer
     - 1,500
     - 179
     - 182
     - 184
     - It only sequences the bank's read and write. The state byte is merged in the bank.
   * - Summary banks, sequencer
     - 1,500
     - 1,130
     - 896
     - 804
     - as planned, for four banks
   * - Primitive queue
     - 3,000
     - 793
     - 796
     - 794
     - The queue's entries are in the four macros. Pointers, the input register and the
       bypass remain.
   * - Tile walker
     - 1,500
     - 741
     - 756
     - 700
     - No single cause. The plan's figure was a budget made before the RTL.
   * - Interlock and the glue between units
     - 1,500
     - 1,653
     - 1,645
     - 1,391
     - Synthesis merges the interlock into the top level, which also holds the root gate
       enables and the logic between units.
   * - Crossbar
     - 1,500
     - 1,630
     - 1,649
     - 1,511
     - as planned
   * - Cull lanes
     - 4 x 5,500
     - 4 x 1,730
     - 4 x 1,753 to 1,766
     - 1,935 and 1,967
     - The extreme of a linear plane over a quadrant lies at the corner that the slopes'
       signs pick, so one adder a quadrant serves instead of one for each corner.
   * - Mask and retire
     - 3,000
     - 2,990
     - 2,990
     - 2,715
     - as planned
   * - AHB-Lite slave and synchronizers
     - 1,000
     - 139
     - 140
     - 138
     - Bursts are taken as single transfers, and only 4 bits of write data are stored
       (5 from revision 3).
   * - Registers
     - 2,500
     - 910
     - 900
     - 885
     - Five 32-bit counters and the control, status and error registers
   * - Root clock gates
     - 
     - 21
     - 24
     - 24
     - 

The layout adds scan, the clock tree, the ``scan_en`` tree, port buffers and hold and
repair buffers, which bring the routed block to 25,261 standard cells (run 016). Four lanes
is the largest count that the architecture allows and the nearest to the estimate.

Two lanes take 4,005 cells off release 1.6's synthesis. The lanes account for 3,140 of
them, and most of the rest is in the retire stage, the top level and the crossbar, which
keep logic for every lane. Each of the two lanes is about 190 cells larger than one of
four. The estimate for ``hiz_cull_l2`` was the two-lane synthesis recorded in run 014,
17,432 cells with the macros. That synthesis was made from the RTL that releases 1.0 to 1.2
carry, before the bank gate of release 1.5 and ``COUNT_HOLD``, and is not a figure of
release 1.6. ``hiz_cull_l2`` stands at about a third of the requirement's estimate, which
the lane count moves most, and two lanes are within the count that the requirements allow.
Neither level adds logic to reach a size.

Each lane stands beside its banks, so the 64-bit summary and the state word travel only a
few microns. The crossbar carries the tile offsets, the shared plane and the one-bit
verdicts, which are narrow.

Cull path
---------

Cycles count from the cycle in which a record is accepted at the port (C0):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - C1
     - decode, queue write, bypass to the walker when it has read every earlier entry
   * - C2
     - the walker issues a window, the interlock checks it in the same cycle
   * - C3
     - the crossbar registers each tile at its lane and presents the bank read
   * - C4
     - SRAM read, plane at the tile origin
   * - C5
     - corner depths and quadrant extremes
   * - C6
     - compare
   * - C7
     - verdicts back through the crossbar
   * - C8
     - mask merge
   * - C9
     - join with the record from the second queue copy
   * - C10
     - ``alloc_valid`` from the output register

A primitive that finds the walker free therefore takes 9 cycles, counted as
``cull_latency_cycles`` is, from the edge that accepts the record to the edge that raises
``alloc_valid``. That leaves three cycles of the 12-cycle limit. A primitive queued behind
one with several windows waits for it, so the latency is measured on a stream of primitives
of up to four tiles in distinct banks (a box of at most 2 x 2 own tiles). The walker is the
only stall point. Lanes, crossbar and mask stages never stall, and the walker sends a
window only when the mask buffer and the output register have room.

With two lanes a window is one row of two own columns, so a 2 x 2 box takes two walker
cycles and the walker takes one such primitive every second cycle. A stream that offers
four-tile primitives faster than that queues without bound, and no latency limit can hold
for it. At ``hiz_cull_l2`` the 12-cycle limit therefore applies to primitives of up to four
tiles in distinct banks, with no reload pending and no backpressure, that are offered no
faster than the walker takes them. That is one cycle for each row of own tiles in the box,
so a stream of 2 x 2 boxes at the tile-test rate of two tiles a cycle brings one box every
second cycle. The cull-path notes give the cycle count of a 2 x 2 box with two lanes
(Throughput and latency). The testbench's figure with two lanes comes from isolated
primitives, so an own check (``make latency-stream`` at ``hiz_cull_l2``) streams 2 x 2
boxes every second cycle and fails when one takes more than 12 cycles.

Every port is registered on both sides, so ``alloc_ready`` and ``dep_ready`` fan out to a
few flops only and no input reaches an output in the same cycle.

The plane is evaluated exactly, in units of 1/256 depth LSB. A plane is linear, so the
least value over a quadrant is at the corner that the slopes' signs pick, and the lane
needs one add per quadrant after the tile origin. The 16-LSB tolerance of the record's
plane is applied in the surviving direction.

Depth-writing primitives
~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL.DW_PASS`` (bit 3) was added in revision 2 of the block, when ``ID[7:0]`` read
2. While it is set, a primitive with ``depth_write`` is not tested. Every own tile inside
its box survives, as with ``no_cull``, and none is counted in ``TESTS``. The primitive
still sets RISE and FALL as before. Commands, primitives without ``depth_write``, the size
and malformed-box rules and ``CULL_OFF`` are unchanged. The bit is reset to 0 by the core
reset alone, with the rest of ``CTRL``.

We need it because the two kinds of wrong cull do different damage. A primitive that does
not write depth and is culled wrongly, for example from a tiler plane outside its 16 LSB
bound, loses only its own pixels. A depth-writing one also leaves the wrong depth behind,
and every later primitive on those pixels is then depth-tested against it. With
``DW_PASS`` software can exempt the depth writers and keep culling the rest.

The bit acts where ``CULL_OFF`` does, in the walker's test decision on the queue head
(``head_tested``), which is registered when the walker takes the record. An exempted
primitive then takes one walker cycle and leaves with the direct mask of its own tiles,
without a lane or an SRAM read. The decision is made once for the whole record, so a write
reaches every record that still waits in the input register or the queue when the new
value is in ``cull_regs``, up to 64, and no record that the walker has already taken. A
record is taken in C1 at the earliest, and the core has applied a register write before
the slave gives its response, so from the ports a record accepted after the write's
response always sees the new value, and a record in the unit during the write may see
either.

Reload path
-----------

The port register takes one beat a cycle. The tree reduces it in three pipeline stages,
pairing sample ``2k`` with ``2k+1`` first, and the accumulator closes the tile after beat
63. The writer then needs its bank for two cycles: the state read, then the summary and
state writes together, which go to different macros. It books them two cycles ahead,
because a window issued at C2 reaches the macros at C4, and the walker holds back the
windows that would meet the booking. These are the design's only bank conflicts. One
tile is reloaded every 64 cycles.

Reload against cull
-------------------

The rules below keep primitive order and never test a tile against a summary older than
its reload.

* An EPOCH command in the record stream sets the current epoch, in order with the
  records around it.
* Every reload is announced with its tile, epoch and depth function before its data. Up
  to 16 announced reloads are in flight. Beats follow the announces in order.
* A lane uses a summary only when the tile's state is valid, its epoch is the current
  epoch, its stored function has the primitive's direction, and the direction flags
  allow it. Otherwise the tile survives, so a missing reload costs culling, never
  correctness.
* The walker keeps two flags from each EPOCH: RISE (depth may have risen) and FALL
  (depth may have fallen). Every depth-writing primitive sets them, including the first
  after the EPOCH, so that a depth-writing ALWAYS primitive ahead of the first LESS one
  turns less culling off. Less tests need RISE clear and greater tests need FALL clear.
  The rule in full is in the interface specification.
* The interlock compares every tile of a window with the writer's tile and all 16
  in-flight reloads in the cycle the window issues. A tile that matches an in-flight
  reload is not tested and survives, so the walker goes on. A tile that matches the
  writer stalls the walker in that same cycle until the state write is done, so it is
  then tested against the new summary.
* After reset a scrub clears every valid bit (256 cycles, four banks in parallel). The
  ports are not ready until it has ended and software has set ``CTRL.ENABLE``, which is
  written together with ``CTRL.PARITY``, so no record is tested with the wrong columns.
* The epoch is 4 bits. After each EPOCH ``e`` a background pass clears the valid bit of
  every state byte whose epoch is ``e + 2`` (modulo 16), so no summary lives to see its
  epoch come round again. It uses free cycles of the state macros and takes at most two
  cycles in eight while the walker is busy. Its read-modify-write and the writer's are
  serialized at the bank. The walker waits at the next EPOCH only if the pass is
  unfinished.
* A reload is marked stale in the tracker once its epoch has been the current epoch plus
  2, and the writer discards it. The mark stays whatever EPOCHs follow. A reload held
  across fifteen EPOCHs would otherwise be written looking like one of the next epoch
  and be used sixteen epochs late, which the message and pipeline models found with a
  discard test made only at the write. An EPOCH that arrives while a tile is being
  written drops its write up to the state read, because that EPOCH's pass starts a cycle
  later and may pass the word first.
* The interlock compares with the tracker and the writer's tile as registered at the
  start of the cycle, so a tile being booked counts as in flight and survives. The
  writer has priority over the pass at the bank, and the pass is held to two cycles in
  eight only while a record waits at the walker.
* Each window carries its own epoch and cull decision to the lanes, so a window issued
  just before an EPOCH is not tested under the next epoch's summary or flags.
* The depth stream and the announces progress without waiting for ``alloc_ready``.

These rules were model-checked before the interlock RTL was written, with one Murphi
model of the messages and one of the walker, writer, lanes and pass cycle by cycle
(``make model``). The models' own notes say what they cover and what they leave out.

Event counters
--------------

The retire stage reports each record sent, the crossbar the tile tests and culls of each
window, the walker each stall cycle and the writer each state write. Every event passes
an event register in ``cull_regs`` before it is added to its counter, so a counter shows
an event two core cycles after the unit presented it. A counter write loads the counter
with the step in the event register, so the events of the cycle before a clear count
after it.

``CTRL.COUNT_HOLD`` (bit 4) was added in revision 3, which ``ID[7:0]`` reads as 3.
Software reads ``TESTS``, ``CULLS`` and ``STALLS`` one after another over AHB while the
unit runs, and each read takes several fabric cycles, so the values come from different
instants. With the hold set all five counters stand still and the reads give one
instant.

The hold gates the event registers at their inputs. The counters, their adder and the
clear are unchanged. In core cycles:

* an event presented to ``cull_regs`` in cycle t is counted, into its counter at the end
  of cycle t+1, exactly when ``COUNT_HOLD`` is 0 in cycle t;
* a ``CTRL`` write that the core takes in cycle w changes ``COUNT_HOLD`` from cycle w+1,
  so the events of cycle w still follow the old value, whether the write sets the bit or
  clears it;
* a counter write in cycle c sets the counter to the step held from cycle c-1, which is 0
  when the hold was set in cycle c-1. A counter written while the hold is set therefore
  stays at 0 until the hold is cleared.

The bit is a register of ``cull_regs`` and no output of it. It is reset by the core reset
with the rest of ``CTRL``, and ``ERROR``, ``STATUS``, the cull function and the ports do
not read it. The AHB slave stores 5 bits of write data from revision 3, loaded in the
first cycle of the data phase like the other four.

An assertion in ``cull_regs`` holds the rule in every simulation of the RTL. It keeps its
own copies of the input events, gated by the hold, and of each counter and its write, and
fails when a counter is not its value of the edge before (0 after a write) plus the gated
events of two edges before. The register clock is gated, so the edges are those of the
gated clock. Every cycle that it skips has no event, no access and empty event
registers, so the rule holds across the skipped cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Domain
   * - Core
     - ``clk``
     - 833 ps (909 ps at ``hiz_cull_l2``)
     - 10 ns
     - everything but the AHB slave
   * - AHB fabric
     - ``hclk``
     - 2.5 ns
     - 10 ns
     - ``ahb_slave`` and its half of the handshake

* The modes are ``func`` and ``shift``. Functional mode holds ``scan_en`` at 0 by case
  analysis. In shift both clocks run at 100 MHz and ``scan_en`` is left free, so the shift
  paths, the capture paths and the ``scan_en`` tree into every SE and clock-gate test-enable
  pin are all timed at 10 ns.
* ``rst_n`` and ``hresetn`` are active low and asynchronous at the pins. Each enters a
  two-flop synchronizer and drives synchronous resets in its domain, and each is also
  synchronized into the other domain to clear that domain's half of the handshake.
* Each of ``prim_ready``, ``dep_ann_ready`` and ``dep_ready`` is a flop ANDed with the
  synchronized core reset. The ready falls at the second ``clk`` edge after ``rst_n``
  falls, an edge before the logic behind the port takes the reset, so that no transfer
  is taken at the edge at which that logic is reset. The interface specification
  (Resets) gives what happens to a transfer taken before.
* Register accesses cross to ``cull_regs`` by a request and acknowledge toggle handshake
  with held data, so reads and writes take wait states. The slave answers ERROR until
  the core's out-of-reset flag has crossed into ``hclk``, so no access is replayed, lost
  or accepted into a domain in reset.
* The slave's held index, direction and offset check (``req_index``, ``req_write``,
  ``bad_held``) load only while no request is open. The bus drives ``ahb_hready`` high as
  soon as ``hresetn`` falls, and the core may still perform an open request until the
  reset has crossed into ``clk``, so an ``hresetn`` that cuts an access cannot replace the
  index or direction of that request.
* Root clock gates, one each for reload (ingest, tree, writer), cull (walker, crossbar,
  lanes, retire), queue, registers and the summary banks (the four banks and the bank
  sequencer), are enabled from the valid signals one cycle ahead of need. They are also
  enabled while their domain's reset is asserted, so every gated flop sees the reset.
  Synthesis may add leaf gates from register enables. The port handshake flops,
  synchronizers and wake logic stay on the free clock. The unit idles between partial
  renders, and leaf gates alone cannot bring idle power under 15% of full load.
* One gate serves the four banks. In the workload each bank is read in about 85% of
  cycles, so a gate for each bank would close in at most about 15% of its cycles and
  save about 0.1 mW there, against three more gates at the spine centre. The gate is an
  idle measure (release 1.5).
* Clock gates, synchronizers and SRAMs are instantiated through wrappers, and every
  clock gate's test enable is ``scan_en``.

Idle behaviour and SRAM enables
-------------------------------

The idle power limit rests on three rules. The testbench checks the first two at the
macros' pins, and assertions in the RTL check the third and the bank gate's cover.

The unit is idle once every accepted record has left, every announced reload has been
written or discarded, the scrub and the background pass have ended, and no register
access or counted event is in progress. While it is idle, with ``scan_en`` low:

* the five root gates (reload, cull, queue, registers and banks) are closed, so the queue
  macros, whose clock pins are behind the queue gate, see no clock edge;
* no SRAM is enabled: ``ce`` of every summary and state macro and ``wen`` and ``ren`` of
  every queue macro stay low;
* the summary and state macros' clock pins, which are behind the bank gate, see no
  clock edge.

A root gate opens in the cycle after its unit is given work (a record for the queue and
cull gates, an announce or a beat for the reload gate, an access or a counted event for
the register gate) and closes in the cycle after that work ends.

The bank gate opens for the edges that a bank access needs: a lane read (the crossbar's
request in C3), the writer's booking, state read, state write and summary write, the epoch
pass from its start to its last access, the scrub after a core reset, and the core reset
itself. Every term is a flop or a decode of flops, so the enable is known at the start of
the cycle whose closing edge it passes. In the workload at least one bank is read in
almost every cycle, so the gate saves power at idle and little under load. An assertion in
the top level fails if the bank gate is open while every unit is idle. A second assertion,
in each bank, fails if a lane read does not have the state macro's port to itself, with
its own word and no write.

Some bank registers are loaded in every clock cycle rather than on a request. While the
gate is closed they keep the value of the last open cycle, so each one either settles
before the gate can close or does not matter when it opens again:

.. list-table::
   :header-rows: 1

   * - Register
     - Behind a closed gate
   * - ``pass_own`` (each bank)
     - May be left at 1 when the pass ends with a read and no write (finding P1). The
       state port takes the pass branch only on ``pass_own`` and ``pass_active``, and
       ``pass_active`` is 0 whenever the gate can close, so the stale value is not used.
   * - ``pass_read`` (each bank)
     - Loaded with 0 by the edge that ends the pass, because the last fetch is not taken
       in the finishing cycle. Settled before the gate can close.
   * - ``pass_ptr`` (each bank)
     - Wraps to 0 on the edge that ends the pass and moves only on a pass read. Settled.
   * - ``rd_select`` (each bank)
     - Loaded only with a lane read, and read only in the cycle after one. Does not matter.
   * - ``pass_slot`` (sequencer)
     - Follows ``walker_busy`` a cycle late and is used only with ``pass_active``, which
       is set by the first open edge after a pass start. The same edge loads
       ``pass_slot`` afresh, so the stale value is not used.
   * - ``phase`` (sequencer)
     - Moves only while a pass is active. Its value at a pass start is free, as on the
       free clock.
   * - ``scrub_count``, ``pass_epoch`` (sequencer)
     - Move only during the scrub and at a pass start. Settled.

While the unit works, an SRAM is enabled only in a cycle whose read data is used or in
which it is written:

* a summary macro for a lane's read of one of its tiles, once for each tile test that
  ``TESTS`` counts, and for the writer's summary write, once for each reload that
  ``RELOADS`` counts;
* a state macro for a lane's read, once for each tile test in its bank, for the writer's
  state read and state write, for the scrub's 256 writes after each core reset, and for
  the background pass, which reads each word once and writes a word back only when it
  holds a byte of the cleared epoch; a pass read is repeated only when the write that
  it needs cannot take the next access of the macro;
* a queue macro for the write of each accepted record into both copies, and for at most
  one read of each record from each copy.

Between two idle states with no core reset and with ``COUNT_HOLD`` clear throughout, the
summary macros are therefore enabled exactly ``TESTS`` + ``RELOADS`` times in all, every
queue macro is written once for each record that ``RECORDS`` counts, and the state macros of a bank are enabled at most its
tile tests, plus two for each reload written in it, plus 512 for each EPOCH, plus the
pass's repeated reads.

Scan
----

Full scan with 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``hclk``, so no chain
crosses a clock and no lockup latch is needed. Flops are swapped to SDFH after the
floorplan (its output is QN only, so chains invert), chains are stitched by location
after the first global placement, and ``scan_en`` gets a buffer tree. After the clock tree
the chains are stitched again a clock leaf at a time, with the same lengths, so that
neighbours on a chain share a clock buffer. No chain ends on a synchronizer's first stage.

Timing budgets
--------------

All targets hold at SS, 0.63 V, 100 C with 5% on-chip variation, and hold also at FF.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Core period
     - 833 ps at ``hiz_cull``, 909 ps at ``hiz_cull_l2``, setup uncertainty 27 ps, hold
       uncertainty 8 ps
   * - Depth stream (west, from the far L2)
     - 455 ps input and output delay
   * - Primitive input (north, tiler adjacent)
     - 365 ps input and output delay
   * - Allocation output (east, allocator adjacent)
     - 365 ps input and output delay
   * - AHB-Lite (south)
     - 1.25 ns input and output delay on ``hclk``
   * - Scan shift
     - 5 ns input and output delay at 10 ns
   * - Port drivers and loads
     - BUFx2_ASAP7_75t_L, 5 fF
   * - Core skew
     - at most 80 ps, across the root gates too

Release 1.4 is a 1.2 GHz speed grade, and releases 1.5 and 1.6 keep its budgets. Releases
1.0 to 1.3 ran the core clock at 909 ps with the same budgets otherwise, and so does
``hiz_cull_l2``, at the requirements' own period.

With a 455 ps input delay and a registered port, a depth input has 833 - 455 - 27 = 351
ps at ``hiz_cull`` (427 ps at ``hiz_cull_l2``), less the OCV derate, to reach its flop,
which is enough for the buffering of a 200 um edge. The ``dep_ready`` and
``dep_ann_ready`` outputs take the same 455 ps, since they return to the same far L2.
Clock-domain crossings are bounded by a datapath-only maximum delay of one core period.

Timing exceptions
~~~~~~~~~~~~~~~~~

Shift mode leaves ``scan_en`` free, so the shift paths into SI, the capture paths into D
and the ``scan_en`` tree into every SE pin (5,884 at ``hiz_cull`` in run 014: 5,636 flops
and 248 clock gates) are timed at 10 ns. ``scan_en`` takes the 5 ns shift budget against
each clock, so that every SE pin is timed against its own clock: chains 0 to 14 and the
``clk`` gates against ``clk``, chain 15 and the ``hclk`` gates against ``hclk``. Its delay
against one clock also reaches the other clock's registers. Those pairings keep a setup
check at 10 ns, which they meet by over 4 ns, and lose the hold check, which would only
compare the two trees' latencies.

The two modes hold 15 exceptions, the same at both levels. Every reset and crossing bound
is one core period of the level, written *T* below: 833 ps at ``hiz_cull`` and 909 ps at
``hiz_cull_l2``. The constraints of both levels are generated from one set of templates
with the period of each level's limits. The endpoint counts are those of sign-off's
exceptions check on ``hiz_cull`` in run 014, 6,840 in all, taken before release 1.4. Case
analysis is not part of that count. ``hiz_cull_l2`` has fewer registers: its first full
sign-off run (run 029) counted the same 15 exceptions over 5,993 endpoints in all, and so did
the closing run (run 031). The per-exception counts were not read.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Mode
     - Reason
     - Endpoints
   * - ``set_case_analysis 0`` on ``scan_en``
     - func
     - Functional operation holds ``scan_en`` low. The SE pins are timed in shift mode.
     - not counted
   * - ``set_max_delay`` *T* ``-ignore_clock_latency`` from ``rst_n`` and ``hresetn``
     - func, shift
     - Both resets are asynchronous at the pins and enter two-flop synchronizers in both
       domains. The bound to the first stages replaces the capture clock's edge and
       latency, and no setup uncertainty applies. In func the arrival still holds the
       455 ps input delay, which counts from the clock arrival at a reference register,
       so the path inside the block has *T* - 455 ps less that register's late clock
       latency, and a deeper clock tree takes reset margin one for one. Shift gives the
       resets no input delay.
     - 4 in each mode
   * - ``set_false_path -hold`` from ``rst_n`` and ``hresetn``
     - func, shift
     - As above. An asynchronous input has no hold relation to either clock.
     - 4 in each mode
   * - ``set_max_delay`` *T* ``-ignore_clock_latency`` from ``hclk`` to ``clk``
     - func
     - The request and acknowledge toggles cross through two-flop synchronizers, and the
       held request and read data are sampled only after the synchronized toggle. Every
       path between the clocks gets a datapath bound of one core period.
     - 201
   * - ``set_max_delay`` *T* ``-ignore_clock_latency`` from ``clk`` to ``hclk``
     - func
     - As above.
     - 35
   * - ``set_false_path -hold`` from ``hclk`` to ``clk`` and from ``clk`` to ``hclk``
     - func
     - As above. The clocks are asynchronous, so no hold relation exists.
     - 201 and 35
   * - ``set_max_delay`` *T* ``-ignore_clock_latency`` from the ``hclk`` registers to
       ``clk``
     - shift
     - The functional crossings in the capture cycles, as in func. The bound starts at the
       registers, so that ``scan_en`` is not bounded as a crossing.
     - 200
   * - ``set_max_delay`` *T* ``-ignore_clock_latency`` from the ``clk`` registers to
       ``hclk``
     - shift
     - As above.
     - 34
   * - ``set_false_path -hold`` from the ``hclk`` registers to ``clk`` and from the ``clk``
       registers to ``hclk``
     - shift
     - As above.
     - 200 and 34
   * - ``set_false_path -hold`` from ``clk`` through ``scan_en`` to ``hclk``
     - shift
     - ``scan_en`` against ``clk`` at the ``hclk`` registers and gates, whose hold is timed
       against ``hclk``.
     - 61
   * - ``set_false_path -hold`` from ``hclk`` through ``scan_en`` to ``clk``
     - shift
     - ``scan_en`` against ``hclk`` at the ``clk`` registers and gates, whose hold is timed
       against ``clk``.
     - 5,823

The functional crossings count one endpoint more in each direction than in shift mode,
because the resets take their port budget against a clock only in func, and each is also
synchronized into the other domain. No multicycle path and no false path within one clock
is used in either mode.

Run 013 had 14 exceptions over 956 endpoints. Shift mode then held ``scan_en`` at 1, which
left the ``scan_en`` tree untimed in both modes, and that case analysis is gone. Its
crossing bounds started at the clocks, which would have put ``scan_en`` under the crossing
bound, and they now start at the registers with the same 200 and 34 endpoints.

The layout flow times functional mode with ``scan_en`` free and gives ``scan_en`` the
shift mode's delays. It adds four multicycle paths from ``scan_en``, so that repair sees
the shift mode's checks. For setup they take the most whole cycles that fit in the 10 ns
shift period, and for hold they go back to the launch edge:

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk``, setup and hold
     - ``hclk``, setup and hold
   * - ``hiz_cull`` (833 ps)
     - 12 (9,996 ps) and 11
     - 4 and 3
   * - ``hiz_cull_l2`` (909 ps)
     - 11 (9,999 ps) and 10
     - 4 and 3

It also cuts ``scan_en`` against one clock at the other clock's registers, which the
functional bound of one core period would otherwise take. Sign-off does not read these, and
its shift mode times the same paths at 10 ns with no multicycle. That shift-mode check is
the proof that the layout's multicycles rest on. Run 014 gives its worst ``scan_en`` paths
at each corner, and run 027 timed them again for release 1.6. For ``hiz_cull_l2`` the
level's first full sign-off run (run 029) timed shift mode, which holds those paths, with
setup at +215.8 ps and hold at +2.5 ps at their worst corners, and the closing run (run 031)
with setup at +167.7 ps and hold at +5.5 ps.

Floorplan
---------

::

                N: prim_* over the spine
      +----+-----+-------+-----+---------+-----+-------+-----+----+
      |    | B0  | L0 L3 | B3  | queue   | B1  | L1 L2 | B2  |    |
      | ing| 4 x |       | 4 x | walker  | 4 x |       | 4 x | out|
    W | +  | 256 |       | 256 | interlk | 256 |       | 256 |    | E
   dep| red| x64 |       | x64 | xbar    | x64 |       | x64 |    | alloc_*
      |    | MY  |st0 st3| R0  | writer  | MY  |st1 st2| R0  |    |
      |    |     |       |     | ahb,regs|     |       |     |    |
      +----+-----+-------+-----+---------+-----+-------+-----+----+
                S: ahb_*, scan_*, clk, hclk, resets

* Each bank is a column of its four summary macros. B0 and B3 face one lane channel in
  the west half, B1 and B2 another in the east half, so the floorplan serves two lanes
  (one a channel) as well as four. The state macros stand at the foot of their channel.
  Channels are about 20 um wide and also take the SRAM inputs' hold buffers.
* The reduction tree lies along the west edge, and the ``dep_data`` pins are ordered by
  the tree's pairing, so the first compare stage sits behind its own pins and the data
  narrows as it moves east.
* The spine holds the queue macros (two mirrored pairs under the north pins, apart from
  each other, since at 1.64 mW each they are the densest power on the die), the walker,
  interlock, crossbar and writer, with the AHB slave and registers at its south end.
* Only narrow buses cross a macro column, on M6 over the macros. The summary data never
  leaves its channel.
* The core clock enters at the south centre. Its root and the root clock gates sit at the
  centre of the spine, and the SRAM clock pins hang on the register tree.

The core is sized from the macros and the cells. The macros take 16 x 702.2 + 4 x 351.1
+ 4 x 234.1 = 13,576 um2. After placement and its repair the standard cells take 3,924 um2
and the taps 173 um2 (run 014), 17,674 um2 in all, so 53% utilization asks for a core of
33,350 um2, a square of 182.6 um. Core sides step by 2.16 um (eight rows). A 181.44 um core
gives 53.7%, and the next one up, 183.60 um, gives 52.4%, below the target, so the core is
181.44 um square. With a 2.16 um margin on each side the die is 185.76 um square, 34,507
um2. The outline was fixed at RTL freeze (run 013) and is held as a goal on the die area
by the specification's limits.

``hiz_cull_l2`` keeps this arrangement with one lane in each channel: L0 between B0 and B3,
L1 between B1 and B2, each with its two state macros at its foot. The pin edges are
unchanged. Width rather than height limits the smaller core, so the floorplan notes derive
its width budget and channels (Two-lane derivative). In a placement of the level the
standard cells took 3,291 um2 and the taps 171 um2, which with the macros is 53.0% of a
179.28 um core (32,141 um2). The core steps on either side, 177.12 and 181.44 um, would
give 54.3% and 51.8%. The level's outline is fixed at its own RTL freeze and then joins its
limits.

Power grid
----------

* M1 followpins on every row, M7 vertical and M6 horizontal straps of 0.544 um, with via
  stacks from M7 to every rail and to the M4 supply pins of the macros under them. M2 to
  M5 carry no straps.
* Feed points are on M7 at a 40 um pitch, VSS offset from VDD by 20 um. Sign-off's IR
  check takes them as power sources, and each must lie on a strap of its net. Each level
  has its own feed file, derived for its outline so that no feed row or column lies
  farther from a core edge than at ``hiz_cull``.
* A VDD strap every 8 um with VSS at +4 um puts every feed on a strap of its net
  (40 = 5 x 8). At the 64 nm track pitch of M6 and M7, a 0.544 um strap with its spacing
  takes 9 tracks of the 62.5 in each 4 um, about 15% of each layer, against the limit
  of 25%.
* The IR check counts each macro as accessed in every cycle, at 2.73 mW for a 256x64
  summary macro and 1.64 mW for a 256x32 state macro or a two-port 64x64 queue macro, the
  energy per access of the earlier releases at the 833 ps period. ``hiz_cull_l2`` runs at
  909 ps and is counted at the requirements' own 2.5, 1.5 and 1.5 mW.
* The worst spot for drop is a queue pair (1.64 mW in 234 um2 each macro), then the
  summary columns. The pitch and widths are set from the first IR run.
* The macros' Liberty charges 1.345 pJ per clock edge, which sign-off would add to the
  specification's macro power figures. Sign-off therefore gets run-time copies of the
  three macro views with their power groups removed, so that macro power is exactly the
  specification's figures.
* IR uses the kit's sheet and via resistances. The trimmed technology keeps the kit's
  values and only removes V7, M8, V8, M9 and the layers above.

Two-lane level
--------------

``hiz_cull_l2`` is the unit with two cull lanes, for a GPU that needs half the tile-test
rate on a smaller die. Its top module is ``hiz_cull`` and its views carry that cell name,
so a GPU top takes one level or the other, never both. Ports, port budgets, the 24 macros,
the bank interleave, the registers and the function are those of ``hiz_cull``, with
``COUNT_HOLD`` and revision 3 of ``ID``, and ``PARAMS.LANES`` reads 2. The level is signed
off against the requirements' own figures. It differs from ``hiz_cull`` only where the
sections above say so:

* two lanes, each serving two banks, and two tile tests a cycle (Units);
* the latency limit as it reads for two lanes (Cull path);
* the core period of 909 ps and the layout flow's ``scan_en`` multicycles (Timing budgets,
  Timing exceptions);
* its own outline and feed points (Floorplan, Power grid);
* the macro power that the IR check counts (Power grid).

Its sources are those of ``hiz_cull`` with the default of ``LANES`` set to 2, because
sign-off's bench passes no parameter to a netlist. The testbench and the directed cases are
those of ``hiz_cull``, and the testbench reads the lane count from ``PARAMS``.

The reference model and the three Murphi models have no lane count, and what they check
with four lanes holds for two:

* The reference model has no cycle timing. It predicts masks, summaries, tile state and
  counters from the order of records, reloads and register accesses, and none of these
  depends on which lane tests a tile. It answers ``PARAMS`` with 4 and predicts only the
  bits that are equal for 2 and 4. Its tests pass on the level's sources, and the
  level's directed cases equal a fresh generation.
* A window of the pipeline model is two tiles in two banks, read together two cycles after
  the walker sends it. That is the window of two lanes (one row of two own columns, one
  tile in each lane), and with four lanes the model stands for two of a window's four
  banks. Its state is the tracker, the writer's booking, the pass, the state bytes and the
  epoch and flags that each window carries. The lane count decides only which lane carries
  a tile. With two lanes every bank still has exactly one lane that reads it, and the
  walker still holds back a window only for a booking of a bank that the window reads.
* With two lanes a 2 x 2 box takes two windows. The pipeline model sends one window for
  each primitive, and the windows of one box differ from those of two one-window
  primitives only in that no EPOCH can come between them, which the model also covers.
* The message model has one own tile and one lane input, and the flags model one tile,
  so neither holds state that depends on the number of lanes.

Dual-unit cluster
-----------------

``hiz_pair`` is the GPU's two units as one hard block, for a GPU top that places, feeds,
clocks and times the pair once. It holds two hardened copies of the four-lane unit,
``u_even`` for the tile columns with ``x[0] = 0`` and ``u_odd`` for the others, and a
small amount of logic of its own. Its ports are the unit's, with the same names, widths,
edges and budgets, so the tiler, the L2, the allocator and the AHB fabric connect to it as
they would to one unit that owns every column. A GPU top takes the pair or two separate
units, never both, because the pair's views and the unit's carry different cell names
(``hiz_pair`` and ``hiz_cull``) for the same function.

The units are the four-lane level as it is built: the same patched copy of the sources,
the four-lane level's layout and the views that ``make handoff`` builds from it. The pair
changes nothing in them. ``hiz_pair`` instantiates ``hiz_cull`` twice with no parameter
override.

Configuration
~~~~~~~~~~~~~

Each unit keeps its own registers. The pair decodes ``ahb_haddr[8]`` and adds no register
of its own.

.. list-table::
   :header-rows: 1

   * - Offsets
     - Answered by
     - Registers
   * - 0x000 to 0x0FF
     - ``u_even``
     - the unit's map at 0x000 to 0x024; every other offset answers ERROR
   * - 0x100 to 0x1FF
     - ``u_odd``
     - the unit's map at 0x100 to 0x124; every other offset answers ERROR
   * - 0x200 to 0xFFF
     - ``u_even`` or ``u_odd`` by ``haddr[8]``
     - none; every access answers ERROR and changes nothing

Each unit sees the address with bit 8 cleared, since its slave answers ERROR when
``haddr[11:6]`` is not 0. An offset above 0x1FF therefore reaches a unit with
``haddr[11:9]`` not 0, which that unit answers with ERROR, and wait states, responses and
read data are the unit's in every case. After reset, software writes ``CTRL`` of
``u_even`` (0x004) with ``ENABLE`` and ``PARITY`` = 0, and ``CTRL`` of ``u_odd`` (0x104) with
``ENABLE`` and ``PARITY`` = 1. A unit set to the wrong parity takes the reloads that the pair
steers to it as foreign (``ERROR.FOREIGN``, the tile is not written) and tests the other
unit's columns, so the two masks no longer cover the box. Software must not do that.

Primitive records
~~~~~~~~~~~~~~~~~

Every record that the pair accepts goes first into a capture register by the primitive
pins, which loads ``prim_data`` on every edge and has only its valid flag reset, and from
there into a broadcast stage of three entries: a head entry that drives both units and two
skid entries behind it. The pair's ``prim_ready`` comes from a register, ANDed with the
pair's synchronized reset (Resets and the drain). The register is set after a clock edge
when both units' ``prim_ready`` were high in the cycle before it and the stage
holds at most two records after the edge, counting a record that the port may have accepted
at that edge. ``prim_valid`` does not reach the ready, so the stage may hold one record after
an edge at which ``prim_ready`` was high, and two after one at which it was low. The ready is
therefore low from reset until both units have scrubbed and been enabled, and while either
unit's ``CTRL.ENABLE`` is clear, one cycle later than the units' own.

Each unit takes the records of the stage in order, from the second cycle after the pair
accepts each one, and a record leaves the stage once both units have taken it. When a unit
stops, the pair's ready is still high for a cycle, and the record in the capture register and
the one accepted in that cycle both still reach the stage, so the stage needs its three
entries. With both units ready, one record a cycle passes, with one record in the capture
register and one in the head entry.

Each unit answers every record with one output record, in order, with the bits of the
other unit's columns at 0. The join takes the two output records of one primitive in the
same cycle: each unit's ``alloc_ready`` is the other unit's ``alloc_valid`` together with
room in the pair's output buffer, which is a pair register, so the join takes only when its
output is free. The output buffer holds two records (the output register and one skid
entry), and the pair's ``alloc_ready`` loads only that buffer. The pair sends
``{mask_even | mask_odd, record}``. Since both units get every record, a command leaves
with a mask of 0, a box over 8 x 8 tiles or a malformed box with every bit set (and
``ERROR.BBOX`` in both units), and any other box with the surviving tiles of both units.
An assertion in the join holds that the two records (bits 127:0) are equal.

Reloads
~~~~~~~

Announces and beats also pass capture registers by the depth pins first, which load on every
edge. Beats then pass a stage of three entries, as records do. Each announce is offered only
to its owner, ``dep_ann_tile[0]`` (``x[0]`` of the global tile, 0 for ``u_even``), straight
from the capture register, and reaches its unit at the edge after its acceptance, a cycle
ahead of a record accepted at the same edge. The unit's interlock and stale marks then see it
for every test of its tile by a record accepted up to a cycle before it. The owner always
takes it at that edge, so the pair has no announce stage. A unit's announce port stays open
from its first ``ENABLE`` after a reset until the next reset, also while ``ENABLE`` is
cleared, and the reload counts below give the owner room for every announce that the pair
accepts. An assertion in the pair holds that every announce is taken from the capture
register.

The pair's ``dep_ann_ready`` is a register, ANDed with the pair's synchronized reset. The
register is set after an edge when both units' ``dep_ann_ready`` were high in the cycle
before and each unit has room by its reload count, since a ready may not depend on the
announce that the L2 offers in the same cycle.

The pair counts each unit's reloads from the edge at which the announce leaves the capture
register until the unit has taken the tile's 64th beat, and for 17 cycles after that. The
unit writes or discards a reload at most 16 cycles after its last beat and frees its
tracker entry at the next edge, so the pair's count is never below the unit's own. A unit's
64th beats are 64 beats apart, so one timer for each unit covers the 17 cycles. While the
ready is high, the edge at which the register is loaded may also accept an announce, which is
counted only at the next edge, when it leaves the capture register. The ready that the edge
sets can then let in one more at the next edge. The register is therefore set only when the
count of each unit after the edge is at most 14 while the ready is high (14 + 1 + 1 = 16) and
at most 15 while it is low (15 + 1 = 16). No unit then has more than 16 counted, so the owner
always has room for the announce in the capture register and takes it at the next edge.
While a unit has 16 reloads in flight, ``dep_ann_ready`` is low and no announce waits in
the pair.

A FIFO of owner bits keeps the order of the announces that have left the capture register and
whose 64th beat has not yet left the beat capture register. It is pushed one edge after an
announce is accepted and popped one edge after a tile's 64th beat is accepted, so that no
port input reaches it. The pair counts beats itself as they leave the capture register, as
the unit does: the 64th beat after an announce ends its tile whatever ``dep_last`` says, and
``dep_last`` is passed to the unit, which checks it. Each beat takes the owner at the FIFO's
head as it leaves the capture register. A beat entry holds the 384 depth bits, ``dep_last``
and that owner. The units never read the stencil bytes, so the pair does not register them
and drives the units' stencil pins with 0, and the pair's stencil inputs are unread, as they
are at the unit. Both units see the same data, and only the owner is offered the beat.

The pair's ``dep_ready`` is a register, ANDed with the pair's synchronized reset. The
register is set after an edge when the tile of the next beat is in the FIFO after that edge,
the unit that owns it was ready in the cycle before, and the beat stage has room by the rule
for records. ``dep_valid`` does not reach the ready, so while
the ready is high the pair does not know whether a beat was accepted at that edge. When such
a beat would be its tile's 64th, the next beat is either that tile's last or the next tile's
first, and the ready is then set only if the next tile is already in the FIFO and both units
were ready. A cycle without the ready settles which tile comes next, so this costs at most
one cycle at the end of a tile, and none while both units are ready and the next announce
has arrived. The pair can take up to three beats of a tile before its unit holds the tile's
announce, and it takes the fourth only after the unit has taken the first.

The owner FIFO has 32 entries. An entry is pushed at the edge at which its announce leaves
the capture register, the edge at which the pair starts to count the reload for its unit. It
is popped when the tile's 64th beat leaves the beat capture register, which is before the
unit takes that beat and so before the count ends. Every entry is therefore counted for
its unit, and each unit has at most 16 counted, so the FIFO holds at most 2 x 16 = 32.
Assertions hold that the FIFO never overflows, that no beat leaves the capture register
while the FIFO is empty, and that no unit has more than 16 announces between the capture
register and its 64th beat.

Beats of consecutive tiles of different owners follow each other without a gap, as long
as the next tile's announce has reached its unit and both units are ready as the tile ends,
so one tile is reloaded every 64 cycles on the one depth port.

Cycle by cycle
~~~~~~~~~~~~~~

For a primitive of at most four tiles in distinct banks of each unit, with no reload
pending and no backpressure:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
   * - 0
     - accepted at the pair's port into the capture register
   * - 1
     - in the broadcast stage's head entry
   * - 2
     - accepted by both units (the unit's cycle 0)
   * - 11
     - both units' ``alloc_valid`` (the unit's latency of 9); the join takes both records
   * - 12
     - the pair's ``alloc_valid`` from its output register

The pair's latency is therefore 12 cycles, exactly the limit. With alloc_ready held
high, one record a cycle passes, so a stream of primitives that each cover 2 x 2 own tiles
of both units (a 4 x 2 global box in distinct banks) gives eight tile tests a cycle, four
in each unit. The pair has eight lanes, and ``PARAMS.LANES`` reads 4 in each unit. A beat
likewise reaches its unit two cycles after the pair accepts it, and beats of consecutive tiles
pass one a cycle, so the reload keeps one tile every 64 cycles.

A tile is tested at least two cycles after the pair accepts its record and at least nine
cycles before the record leaves the pair, and a reload is written at most 18 cycles after
the pair accepts its last beat. Where a reload and a test meet on one tile, the outcomes
and the window in which either may show are those of the interface specification
(Reload against cull), with these bounds.

Resets and the drain
~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``hresetn`` go to both units. The valid flags of the pair's capture registers,
its broadcast, announce and beat stages, owner FIFO, beat count, reload counts and join
reset synchronously from the pair's own two-flop synchronizer of ``rst_n``, so ``rst_n``
loses what the pair holds, as it loses what the units hold. The pair's only ``hclk``
register, the data-phase select, loads ``haddr[8]`` in every ``hclk`` cycle in which
``ahb_hready`` is high and has no reset, because the unit's slave takes an address phase in
its last two reset cycles and a select held in reset would route that response to the wrong
unit. The pair therefore has no ``hresetn`` synchronizer of its own. Each reset's minimum
length is the unit's (25 ns with both clocks running), which also covers the pair's
synchronizer.

Each of the pair's readies is ANDed with the pair's synchronized reset, as each ready of the
unit is with the unit's. The pair's readies and the units' therefore fall together at the
second ``clk`` edge after ``rst_n`` falls, and no transfer is taken at the third, at which
the pair's stages and the units take the reset. The senders may keep offering through the
reset. A transfer taken at the first or second edge is lost with everything inside, so a
sender that must lose nothing stops offering first, as the drain below says.

The pair's readies follow the units' readies a cycle late, and a unit's primitive and beat
readies follow ``ENABLE`` a cycle late. A record or beat that the pair takes in the last
cycles before its ready falls because ``ENABLE`` was cleared therefore stays in the pair's
stage, which no ``STATUS`` shows, until ``ENABLE`` is set again. Announces go on into the
units, whose announce ports stay open. The drain before a reset of the pair is:

#. the tiler stops offering records, and the L2 stops offering announces and beats;
#. software waits until both units show ``STATUS.EMPTY`` = 1 and ``STATUS.RELOADS`` = 0,
   and the pair's ``alloc_valid`` is low.

Clearing ``ENABLE`` in both units stops the pair's primitive and beat ports as it stops a
unit's, and loses nothing, but on its own it is not a drain.

Clocks, scan and timing
~~~~~~~~~~~~~~~~~~~~~~~

Clocks and modes are the unit's: ``clk`` at 833 ps, ``hclk`` at 2.5 ns, both at 10 ns in
shift, with 27 ps of setup and 8 ps of hold uncertainty. The pair's registers are clock
gated by their enables. The pair's tree reaches both units' clock pins with about equal
latency and clocks the pair's registers about one unit insertion delay (222 to 283 ps at
SS in the views) after the units' clock pins, so that paths between the pair's registers
and the units see the skew that the unit's budgets assumed. Core skew is held over the
pair's registers and both units' registers, flat, by the project's own script.

The unit's valid inputs need their data 25 to 113 ps before its clock pin at SS, and its
outputs come 380 to 470 ps after it, so an input of the pair cannot reach a unit's valid
pin within the port budget in the same cycle, and a unit's ready cannot reach the pair's
edge through the pair's gates and up to 340 um of channel within the output budget (the
first routed layout missed by up to 87.5 ps at SS). Every depth and primitive input of the
pair is therefore registered in the pair, and every ready that the pair sends out is a
register ANDed with the synchronized reset, itself a register. The AHB inputs and outputs
pass through the decoder and the response mux, each within its budget through the unit's
view. No path runs from one pair port to another in one cycle.

Each depth and primitive input goes straight to the D pin of a capture flop, and each valid
input through one gate with the ready and the reset. The capture flops load on every edge of
the pair's clock without a gate and stand by their pins, and the stages' muxes, clock gates
and the owner FIFO lie behind them. The port budgets count from the pair's registers, which
the tree reaches about 560 ps after the clock port at SS, with OCV on both clocks. On the first
pass the inputs fed the stages directly, and the hold delay that the stages' gated and deeper
clock branches needed at FF, the input mux and the gate enables' early clock took the setup
budget (-39.1 ps at SS).

Scan has the unit's 16 chains. Chain ``i`` enters at ``scan_in[i]``, runs through
``u_even``'s chain ``i`` and then ``u_odd``'s, and ends in the pair's own flops of that chain
before ``scan_out[i]``. The last of them is the flop of its clock nearest ``scan_out[i]``,
since the port also carries its output in functional mode. On the first pass one chain ended on
a flop at the north edge (-20.8 ps against the output budget at SS). Chains 0 to 14 are on
``clk`` and chain 15 on ``hclk``, so no chain crosses a clock.

Size
~~~~

The pair's own logic has 2,553 flops, counted from the RTL:

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
   * - Broadcast stage with its capture register, three entries and flags
     - 519
   * - Announce capture register and ready
     - 22
   * - Owner FIFO with its indexes and head
     - 44
   * - Reload counts and their timers
     - 20
   * - Beat stage with its capture register and the beat count
     - 1,558
   * - Join's output buffer
     - 387
   * - Reset synchronizer and data-phase select
     - 3

Synthesis of the RTL before the reload counts, with an owner FIFO of 34 entries and 2,598
flops, gave 5,788 cells besides the two units, before the layout adds its port and repair
buffers, against 4,000 planned in the locked limits and at most 6,000 that sign-off's size
check allows. The capture registers and the third entry of each stage added 1,077 flops and
1,688 cells to the 1,521 flops and 4,100 cells of run 033. The first synthesis, with
combinational readies and stages of one entry, gave 2,484 cells and 979 flops.
