Sungari-RME interface
=====================

Sungari-RME receives ATM cells from the switch fabric on a 32-bit ingress bus and sends them to the egress traffic
manager on a matching 32-bit egress bus. A cell on a replication connection leaves once for every leaf of the
connection. Cells on merge connections are collected into whole AAL5 frames, and each frame leaves on the outgoing VC
of its merge queue without interleaving with other frames of that queue. The chip is configured by management cells on
a reserved connection number, and it answers each of them with a reply cell on the egress bus.

This document gives everything that can be seen at the pins of Sungari-RME 1K, the derivative with a buffer of 1,024
cells. Sizes that follow from the parameters ``SLOT_COUNT`` (the number of buffer slots) and ``MQ_COUNT`` (the number
of merge queues) are given for the built values, 1,024 and 32. Section `Differences from release 2.3`_ lists every
change that software written for release 2.3 can see.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Clock
     - Function
   * - ``ing_clk``
     - in
     -
     - Fabric clock, 100 MHz, forwarded by the fabric with the ingress bus. Source of ``fab_clk``.
   * - ``ing_data[31:0]``
     - in
     - ``ing_clk``
     - Ingress cell word.
   * - ``ing_soc``
     - in
     - ``ing_clk``
     - First word of a cell (the prefix word).
   * - ``ing_valid``
     - in
     - ``ing_clk``
     - ``ing_data`` and ``ing_soc`` carry a word in this cycle.
   * - ``ing_ready``
     - out
     - none
     - The fabric may start a cell. Asynchronous to the fabric, which synchronizes it.
   * - ``egr_clk``
     - out
     -
     - ``fab_clk`` forwarded inverted with the egress bus: ``egr_clk`` rises at the falling edge of ``fab_clk``.
   * - ``egr_data[31:0]``
     - out
     - ``egr_clk``
     - Egress cell word.
   * - ``egr_soc``
     - out
     - ``egr_clk``
     - First word of a cell.
   * - ``egr_valid``
     - out
     - ``egr_clk``
     - ``egr_data`` and ``egr_soc`` carry a word in this cycle.
   * - ``egr_ready``
     - in
     - none
     - The traffic manager can take another cell. Asynchronous, synchronized in the chip.
   * - ``core_clk``
     - in
     -
     - Core clock, 155.52 MHz (6.4300 ns) or 116.64 MHz (8.5734 ns), by grade. The scan clock in test mode.
   * - ``rst_n``
     - in
     - none
     - Chip reset, active low, asynchronous.
   * - ``scan_en``
     - in
     - none
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - in
     - none
     - Test mode. Low in functional mode.

Ingress and egress words are sampled and launched on the rising edge of their clock. ``ing_clk`` and ``core_clk`` are
asynchronous to each other.

Cell format
-----------

A cell is 14 words on either bus: a prefix word, the ATM header without HEC, and 48 bytes of payload in 12 words. The
first payload byte is in bits 31:24 of the first payload word.

.. list-table:: Ingress cell
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - Prefix. Bits 8:0 are the connection number. Bits 31:9 are ignored.
   * - 1
     - Header in NNI format: VPI in bits 31:20, VCI in bits 19:4, PTI in bits 3:1, CLP in bit 0.
   * - 2 to 13
     - Payload words 0 to 11.

.. list-table:: Egress cell
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - Prefix. Bits 3:0 are the egress port. Bits 5:4 give the source: 0 for a replication copy, 1 for a merged cell,
       2 for a management reply. Bits 31:6 are zero.
   * - 1
     - Header. For a copy or a merged cell, bits 31:4 are the VPI and VCI of the leaf or of the merge queue, and bits
       3:0 (PTI and CLP) are those of the ingress cell, except that bit 2 (PTI bit 1, EFCI) is set when the cell is
       marked (see `Congestion marking`_). For a reply, the header of the management cell unchanged.
   * - 2 to 13
     - Payload words 0 to 11, unchanged (for a reply, the reply payload).

