Reload path, banks and register crossing
========================================

The reload side takes saved depth from the west ports, reduces each tile of 64 beats to
one summary word, and writes summary and state into the tile's bank. Four banks hold
the summaries and the occluder state for both paths. This note gives the design as
built: the units, their cycle timing, the bank port, the scrub and epoch pass, clocks
and resets, and the AHB handshake.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``rld_ingest``
     - free and reload gate
     - port registers, in-flight counts, beat framing, announce tracker
   * - ``rld_reduce``
     - reload gate
     - minimum and maximum of each beat, tile accumulator, rounding
   * - ``rld_writer``
     - reload gate
     - discard rules, bank booking, state read and write sequence
   * - ``sum_bank`` x 4
     - free
     - summary and state macros, port arbitration, the bank's part of scrub and pass
   * - ``bank_sequencer``
     - free
     - scrub counter, pass epoch and pass slots, shared by the banks
   * - ``cull_regs``
     - registers gate
     - registers, events, core half of the handshake
   * - ``ahb_slave``
     - ``hclk``
     - AHB-Lite protocol, AHB half of the handshake

Ports and tracker
-----------------

Both west channels end in port registers on the free clock. The announce register holds
one announce for a cycle, and the tracker takes it in the next. Only the 24 depth bits of
each sample are registered, and the stencil bits are not connected. The data registers
load whenever their port is ready, so the valid inputs reach only the valid flops and
the counts.

``dep_ann_ready`` and ``dep_ready`` are flops, each ANDed with the synchronized core reset,
which drops the ready an edge before the port registers and the counts take the reset. Two
counts set the flops:

* the reloads in flight, from acceptance until the tile is written or discarded, the
  port register included (``STATUS.RELOADS``). ``dep_ann_ready`` is low at 16;
* the reloads whose beats are not all taken. ``dep_ready`` is low at 0.

Both flops also take ``ports_ready`` (``CTRL.ENABLE`` and the end of the scrub) into
their next state, so the beat port closes one cycle after ``ENABLE`` is cleared. The
announce port takes ``ports_ready`` or a flop that ``ports_ready`` sets and the core reset
clears, so it opens with the other ports and then stays open while ``ENABLE`` is cleared.
A sender with a register of its own ahead of the port, as the pair has, can then never hold
an announce that it has accepted, unseen by the interlock and the stale marks. Because the
counts include the port register, the tracker always has room for the register's entry
and the register never holds.

The tracker is a 16-entry FIFO of tile, epoch and function, written at its tail and
read at its one-hot head. An entry is visible to the interlock from the cycle after its
announce was accepted until the writer takes it, and in that edge it passes to the
writer's registers.

The ingest counts beats itself. The beat after beat 63 starts the next reload, and a
``dep_last`` that differs from beat 63 sets ``ERROR.LAST``.

Reduction tree and accumulator
------------------------------

Each stage of the tree finds the extremes of four values with all six pairs compared at
once, so a stage holds one comparator delay:

#. stage 1: samples ``4k`` to ``4k+3`` give the minimum and maximum of group ``k``;
#. stage 2: the four group results give the beat's minimum and maximum;
#. stage 3: the accumulator keeps the tile minimum and four quadrant maxima. Beat ``b``
   goes to quadrant ``2 * b[5] + b[0]``, and beats 0, 1, 32 and 33 start their quadrant;
#. after beat 63 the summary register takes ``floor(min / 256)`` and
   ``min(0xFFF, ceil(max / 4096))`` for each quadrant.

The ``dep_data`` pins are placed by groups of four samples, so the groups must not be
reordered. A tile takes 64 cycles when beats come every cycle, and the summary register
holds its word until the next tile closes, at least 64 cycles later.

Writer and write latency
------------------------

The writer takes the tracker's head in the edge that closes the tile and decides there:

* a tile with ``x[0] != CTRL.PARITY`` is discarded and sets ``ERROR.FOREIGN``;
* a tile whose epoch is ``cur_epoch + 2`` (modulo 16) is discarded and sets
  ``ERROR.STALE``. A reload that is both sets both bits;
* any other tile books its bank.

A discarded tile leaves the tracker in the same edge and is not counted by ``RELOADS``.
A booked tile runs three stages, each one-hot per bank:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Writer
     - Bank
   * - B
     - book
     - ``bank_hold``, ``writer_valid``
   * - B+1
     - read
     - ``bank_hold``, ``writer_valid``, state read presented
   * - B+2
     - write
     - summary write and merged state write presented, ``writer_valid``

The merged state word is the word just read with the tile's byte replaced by
``{1, func, epoch}``. Counting from the edge that accepts beat 63 (edge 0), the tile
closes at edge 3, the writer books at edge 4 and the macros take the write at edge 7.
We measured this in simulation, and it is the figure to use for the specification's
bound of 16 cycles. No other agent delays the writer: it always wins its bank, and tiles
are at least 64 cycles apart.

Banks
-----

