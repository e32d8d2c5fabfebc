Cull path micro-architecture
============================

The cull path takes records from the primitive port, tests the tiles of each primitive
against the summaries in the four banks and sends every record to the allocation port in
order. It is built from six modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``prim_queue``
     - input register, the 64-entry queue held twice (``u_copy0_lo``, ``u_copy0_hi``,
       ``u_copy1_lo``, ``u_copy1_hi``), the walker's read-ahead buffer and the bypass
   * - ``tile_walker``
     - decode, clip to own columns, window walk, epoch and the RISE and FALL flags
   * - ``cull_interlock``
     - window against writer, tracker and bank holds (combinational)
   * - ``cull_xbar``
     - slot to lane requests, bank read ports, the shared plane registers, the
       ``LANES`` lanes (``g_lane[l].u_lane``) and lane to slot verdicts
   * - ``cull_lane``
     - plane at the tile origin, corners, use rule and compare for one tile a cycle
   * - ``cull_retire``
     - token delay, mask merge, mask buffer, join with the record, output register

The lanes are instantiated inside ``cull_xbar``, so the top instantiates the other five
modules only. ``cull_pkg`` holds the record field positions and the tolerance.

Pipeline
--------

Cycles count from the cycle in which a record is accepted at the port (C0). A stage
register is named by the cycle in which its output is used.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Module
     - Work
   * - C1
     - ``prim_queue``
     - The input register holds the record. It is written into both queue copies, and the
       walker takes it directly when it is free and has taken every earlier record.
   * - C2
     - ``tile_walker``, ``cull_interlock``
     - The window register holds the first window. The interlock checks it and the walker
       issues it, or holds it when the interlock, the pass or the retire stage says so.
   * - C3
     - ``cull_xbar``, ``cull_lane``
     - Each sent tile is registered at its lane and drives ``bank_rd_valid`` and
       ``bank_rd_entry``. The lane reduces its slope terms to two carry-save rows.
   * - C4
     - ``cull_lane``
     - Summary and state word arrive from the bank. The lane picks the state byte,
       evaluates the use rule and adds z0 to the slope rows (plane at the tile origin).
       The shared corner offsets are formed from the slopes.
   * - C5
     - ``cull_lane``
     - Least corner of each quadrant and greatest corner of the tile.
   * - C6
     - ``cull_lane``
     - Compare with the summary.
   * - C7
     - ``cull_xbar``
     - Verdicts are returned from lanes to slots.
   * - C8
     - ``cull_retire``
     - The window's verdicts are merged into the record's mask. The last window writes the
       mask into the mask buffer and reads the record from queue copy 1.
   * - C9
     - ``cull_retire``
     - Mask and record are joined into the output register.
   * - C10
     - ``cull_retire``
     - ``alloc_valid`` is high.

A record that has one window and finds the walker free therefore has ``alloc_valid`` high
in C10, and its window is issued 8 cycles before it leaves. Its latency is 9 cycles. The
latency is counted as the figure ``cull_latency_cycles`` is, from the edge that accepts the
record to the edge that raises ``alloc_valid``. With two lanes a window of two rows takes two
cycles (one row a cycle), so a primitive of 2 x 2 own tiles takes one cycle more, 10 cycles.

Every record takes at least one walker cycle. Commands, boxes that are too large or
malformed, and primitives whose mask needs no lane (``no_cull``, a function without a
direction, ``CULL_OFF``, ``depth_write`` while ``DW_PASS`` is set, or no own column in the
box) take exactly one. Lanes, crossbar and retire never stall.

Queue and bypass
----------------

The input register and the queue's occupancy count run on the free clock, so that a
record can be accepted in any cycle. ``prim_ready`` is a register. It is 1 when
``ports_ready`` is 1 and the count after this cycle leaves room for one more record. The
count includes the input register, and an entry is freed when the retire stage reads it,
so the queue and input register hold at most 64 records between them.

Both copies are written in C1. The walker side reads copy 0 ahead into a two-entry
buffer, one read a cycle, as long as the buffer and the read in flight leave room. When
the entry to read is the one being written, the input register is copied instead,
because the macro would return the old word. The walker's head is, in order of priority,
the read-ahead buffer, the read returning this cycle, or the input register. The input
register is taken directly when the buffer is empty, no read is returning and every
earlier entry has been read (bypass). This holds also when the queue is not empty, so a
stream of short primitives never goes through the macro. Copy 1 is read only by the
retire stage, one cycle before the join.

Walker
------

The walker decodes the head when it is free. ``s = x0[0] ^ PARITY`` is the offset of the
first own column within the box, and ``w = x1 - x0`` and ``h = y1 - y0``.