A cell is a user cell when PTI bit 2 (header bit 3) is 0. The AAL5 end-of-frame bit is PTI bit 0 (header bit 1) of a
user cell. A cell with PTI bit 2 set is never an end-of-frame cell.

Ingress bus
-----------

A cell starts with a word that has ``ing_soc`` high and continues with 13 more words. Cycles with ``ing_valid`` low may
come between the words of a cell and between cells. ``ing_soc`` is ignored in a cycle with ``ing_valid`` low.

``ing_ready`` high permits the fabric to start a cell. A cell that has been started is always sent whole, whatever
``ing_ready`` does. ``ing_ready`` is not related to ``ing_clk``, and the fabric sees it two or three cycles late, so it
may start one more cell up to three ``ing_clk`` cycles after ``ing_ready`` falls. The chip accepts every word of such a
cell: at most 17 words arrive after ``ing_ready`` falls, and none is lost. A fabric that starts a cell later than that,
with ``ing_ready`` low, can overflow the ingress FIFO, which holds 32 words. A word that finds the FIFO full is lost,
and the cell is then dropped as a framing error.

``ing_ready`` is low while either clock domain is in reset, for the 512 core cycles of the connection table's
initialization after every core reset, and while the ingress FIFO has fewer than 20 free entries.

Framing errors
~~~~~~~~~~~~~~

- A word with ``ing_soc`` high before the current cell has 14 words ends that cell as a framing error, and starts a new
  cell.
- Words with ``ing_soc`` low while no cell is open are discarded. Each such run of words counts one framing error. A
  run lasts up to the next word with ``ing_soc`` high, whatever idle cycles it holds, and is counted when that cell
  arrives.
- A cell that a fabric reset cuts short is a framing error. Words that arrive while the fabric domain is in reset are
  ignored and not counted. The words of a cut cell that arrive after the reset are a run of words outside a cell.

A cell with a framing error is dropped whole and counted in ``DROP_FRAMING``. If it was on a merge connection with an
open frame, that frame is discarded (see `Merge connections`_).

Egress bus
----------

The chip sends a cell as 14 words on 14 consecutive ``egr_clk`` cycles, with ``egr_valid`` high on each and
``egr_soc`` high on the first. Cells may follow each other without an idle cycle. While ``egr_valid`` is low,
``egr_data`` and ``egr_soc`` are zero. ``egr_data``, ``egr_soc`` and ``egr_valid`` change once in each ``egr_clk``
cycle, between 1.0 and 5.0 ns after a rising edge at the pins, and are sampled on the next rising edge.

``egr_ready`` high permits the chip to start a cell, and a started cell is always sent whole. The chip synchronizes
``egr_ready`` in two ``fab_clk`` stages and then decides, so it may start one more cell up to three ``egr_clk`` cycles
after ``egr_ready`` falls. The traffic manager must accept the rest of a cell in progress and one more cell: at most 17
words after it lowers ``egr_ready``.

``egr_valid`` is low while the fabric domain is in reset. ``egr_clk`` runs whenever ``ing_clk`` runs.

Timing at the pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - ``ing_data``, ``ing_soc``, ``ing_valid`` after ``ing_clk`` at the pin
     - 1.0 ns minimum, 4.5 ns maximum
   * - ``egr_data``, ``egr_soc``, ``egr_valid`` after ``egr_clk`` at the pin
     - 1.0 ns minimum, 5.0 ns maximum, into 10 pF
   * - Load on every output
     - 10 pF
   * - ``ing_clk`` period
     - 10.0 ns
   * - ``core_clk`` period
     - 6.4300 ns (155.52 MHz) or 8.5734 ns (116.64 MHz), by grade

Connections
-----------

The connection table has 512 entries, one for each connection number. Connection 511 is the management connection:
its cells go to the management unit whatever entry 511 holds, and entry 511 has no other use.

