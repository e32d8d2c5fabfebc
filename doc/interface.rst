hiz_cull interface
==================

``hiz_cull`` takes saved depth from the L2 as a stream of tiles, keeps a summary of each
tile, and tests each primitive from the tiler against those summaries before the
allocator gives it parameter-buffer space. This note gives what is seen at the ports and
registers, exactly enough to verify the unit from outside. The GPU carries two copies,
and each owns the 32-pixel tile columns of one parity (``CTRL.PARITY``).

Terms used below:

* A render target is at most 4096 x 2048 pixels, so 128 x 64 tiles of 32 x 32 pixels.
  A global tile is ``{y[5:0], x[6:0]}``.
* The unit owns the tiles whose ``x[0]`` equals ``CTRL.PARITY``. Its local column is
  ``c = x[6:1]``, so it holds 4,096 tiles.
* Depth is the 24-bit unsigned value of a D24S8 sample. One depth LSB is 2^-24 of the
  range.

Ports
-----

All ports but the AHB-Lite slave belong to ``clk``. Every port is registered inside the
unit, so no input reaches an output in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.2 GHz (833 ps) at ``hiz_cull``, 1.1 GHz (909 ps) at ``hiz_cull_l2``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - 1
     - AHB fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, asynchronous at the pin
   * - ``dep_ann_valid``, ``dep_ann_ready``
     - in, out
     - 1, 1
     - Reload announce handshake
   * - ``dep_ann_tile``
     - in
     - 13
     - Global tile of the reload, ``{y[5:0], x[6:0]}``
   * - ``dep_ann_epoch``
     - in
     - 4
     - Epoch of the reload
   * - ``dep_ann_func``
     - in
     - 3
     - Depth function under which the saved depth was rendered (encoding below)
   * - ``dep_valid``, ``dep_ready``
     - in, out
     - 1, 1
     - Depth beat handshake
   * - ``dep_data``
     - in
     - 512
     - Sixteen D24S8 samples. Sample ``i`` is ``dep_data[32i+31:32i]``, its depth
       ``[32i+23:32i]``. Stencil ``[32i+31:32i+24]`` is not read.
   * - ``dep_last``
     - in
     - 1
     - Marks beat 63 of a tile
   * - ``prim_valid``, ``prim_ready``
     - in, out
     - 1, 1
     - Record handshake from the tiler
   * - ``prim_data``
     - in
     - 128
     - Input record (primitive or command)
   * - ``alloc_valid``, ``alloc_ready``
     - out, in
     - 1, 1
     - Record handshake to the allocator
   * - ``alloc_data``
     - out
     - 192
     - ``{survive_mask[63:0], record[127:0]}``
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 
     - AHB-Lite slave on ``hclk``: ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hrdata[31:0]``,
       ``ahb_hresp``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains 0 to 14 on ``clk``, chain 15 on ``hclk``. ``scan_out`` is 0 in the
       RTL, and the chains are stitched in the layout.

Every valid/ready interface follows the usual rules: a transfer happens on a rising edge
of ``clk`` where both are high, the sender holds valid and data until then, and ready may
depend on nothing that the sender does in the same cycle. ``alloc_data`` carries a record
only while ``alloc_valid`` is high, and otherwise keeps the last record presented, also
across a core reset.

Depth function
~~~~~~~~~~~~~~

The 3-bit depth function, in the record and in ``dep_ann_func``:

.. list-table::
   :header-rows: 1

   * - Code
     - Function
     - Direction
     - Depth write moves depth
   * - 0
     - NEVER
     - none
     - not at all
   * - 1
     - LESS
     - less
     - down
   * - 2
     - EQUAL
     - none
     - not at all
   * - 3
     - LEQUAL
     - less
     - down
   * - 4
     - GREATER
     - greater
     - up
   * - 5
     - NOTEQUAL
     - none
     - up or down
   * - 6
     - GEQUAL
     - greater
     - up
   * - 7
     - ALWAYS
     - none
     - up or down

Depth reload
------------

Each reload is announced before its data. An announce is accepted when
``dep_ann_valid`` and ``dep_ann_ready`` are high. Up to 16 announced reloads are in
flight, from acceptance until the unit has written (or discarded) the tile, and
``dep_ann_ready`` is low while 16 are.