Each bank holds four summary macros (``u_sum0`` to ``u_sum3``, selected by
``entry[9:8]``) and one state macro (``u_state``). Its port serves, in order of priority:

#. the scrub, during the 256 cycles after reset;
#. the writer's state read and its summary and state writes;
#. the epoch pass;
#. the lane's read request of cycle C3, with data in C4.

A booking in cycle ``t`` takes the access presented in ``t+1``, which is the one that a
window issued in ``t`` would use. ``bank_hold`` is high for the writer in cycles B and
B+1 and for the pass in every cycle that it may book, so the walker never sends a
request into an access that is taken. The lane's summary comes from a 4:1 select of the
macro outputs on the registered ``entry[9:8]``, and the state word comes straight from
the state macro. A macro's ``ce`` is high only in a cycle that accesses it.

Scrub
-----

After the core reset a shared counter writes zero to every state word of the four banks
in parallel, one word a cycle, so every valid bit is clear after 256 cycles and
``STATUS.SCRUB_DONE`` is set. The summary macros are not cleared. The ports stay closed
until then.

Epoch pass
----------

The walker starts the pass with ``pass_epoch``, the EPOCH command's epoch plus 2. Each
bank then walks its 256 state words:

* an access reads a word;
* the next access writes it back with the valid bit of every byte of ``pass_epoch``
  cleared, or reads the next word when no byte matched;
* a match whose write cannot take the next access is read again later, because the
  writer may change the word in between. The read and the write of one word are
  therefore always adjacent, which serializes the pass with the writer.

While ``walker_busy`` is high the pass books two cycles in eight, else every cycle that
the writer leaves free. ``pass_busy`` is high until every bank has finished. We measured
these durations in simulation with all four banks filled alike:

.. list-table::
   :header-rows: 1

   * - Words with a byte of ``pass_epoch``
     - Walker idle (cycles)
     - Walker busy (cycles)
   * - none
     - 258
     - 1,027
   * - one in seven
     - 295
     - 1,176
   * - all
     - 513
     - 2,047

The interface's figure of about 1,100 cycles holds while few words need a write. With
every word to be written and the walker busy throughout, the pass takes about 2,050
cycles.

Clocks
------

The reload root gate runs while the ingest's port registers hold an announce or a beat,
while any stage of the tree or the writer holds work, and while the core reset is
asserted. The registers' gate runs while a request is open, while an event is raised or
registered, and while either reset is seen in the core. Every gate's test enable is
``scan_en``. These stay on the free clock:

* the port registers, ready flops, counts and beat counter of ``rld_ingest``;
* the reset synchronizers and the request synchronizer.

The banks and ``bank_sequencer``, which serve both paths, have a root gate of their own
(release 1.5), which the specification describes with the idle rules.

The clock gate wraps the library's ``ICGx1_ASAP7_75t_R``. Simulation needs the kit's
Verilog model of that cell (the SEQ library's RVT file), which Verilator runs as it is.
The three macros run on the models in ``tb/models``, which write plainly and return the
old word when a read meets a write.

Resets
------

Four two-flop synchronizers take the pin resets into the domains:

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin
     - Clock
     - Clears
   * - ``u_core_reset``
     - ``rst_n``
     - ``clk``
     - the core domain
   * - ``u_ahb_reset``
     - ``hresetn``
     - ``hclk``
     - the slave
   * - ``u_core_reset_hclk``
     - ``rst_n``
     - ``hclk``
     - the AHB half of the handshake
   * - ``u_ahb_reset_clk``
     - ``hresetn``
     - ``clk``
     - the core half of the handshake

The slave also crosses the core's synchronized reset into ``hclk`` as its out-of-reset
flag. The core is taken as up only while both the flag and ``u_core_reset_hclk`` show it
out of reset, so a core reset reaches the slave no later than the core's cleared
acknowledge can.

Register handshake
------------------

An access crosses as follows:

#. The address phase is captured, and the slave drives ``ahb_hreadyout`` low.
#. A bad offset or size, or a core that is not up, gets the two-cycle ERROR response.
#. Otherwise, in the first data cycle, the slave takes the write data and toggles the
   request. Index, direction and data are held until the access ends.
#. The core synchronizes the request, reads or writes the register, holds the read data
   and toggles the acknowledge.
#. The slave synchronizes the acknowledge, registers the read data and ends the access.

The interface specification gives the length of the data phase (Access timing). An
access in progress when the core goes down ends with ERROR, even if its
acknowledge crosses in the same cycle. The ``hresetn`` synchronizer holds the slave two
cycles past the pin, so the slave captures address phases during its reset and holds
``ahb_hreadyout`` low for a transfer taken there. A transfer that starts in the first
cycle after ``hresetn`` is released is therefore answered normally.

Two events can meet in one core cycle at a register:

* an error raised in the cycle of an ``ERROR`` write stays set;
* a counter written in a cycle with events is cleared, and that cycle's events count
  after the clear.

Events reach the counters one cycle after they occur.