.. list-table:: Connection table entry (64 bits)
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - type
     - 0 disabled, 1 replicate, 2 merge, 3 reserved (acts as disabled)
   * - 11:2
     - leaf base
     - First leaf of a replicate connection, 0 to 1023
   * - 22:12
     - leaf count
     - Number of leaves, 0 to 1024. Values above 1024 act as 1024.
   * - 29:23
     - merge queue
     - Merge queue of a merge connection. A merge connection whose queue is ``MQ_COUNT`` or more acts as disabled.
   * - 31:30
     - reserved
     - Written as zero
   * - 32
     - open
     - A frame is being collected (read only)
   * - 33
     - age or discarding
     - With open set: age, set by the age walk and cleared by every cell of the connection. With open clear:
       discarding, cells are dropped up to and including the next end-of-frame cell (read only)
   * - 43:34
     - head
     - First slot of the open frame (read only)
   * - 53:44
     - tail
     - Last slot of the open frame (read only)
   * - 63:54
     - cells
     - Cells in the open frame, 1 to 1,022 (read only)

Bits 31:0 are the configuration, stored as written. Bits 63:32 are the merge state, which only the chip writes. Age is
held only in entries with an open frame, and discarding only in entries without one, so the two share bit 33. With
open clear, bits 63:34 hold no meaning (they keep the last frame's values). A management write whose new type is not merge clears
discarding. Every core reset writes
all 512 entries to zero.

Leaves and merge queues
~~~~~~~~~~~~~~~~~~~~~~~

There are 1,024 leaves. Leaf *i* of a connection with leaf base *b* and leaf count *n* is leaf number
(*b* + *i*) mod 1024, for *i* from 0 to *n* - 1. A leaf word and a merge queue header have the same format.

.. list-table:: Leaf word and merge queue header (32 bits)
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - port
     - Egress port, sent in the egress prefix
   * - 27:16
     - VPI
     - Outgoing VPI
   * - 15:0
     - VCI
     - Outgoing VCI

Leaf words are not initialized by a reset. Merge queue headers are reset to zero.

Cell processing
---------------

Each ingress cell is handled by the type of its connection.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Connection
     - Outcome
   * - management (511)
     - Stored, executed, answered by a reply cell (see `Management`_).
   * - disabled
     - Dropped, counted in ``DROP_DISABLED``.
   * - replicate, leaf count 0
     - Dropped, counted in ``DROP_NO_LEAF``. No buffer slot is used.
   * - replicate
     - Stored once. One copy leaves for each leaf, in leaf order, with the leaf's port, VPI and VCI.
   * - merge
     - Collected into its frame, and sent with its whole frame on the merge queue's port, VPI and VCI.

The cell buffer holds 1,024 cells. An ordinary cell is stored only while more than two slots are free. A management cell
is stored while any slot is free, so the chip can always be configured. A cell that finds no slot is dropped and counted
in ``DROP_NO_SLOT``. A slot is freed after the cell's last copy, after a merged cell, and after a reply has been sent
into the egress FIFO. At idle all 1,024 slots are free.

Replication waits for nothing at the ingress: cells of replicate connections queue in the buffer in arrival order
while earlier cells are still being copied, so a connection with 1,024 leaves or a paused egress stalls no ingress
traffic until the buffer is full. Management cells are the exception. While their replies cannot leave, the chip holds
15 of them, or fewer when other cells wait ahead of the replies, and the next one stops the ingress until replies
leave.

Merge connections
~~~~~~~~~~~~~~~~~

A merge connection collects its cells into a frame, in arrival order, until an end-of-frame cell. The whole frame then
joins its merge queue. Frames from several connections on one queue are sent one after another, each whole, in the
order in which they completed, so frames never interleave on an outgoing VC.

A frame is discarded in these cases:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Cells counted in
   * - The first cell of a frame finds fewer free slots than the early-discard threshold
     - ``DROP_DISCARD``
   * - A cell would make the frame longer than the frame limit
     - ``DROP_DISCARD``
   * - A cell of the frame, the first included, finds no free slot
     - ``DROP_NO_SLOT``
   * - A cell of the frame, the first included, has a framing error
     - ``DROP_FRAMING``
   * - The connection's type or merge queue is changed by a management write while its frame is open
     - none (the cells already stored are freed)
   * - The frame receives no cell during two passes of the age walk
     - none (the cells already stored are freed)

A merge cell's outcome is decided in this order: the connection is discarding (``DROP_DISCARD``), no slot
(``DROP_NO_SLOT``), early discard or frame limit (``DROP_DISCARD``), stored.

In every case of the table the cells stored so far are freed without being sent, ``FRAMES_DISCARDED`` counts the
frame, and the connection then drops its cells up to and including the next end-of-frame cell (counted in
``DROP_DISCARD``). The slots of a discarded frame are freed one at a time, about one every 8 core cycles while no cell
waits to leave, and at least one for every two copies or merged cells sent meanwhile. A cell that triggers the discard
and is itself an end-of-frame cell ends the discard at once. A framing error before the
header (so that the end-of-frame bit is unknown) starts a discard. A frame whose first cell is dropped is discarded
whole even though no cell of it was stored, so a frame never leaves without its first cell. After a management write that
takes the connection out of merge type, no cells are dropped for the old frame. A ``FABRIC_RESET`` discards every open
frame and sets discarding on every merge connection, because whole cells lost in the ingress FIFO could otherwise leave
a frame without some of its cells; each merge connection therefore drops its cells up to its next end-of-frame cell
after the reset. A connection made a merge connection
again must be enabled at a frame boundary of its source: the chip takes the first cell it sees as the start of a frame,
so the tail of a frame cut by the write would leave as a short frame of its own. ``FRAMES_AGED`` also counts frames
discarded by the age walk.

The age walk visits every connection once in every 2\ :sup:`n+10` core cycles, where *n* is the control register's age
period (0 turns the walk off). A frame that has received no cell for two visits is discarded, so an unfinished frame
can never hold its slots for ever.

Management
----------

A management cell is an ingress cell on connection 511. Its 12 payload words hold four commands of three words each:
command *k* (0 to 3) is in payload words 3\ *k*, 3\ *k* + 1 and 3\ *k* + 2, as the command word, the data high word
and the data low word. The commands are executed in order, 0 to 3. Commands after a ``FABRIC_RESET`` in the same
cell execute after the reset and the table walk have ended. After all four, the chip sends the same cell back as a
reply: the egress prefix has source 2 and the reply port of the control register, the header is the management cell's
header unchanged, and each command's three words are replaced by its reply.

.. list-table:: Command word
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - opcode
     - See the command table
   * - 27
     - done
     - Written 1 in every reply
   * - 26
     - error
     - Written 1 in the reply to an unknown opcode (13 to 15) or an address out of range; the command has no effect
   * - 25:22
     - latency
     - In the reply to ``BUF_READ``: core cycles from the registered request to the data's arrival. Zero otherwise.
   * - 21:0
     - argument
     - Address and options, by opcode

The reply keeps the opcode and argument of the command word. A reply's data words are those of the request unless the
table says otherwise, and a command with the error bit set returns them unchanged. Argument bits above a command's
fields are ignored. The reply leaves on the reply port in force when the reply is sent. Counters and ``FREE_READ`` read
by a management cell see that cell as received and stored, so ``CELLS_ACCEPTED`` and ``MGMT_CELLS`` include it, its own
slot is in use (``FREE_READ`` returns 1,023 at idle), and ``CELLS_SENT`` does not yet include its reply.

.. list-table:: Commands
   :header-rows: 1
   :widths: 6 16 26 52

   * - Op
     - Name
     - Argument
     - Effect and reply data
   * - 0
     - ``NOP``
     -
     - Nothing.
   * - 1
     - ``CONN_READ``
     - 8:0 connection
     - Data high and low: the 64-bit entry.
   * - 2
     - ``CONN_WRITE``
     - 8:0 connection
     - Writes the configuration (entry bits 31:0) from data low. Data high and low: the entry after the write.
   * - 3
     - ``LEAF_READ``
     - 9:0 leaf
     - Data low: the leaf word. Data high: zero.
   * - 4
     - ``LEAF_WRITE``
     - 9:0 leaf
     - Writes the leaf word from data low. Data low: the leaf word written. Data high: zero.
   * - 5
     - ``MQ_READ``
     - 6:0 queue
     - Data low: the queue header. Data high: bits 9:0 the cells queued (up to 1,023), bit 16 a pending frame, bit 17 the queue is
       empty.
   * - 6
     - ``MQ_WRITE``
     - 6:0 queue
     - Writes the queue header from data low. It takes effect at a frame boundary of the queue (while the queue is
       empty, or after an end-of-frame cell has left), and the command waits for it. Data low: the header written.
   * - 7
     - ``CNT_READ``
     - 3:0 counter
     - Data low: the counter. Data high: zero.
   * - 8
     - ``CTRL_READ``
     -
     - Data low: the control register. Data high: zero.
   * - 9
     - ``CTRL_WRITE``
     -
     - Writes the control register from data low. Data low: the register after the write. Data high: zero.
   * - 10
     - ``BUF_READ``
     - 8:0 slot bits 8:0, 11:9 bank, 12 own slot, 13 slot bit 9
     - Reads one 64-bit word of the cell buffer: data high is bits 63:32 and data low bits 31:0. With bit 12 set the
       slot is the management cell's own slot, and the word is the one received (the reply is written after all four
       commands). The latency field gives the read latency.
   * - 11
     - ``FABRIC_RESET``
     -
     - Resets the fabric clock domain alone (see `Resets`_). The reply is queued after the domain has left reset.
   * - 12
     - ``FREE_READ``
     -
     - Data low: the number of free slots (0 to 1,023, since the management cell holds one). Data high: zero.