Data follows the announces in their order, 64 beats a tile. Beat ``b`` holds pixel row
``b >> 1``, pixels ``16 * (b & 1)`` to ``16 * (b & 1) + 15``, sample ``i`` at pixel
``16 * (b & 1) + i``. ``dep_ready`` is low while no announced reload waits for data. The
unit counts beats itself: beat 63 ends the tile whatever ``dep_last`` says, and a
``dep_last`` that does not match beat 63 sets ``ERROR.LAST``.

The summary of a tile is one 64-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 63:48
     - ``tile_min``
     - ``floor(min / 256)``, the minimum depth of all 1,024 samples
   * - 47:36, 35:24, 23:12, 11:0
     - ``quad_max[3]`` ... ``quad_max[0]``
     - ``min(0xFFF, ceil(max / 4096))`` over the quadrant's 256 samples

Quadrant ``q = 2 * qy + qx`` holds the pixels with ``x >> 4 == qx`` and ``y >> 4 == qy``
inside the tile, so beat ``b`` lies in quadrant ``2 * b[5] + b[0]``. ``quad_max`` 0xFFF
means no bound: no LESS or LEQUAL primitive is culled in that quadrant.

The announce also gives the tile's state: the epoch and the depth function. A reload is
written as summary and state together. It is discarded, so that the tile's state does
not change, in two cases:

* the tile is not one of the unit's own columns (``x[0] != CTRL.PARITY``). The 64 beats
  are still taken, and ``ERROR.FOREIGN`` is set.
* its epoch has equalled the current epoch plus 2 (modulo 16) at any time from its
  announce until its state write. That can only be a reload that is fourteen epochs late,
  whose byte the epoch pass may already have cleared. ``ERROR.STALE`` is set. The rule
  holds however long the reload's data waits, so a reload that waits across fifteen
  EPOCHs and then looks like one of the next epoch is still discarded.

A reload that is both foreign and stale sets both error bits.

The unit assumes that announces and beats are offered without waiting for
``alloc_ready``. The reload path never waits for the allocation output, so a full output
cannot block a reload.

A tile is reloaded in 64 cycles when beats come every cycle.

Records
-------

The input record is 128 bits. Bit 127 gives its kind.