A window holds two adjacent local columns and ``LANES / 2`` rows, so with four lanes it
covers each bank once and with two lanes it covers both lanes once. Window ``(i, j)``
holds local columns ``cfirst + 2i`` and ``cfirst + 2i + 1`` and rows from
``y0 + (LANES / 2) * j``. Its slot ``k`` is row ``k / 2`` and column ``k % 2`` of the
window, at mask position ``dx = 4i + 2 (k % 2) + s``, ``dy = (LANES / 2) j + k / 2``. A
slot outside the box is not sent. Windows go in rows of windows from the box origin: ``i``
first (0, then 1 if ``s + 4 <= w``), then ``j``. An 8 x 8 box takes 8 windows with four
lanes and 16 with two.

The walker precomputes each window one cycle ahead: the window register holds its rows,
columns, in-box slots, the banks it reads and whether it is the record's last. In C2
only the interlock's compares and two ANDs lie between these registers and the issue
decision. The record and window registers load from the head whenever the walker is
free, and ``cur_valid`` says whether they hold a record.

A token issues when all of these hold:

* the walker holds a record;
* fewer than 8 records are past the walker and not yet joined (``retire_room``);
* for a window, the interlock's hold is 0 (no in-box slot on the writer's tile and no
  bank of the window booked in ``bank_hold``);
* for an EPOCH command, ``pass_busy`` is 0 and no ``pass_start`` was sent in the
  previous cycle.

``ev_stall`` is registered and counts the cycles in which a token would issue but for the
interlock's hold or the pass. A tile that matches a tracker entry is marked untested in
the cycle its window issues. It is not sent to a lane, and it survives.

When an EPOCH command issues, ``cur_epoch`` takes its value and RISE and FALL are
cleared, and ``pass_start`` pulses in the next cycle with ``pass_epoch = cur_epoch + 2``.
The reload side must raise ``pass_busy`` in the cycle after ``pass_start``. When a
primitive's last token issues and it writes depth, func[0] sets FALL and func[2] sets
RISE (LESS and LEQUAL set FALL, GREATER and GEQUAL set RISE, NOTEQUAL and ALWAYS both).
This holds for every primitive, tested or not.

``walker_busy`` is 1 while the walker holds a record other than an EPOCH command.

Crossbar and lanes
------------------

With four lanes, lane ``l`` serves bank ``l``. With two, lane 0 serves banks 0 and 3 and
lane 1 banks 1 and 2, picked by the tile's ``y[0]``. In both cases lane ``l`` takes slot
``l ^ swap``, where ``swap`` is the lane of slot 0, and slot ``k`` takes lane
``k ^ swap`` back in C7. The per-lane requests are registers, and with four lanes the
bank read ports are these registers themselves.

The plane is held once for all lanes. Depth values are kept in 1/16 depth LSB, where every
corner value of the cull rule is an integer, so the arithmetic is exact:

* C3: the lane forms ``2 dzdx dx + 2 dzdy dy`` as two carry-save rows of 33 bits, with
  ``3 dzdx`` and ``3 dzdy`` computed once in C2.
* C4: ``origin = z0 + rows``. The shared offsets are ``min(0, dzdx) + qx dzdx +
  min(0, dzdy) + qy dzdy - 256`` for quadrant ``(qx, qy)`` and ``2 max(0, dzdx) +
  2 max(0, dzdy) + 256`` for the tile. Each offset is one multiple of each slope, picked by
  the slope's sign, plus the tolerance.
* C5: quadrant minima and tile maximum are the origin plus these offsets.
* C6: LESS culls when every quadrant has ``quad_max != 0xFFF`` and its minimum is at least
  ``quad_max << 16``, LEQUAL when it is greater. GREATER culls when the maximum is at
  most ``tile_min << 12``, GEQUAL when it is less.

The use rule is evaluated in C4: the state byte (picked by ``entry[1:0]``) is valid, its
epoch is the epoch at which the window issued, its function's direction is the
primitive's, and the flag of the opposite direction (RISE for a less primitive, FALL for a
greater one) was clear when the window issued. Tiles whose rule fails are tested but
survive, and count in ``ev_tests``.

Mask merge and output
---------------------

The walker's token (last window, kind, ``s``, ``w``, ``h``, window origin, sent and
untested slots) passes six registers in ``cull_retire`` and meets the slot verdicts in C8.
A slot survives when it is untested or was sent and not culled. A box that is too large
or malformed gives every bit, and a primitive that needs no lane gives every own tile of
its box. The merged mask is accumulated until the record's last token.