A queue number of ``MQ_COUNT`` or more is an address out of range. A word of the cell buffer is laid out as follows:
bank 0 holds the header in bits 63:32 and payload word 0 in bits 31:0; bank *w* (1 to 5) holds payload words
2\ *w* - 1 and 2\ *w*; bank 6 holds payload word 11 in bits 63:32, zero in bits 31:9 and the connection number in bits 8:0; bank 7 holds
the cell's descriptor, whose content is internal.

Control register
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 24 14 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 9:0
     - early-discard threshold
     - 32
     - A merge frame's first cell is dropped, and the frame discarded, when fewer slots than this are free.
   * - 20:10
     - frame limit
     - 0
     - Longest frame in cells (1 to 2047). 0 sets no limit.
   * - 24:21
     - reply port
     - 0
     - Egress port of reply cells.
   * - 28:25
     - age period
     - 8
     - The age walk visits every connection once in every 2\ :sup:`n+10` core cycles. 0 turns it off.
   * - 29
     - EFCI marking enable
     - 0
     - User cells that leave as copies or merged cells are marked with PTI bit 1 while the buffer is congested, each
       decided as `Congestion marking`_ gives. From release 1.2 on; in release 1.1 the bit is reserved.
   * - 30
     - CLP-1 discard enable
     - 0
     - CLP-1 cells of replicate connections are dropped while the buffer is short of slots, as `Selective cell
       discard`_ gives. From release 2.3 on; in earlier releases the bit is reserved.
   * - 31
     - reserved
     - 0
     - Written as zero. Read as zero, in ``CTRL_READ`` and in the ``CTRL_WRITE`` reply, whatever was written.