.. list-table:: Primitive record (bit 127 = 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127
     - ``kind``
     - 0
   * - 126
     - ``no_cull``
     - Never cull this primitive (depth-fail stencil updates, shader-written depth,
       or a plane that does not fit the fields below)
   * - 125:123
     - ``func``
     - Depth function
   * - 122
     - ``depth_write``
     - The primitive writes depth
   * - 121:115
     - ``x0``
     - First tile column of the bounding box, global
   * - 114:109
     - ``y0``
     - First tile row
   * - 108:102
     - ``x1``
     - Last tile column, inclusive
   * - 101:96
     - ``y1``
     - Last tile row, inclusive
   * - 95:64
     - ``z0``
     - Plane depth at pixel ``(32 * x0, 32 * y0)``, signed, in units of 1/16 depth LSB
   * - 63:40
     - ``dzdx``
     - Depth change per pixel in x, signed, in units of 1/256 depth LSB
   * - 39:16
     - ``dzdy``
     - Depth change per pixel in y, signed, in units of 1/256 depth LSB
   * - 15:0
     - ``tag``
     - For the allocator, not read

.. list-table:: EPOCH command (bit 127 = 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127
     - ``kind``
     - 1
   * - 3:0
     - ``epoch``
     - The new current epoch

The other bits of a command are not read and are passed through.

The plane must bound the primitive. For every sample that the primitive covers, its
depth must lie within 16 depth LSB of the plane evaluated exactly at the sample's pixel
position relative to ``(32 * x0, 32 * y0)``. ``z0`` may lie outside the depth range,
because the bounding box's origin can lie outside the primitive. A tiler that cannot give
such a plane sets ``no_cull``.

The output record is the input record unchanged, with the survive mask above it. Every
record leaves, in the order of arrival. A record leaves in the first cycle in which
``alloc_valid`` shows it. A command leaves with a mask of 0.

Survive mask
~~~~~~~~~~~~

Bit ``8 * dy + dx`` of the mask stands for global tile ``(x0 + dx, y0 + dy)``, the 8 x 8
window at the bounding box's origin.

* A bounding box wider or taller than 8 tiles (``x1 - x0 > 7`` or ``y1 - y0 > 7``) is not
  tested and leaves with every bit set. So does a malformed one (``x1 < x0`` or
  ``y1 < y0``), which also sets ``ERROR.BBOX``.
* Otherwise a bit is 1 for a tile inside the box, in the unit's own columns, that
  survives. Bits of tiles outside the box, and of the other unit's columns, are 0, so the
  allocator can OR the masks of the two units.

A tile of a primitive with ``no_cull`` set, with a function that has no direction, or
while ``CTRL.CULL_OFF`` is set, always survives. So does a tile of a primitive with
``depth_write`` set while ``CTRL.DW_PASS`` is set. Primitives without ``depth_write`` are
tested as usual then.

Cull rule
~~~~~~~~~

Let ``Z(px, py) = 16 * z0 + dzdx * px + dzdy * py`` be the plane in units of 1/256 depth
LSB, with ``px`` and ``py`` in pixels from ``(32 * x0, 32 * y0)``. For window tile
``(dx, dy)`` and quadrant ``(qx, qy)``, ``zq_min`` is the least value of ``Z`` at the four
corners ``px = 32 * dx + 16 * qx + {0, 16}``, ``py = 32 * dy + 16 * qy + {0, 16}``, and
``zt_max`` is the greatest value of ``Z`` at the tile's corners
``px = 32 * dx + {0, 32}``, ``py = 32 * dy + {0, 32}``. The tolerance ``T`` is 4096
(16 depth LSB).

The tile's summary may be used only when all of these hold:

* the state is valid and its epoch is the current epoch;
* the direction of the state's function equals the direction of the primitive's;
* for a less primitive, the flag RISE is clear; for a greater primitive, FALL is clear;
* no reload of the tile was in flight when the tile was tested (below).

A tile whose summary may be used is culled when:

.. list-table::
   :header-rows: 1

   * - Function
     - Culled when
   * - LESS
     - for every quadrant, ``quad_max != 0xFFF`` and ``zq_min - T >= quad_max << 20``
   * - LEQUAL
     - for every quadrant, ``quad_max != 0xFFF`` and ``zq_min - T > quad_max << 20``
   * - GREATER
     - ``zt_max + T <= tile_min << 16``
   * - GEQUAL
     - ``zt_max + T < tile_min << 16``

Every other tile survives.

Epochs and direction flags
~~~~~~~~~~~~~~~~~~~~~~~~~~

An EPOCH command sets the current epoch for every record after it. It clears the two
flags RISE (depth may have risen) and FALL (depth may have fallen). Each depth-writing
primitive then sets them, in order, before the records behind it are tested:

* LESS or LEQUAL sets FALL;
* GREATER or GEQUAL sets RISE;
* NOTEQUAL or ALWAYS sets both;
* NEVER, EQUAL, and a primitive without ``depth_write``, set neither.

This holds for primitives with ``no_cull`` too, for those that are not tested because
of their size or a malformed box, while ``CTRL.CULL_OFF`` is set, and for those that
``CTRL.DW_PASS`` exempts. A primitive's own flags do not affect its own test, since a less
primitive sets only FALL and a greater one only RISE.

After EPOCH ``e`` the unit clears the valid bit of every tile whose state has epoch
``e + 2`` (modulo 16), in the background. A later EPOCH waits in the unit until that has
ended. The pass takes 258 to 513 cycles while the unit has no record to test, and up to
2,047 cycles while it tests records in every cycle and every state word needs a write.

An EPOCH command with the current epoch's value clears the flags and runs the pass
again, and the current epoch's tiles stay valid.

After reset the current epoch is 0, both flags are clear and every tile is invalid.

Reload against cull
~~~~~~~~~~~~~~~~~~~

A reload and a primitive can meet on one tile in three ways, and the outcome is fixed:

* The reload is announced and not yet written when the tile is tested: the tile
  survives, untested. Tiles are compared by their global number, so a reload of the
  other unit's columns never holds back an own tile.
* The tile is being written when it would be tested: the test waits until the write is
  done and uses the new summary.
* The reload was written before the tile is tested: the new summary is used.

Which of these applies depends on the timing of the two streams. A tile is tested, and an
EPOCH command takes effect, after its record is accepted and at least 8 cycles before the
record leaves. A reload is written at most 16 cycles after its last beat is accepted. A
tile whose test could fall between its reload's announce and that write may therefore
show either its old outcome, survival, or its new outcome, and a testbench must accept
any of them there.

Requirements on the GPU
~~~~~~~~~~~~~~~~~~~~~~~

The unit relies on these, and is not correct without them:

* A partial render includes every record that the unit has accepted ahead of its EPOCH
  command before depth is saved. The allocator must therefore reserve parameter-buffer
  space for every record that the unit can hold (64 in the queue and 16 in the
  pipeline and output).
* A reload of epoch ``r`` is announced only after the EPOCH ``r - 1`` command has left
  the unit. This follows from the rule above. After a core reset, reloads of epoch 0 and 1
  may be announced at once, as if EPOCH 0 had left.
* All reloads of epoch ``e - 14`` are delivered before EPOCH ``e`` is sent. Those that
  are not are discarded (``ERROR.STALE``).

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only aligned 32-bit accesses
(``ahb_hsize`` = 2) are supported. Bursts are taken as a sequence of single accesses,
and ``ahb_hprot`` is not read.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48495A03
     - Identification. [7:0] is the revision, 3.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, [1] ``PARITY``, [2] ``CULL_OFF``, [3] ``DW_PASS``, [4] ``COUNT_HOLD``
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - [0] ``SCRUB_DONE``, [1] ``READY``, [2] ``PASS_BUSY`` (the epoch pass; 0 during
       the scrub), [7:4] ``EPOCH``,
       [12:8] ``RELOADS`` (0 to 16 in flight), [13] ``EMPTY`` (no record in the unit),
       [14] ``RISE``, [15] ``FALL``
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0
     - [0] ``FOREIGN``, [1] ``LAST``, [2] ``BBOX``, [3] ``STALE``
   * - 0x010
     - ``RECORDS``
     - RW
     - 0
     - Records taken at the ``alloc`` port (``alloc_valid`` and ``alloc_ready`` high)
   * - 0x014
     - ``TESTS``
     - RW
     - 0
     - Tiles sent to a cull lane
   * - 0x018
     - ``CULLS``
     - RW
     - 0
     - Tiles culled
   * - 0x01C
     - ``RELOADS``
     - RW
     - 0
     - Tiles whose reload was written
   * - 0x020
     - ``STALLS``
     - RW
     - 0
     - Cycles in which a window was held back by a reload write or the epoch pass
   * - 0x024
     - ``PARAMS``
     - RO
     - 
     - [3:0] ``LANES``, the number of cull lanes (2 or 4)

The counters are 32 bits and wrap. A write of any value clears a counter. A write to
``ID``, ``STATUS`` or ``PARAMS`` gets an OKAY response and changes nothing.

``STALLS`` counts the cycles in which the walker holds a window that it could otherwise
issue. A reload write holds back a window in two ways. Each window with a tile in the
written tile's bank is held in the cycle in which the writer books the bank and in the
cycle of its state read. A window that holds the written tile itself is also held in the
cycle of the state and summary write, so it issues only after the write and is tested
against the new summary. With no EPOCH in flight and a primitive on one tile waiting
throughout, one reload therefore adds exactly 2 to ``STALLS`` when the tile is another
tile of the written bank, and exactly 3 when it is the written tile.

``TESTS`` counts the own tiles inside the box of every primitive that can be tested at
all: a well-formed box of at most 8 x 8 tiles, ``no_cull`` clear, a function with a
direction, ``CULL_OFF`` clear, and ``DW_PASS`` clear unless the primitive has no
``depth_write``. Such a tile counts even when its state, its epoch or the
flags keep it from being culled. A tile that matches an in-flight reload is not sent to a
lane and does not count. ``RECORDS`` counts commands too, and ``RELOADS`` counts only the
reloads that were written.

``PARITY`` is written only while ``ENABLE`` is 0 before the write, so software sets
``ENABLE`` and ``PARITY`` together from the reset state. Tiles are held by their local
column, so software must reset the core before it changes ``PARITY`` on a unit that has
reloaded tiles or taken an announce. Clearing ``ENABLE`` closes the primitive and beat ports a
cycle later and loses nothing. Records already inside are still tested and sent. The announce
port opens with the other two at the first ``ENABLE`` after a core reset and then stays open
until the next core reset, also while ``ENABLE`` is 0, closing only while 16 reloads are in
flight. A reload announced while ``ENABLE`` is 0 is tracked from its acceptance as any other:
tests of its tile survive until it is written, and the stale rule applies to it. Its beats
are taken once ``ENABLE`` is set again. ``READY`` is ``ENABLE`` and ``SCRUB_DONE``. ``CTRL`` and the counters are in the core domain and are cleared by the
core reset alone. Unused bits read 0.

A record takes ``CULL_OFF`` and ``DW_PASS`` as they are when the unit starts to test it,
which is after its acceptance and at least 8 cycles before it leaves. A write to them
therefore reaches every record still waiting in the queue when the write takes effect,
and no record whose test has begun. At the ports, every record accepted after the write's
OKAY response takes the new value, and a record accepted before it and still in the unit
may take either. Software that needs an exact boundary waits until ``STATUS.EMPTY`` is 1
before the write.

Counter hold
~~~~~~~~~~~~

While ``CTRL.COUNT_HOLD`` is 1, none of the five counters (``RECORDS``, ``TESTS``,
``CULLS``, ``RELOADS`` and ``STALLS``) counts, and the events that occur then are lost.
Software sets the bit, reads the counters one after another as values of one instant
while the unit runs, and clears it. A write to a counter still clears it while the bit is
1, and the counter then stays at 0 until the bit is cleared. Reads, ``ERROR``,
``STATUS``, the cull function and every port are the same with the bit at 0 or 1.

The hold is applied to each event when the event reaches the register unit, after the
work that causes it. A record's events are its departure (``RECORDS``), its tile tests
and culls, and the cycles in which its windows are held back (``STALLS``). A reload's
event is its state write (``RELOADS``). At the ports:

* no event counts of a record or reload accepted after the OKAY response of the write
  that sets the bit, while the bit stays 1;
* every event counts of a record or reload accepted after the OKAY response of the write
  that clears the bit, while the bit stays 0;
* the events of a record or reload that is in the unit while either write is under way
  may count or not, each on its own.

Software that needs exact counts on both sides of the hold waits until ``STATUS.EMPTY``
is 1 and ``STATUS.RELOADS`` is 0 before each write. A stall cycle of the epoch pass
belongs to the record that it holds back, so a pass that runs on into the hold adds
nothing.

The slave stores bits 4:0 of the write data in the first cycle of the data phase, as
given below. A slave that took bit 4 from ``ahb_hwdata`` in any later cycle of the data
phase would behave the same at ports that keep the write data stable through the wait
states, as AHB requires, so no testbench can tell the two apart. That register is left
to the equivalence check of the netlist against the RTL.

An access to any other offset, of another size, or unaligned, ends with an ERROR
response and has no effect.

Access timing
~~~~~~~~~~~~~

The registers are in the core domain, so each access crosses with a request and
acknowledge toggle handshake. The slave inserts wait states (``ahb_hreadyout`` low) in
the data phase until the core has answered. A read or write takes 5 or 6 ``hclk`` cycles
of data phase, and up to two more when the slave takes it in the first two ``hclk``
cycles after ``hresetn`` is released. Write data is taken in the first cycle of the data
phase. An ERROR response takes the usual two cycles.
An IDLE or BUSY transfer, or one with ``ahb_hsel`` low, gets an OKAY response with no
wait state.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous at the pins. Each enters a two-flop
synchronizer in its own domain and drives synchronous resets there, and each is also
synchronized into the other domain to clear that domain's half of the register
handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the whole core domain: queue, pipeline, reload tracker, counters, ``CTRL``,
       ``ERROR``, the epoch and flags, and the core half of the handshake. After its
       release every tile is made invalid (scrub, 256 cycles). ``prim_ready``,
       ``dep_ann_ready`` and ``dep_ready`` are low whenever the synchronized reset is
       asserted, from the second ``clk`` edge after ``rst_n`` falls (the synchronizer's
       two stages, with no asynchronous path), and stay low until the scrub has ended and
       software has set ``CTRL.ENABLE``. No transfer is taken at the third edge after
       the assertion or later. A transfer taken at the first or second edge, before the
       synchronized reset acts, is lost together with the records and beats that were
       inside the unit. The transmitter may keep offering through the reset, and offers
       again once the ports open. The slave answers every access with ERROR from at most
       3 ``hclk`` cycles after the assertion until the release has crossed into
       ``hclk``. An access still in progress then ends with ERROR, and one that ends
       before may end OKAY.
   * - ``hresetn`` alone
     - Clears the slave and the core half of the handshake. An access in progress is
       abandoned. Its write took effect if the request had reached the core before the
       reset, and is never repeated after it. ``CTRL``, counters and the pipeline are
       not touched, and records and beats keep flowing.
   * - both
     - Both of the above.

No port accepts a transfer while the logic behind it is in reset, and no access is
repeated, lost without a response, or accepted into a domain that is in reset.

Each reset must be held low for at least 25 ns (30 ``clk`` cycles at 833 ps, 27 at 909 ps,
and 10 ``hclk`` cycles) with both clocks running. That covers the synchronizers in both domains, the
handshake's round trip, the root clock gates and the deepest gated pipeline.

The first access after ``hresetn`` is released may start in the next ``hclk`` cycle. An
access that the slave takes in the first two ``hclk`` cycles after ``hresetn`` is
released is judged against the core's reset when the slave issues it, up to two ``hclk``
cycles after its address phase. The first access after ``rst_n`` is released gets ERROR
until the release has crossed, about 3 ``hclk`` cycles, and is answered normally after
that.

Dual-unit cluster
-----------------

``hiz_pair`` holds two units, ``u_even`` and ``u_odd``, behind the ports above, with the
same names, widths, clocks and handshake rules. It behaves as one unit that owns every tile
column, with these differences. A GPU top takes the pair or two separate units, never both.

* Registers: ``u_even``'s at offsets 0x000 to 0x024 and ``u_odd``'s at 0x100 to 0x124, each
  as listed above. Every other offset answers ERROR. Software enables both units, with
  ``PARITY`` 0 in ``u_even`` and 1 in ``u_odd``.
* ``prim_ready`` and ``dep_ann_ready`` are high only in a cycle after one in which both units'
  ``prim_ready`` or ``dep_ann_ready`` were high, and ``dep_ready`` only after one in which the
  unit that owns the next beat was ready. Each record goes to both units, and each announce, with its 64 beats, to the unit that
  owns its column.
* Each record leaves once, in order, with the OR of both units' masks, so the mask covers
  both parities. A command leaves with a mask of 0, and a box over 8 x 8 tiles or a malformed
  box with every bit set.
* A record leaves the pair 12 cycles after it is accepted, with no reload pending and no
  backpressure. A tile is tested, and an EPOCH takes effect, at least two cycles after
  acceptance and at least nine cycles before the record leaves. A reload is written at
  most 18 cycles after its last beat is accepted. Where a reload and a test meet on one
  tile, the outcomes of Reload against cull hold with these bounds.
* Each port of the pair registers what it accepts. Records and beats pass to a stage of
  three entries a cycle later. The pair takes at most three beats of a tile before its unit
  has taken the tile's announce, and may hold off ``dep_ready`` for one cycle at the end of
  a tile when the next tile's announce has just arrived or a unit is not ready.
* An announce that the pair accepts is taken by its unit in the next cycle, straight from
  the port's register, a cycle ahead of a record accepted in the same cycle, also while the
  unit's ``ENABLE`` is being cleared. It therefore counts for every test of its tile by a
  record accepted up to one cycle before it, and for the stale rule from its acceptance. No
  announce waits in the pair.
* The pair counts each unit's reloads from acceptance until 17 cycles after the unit has
  taken the tile's last beat, since the unit writes a reload at most 16 cycles after its
  last beat is accepted. It accepts an announce only while each unit has at most 15 so
  counted, so ``dep_ann_ready`` is low while a unit has 16 reloads in flight.
* ``STATUS``, ``ERROR`` and the counters are each unit's own. A malformed box sets
  ``ERROR.BBOX`` in both units, and a reload sets ``ERROR.FOREIGN``, ``LAST`` or ``STALE``
  only in the unit that took it. A unit counts a record in ``RECORDS`` when the pair takes
  it from the unit, up to two records before it leaves the pair.
* Each reset goes to both units and must be held low for 25 ns, as for one unit.
  ``rst_n`` also clears what the pair holds. The pair's ``prim_ready``, ``dep_ann_ready``
  and ``dep_ready`` are low whenever the pair's own synchronized reset is asserted, from
  the second ``clk`` edge after ``rst_n`` falls. The first access after ``hresetn`` is
  released may start in the next ``hclk`` cycle.
* To lose nothing at a reset, the tiler and the L2 stop offering first, and software waits
  until both units show ``STATUS.EMPTY`` = 1 and ``STATUS.RELOADS`` = 0 and ``alloc_valid``
  is low. The pair can take a record or beat in the last cycles before its ready falls when
  ``ENABLE`` is cleared, and holds it until ``ENABLE`` is set again, so clearing ``ENABLE``
  alone does not drain the pair.