The mask buffer has 8 entries, one for each record that may be past the walker and not
yet joined. The last token writes the record's mask, and the record is read from queue
copy 1 in that cycle or a later one, when the output has room, and joined in the next.
The output register drives ``alloc_valid`` and ``alloc_data`` directly. Two skid entries
behind it let a record be read every cycle while the one before waits. A read is made
only when the output register, the skid entries and the join in progress leave room, so
``alloc_ready`` enables only the output register, the skid head and ``ev_record``.

With the queue and input register (64), the join (1), and the output register and skid
entries (3), the unit holds at most 68 records.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes
     - Two lanes
   * - Acceptance to ``alloc_valid``, one window, walker free
     - 9 cycles
     - 9 cycles (one row), 10 (two rows)
   * - Windows issued per cycle
     - 1
     - 1 row of a window
   * - Tile tests per cycle, full windows
     - 4
     - 2
   * - Records per cycle, one window each
     - 1
     - 1 (one row), 0.5 (two rows)
   * - Window issue to departure, no backpressure
     - 8 cycles
     - 8 cycles

The walker takes the next record in the cycle that issues the last token of the current
one, so records follow each other without a bubble. With two lanes a primitive of two rows
takes two walker cycles, and a stream of them offered once a cycle arrives faster than the
walker can take it. The queue fills and the latency of later records grows until the queue
is full. The 12-cycle limit therefore holds with two lanes for primitives offered at no more
than the tile-test rate, one four-tile primitive every second cycle, with no reload pending
and no backpressure.

We measured the latency at the ports on the RTL at 909 ps with the own check
``latency-stream`` (``make LEVEL=hiz_cull_l2 latency-stream``). With two lanes a primitive
of 2 x 2 own tiles took 10 cycles, alone and in a stream of 400 offered every second cycle:

.. list-table::
   :header-rows: 1

   * - Primitives, two lanes
     - Offered
     - Latency
   * - 8 of 2 x 2 own tiles
     - one at a time
     - 10 cycles each
   * - 400 of 2 x 2 own tiles
     - every second cycle
     - 10 cycles each
   * - 400 of 2 x 2 own tiles
     - every cycle
     - 10 rising to 128 cycles, the check fails
   * - 400 of 2 x 1 own tiles
     - every cycle or every second cycle
     - 9 cycles each

The last row came from a copy of the check's testbench with its boxes cut to one row. The
four-lane figure came from the check's driver on release 1.6's sources at 833 ps, where 2 x 2
own tiles took 9 cycles alone and offered every cycle.

The throughput figures were seen in a smoke test of the cull path with a behavioural model
of the cull rule (random records, backpressure, bank holds, writer stalls, tracker hits and
gated clocks). There 8 x 8 boxes gave 3,980 tile tests per 1,000 cycles with four lanes and
1,995 with two. They are not the project testbench's figures.

Clocks
------

``prim_queue`` and ``cull_retire`` take a second clock, ``free_clk``, which must be the
ungated core clock. It clocks the input register, ``prim_ready``, the occupancy count, the
output register, the skid entries and ``ev_record``. Everything else runs on ``clk``, the
gated clock of its unit.

The ``busy`` outputs are 1 in every cycle whose clock edge has work to do:

* ``prim_queue``: a record is held in the input register or the queue.
* ``tile_walker``: a record is held or waits at the head, or ``pass_start`` or
  ``err_bbox`` is high and must be cleared.
* ``cull_retire``: a token is in the delay line, a mask waits in the buffer or a join is
  in progress.

The queue's root gate takes ``prim_queue``'s ``busy``, and the cull gate the OR of the
walker's and the retire stage's. A token in the crossbar or a lane always has its token in
the retire delay line, so ``cull_xbar`` has no ``busy`` of its own.

Synthesis figures
-----------------

The cull path alone, synthesized at the SS corner with LVT and RVT cells against 909 ps,
with the other units' registers one wire away and the macro data through the bank's
select at 350 ps. Cell counts are before scan, clock tree and repair. Timing is the
synthesis estimate of the layout.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells, four lanes
     - Cells, two lanes
   * - ``prim_queue`` (without macros)
     - 791
     - 791
   * - ``tile_walker``
     - 735
     - 706
   * - ``cull_interlock``
     - about 1,390
     - about 1,130
   * - ``cull_xbar`` (without lanes)
     - 1,641
     - 1,540
   * - ``cull_lane``, each
     - 1,570 to 1,612
     - 1,704 to 1,712
   * - ``cull_retire``
     - 2,962
     - 2,696
   * - Total
     - 13,861
     - 10,283
   * - Registers
     - 4,023
     - 3,159
   * - Estimated slack
     - +6 ps (C4 origin sum)
     - +15 ps (C5 corner sum)

The interlock has no register and is merged into its parent by synthesis, so its count is
that of the wrapper used for the run.