Counters
~~~~~~~~

All counters are 32 bits, wrap around, are not cleared by reading, and are cleared by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Index
     - Counter
     - Counts
   * - 0
     - ``CELLS_ACCEPTED``
     - Cells stored in the buffer, management cells included
   * - 1
     - ``DROP_DISABLED``
     - Cells on disabled connections
   * - 2
     - ``DROP_FRAMING``
     - Framing errors
   * - 3
     - ``DROP_NO_SLOT``
     - Cells that found no free slot
   * - 4
     - ``DROP_DISCARD``
     - Cells dropped by a frame discard, early discard included, and from release 2.3 on CLP-1 cells of replicate
       connections dropped by selective cell discard
   * - 5
     - ``DROP_NO_LEAF``
     - Cells on replicate connections with no leaf
   * - 6
     - ``FRAMES_DISCARDED``
     - Merge frames discarded, for any reason
   * - 7
     - ``FRAMES_AGED``
     - Merge frames discarded by the age walk
   * - 8
     - ``FRAMES_MERGED``
     - Merge frames completed and queued
   * - 9
     - ``CELLS_SENT``
     - Cells written into the egress FIFO: copies, merged cells and replies
   * - 10
     - ``MGMT_CELLS``
     - Management cells stored
   * - 11
     - ``EGRESS_LOST``
     - Cells written into the egress FIFO that a fabric reset kept from leaving whole: those in the FIFO and the cell
       cut short on the bus
   * - 12
     - ``CELLS_MARKED``
     - Copies and merged cells written into the egress FIFO whose PTI bit 1 the chip set (release 1.2 on)
   * - 13 to 15
     - reserved
     - Read as zero

Congestion marking
~~~~~~~~~~~~~~~~~~

From release 1.2 on, the chip can mark user cells with the EFCI bit (PTI bit 1, header bit 2) while its buffer is
filling, so that the traffic manager and the end systems can slow down before frames are discarded. The buffer is
congested while it has fewer free slots than twice the early-discard threshold (control register bits 9:0), that is
while the free-slot count *F* and the threshold *T* give *F* < 2\ *T*. Marking therefore starts before early discard
does. A threshold of 0 never marks. A leaving cell holds its own slot, so *F* is at most 1,023 at the decision, and a
threshold of 512 or more marks every user cell while marking is enabled.

*F* is the free-slot count of the buffer, the same count that ``FREE_READ`` returns. Each copy and each merged cell is
decided once, from *F*, *T* and the enable bit as they stand at the core clock edge on which the egress scheduler
starts to write the cell into the egress FIFO. A cell does not start before the last word of the cell ahead of it has
entered the egress FIFO, and it may start on that same edge. At the decision, the following hold slots in *F*:

- the cell being decided (a copy holds the slot of its cell until its cell's last copy has been written);
- the cell ahead of it, when that cell's last word entered the egress FIFO on the decision edge or on the edge before;
- every stored cell that has not yet been written, every open merge frame and every management cell until its reply
  has been written.

A cell whose last word entered the egress FIFO two or more edges before the decision holds no slot, and cells waiting
in the egress FIFO or on the egress bus hold none. *F* is exact at the decision only while no cell is being received
and no frame is being discarded or aged, because those take and free slots at times that the pins do not show. A copy
written again after a ``FABRIC_RESET`` keeps its decision.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cell leaving
     - Header bit 2 (PTI bit 1)
   * - Copy or merged cell, user cell (PTI bit 2 = 0), marking enabled and buffer congested at the decision
     - 1
   * - Copy or merged cell that arrived with PTI bit 1 set
     - 1, kept
   * - Copy or merged cell with PTI bit 2 set (OAM and resource management cells)
     - as it arrived
   * - Reply
     - as in the management cell, never changed
   * - Any cell decided while marking is disabled
     - as it arrived, exactly as in release 1.1

Only bit 2 can change, and only from 0 to 1. ``CELLS_MARKED`` counts a cell when its last word enters the egress
FIFO and the chip set its bit 2, so a cell that arrived with the bit set is not counted. A cell lost from the egress
FIFO by a ``FABRIC_RESET`` is counted in ``CELLS_MARKED`` as it is in ``CELLS_SENT``. Writing the enable or the
threshold takes effect at a cell boundary. Every cell that starts on the egress bus after the ``CTRL_WRITE`` reply
was decided with the new values, every cell that left before the management cell arrived with the old values, and
cells in between may have either, as for every command.

Selective cell discard
~~~~~~~~~~~~~~~~~~~~~~

From release 2.3 on, the chip can drop cells of low loss priority on replicate connections while its buffer is short of
slots, so that CLP-0 traffic keeps the slots. With control register bit 30 set, a cell of a replicate connection with
one or more leaves whose header CLP bit (bit 0) is 1 is dropped when it finds fewer free slots than the early-discard
threshold (*F* < *T*, with the free-slot count and threshold that decide a merge frame's early discard, taken at the
same point of the cell's arrival). The dropped cell uses no slot, is not copied and is counted in ``DROP_DISCARD``.
A replicate cell's outcome is decided in this order: no leaf (``DROP_NO_LEAF``), no slot (``DROP_NO_SLOT``), CLP-1
discard (``DROP_DISCARD``), stored. The discard is decided in the cycle in which the cell would otherwise be stored,
so a cell that waits there for the slot pool waits in the same way when it is dropped. A threshold of 0 drops nothing.

Management cells, merge connections, disabled connections and CLP-0 cells are not affected. With the bit clear, the
chip behaves exactly as release 2.2, cycle for cycle at the pins. A core reset clears the bit and a fabric reset leaves
it. Writing the bit takes effect at a cell boundary, as for the threshold: every cell that arrives after the
``CTRL_WRITE`` reply is decided with the new value.

Differences from release 2.3
----------------------------

Every configuration field, command, argument and counter keeps its bits, and software written for release 2.3 runs
unchanged. The slot number's tenth bit takes an argument bit that release 2.3 ignores, and counts reach values that
release 2.3 could not return.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 2.3
     - Sungari-RME 1K
   * - Cell buffer
     - 512 cells, slots 0 to 511
     - 1,024 cells, slots 0 to 1,023
   * - ``FREE_READ`` data low
     - 0 to 511, 511 at idle
     - 0 to 1,023, 1,023 at idle
   * - ``BUF_READ`` argument
     - 8:0 slot, 11:9 bank, 12 own slot; bit 13 ignored
     - 8:0 slot bits 8:0, 11:9 bank, 12 own slot, 13 slot bit 9; slots below 512 are read as in release 2.3
   * - Connection table entry, merge state (bits 63:32, read only)
     - 32 open, 33 discarding, 42:34 head, 51:43 tail, 62:52 cells, 63 age
     - 32 open, 33 age (open set) or discarding (open clear), 43:34 head, 53:44 tail, 63:54 cells
   * - ``MQ_READ`` data high, cells queued (bits 9:0)
     - up to 511
     - up to 1,023
   * - Early-discard threshold and CLP-1 discard (control bits 9:0)
     - compared with a free count of at most 512, so a threshold above 512 acts as 512
     - compared with a free count of up to 1,024, so every threshold up to 1,023 takes effect
   * - Congestion marking
     - *F* at most 511; a threshold of 256 or more marks every user cell
     - *F* at most 1,023; a threshold of 512 or more marks every user cell
   * - Longest open merge frame
     - 510 cells
     - 1,022 cells
   * - ``EGRESS_LOST`` at a ``FABRIC_RESET``
     - the cells in the egress FIFO as its write side last saw them, so the cell cut short is counted for some cut
       positions and not for others
     - the cell cut short always counted
   * - Leaf words at ``rst_n``
     - a ``LEAF_WRITE`` under way as ``rst_n`` falls can write an undefined word at any leaf
     - no leaf but the one being written can change

Order and contention
--------------------

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Resource
     - Outcome
   * - Cell buffer bank
     - The crossbar gives each requester two of the eight banks in each core cycle, in a fixed rotation, so there is
       no arbitration and no wait. Accesses to one bank take effect in the order in which they were requested. A read
       takes 4 core cycles for every bank.
   * - Connection table entry
     - A management write to an entry that a cell in flight has read waits until that cell is finished with it, so a
       cell sees either the old or the new configuration whole. Which one a cell arriving during a write sees is free.
       A management read returns the entry at some point during the command. A replicate cell's copies use the leaf
       base and count that the cell read when it arrived.
   * - Leaf word
     - Each copy takes the leaf word as replication reads it, so the copies of a cell that arrives after the
       ``LEAF_WRITE`` reply carry the new word, and copies of earlier cells either.
   * - Buffer slot
     - A slot is reused only after the last read of its previous cell, so a copy never reads a later cell.
   * - Merge queue
     - Frames join a queue whole, in the order in which they completed. A header write takes effect between two
       frames.
   * - Copies
     - The copies of one cell leave in leaf order. Copies for one leaf leave in the order in which their cells
       arrived on the connection. How copies of different connections interleave is free.
   * - Egress bus
     - Replies go first. A reply leaves after at most four cells that the chip had taken before it (two in the egress
       FIFO and two being read). Copies and merged cells then alternate one for one while both are waiting. How frames
       of different merge queues interleave is free.
   * - Replies
     - Replies leave in the order in which their management cells arrived.
   * - Management commands
     - The four commands of a cell execute in order, and one cell's commands before the next cell's. A command's
       effect on traffic starts at a cell boundary; whether a cell in flight during the command sees it is free.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` low
     - Resets both clock domains. Every cell in the chip is lost, counters and the control register return to their
       reset values, and the connection table is written to zero in the 512 core cycles after the release, during which
       ``ing_ready`` stays low. Leaf words keep their contents, and a leaf whose ``LEAF_WRITE`` was under way holds its
       old or its new word. The first cell may start in the first ``ing_clk`` cycle in which the fabric sees
       ``ing_ready`` high.
   * - ``FABRIC_RESET`` command
     - Resets the fabric domain alone, for at least 16 ``ing_clk`` cycles. Words in the ingress FIFO are lost; a cell
       that was being received is dropped as a framing error, with its slot freed and its merge frame discarded. Cells
       in the egress FIFO are lost, and a cell that was being sent is cut short (the traffic manager drops it). Both
       are counted in ``EGRESS_LOST``. A copy, merged cell or reply that was being written into the egress FIFO is
       written again in full after the reset. Every open merge frame is discarded and every merge connection drops its
       cells up to its next end-of-frame cell. The connection table's configuration, the buffer, the queues, the
       counters and the control register are kept. ``ing_ready`` stays low until the table has been walked (512
       entries, four core cycles an entry and six for a merge connection with a valid queue, more for one with an open
       frame), and the reply leaves after the domain has left reset and the walk has ended.

While either domain is in reset, ``ing_ready`` and ``egr_valid`` are low. The fabric domain enters and leaves reset on
``ing_clk`` edges, so the egress bus changes at most once in each ``egr_clk`` cycle.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Mode
     - Pins
     - Behaviour
   * - func
     - ``test_mode`` 0, ``scan_en`` 0
     - Normal operation
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
     - Four scan chains shift on ``core_clk`` at up to 25 MHz. Chain *k* (0 to 3) enters on ``ing_data[k]`` and
       leaves on ``egr_data[k]``. The fabric registers are clocked by ``core_clk``, so ``egr_clk`` follows ``core_clk``
       and, as in func mode, rises at the falling edge of the clock that it forwards.

``test_mode`` and ``scan_en`` are static in each mode.
