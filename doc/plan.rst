Sungari-RME design plan
=======================

Sungari-RME is a cell replication and VC-merge engine for OC-48 ATM line cards. It sits between the switch fabric and
the egress traffic manager, in a 100-lead LQFP with 90 pads, and is built in IHP SG13G2 as one flat chip with its pad
ring. Cells arrive on a 32-bit source-synchronous ingress bus at 100 MHz, are stored once in a shared buffer of eight
SRAM banks, and leave on a matching egress bus, either once for every leaf of a point-to-multipoint connection or as
whole AAL5 frames merged onto an outgoing VC. The chip is configured by management cells on connection 511. One die is
sold in two speed grades: the core runs at 155.52 MHz, twice the OC-48 32-bit word rate, or at 116.64 MHz, 1.5 times
that rate.

This document is the specification. What is seen at the pins (ports, formats, commands, registers, counters and the
order rules) is given in the *Sungari-RME interface* document, and is not repeated here.

Function
--------

Data flow
~~~~~~~~~

1. The ingress receiver (``ing_rx``) captures the bus on the fabric clock, checks framing and writes each word with its
   start-of-cell flag into the ingress FIFO, which crosses to the core clock.
2. The ingress processor (``ing_proc``) reads the prefix word, looks up the connection in the connection table, takes
   a free slot and writes the cell into the buffer through crossbar port 0. Word *w* of the stored cell goes to bank
   *w* at the slot's address. Banks 0 to 6 hold the header and payload, and bank 7 holds the cell's descriptor.
3. By connection type the cell is dropped and counted, handed to replication, appended to a merge frame, or handed to
   the management unit.
4. Replication (``repl``) keeps the waiting replication cells in a list linked through their descriptors. Its walker
   takes one cell at a time, reads the connection's leaves from the two leaf tables and pushes one copy descriptor
   (slot, leaf word, last) per leaf into the copy queue.
5. VC merge appends each cell to its connection's open chain, whose head, tail and length are the merge state of the
   connection table entry. On the end-of-frame cell the chain becomes the pending frame of the connection's merge
   queue. The frame arbiter grants one pending frame at a time, and the linker appends it whole to the queue's list.
6. The egress scheduler (``egr_sched``) picks the next cell from the reply queue, the copy queue or a merge queue,
   reads its words through crossbar port 1, rewrites the header and writes the 14 words into the egress FIFO. It frees
   the slot after the cell's last word has entered the FIFO: after the last copy, after every merged cell and after
   every reply. It also drains the discard list, freeing each slot without sending.
7. The egress transmitter (``egr_tx``) sends each cell on the fabric clock once ``egr_ready`` permits and forwards the
   fabric clock on ``egr_clk``.

Cell storage
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bank
     - Word at the slot's address
   * - 0
     - header (bits 63:32), payload word 0
   * - 1 to 5
     - payload words 2\ *w* - 1 and 2\ *w*
   * - 6
     - payload word 11 (bits 63:32), connection number (bits 8:0)
   * - 7
     - descriptor: next slot (8:0), end of frame (9), leaf base (19:10), leaf count (30:20)

The next-slot field links a cell to the following cell of its list: an open chain, a merge queue, the discard list or
the replication wait list. It is written by a masked write of bits 8:0 alone, which is the only use of the SRAM's bit
mask. The descriptor of a new cell is written with the cell, with next slot 0.

Queues and lists
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - List
     - Kept in
     - Contents
   * - open chain
     - connection table
     - the cells of a frame still being received (head, tail, cells)
   * - pending frame
     - merge, one per queue
     - a completed frame waiting for the arbiter
   * - merge queue
     - merge, ``MQ_COUNT``
     - head, tail, cells, outgoing header, frame boundary flag
   * - discard list
     - merge
     - the cells of discarded frames, waiting to be freed
   * - replication wait list
     - repl
     - replication cells waiting for the walker (head, tail, count)
   * - copy queue
     - repl, 8 entries
     - copy descriptors (slot, leaf word, last)
   * - reply queue
     - mgmt, 4 entries
     - slots of answered management cells

Every slot is in exactly one of these places, or free, or in ``ing_proc`` while its cell is being written. A list is
appended to by a masked write of the old tail's next field. When the egress scheduler or the walker takes the last
element of a list while an append to that list is in flight, the next slot comes from the append, not from the
descriptor it read.

Discard, slot and frame rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two slots are kept for management cells: an ordinary cell is stored only while more than two slots are free. A merge
frame is discarded when one of its cells is dropped, when it would pass the frame limit, when its first cell finds fewer
free slots than the early-discard threshold, when a management write changes its connection's type or queue, and when
the age walk finds it without a new cell for two passes. The chain built so far goes to the discard list, and the
connection drops its cells up to and including the end-of-frame cell. Open frames therefore never hold every slot,
whether their sources keep sending or stop.

A replicate connection with a leaf count of 0 drops its cells before a slot is taken, so a connection enabled before
its first leaf is added loses no slot.

Ingress never waits for replication: a cell that finds the walker busy joins the wait list in the buffer. ``ing_proc``
waits only for the frame arbiter (one pending frame per queue), for the management queue (four cells) and for its
crossbar phase.

Management
~~~~~~~~~~

A management cell is stored like any cell. The management unit (``mgmt``) reads its command words through crossbar
port 3, executes the four commands against the connection table, the leaf tables, the merge queue registers, the
counters, the cell buffer or the control register, writes the reply words into the same slot and queues the slot on the
reply queue. Management writes to the connection table use the bit mask and change only the configuration. A write to an
entry that a cell in flight has read waits for that cell's write-back. A merge queue header write waits for a frame
boundary of the queue.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 9 77

   * - Unit
     - Clock
     - Contents
   * - ``ing_rx``
     - fabric
     - pad capture registers, framing check, write side of the ingress FIFO, ``ing_ready``
   * - ``cdc_fifo``
     - both
     - Gray-pointer asynchronous FIFO of 32 entries, used for ingress and egress
   * - ``ing_proc``
     - core
     - cell parse, connection lookup with merge-state forwarding, slot allocation, buffer writes (port 0), dispatch
   * - ``conn_table``
     - core
     - connection table SRAM, reset walk, age walk, entry locks
   * - ``slot_pool``
     - core
     - free-slot bitmap in 512 flops with a prefetched free slot
   * - ``cell_xbar``
     - core
     - four-requester, eight-bank crossbar with bank input and output registers and the eight bank SRAMs
   * - ``repl``
     - core
     - replication wait list, leaf walker, two leaf SRAMs, copy queue
   * - ``merge``
     - core
     - merge queue registers, pending frames, frame arbiter, discard list, linker (port 2)
   * - ``egr_sched``
     - core
     - cell scheduler, buffer reads (port 1), header rewrite, slot free, discard drain
   * - ``egr_tx``
     - fabric
     - read side of the egress FIFO, ``egr_ready`` synchronizer, output registers, forwarded clock
   * - ``mgmt``
     - core
     - command execution (port 3), counters, control register, reply queue, fabric reset command
   * - ``clk_rst``
     - both
     - clock gate per unit, test clock multiplexer, reset synchronizers
   * - ``sungari_core``
     -
     - the units above
   * - ``sungari``
     -
     - pad ring and ``sungari_core``

SRAMs, clock gates, the test clock multiplexer, synchronizers and reset synchronizers sit behind wrappers
(``ram_512x64``, ``ram_512x32``, ``clock_gate``, ``clock_mux``, ``clock_invert``, ``sync_bit``, ``reset_sync``).

Crossbar
~~~~~~~~

The crossbar has four requesters (0 ``ing_proc``, 1 ``egr_sched``, 2 the linker in ``merge``, 3 ``mgmt``) and eight
banks. A free-running two-bit phase *p* assigns the banks: in phase *p*, requester *r* owns banks (*r* + *p*) mod 4 and
(*r* + *p*) mod 4 + 4. A requester registers a request only for a bank that it owns in the cycle in which the request
is presented, so there is no arbitration and no stall. The phase counter is replicated in each requester, with the
same reset and the same ungated clock.

.. list-table:: Read pipeline
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register
   * - 0
     - request register in the requester
   * - 1
     - bank input register, placed at the bank's pins
   * - 2
     - SRAM captures address, data and enables
   * - 3
     - bank output register, placed at the DOUT pins
   * - 4
     - return register in the requester, through the 8-to-1 return multiplexer

A read therefore takes exactly four core cycles for every bank. Accesses to one bank take effect in the order in
which their requests were registered. A slot is freed only after the last read of it has been registered, so a new
cell in that slot is never read by an old copy.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - Clock
     - Source
     - Period
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - pad ``core_clk``
     - 6.4300 ns (155.52 MHz grade) or 8.5734 ns (116.64 MHz grade)
     - 0.26 ns, 0.05 ns
   * - ``fab_clk``
     - pad ``ing_clk``
     - 10.0 ns
     - 0.30 ns, 0.05 ns
   * - ``egr_clk``
     - generated on port ``egr_clk`` from ``fab_clk``, inverted
     - 10.0 ns
     - 0.30 ns, 0.05 ns
   * - ``scan_clk``
     - pad ``core_clk``, mode shift
     - 40.0 ns
     - 0.26 ns, 0.05 ns

``core_clk`` and ``fab_clk`` are asynchronous. Signals cross between them only through the two FIFOs (Gray pointers
through two-flop synchronizers) and through single-bit synchronizers for levels: the core's readiness into ``ing_rx``,
the fabric reset request into the fabric domain, and its release back into the core.

Every unit's clock passes through its own clock gate, enabled while the unit has work. Synthesis adds a gate for each
register bank with an enable, above all the merge queue registers. The crossbar's phase counter and the requesters'
copies of it, the FIFO pointer synchronizers and the ``egr_ready`` synchronizer sit on ungated branches, so they keep
counting and see new work while a unit is idle. ``ing_rx``'s gate never closes, because its enable is high both in and
out of the fabric reset. In test mode the clock multiplexer gives the fabric registers ``core_clk``, so one scan clock
shifts every chain, and ``scan_en`` opens every clock gate.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through a reset synchronizer in each domain, which ``test_mode``
bypasses. It resets both domains. In the core domain the asynchronous reset is released from one more flop, at the
edge at which ``core_sync_rst_n`` rises (section RTL freeze), so every core register leaves reset at the fourth
``core_clk`` edge after ``rst_n`` rises, however short the pulse. After every core reset, ``conn_table`` writes all 512 entries to zero (disabled, no
open frame) in 512 cycles, and ``ing_ready`` stays low until the walk ends, so no open-frame state survives a reset.

The ``FABRIC_RESET`` command resets the fabric domain alone. It is a pulse: ``mgmt`` holds the request for 64 core
cycles, then releases it, so the domain always comes out of reset, and the reply is queued after the release. The
request passes a synchronizer on ``fab_clk``, so the fabric domain enters and leaves reset on ``fab_clk`` edges and the
egress bus never changes between edges.

Each FIFO is reset as a whole. The core sides (the ingress FIFO's read side and the egress FIFO's write side) are held in
reset with the fabric side and released only after the fabric side's release has come back through a synchronizer.
``ing_proc`` is not reset: a cell that it was receiving is ended through the framing-error path, which returns its slot,
discards its merge frame, writes back its entry and releases the entry's lock, before the FIFO's read side leaves reset.
Cells already in the egress FIFO are lost and counted, and the copy that ``egr_sched`` was writing is written again from
its first word, because its slot is still held. A cell cut short on either bus is dropped by its receiver.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1
   :widths: 24 38 38

   * - Part
     - ``rst_n`` (both domains)
     - ``FABRIC_RESET`` (fabric alone)
   * - ingress FIFO and ``ing_rx``
     - reset
     - reset, words lost, partial cell dropped as a framing error
   * - ``ing_proc``
     - reset
     - kept, partial cell ended through the framing-error path
   * - connection table
     - written to zero in 512 cycles
     - kept
   * - buffer, lists, queues, counters, control register
     - reset (the buffer's contents are unused)
     - kept
   * - egress FIFO and ``egr_tx``
     - reset
     - reset, cells lost and counted, cell in transmission cut short
   * - ``egr_sched``
     - reset
     - kept, the cell being written is written again
   * - ``ing_ready``, ``egr_valid``
     - low until the walk ends / low
     - low during the reset

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - ``test_mode`` 0, ``scan_en`` 0
     - ``core_clk``, ``fab_clk``, ``egr_clk``
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk``

Scan uses four chains of about equal length. Chain *k* enters on ``ing_data[k]``, follows the data flow from the
ingress registers to the egress registers, and leaves on ``egr_data[k]``, whose output register is the chain's last
flop. A lockup latch is placed where a chain passes between the two clock trees. No chain ends on the first stage of a
synchronizer. The chip is one level, so flat timing across a hierarchy does not apply.

Ports and pads
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Side
     - Pads in order
   * - West, south to north (22)
     - ``ing_data[0]`` to ``[5]``, VDD, VSS, ``ing_data[6]`` to ``[11]``, ``rst_n``, IOVDD, ``ing_data[12]`` to ``[17]``
   * - North, west to east (22)
     - ``ing_clk``, ``ing_data[18]`` to ``[24]``, VDD, ``core_clk``, VSS, ``ing_data[25]`` to ``[31]``, IOVSS,
       ``ing_soc``, ``ing_valid``, ``ing_ready``
   * - East, north to south (23)
     - ``egr_data[0]`` to ``[5]``, VDD, VSS, ``egr_data[6]`` to ``[11]``, ``scan_en``, IOVDD, IOVSS,
       ``egr_data[12]`` to ``[17]``
   * - South, east to west (23)
     - ``egr_clk``, ``egr_data[18]`` to ``[24]``, VDD, VSS, ``egr_data[25]`` to ``[31]``, IOVDD, IOVSS, ``egr_soc``,
       ``egr_valid``, ``egr_ready``, ``test_mode``

Inputs use ``sg13g2_IOPadIn``. Outputs use ``sg13g2_IOPadOut30mA``, the strongest output pad of the kit. The 10 pF
board load is above every output pad's rated capacitance (2.6 pF at the slow corner for 30 mA) but inside its tables,
so the pads' outside pins are listed in the sign-off configuration as board loads held to the tables' range. The
forwarded clocks sit at the corners, in the middle of their buses, and the extra I/O supply pads stand beside the
egress outputs that switch 10 pF.

Floorplan
---------

Outline
~~~~~~~

The macros cover 1.510 mm\ :sup:`2`: nine 784.48 um by 191.34 um 512x64 macros (1.351 mm\ :sup:`2`) and two
416.64 um by 191.34 um 512x32 macros (0.159 mm\ :sup:`2`). With the first estimate of 1.2 mm\ :sup:`2` of standard
cells after scan, clock tree and repair, 56% utilization (standard cells and macros over the core) needs a core of
4.84 mm\ :sup:`2`, a square of 2,200 um. The die adds 365 um on each side (seal ring and bond pads 140 um, pad 180 um,
core ring 45 um), 2,930 um. Each side then has 2,930 - 2 x 140 - 2 x 180 = 2,290 um of pad row, room for 28 pads of
80 um against at most 23. The pad ring alone would allow a die of 23 x 80 + 640 = 2,480 um, so the die is set by the
core. The flow derives the outline from the synthesized standard-cell area, with the growth factor for scan, tree and
repair stated in its floorplan settings.

Outline from the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed chip of run 5 holds 49,371 standard cells with scan, clock tree and repair, covering 1.083 mm\ :sup:`2`,
1.36 times the synthesized 0.799 mm\ :sup:`2`. With the macros' 1.510 mm\ :sup:`2`, 56% utilization needs a core of
2.594 / 0.56 = 4.632 mm\ :sup:`2`, a square of 2,152 um. The die that the pad ring needs around it is 2,152 + 2 x 365 =
2,882 um on a side, 8.31 mm\ :sup:`2`, with 2,882 - 2 x 140 - 2 x 180 = 2,242 um of pad row on each side, room for 28
pads against at most 23. Run 5 was built with the first growth factor of 1.2, on a core of 2,100 um, where the routed
utilization is 58.8%.

Macro placement
~~~~~~~~~~~~~~~

SRAM pins are all on one long edge (the bottom edge in R0), with address and control near the middle and data along the
whole edge.

- The eight banks form a band across the middle of the core, in two columns of four. Banks 0 to 3 sit against the west
  core edge and banks 4 to 7 against the east edge. In each column the banks face each other in pairs across two
  horizontal channels of about 110 um (upper bank R0 with pins down, lower bank MX with pins up), and the two inner
  banks sit back to back. The band is about 1,000 um tall.
- The channels open onto a central spine of 2,200 - 2 x 784.48 = 631 um, which holds the crossbar's multiplexers. The
  bank input and output registers sit in the channels against the pins.
- The connection table sits in the north-west corner of the core, pins down, with ``ing_rx``, the ingress FIFO,
  ``ing_proc``, ``slot_pool`` and ``mgmt`` between it and the band.
- The two leaf tables sit side by side in the south-east corner, pins up, with ``repl``, the merge queue registers,
  ``egr_sched``, the egress FIFO and ``egr_tx`` between them and the band.
- Macros keep a 10 um halo, and soft blockages keep the placer out of the narrow gaps between macros.

The units have no fences, and the placer put some of them elsewhere than the list above. In the routed chip of
release 1.1 (the median place of each unit's registers) the merge queue registers and the ingress FIFO lie north of
the band, ``ing_proc`` in the spine north of the band's middle, ``mgmt`` in the spine at the band's middle,
``slot_pool`` south-west of the spine below the band, ``egr_sched`` south of the band's middle, and the egress FIFO and
``repl`` south-east.

Power grid
~~~~~~~~~~

A core ring on TopMetal1 and TopMetal2 is fed by the four core supply pairs, one on each side. TopMetal1 and TopMetal2
straps cross the whole core, Metal1 rails feed the rows, and Metal5 straps over each SRAM cross its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins. Signals use Metal1 to Metal5 only. Static IR drop is at most 3% on each rail (36 mV of
1.2 V at the typical corner), with the supply pads as the only sources. With four feeds, each rail's current enters the
ring at four points at most 1,100 um from any spot of the core along the ring, and the straps carry it inward over at
most 1,100 um on TopMetal2.

Each core supply pad has straps of its own from its pin to its ring, 12 um wide on the north and south sides and
13.33 um on the west and east sides, up to three a pad, 5 um from any wide parallel line. VDD leaves a VDD pad on the
pad's TopMetal2 pin, because its TopMetal1 rail lies behind the VSS rail, and VSS leaves a VSS pad on its TopMetal1
rail, which is nearest the core (on TopMetal2 with vias on the west and east sides, where the ring's upright sides
are TopMetal1). The drop analysis feeds each rail at these straps over all eight pads. The pad ring's own rails, which
the analysis reads from the pads' pin shapes, join the pads of one rail, so the current that each side sends into the
ring (``flow/supply_share.py``) is reported by side.

Fill
~~~~

The finish stage fills the die inside the seal ring once the GDS is streamed and the seal ring is added. The kit's
filler draws the TopMetal1 and TopMetal2 fill. Its Metal1 to Metal5 fill is not used, because it left 800 um windows
under 25% in the central spine and the SRAM channels, where the gaps between routes are narrower than its fill
squares, and its Activ and GatPoly fill does not end in a useful time on this die. The flow's own fill step
(``flow/fill.py``) draws Activ, GatPoly and Metal1 to Metal5 in tiles of 100 um, every fill shape in the top cell.

Before fill the routed layout holds about 31% Activ and 14% GatPoly, under the global minimums of 35% and 15%. Front-end
fill is not allowed over a cell, and the standard-cell rows are full of cells and fill cells, which carry their own
Activ and GatPoly, so this fill goes into the band between the seal ring and the bond pads, the band between the pads
and the core rows, and the macro halos. It is drawn as units on a 6.0 x 4.02 um lattice, each a 3.6 um Activ square
with a 1.4 x 3.2 um GatPoly bar 0.5 um beside it; a unit covers 54% of its lattice cell with Activ and 19% with
GatPoly, close to the ratio of the two shortfalls. Units keep 1.2 um from every cell with device layers, the pads and
the bond pads, and 2 um inside the seal ring's opening, which covers the 1.1 um that GatPoly fill keeps from Activ,
GatPoly and Cont and the 1.0 um that Activ fill keeps from NWell.

Metal fill is cut from the free area of each layer, 0.42 um from every drawn shape of that layer. The free area is cut
every 5.42 um across the layer's routing direction, and along it only where it is wider than 5 um, so the gaps between
parallel routes take long strips. Every piece is 1 to 5 um on each side and at least 0.42 um from the next piece; a
piece with any part narrower than the 1 um minimum width of fill is left out, as is a piece that encloses a lone via
or pin. The SRAMs keep fill off Metal1 to Metal4, which they use, and the pads and bond pads keep it off every metal.
Metal5 is filled over the SRAMs between the straps. Each tile is filled to 40% where there is room, with the pieces
spread over the tile, so that every 800 um window reaches the 25% minimum while the fill's coupling, which the
extraction from the database does not see, stays near the middle of the allowed range rather than at the most that
fits. Fill shapes use datatype 22 on each layer (Activ 1/22, GatPoly 5/22, Metal1 to Metal5 8, 10, 30, 50 and
67/22). The density figures of each release are in its run record.

Timing budgets
--------------

SRAM read stage
~~~~~~~~~~~~~~~

Clock to ``A_DOUT`` is 6.42 to 6.56 ns at the slow corner for the 512x64 macro and 6.38 to 6.52 ns for the 512x32
macro (6.70 to 6.89 ns with the 5% derate), and 2.30 to 2.41 ns at the fast corner. With the 0.26 ns uncertainty and a scan flop's setup of about 0.32 ns, the read
stage needs 7.47 ns at slow, more than the 6.43 ns period of the 155.52 MHz grade and 1.1 ns short of the 8.5734 ns
of the 116.64 MHz grade. The read is still one cycle, from the memory's clock edge to the output register, so that
every bank reads in four cycles: the memory's clock leads the registers round it (below), and each output register
sits beside its ``A_DOUT`` pin with no logic in front of it. This holds for the connection table and the leaf tables
too.

Memory clock lead
~~~~~~~~~~~~~~~~~

Each memory has a clock gate on the free core clock: ``u_ram_gate`` of each bank, enabled by ``input_valid`` of the
bank (the registered request valid that also drives ``A_MEN``), and ``u_conn_table_ram_gate`` and ``u_repl_ram_gate``
in ``clk_rst``, with the enables of their units' gates. The two leaf tables share ``u_repl_ram_gate``, which stands
between them and drives a buffer at each clock pin; the other gates stand beside their memories' clock pins. The gates
are fed by a tree of their own, which leaves the clock's root through one buffer, while delay cells at the root of the
register tree hold every register back. The lead of a memory is the mean clock arrival of the registers that launch into it and capture its read, less
the arrival at its ``A_CLK`` pin. The clock tree stage adds delay cells until every memory has its planned lead at
slow, and reports each memory's lead at slow and fast. The delay cells come in steps of 0.19 to 0.30 ns at slow, so
the leads come out up to that much above the plan.

The read needs a lead L at slow of at least 6.89 + 0.32 + 0.26 - 6.43 = 1.04 ns for the 512x64 macros, plus the
derate on the two clock paths after they part. The lead is measured from late arrivals on both sides, so the 5% on
both paths (about 1.5 ns to the memory and 3.3 ns to the registers) takes about 0.32 ns of it, and the read needs
about 1.36 ns as measured. The planned leads (``MACRO_CLOCK_EARLY``) are 1.6 ns for the banks, 1.55 ns for the
connection table and 1.45 ns for the leaf tables, whose macro reads only 0.035 ns sooner; with the leads as built
(1.59 to 1.85 ns, run 20) about 0.24 ns (banks), 0.19 ns (connection table) and 0.12 ns (leaf tables) are left for
the output wire and the skew among a memory's registers. The leaf tables are the tightest reads of the chip, because
their shared gate drives two buffers over about 420 um and their pins arrive 0.25 ns after the banks'.

The same lead is taken from the input stage, whose budget is the period less the lead, the uncertainty and the
memory's setup, which is 0.39 ns for ``A_MEN`` and negative for ``A_ADDR`` (-0.58 ns) in the kit. The bank inputs come
from the bank input registers beside the pins; ``input_valid`` also drives the gate, the read tag and the crossbar's
activity, and reaches ``A_MEN`` in up to 2.3 ns. The connection table's inputs come through its port's choice between
write-back, lookup and management (``ram_enable``, ``ram_addr``), about 4.0 ns from ``engine_conn`` to ``A_ADDR``, and
the leaf tables' through ``repl``'s choice between walker and management. The routed trial met each input stage
with +0.71 ns or more (run 20).

The lead comes to about 0.65 ns at fast for 1.8 ns at slow, since the delay cells at the register tree's root slow
down more from fast to slow than the memory tree's buffers (each cell 0.19 to 0.30 ns at slow, 0.08 to 0.13 ns at
fast). At fast it helps the memory inputs, whose hold is about 0.45 ns against
0.2 to 0.4 ns from the bank input registers, and it costs the output registers' hold, which has 0.95 x 2.30 - 0.7 -
0.05 = 1.4 ns. The gate of each memory is checked like any clock gate: its enable comes from a register of the unit and
has the period less the lead and the gate's own delay, about 4 ns.

Holding the registers back costs no data path in the functional mode, because every register of the core clock is
behind the same delay cells. The return stage, from a bank output register through the requester's 8-to-1 multiplexer
to its return register, has both ends on the register tree, so it keeps the slack that it had without the lead; a
bank's read and return stages still trade one for one through its output register's clock. The functional ports of
the core clock are asynchronous (``rst_n``, bounded with ``-ignore_clock_latency``), and the fabric clock has a tree
of its own, so no functional port budget moves. In shift mode the clock multiplexer gives the fabric registers the
core clock from behind the delay cells, so the scan clock reaches the ingress capture registers about 1.15 ns later at
slow and 0.48 ns later at fast than the fabric clock does in the functional mode. Shift-mode hold at slow then binds
on every ingress pin, and hold repair adds two to seven delay cells on each; the longest such pin,
``ing_data[0]`` into ``ing_ready``'s scan input, keeps +0.58 ns of functional setup at slow (run 20).

No multicycle path is used. A four-cycle read is registered at each edge, so the bench's read latency figure (4 on
every bank) stands for the pipeline, and the per-bank table gives each stage's slack from the routed design.

Crossbar stages
~~~~~~~~~~~~~~~

The request stage (edge 0 to 1) runs from a requester's register through the bank's 4-to-1 multiplexer to the bank
input register, and the return stage (edge 3 to 4) from a bank output register through the requester's 8-to-1
multiplexer to its return register. Each crosses at most about 2.6 mm of wire, buffered and with no pipeline register
on the way, in a cycle of 6.17 ns after uncertainty at 155.52 MHz. Such a path needs about 3.3 ns. Long paths found at
placement are fixed in the RTL.

Ingress and egress windows
~~~~~~~~~~~~~~~~~~~~~~~~~~

Ingress data arrives 1.0 to 4.5 ns after ``ing_clk`` at the pin and is captured on the next rising edge. The setup side
leaves 10.0 - 4.5 - 0.3 = 5.2 ns plus the capture flop's clock insertion for the data's wire and setup. The hold side
needs the clock insertion at the capture flops to stay under 1.0 ns less their hold and 0.05 ns, so the capture flops
sit on a short branch of the fabric tree beside the pads.

Egress data must reach its pins between 1.0 ns and 5.0 ns after a rising edge of ``egr_clk``. Data and the forwarded
clock leave through the same 30 mA pad into the same 10 pF. At the slow corner the pad rises in 4.11 to 4.24 ns and
falls in 3.91 to 3.93 ns, at the fast corner in 1.83 to 1.95 and 1.46 to 1.48 ns, and the 5% derates add 0.4 ns
(slow) and 0.18 ns (fast) between a late data pad and an early clock pad. With the clock forwarded on the launching
edge, the data would have to trail the clock by 1.05 to 4.7 ns after uncertainty at every corner. Delay cells grow 2.5
to 2.7 times from fast to slow, so the 1.4 ns of hold delay needed per bit at the fast corner becomes about 3.5 ns at
the slow one: a routed trial missed the setup side by 0.47 ns at slow and the hold side by 0.09 ns at fast.

``egr_clk`` is therefore the inverted fabric clock (one kit inverter in the ``clock_invert`` wrapper), while every data
register stays on the rising edge. The data then changes 5.0 ns + (D - C) after the preceding ``egr_clk`` rise, where
D and C are the data and clock paths from ``ing_clk``, and the window needs C - D between 0.30 and 3.95 ns at every
corner. With L the lateness of the inverter's input behind the launching registers' clock, the fast setup side needs
L at least 0.85 ns and the slow hold side at most 3.5 ns. Delay cells on that one clock net are 2.2 to 2.4 times slower
at slow, so the two sides balance at 1.3 ns (fast) and 3.0 ns (slow), with about 0.45 ns to spare on each. The clock
tree stage takes the forwarded clock from the branch nearest the launching registers and adds delay cells ahead of the
inverter until the window is centred, so no delay is added to the 34 data bits.

The port registers of the fabric clock (the ingress capture and egress output registers) must lie within 0.5 ns of
their mean clock arrival. The egress output registers sit behind ``egr_tx``'s gate, six tree levels deep, and on the
extracted wires came 0.52 to 0.55 ns after the mean (runs 21 and 22). The clock tree stage and the routing ECO stage
therefore make the weak tree cells on the clock path of each port register more than 0.1 ns after the mean larger,
and keep them from later repair.

Repair margins and the routing ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slew and load are repaired at global route with a 25% margin. Two steps lie between that estimate and sign-off: the
routed wires extract about a tenth above the global routes, and sign-off's maximum RC at slow reads about a tenth
above the flow's extraction (its capacitance times 1.12). A 340 um net routed 919 um around the SRAMs showed both:
2.061 ns at global route, 2.269 ns extracted and 2.508 ns at sign-off against a limit of 2.507 ns (run 7b, repaired
with 15%). Hold is repaired at global route with 0.1 ns of margin.

The routed database then passes an ECO stage (``flow/eco.tcl``) that extracts the wires and repairs slew and load
with a 15% margin, setup with 0.15 ns on sign-off's scaled wires, and hold with 0.05 ns at slow and fast. The setup
margin was 0.05 ns until release 2.1, whose routed trial read +0.063 ns at slow before the stage and kept it (run 25);
with 0.15 ns the stage gave +0.163 ns. New and resized cells are legalized in place of fill cells,
only the nets whose pins changed are routed again, and the stage writes the database that the GDS is streamed from.
Where nothing needs repair, the database passes unchanged.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Part (plan estimate)
     - Flip-flops
     - Cells
   * - merge with 64 queues
     - 5,800
     - 14,000
   * - ingress receiver, ingress FIFO, ``ing_proc``
     - 1,900
     - 3,800
   * - crossbar and bank registers
     - 2,000
     - 3,500
   * - ``slot_pool``
     - 530
     - 1,800
   * - egress FIFO, ``egr_tx``, ``egr_sched``
     - 1,600
     - 3,500
   * - ``repl``, ``mgmt``, counters, clocks and resets
     - 950
     - 2,700
   * - total
     - 12,800
     - 29,300

The count is the synthesized netlist's logic cells, buffers and tie cells aside. The first synthesis of the full RTL
gave 38,652 such cells at ``MQ_COUNT`` 64 (14,252 flops) and 31,624 at 32 (11,324 flops), so ``MQ_COUNT`` is set to 32,
the value in the accepted range of 32 to 96 that comes nearest 30,000 cells. The run records give the split of both
counts. The routed totals (clock buffers,
repeaters, hold cells and ties) are reported beside it.

Protocol decisions
------------------

The two Murphi models (see the model folder's README) decided the following rules, each of which a broken variant of
the model shows to be needed.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Rule
   * - M1
     - The walker takes a waiting replication cell only once no link write to that slot is queued, so a late link write
       never lands on a slot that has been freed and reused.
   * - M2
     - A take that needs the head's next slot reads the head's descriptor, and that read follows every earlier link
       write of the wait list.
   * - M3
     - A merge connection is enabled at a frame boundary of its source (a rule for the host, in the interface document).
   * - M4
     - The linker changes a list's tail and count in the cycle in which it registers the link write, and never links
       behind a tail that the egress scheduler is reading.
   * - M5
     - A dropped cell of a merge connection starts a discard whether or not a frame is open, so a frame never leaves
       without its first cell.
   * - P1
     - The forwarding of merge state between two cells of one connection is decided at the table read, from the
       write-back still pending then.
   * - P2
     - A management write locks its entry from its read to its write.

The models also fixed the order of the ingress processor's work on a merge cell: the new cell's descriptor, then the
link write of the old tail, then the frame hand-over, then the table write-back. The connection table serves, in
priority order, the write-back, the lookup and management. Discard frames go to the linker without a pending register.

The message model leaves out management cells (so one slot is kept, not two), counters, the fabric reset and all
timing. The cycle model leaves out the age walk, the discard list and the wait list's link requests. The message model
runs as three cuts (two connections on one queue, one connection on two queues, one merge connection with replication),
because the whole model did not finish in 15 minutes.

Release 1.2: EFCI marking
-------------------------

Release 1.2 marks user cells with the EFCI bit while the buffer is filling (*Sungari-RME interface*, section
Congestion marking). It is made as an ECO on the signed-off release 1.1 layout. The release 1.1 RTL, scripts and
constraints are kept as they are, and make still rebuilds release 1.1 from them with the same GDS. The change to the
RTL and to the bench is held as patches in ``eco/``, which make applies to a copy under ``build/eco/src``.

Logic
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Change
   * - ``mgmt``
     - The control register gains bit 29, the marking enable, loaded with the other fields by ``CTRL_WRITE``. Counter
       12 is a thirteenth counter of ``mgmt_counters``, stepped by a pulse from ``egr_sched``.
   * - ``egr_sched``
     - The buffer is congested while ``free_count`` (``slot_pool``'s register, the count that ``FREE_READ`` returns)
       is below twice the early-discard threshold, an 11-bit compare. A register ``a_mark`` is loaded when a cell moves
       from the read-ahead stage into the writer, with the enable, the congestion and whether the cell is a copy or a
       merged cell. Header bit 2 of the written word is the cell's own bit or ``a_mark`` where PTI bit 2 is clear.
       ``a_mark_set`` records, at the header word, whether the chip set the bit, and the counter pulse is taken with
       ``cnt_cells_sent`` when the cell's last word is written.

A copy that a fabric reset restarts is written again from its first word with ``a_mark`` kept, so it is decided once
and counted once. ``cnt_cells_marked`` is never high without ``cnt_cells_sent``, which ``mgmt``'s unit gate already
counts as work, so the counter never steps behind a closed gate (an assertion in ``egr_sched``). The new path from
``free_count`` and the threshold to ``a_mark`` is one cycle; in the routed chip ``slot_pool``, ``mgmt`` and
``egr_sched`` lie within about 0.6 mm of each other.

Synthesis of the patched copy gates the new counter's 32 registers with four inferred clock gates of eight registers
each, like the other counters, and puts ``ctrl_efci_enable`` and ``a_mark`` under the existing gates of their register
groups (enables ``ctrl_load`` and the move into the writer).

How the ECO was made
~~~~~~~~~~~~~~~~~~~~

Release 1.2 was made as an ECO on the signed-off release 1.1 database, with its own scripts, a netlist patch proved by
z3 and a sign-off configuration with a ``[frozen]`` table; that release rebuilds at its own commit (``ed7f747``). From
release 2.0 the marking logic is part of the RTL and the bench, and the flow builds it from synthesis.

Release 2.0: the 155.52 MHz grade
---------------------------------

Line cards carry a 155.52 MHz SONET reference, twice the OC-48 32-bit word rate, and the 155.52 MHz grade takes its core
clock straight from it. Release 2.0 is one layout signed off as both grades (``signoff/sungari_155.toml`` and
``signoff/sungari.toml``), with the ports, pads, pad ring, bond pads, package pin table and die of release 1.1. Every
target of the specification holds at both periods. The functional constraints take the core period from
``CORE_PERIOD``, which the flow sets to the faster grade's 6.4300 ns.

Throughput
~~~~~~~~~~

The bench moves 14-word cells over the 100 MHz buses, 140 ns a cell, and is bus-bound at both periods: 22.68 core
cycles a cell and 22.56 a copy at 6.43 ns (145.8 and 145.1 ns), against 17.08 and 17.04 at 8.5734 ns (146.4 and
146.1 ns). The 155.52 MHz grade's limit is therefore in time, at most 171.46 ns a cell and a copy (20 cycles of the
116.64 MHz clock, 5.83 Mcells/s), while the 116.64 MHz grade keeps its 20 cycles. The four-cycle read stays equal for
every bank at both periods, because egress schedules its reads on it.

Timing at 6.43 ns
~~~~~~~~~~~~~~~~~

The memory reads are the only stages that the faster clock breaks by construction (section Memory clock lead). With
ideal clocks at placement the read stages missed by 1.24 ns (banks), 1.13 ns (connection table) and 0.95 ns (leaf
tables), and every other path met 6.43 ns within 0.15 ns before repair (run 20). The other budgets at 6.43 ns, from
the routed trial of run 20 at slow:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Budget and figure
   * - Crossbar request and return
     - 6.17 ns after uncertainty for up to 2.6 mm and a 4-to-1 or 8-to-1 multiplexer; both ends sit on the register
       tree. The request stage has +1.16 to +1.48 ns. The return stage of the banks farthest from the egress
       scheduler is tighter than the 3.3 ns estimate: bank 4's data path to ``egr_sched`` takes 4.85 ns through the
       first level of the return multiplexer on long wires, +0.57 ns on nominal wires (run 20), and it failed
       sign-off at slow by 0.13 ns until the routing ECO stage repaired setup on sign-off's wire scaling (run 21).
       Each bank's worst request and return slack is in the per-bank table of the grade.
   * - Frame arbiter
     - The priority pointer moves every cycle and the grant is registered, so the arbiter's 32-queue round robin is one
       stage of its own, with +3.17 ns at slow.
   * - Counters
     - The thirteen 32-bit counters of ``mgmt_counters`` step through a 31-stage carry chain. After the clock tree and
       repair the worst counter path had +0.39 ns at slow, and routed +0.64 ns (``cnt_cells_sent``'s counter).
   * - Clock-domain FIFOs
     - The core reads the ingress FIFO and writes the egress FIFO at up to one word a cycle, 155.52 M words/s against
       the buses' 100 M words/s. The write side of the egress FIFO sees the read pointer late through its synchronizer on
       the core clock, so it stops early and never overruns, and egress backpressure reaches the scheduler through
       the same full flag. Every path between the two clocks is held under 6.0 ns, below both core periods, so a Gray
       pointer's bits never arrive a core cycle apart.
   * - Egress window
     - On the fabric clock alone, and unchanged from release 1.1.

The connection table read does not gain a cycle, so the ingress pipeline and its protocol model are unchanged.

Utilization on the kept outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die stays at 2,887 um (8,334,769 um\ :sup:`2`) and the core at 2,153.76 x 2,154.60 um, 4.6405 mm\ :sup:`2`, as
release 1.1 and the locked die area require. At 56% that core holds 1.0884 mm\ :sup:`2` of cells with the macros'
1.5104 mm\ :sup:`2`. Cells added for speed (the memory tree and its delay cells, repair at the faster clock) and the
marking logic raise utilization above the 56% that sized the die, up to the floorplan check's bound of 59%
(1.2276 mm\ :sup:`2` of cells). This is a stated departure from the specification's 56%, and its figure is given in
the run records and the README. Area is recovered where the paths allow: the repair after the clock tree and at global
route sizes cells only on paths that miss. The routed chip of run 23 holds 1.0848 mm\ :sup:`2` of cells, 55.92%, so the
allowance was not used.

Release 2.1: spare cells
------------------------

Release 2.1 is the production stepping of release 2.0: the same ports, pads, pad ring, bond pads, package pin table
and die, one new layout signed off as both grades, with spare cells spread over the core so that the next functional
change can be made in the metal layers alone. It also gives each leaf table a clock gate of its own.

Spare group
~~~~~~~~~~~

The changes that a line card asks for after release are small: a condition added to an enable or inverted, a bit
added to a compare, a register added to a pipeline, a multiplexer on a data bit, a counter's clear. Each takes a few
two-input gates, sometimes an XOR, and now and then a register. One spare group holds:

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Cell
     - Count
     - Area (um\ :sup:`2`)
     - Use
   * - ``sg13g2_inv_1``
     - 2
     - 10.9
     - an inverted condition, or a buffer as two in series
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 29.0
     - a term added to an enable or a clear
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 18.1
     - an enable with a priority term, a set or clear on a bit
   * - ``sg13g2_xor2_1``
     - 1
     - 14.5
     - a bit added to a compare, a parity or a toggle
   * - ``sg13g2_mux2_1``
     - 2
     - 36.3
     - a multiplexer on a data bit, or the hold path of a spare register
   * - ``sg13g2_dfrbpq_1``
     - 2
     - 98.0
     - a register added to a pipeline
   * - ``sg13g2_antennanp``
     - 2
     - 10.9
     - antenna repair of a changed net
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2 each
     - 29.0
     - the group's 28 tied inputs, at most 8 on each, and constants for a change
   * - group
     - 19
     - 246.8
     - two rows of 32.2 um

The spare registers are plain flip-flops on the free clock trees, because a flip-flop under one unit's gate cannot
serve a register of another. A register that a change adds under a gated clock is built from a spare flip-flop and its
multiplexer: the multiplexer holds the register's output unless the unit's gate enable and the register's own enable
are both high, which is the function that the gate gives, and the equivalence proof takes a clock gate as an enable.

How the groups are held
~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate, multiplexer and flip-flop is tied to one of the group's four tie cells, at most eight
inputs on each, since the kit's fanout limit is 8. Every output is left open. The flip-flops' reset inputs are tied
low, so an unused spare register is held at 0 from power-up, and their data inputs are tied high. The diodes are left
unconnected. The gates, multiplexers, diodes, tie cells and the
tie net are kept from repair and resizing (dont_touch). The flip-flops are not, because the tree builder must be free to
connect their clock pins.

Core spare flip-flops are connected to the free core clock net before the tree is built, so they join the register
tree behind its root delay cells and the memory leads stay as they are. Fabric spare flip-flops go on the free fabric
clock, the clock multiplexer's output, and the port registers' skew is balanced as before, since only port registers
count for it. The tree builder balances a spare flip-flop with the unit gates' clock pins, so a spare register's
clock arrives like that of the chip's other free registers (the crossbar phase counters and the synchronizers), about
1.5 ns at slow and 0.6 ns at fast ahead of the registers behind the unit gates. A spare register that feeds a gated
register therefore needs that much more data delay for hold. A change takes it from spare gates on the way, or
moves the spare's clock pin onto a leaf net of the target unit's tree that drives fewer than eight sinks. Spare
flip-flops join no scan chain: the chains keep their lengths and order, and a spare register that
a change uses will not be scanned. About 160 spare flip-flops add 1.4% to the 11,360 registers' clock sinks; their
clock pins switch every cycle, which the sign-off power figure includes (estimate about 0.5 mW at 155.52 MHz).

Where the groups go
~~~~~~~~~~~~~~~~~~~

Every register must lie within 200 um (Manhattan, centre to centre) of a spare flip-flop of its own clock. A group's
cells stand within 15 um of the group's point and legalization moves them a few microns, so groups are placed for a
bound of 192 um and checked at 200 um. Each row of a group has its flip-flop in the middle, so the flip-flops lie within
about 5 um of the group's point before legalization.

The core points come from a lattice turned 45 degrees. A Manhattan circle of radius r is a square turned 45 degrees of
area 2r\ :sup:`2`, and such squares tile the plane with centres at (x\ :sub:`0` + r(i + j), y\ :sub:`0` + r(i - j)),
so one point covers 2r\ :sup:`2`, against r\ :sup:`2` for a square grid of pitch r. With r = 190 um, one point serves
72,200 um\ :sup:`2`, and the 3.13 mm\ :sup:`2` of rows outside the macros take about 43 points. Points that fall on a
macro or its halo are dropped. Registers left without a core spare flip-flop within 192 um, beside macro edges, get
further groups at the place that covers most of them, until none is left.

The eight bank output registers at the core-edge ends of the SRAM channels lie about 211 um from any row outside
their channel, and the channels carry the banks' 64-bit buses. Each of the four channels therefore holds four groups
of its own, placed and fixed after scan insertion and before global placement, in the middle of the channel at 150,
330, 560 and 700 um from the core edge. The middle stretch of each bank edge (359 to 425 um from the core edge) holds
the address and control pins and is kept clear: the group at 330 um ends by 347 um. Registers in a channel lie at most
about 45 um above or below its middle, so each group reaches about 145 um each way along it, and the spine's groups
cover its mouth. On run 23's placement the farthest channel register lies 184 um from a group. A group adds 40 pins
and four short tie nets to its channel, against about 280 signal pins of the two banks.

The fabric registers (1,245 in run 23) lie in the north-west quarter (``ing_rx`` and the ingress FIFO) and south of
the band (the egress FIFO and ``egr_tx``). A core group with a fabric register within 185 um gets one flip-flop on
each clock, and fabric registers still uncovered get groups with both flip-flops on the fabric clock.

The script inserts these groups after global placement, from queries on the placed registers, macros and clock nets,
and reports each group's point, cells and clocks. On run 23's placement this gives 41 lattice groups on rows, 16
channel groups, 15 groups beside macro edges and 7 fabric groups: about 79 groups, 1,500 cells and
19,500 um\ :sup:`2`. The release layout holds 84 groups (16 in the channels, 37 on the lattice, 17 beside macro edges
and 14 for the fabric clock), 1,596 cells and 20,728 um\ :sup:`2`, with 122 core and 46 fabric spare flip-flops
(runs 25 and 26).

Area
~~~~

Run 23 left 3,507 um\ :sup:`2` under 56% of the kept core (1,084,806 against 1,088,313 um\ :sup:`2` of cells), and
the spares need about 19,500 um\ :sup:`2`. The area is recovered first from the tie cells. Repair at the scan
stitching stage gives each tied pin a tie cell of its own, so run 23 holds 1,999 tie cells (14,508 um\ :sup:`2`), all
but ten of them on the SRAMs' BIST, bit mask and delay pins along the channels. Loads within 50 um of each other share
one tie cell, up to the kit's fanout of 8, which leaves about 314 and recovers about 12,200 um\ :sup:`2`. The shared tie
nets are kept from later repair.

That leaves about 3,800 um\ :sup:`2` (0.08% of the core) to find. The clock tree stage's repair runs with the power
recovery of the repair tool on paths with slack, which sizes cells down, and the routed figure is measured. The
shift-mode hold cells of design review S1 are not a source: taking the clock multiplexer's core input from ahead of the
root delay cells would move the same hold need onto 42 paths from fabric registers into core registers at slow
(design review R4). The floorplan check holds utilization at 56.00% of the kept core, spares included. If the routed
figure is still over, it stands in ``signoff/pending`` with its figure and cause.

Leaf table clock gates
~~~~~~~~~~~~~~~~~~~~~~

Each leaf table gets a memory clock gate of its own in ``clk_rst`` (``u_leaf0_ram_gate`` and ``u_leaf1_ram_gate``),
with ``repl``'s enable as before. The clock tree stage places each gate beside its memory's clock pin, so no gate drives
the 420 um between the two tables, and reports each table's lead at slow and fast. The planned lead stays 1.45 ns.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later functional change is made on the routed database of this release, with no cell added, removed or moved. It
may change Metal1 to Metal5 and Via1 to Via4, with their fill. Every other layer stays as it is: the wells, implants,
Activ, GatPoly and Cont of every cell, the project's own Activ and GatPoly fill, TopVia1, TopMetal1, TopVia2 and
TopMetal2 (the power grid and pads).

1. The change is a list of reconnections of existing pins: spare cell pins move off the tie net onto design nets, and
   design pins move onto the spares' output nets.
2. The router moves wires of neighbouring nets and clock trunks, whether they are fixed or dont_touch. The changed
   nets are therefore routed in a scratch session read from the DEF, in which every other net is made special and its
   wires become special wiring, which the router keeps and routes around. Only the changed nets' wiring is then
   spliced into the database.
3. A changed net that breaks an antenna rule gets a spare diode of a near group connected to it, or its long wire is
   moved up a layer. No cell is added for it.
4. Timing is extracted again. A rerouted wire changes its neighbours' coupling, so slack elsewhere may move by a few
   picoseconds: every endpoint outside the changed nets' cones must stay within 5 ps of release 2.1's and never fall
   below zero, and the changed paths must meet at both grades.
5. The sign-off command's ``[frozen]`` check compares the new database with the release's: ``base_layers``, ports,
   pins and outline, with ``layers`` naming the layers that must not change (TopVia1, TopMetal1, TopVia2 and
   TopMetal2). Goals hold the counts: no cell added, removed or moved, and as many nets rerouted as the change names,
   tie nets included. Because that check reads the database, the base layers of both GDS files, fill included, are
   compared by an XOR as well, and the Metal5 straps over the SRAMs are compared as special wiring.

A trial that keeps the function checks the stage on this release: two spare inverters in series on one non-critical
net in each of three units far apart. The trial does not ship.

Release 2.2: area recovery and spare reach
------------------------------------------

Release 2.2 is release 2.1's RTL (frozen at ``f36409e``), ports, pads, pad ring, bond pads, package pin table, die,
memories and spare mix on one new layout signed off as both grades. It brings routed utilization to 56.00% of the kept
core or less, spares included, without buying it with function, spares or margin, and it keeps every spare pin free
for a metal-only change.

Area account
~~~~~~~~~~~~

Run 29 rebuilt release 2.1 from its commit on an empty build folder; its GDS has run 26's sha256 (``d505b2732b0a``),
so its stage databases are run 26's. ``flow/area_account.py`` sorts the cells of each stage's DEF into classes by name,
master and connection (``make area-account``). Synthesis cells take the unit of the registers they drive, by their
nets, so the logic by unit is an estimate.

.. list-table:: Cell area of run 29 by class and stage (um\ :sup:`2`, cells in parentheses)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - Synthesis
     - Scan flops
     - Placement
     - Clock tree
     - Global route
     - Routing ECO
   * - SRAMs
     - 1,510,361 (11)
     - 1,510,361
     - 1,510,361
     - 1,510,361
     - 1,510,361
     - 1,510,361
   * - Registers
     - 556,524 plain
     - 721,416 scan
     - 721,561
     - 721,834
     - 721,845
     - 721,845 (11,360; 242 of size 2)
   * - Synthesis logic
     - 208,778 (22,063)
     - 208,778
     - 185,677 (19,176)
     - 182,884
     - 182,982
     - 182,982 (18,811)
   * - Clock gates
     - 36,150 (1,172)
     - 36,150
     - 36,150
     - 36,150
     - 36,150
     - 36,150
   * - Placement buffering
     - 0
     - 0
     - 77,254 (10,663)
     - 69,473
     - 70,553
     - 70,593 (10,031)
   * - Repair: fanout, slew, load
     - 0
     - 0
     - 8,370 (848)
     - 5,565
     - 7,483
     - 7,668 (902)
   * - Repair: logic rebuilt for setup
     - 0
     - 0
     - 0
     - 3,397 (352)
     - 3,351
     - 3,351 (352)
   * - Clock tree
     - 249 (34)
     - 249
     - 102
     - 40,212 (3,865)
     - 40,227
     - 40,227 (3,866)
   * - Hold cells
     - 0
     - 0
     - 0
     - 3,877 (330)
     - 7,331 (642)
     - 7,331 (642)
   * - Tie cells, lockup latches
     - 15
     - 15
     - 2,504 (321)
     - 2,504
     - 2,504
     - 2,504 (321)
   * - Spare groups
     - 0
     - 0
     - 20,728 (1,596)
     - 20,728
     - 20,728
     - 20,728 (1,596)
   * - Utilization
     - 49.82%
     - 53.38%
     - 55.22%
     - 55.96%
     - 56.10%
     - 56.11%

The 49,057 placed cells of release 2.1 are 11,360 registers, 1,172 clock gates and 18,811 of the 19,464 other synthesis
cells of its 31,996 logic cells (placement dropped the netlist's 2,633 buffers, and setup repair rebuilt 653 cells
into 352), with 10,031 placement buffers, 902 repair buffers, 352 rebuilt cells, 3,866 clock tree cells, 642 hold cells, 313 tie cells, 8 lockup
latches, 4 antenna diodes and 1,596 spare cells. The placement buffers are the timing-driven placement's own: it drops
the netlist's buffers and buffers every net again for the kit's fanout limit of 8, slew and load, and then for timing.
Scan flip-flops add 164,892 um\ :sup:`2` (14.5 um\ :sup:`2` a register) and are not a source, since every register is
on a chain.

The clock tree of run 29 is built of inverter pairs: 3,866 cells and 40,227 um\ :sup:`2`, 35,909
um\ :sup:`2` of it on the core clock and 4,182 on the fabric clock. Below the spare flip-flops alone it holds 110 cells
(1,858 um\ :sup:`2`), and 117 more (2,689 um\ :sup:`2`) on branches shared with other sinks. The hold cells
repair shift mode at 378 scan data pins (3,856 um\ :sup:`2`; 162 of them in ``xbar``) and the functional mode at 264
(3,475 um\ :sup:`2`; 133 in ``ing_rx``, the source-synchronous capture). The repair's power recovery in the clock tree
stage changed nothing in run 29: every one of its moves was taken back.

Sources
~~~~~~~

Each source was first tried on the flow up to global route (run 30) and then in whole layouts (runs 31 to 40),
against run 29's 55.22% at placement, 55.96% after the clock tree, 56.10% at global route and 56.11% routed. The flow
varies by about 0.1 point from one placement to the next, mostly in the placement buffers (67,900 to 77,600
um\ :sup:`2`) and in a clock tree of inverter pairs (36,000 to 43,000 um\ :sup:`2`), so only sources with a cause
that holds are taken.

.. list-table::
   :header-rows: 1
   :widths: 22 32 16 30

   * - Source
     - Cause
     - Figure (run)
     - Result
   * - Spare flip-flop clocks tied high
     - No tree for 168 scattered sinks and no clock power in them; no fabric groups, since a tied flip-flop serves
       either clock
     - 81 groups against 84 (30b); tree below the spares 4,259 um\ :sup:`2` with one buffer family (30h)
     - Taken
   * - One family of clock buffers
     - Left to choose, the tree builder built inverter pairs or plain buffers from one placement to the next; buffers
       take about half the cells, and every way from the root passes alike cells
     - 2,247 cells, 32,926 um\ :sup:`2` (35), against 3,866 and 40,227 (29)
     - Taken, ``-buf_list`` of the register tree
   * - Lattice origin chosen
     - Of nine origins, the one that needs the fewest groups to reach every register
     - 59 against 63 groups beside the channels' 16 (30i)
     - Taken
   * - Placement density 0.75, from 0.55
     - Shorter wires, so fewer placement buffers
     - 55.88% routed against 55.95% at 0.65 (39, 38); placement buffers 67,931 against 71,623 um\ :sup:`2`
     - Taken
   * - Slack beyond the target given to area
     - Placement buffering and every later setup repair size down where slack is left
     - 55.84% at global route, but the routing ECO added 750 cells, 55.98% routed (34); in placement alone, no gain
       (36, 37)
     - Not taken. Paths left at their targets missed on the routed wires
   * - Placement buffering left out
     - Fewer buffers on nets with slack
     - 55.47% at placement (30a)
     - Not taken. Electrical repair then buffered the same nets (71,500 um\ :sup:`2`)
   * - Synthesis at high effort
     - Smaller logic for the same clock
     - the same netlist (30c)
     - Not taken. The medium build stands
   * - Lattice radius 194 um, bound 196 um
     - Fewer groups for the same 200 um reach
     - 73 groups against 74, 56.03% at global route (40)
     - Not taken. One group, within the flow's variation, for a smaller margin of reach
   * - Power recovery in the clock tree stage
     - Cells on paths with slack sized down
     - no move kept (29)
     - Stays as in release 2.1; it recovers nothing
   * - Leaves of at most 7 sinks (a cost)
     - Room on every leaf for a spare flip-flop's clock (design review K1)
     - +3,975 um\ :sup:`2` of tree, 55.95% routed against 55.86% (37, 35)
     - Taken
   * - No ``sg13g2_buf_1`` in the tree (a cost)
     - Leaves strong enough for a spare's clock connection (design review K2)
     - +271 um\ :sup:`2` (38 against 37)
     - Taken

The recovery aims at 7,700 um\ :sup:`2` or more against run 29 (55.94% at global route or less), since a placement
moves the routed figure by 0.05 points. Detailed routing starts only at 55.94% or less at global route. Run 39, with
every source taken, came to 55.86% at global route and 55.88% routed, 10,500 um\ :sup:`2` under release 2.1.

Legalization moves a few registers by up to about 240 um from crowded rows at the pads, and one of run 32's registers
ended 259 um from any spare flip-flop. Registers so left out of reach get a group of their own after legalization.

The tied clocks also answer design review R2. A change that uses a spare flip-flop moves its clock pin off the high tie
onto a leaf net of the target register's innermost clock gate, so the spare is clocked like the register it serves.
The connection budget is a leaf with fewer than 8 loads and a pin within 200 um of the spare flip-flop, since the
change taps the leaf's wire where it passes nearest. 200 um of wire adds about 29 fF and the pin 2.6 fF, which delays
the leaf's other sinks by 19 ps at slow on a ``sg13g2_buf_8``, 40 ps on a ``sg13g2_buf_4``, 76 ps on a
``sg13g2_buf_2`` (33 ps at fast) and 145 ps on a ``sg13g2_buf_1`` (61 ps at fast). The register tree is built without
``sg13g2_buf_1``, so the budget is at most 76 ps at slow and 33 ps at fast. Its leaves take at most 7 sinks, so that
each keeps room under the fanout limit; with 8, 787 of run 31's 1,660 leaves were full and 5,358 registers had no
leaf with room. A change's slack comparison counts every endpoint launched or captured by a sink of a changed clock
net as changed, held to the routing ECO's hold margin of 0.05 ns, so a ``sg13g2_buf_2`` leaf whose sinks hold under
0.083 ns at fast cannot take a spare 200 um away.

Synthesis gives banks of 8 or more enabled bits a gate of their own below the unit gate, so the leaf is traced through
every gate: a copy on a leaf of another gate would load while the original holds. Where no leaf of the innermost gate
is within the budget, a leaf of a gate further up on the register's clock path serves, and the spare multiplexer
holds the copy unless the inner gates' enables are high.

Spare reach
~~~~~~~~~~~

Every spare pin must stay reachable by a new Via1 from Metal2. No net other than the pin's own and its group's four
tie nets may have wiring on Metal1 or Metal2 within the kit's spacing (0.18 and 0.21 um) of a spare pin, in plan view.
The group's tie nets are left out because they join the group's pins by design (an input of ``sg13g2_nor2_1`` lies
0.205 um from its output), and a change that uses a group routes all four of them again, so they never stop its vias.
Signal wires use Metal2 and up, so other nets come near a pin on Metal1 only at their own pins.

1. The spare cells are fixed after detailed placement.
2. Detailed routing runs as before. Obstructions on Metal2 over the output pins from global routing on were tried:
   grown by the spacing they kept the tie nets off their own inputs (run 31, 4,625 router violations), and as the pin
   shapes alone they left one tie net's Metal2 under its minimum area beside an output, so that the route did not
   close and its antenna repair did not run (run 32, 267 antenna violations).
3. At the routing ECO, an obstruction on Metal2 goes over each Metal1 shape of every spare pin, grown by the spacing,
   less the wiring of the group's tie nets and of the supplies grown by the spacing. The router keeps its spacing from
   the obstruction and from the tie wiring, so no other net can come within the spacing of any part of the pin. Every
   other net whose wires lie within twice the spacing of a spare pin is routed again with the ECO's nets
   (``flow/spare_clearance.py`` writes both lists from the routed DEF). Boxes of the pin shapes alone let wires pass
   0.1 um from a pin's end beside its tie via (run 39).
4. The obstructions are removed in the finish stage, so that a metal-only change can reach the pins.

In run 29, 1,138 of the 3,780 spare pins had a net's wiring within the spacing, 652 of the pin and net pairs from nets
outside the groups and 48 from clock nets. The obstructions come after global routing, so the global routes do not
see them, and about 400 nets are routed again around them; each group's boxes take part of about 45 of the 67
Metal2 tracks over its two rows, for 1 to 3 um each.

Checks
~~~~~~

The floorplan check holds utilization at 56.00% with no pending row, each spare flip-flop's clock pin on a high tie
of its group, and every register within 200 um of a spare flip-flop, at placement and on the final DEF. On the final
DEF (``--routed``) it also holds, for every register, a leaf of a gate on its clock path within the budget of a spare
flip-flop in reach, and the spare pins clear. In release 2.2 the spare flip-flops are on no clock tree, in place of the
free trees of section Release 2.1.

The metal-only trial on release 2.2 takes its groups from anywhere in the core, a channel group among them, and uses
one spare flip-flop as a copy of a register behind a unit gate on a leaf of the register's innermost gate, taking some
of its loads, so that hold for R2 is exercised and equivalence tried.

Release 2.3: selective CLP-1 discard
------------------------------------

Release 2.3 adds selective discard of CLP-1 cells on replicate connections (*Sungari-RME interface*, section Selective
cell discard) to parts built from release 2.2's base masks. It is a metal-only functional change on release 2.2's
routed database (``eaa1777``): base layers, cells, placement, fill, ports, pins, pad ring, die and TopVia1 to
TopMetal2 stay as release 2.2, and only Metal1 to Metal5 and Via1 to Via4 may change. It is a new stepping of the same
die, signed off as both grades on one layout. The metal fill of Metal1 to Metal5 is drawn again around the new wires,
as the finish stage draws it; every other layer keeps release 2.2's shapes.

RTL change
~~~~~~~~~~

The RTL change is ``eco/rtl.patch``, which make applies to a copy of ``rtl/`` (``make eco-copy``). Release 2.2's RTL
stays as it is, so that ``make`` rebuilds release 2.2's database.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Change
   * - ``mgmt``
     - New register ``ctrl_clp_discard``, cleared by the core reset (``core_rst_n``) and loaded with ``data_low[30]``
       under ``ctrl_load``, in the control register's process. New output ``ctrl_clp_discard``. Bit 30 of
       ``ctrl_word`` (the ``CTRL_READ`` reply) is the register; the ``CTRL_WRITE`` reply returns ``data_low[30:0]``.
   * - ``ing_proc``
     - New input ``ctrl_clp_discard``. ``cell_clp`` is header bit 0 (``bank_high[0][0]``), ``slots_short`` is
       ``free_count < ctrl_threshold``, the compare that early discard uses, and ``clp_discard`` is their AND with the
       enable. In the replicate branch of the decision, after no leaf and no slot, ``clp_discard`` turns the stored
       outcome into ``OUTCOME_DISCARD``. The wait for the slot pool is kept, so a discard leaves the decision in the
       cycle in which the cell would have been stored.
   * - ``sungari_core``
     - Wires ``ctrl_clp_discard`` from ``mgmt`` to ``ing_proc``.

The counter needs no change: ``cnt_drop_discard`` counts every complete cell whose outcome is ``OUTCOME_DISCARD``, and
a discarded cell takes no slot because ``alloc_take`` and the buffer writes follow the stored outcome only. The
fabric reset does not reach ``mgmt``, so it leaves the bit.

Nets in release 2.2's netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change needs no new compare: each term exists as a net of release 2.2's final netlist. The nets were found by
tracing the netlist from the registers that the RTL change touches, and the decision cone's terms were confirmed by
simulating its gates from the kit's Liberty functions on 4,000 vectors (the equivalence proof of the changed netlist
is the check).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Term
     - Net
     - Driver and loads in release 2.2
   * - ``free_count < ctrl_threshold``
     - ``_03527_``
     - ``sg13g2_a21oi_1`` ``_25622_``, the comparator's last gate before it is joined with ``!state_open``; one load
   * - replicate cell that would be stored (kind 1, leaves, more than two slots free)
     - ``_03589_``
     - ``sg13g2_nor3_1`` ``_25684_``; one load
   * - ``!cell_kind[1]``
     - ``_03488_``
     - ``sg13g2_inv_1`` ``_25583_``; four loads
   * - CLP bit, header bit 0
     - ``u_core.u_ing_proc.bank_high[0]``
     - the register's Q; three loads
   * - ``decide_outcome[2]``
     - ``_04555_``
     - ``sg13g2_and2_1`` ``_26650_``, into ``cell_outcome[2]``'s D (a register behind the decision's clock gate)
       and into input C of ``sg13g2_nor4_1`` ``_35807_``, whose output is ``alloc_take``'s D
   * - ``data_low[30]``, the write data
     - ``_17577_``
     - ``sg13g2_nand2_2`` ``_39672_``; four loads (the table, leaf and queue request registers, and ``_39683_``
       in the reply word's bit 30)
   * - ``ctrl_load``
     - ``_11270_``
     - ``sg13g2_inv_1`` ``_33365_``, the enable of the control register's clock gates ``clockgate$_132`` and
       ``clockgate$_135``
   * - ``CTRL_READ`` select, inverted
     - ``net8212``
     - ``sg13g2_inv_2`` ``rebuffer8212``; its complement ``net8211`` selects ``ctrl_word`` into the reply word
   * - reply word bit 30 (``result_low[30]``'s D)
     - ``_17593_``
     - ``sg13g2_nand3_1`` ``_39688_``, into ``u_core.u_mgmt.gen_payload[11].replied[30]``, which is synthesis's name
       of ``result_low[30]``; bit 30 is held at 0 there for ``CTRL_READ`` and ``CTRL_WRITE``

Logic and spare groups
~~~~~~~~~~~~~~~~~~~~~~

The decision's new outcome bit 2 is ``_04555_`` where no CLP-1 discard applies and ``_03589_`` where one does:
``eco_outcome_2 = m ? _03589_ : _04555_`` with ``m = enable & clp & below & !cell_kind[1]``. The term ``!cell_kind[1]``
keeps merge and management cells on ``_04555_``, and ``_03589_`` is 0 for a disabled cell and for a replicate cell
with no leaf or no slot, whose bit 2 is 0 in release 2.2 too. ``eco_outcome_2`` replaces ``_04555_`` at both of its
loads, so ``alloc_take`` falls with it and no slot is taken. The reply word's bit 30 becomes
``_17593_ | (ctrl_load ? data_low[30] : (ctrl_read & enable))``, since ``ctrl_load`` and the ``CTRL_READ`` select
are never true together. The change list is ``eco/change.txt``, one reconnection a line, labelled by cone.

.. list-table:: Spare cells used (distances are Manhattan, from the group to each net's far pin, release 2.2's DEF)
   :header-rows: 1
   :widths: 12 18 30 40

   * - Cone
     - Group
     - Cells
     - Connections
   * - register
     - ``spare_56`` (1646.4, 1542.2)
     - ``flop_0``
     - CLK on leaf ``clknet_0__00922_`` (driver 91 um away), D on ``_17577_`` (200 um), RESET_B on ``net10243``
       (28 um)
   * - reply
     - ``spare_37`` (1578.7, 1345.7)
     - ``inv_0``, ``nor2_0``, ``mux2_0``, ``mux2_1``
     - the enable from ``spare_56`` (265 um), ``net8212`` (87 um), ``_11270_`` (92 um), ``_17577_`` (63 um),
       ``_17593_`` (109 um) and the reply register's D (100 um)
   * - decide
     - ``spare_42`` (1391.0, 1912.7)
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``mux2_0``
     - enable from ``spare_56`` (626 um), CLP bit (472 um), ``_03527_`` (348 um), ``_03488_``, ``_04555_``,
       ``_03589_``, ``cell_outcome[2]`` and ``_35807_`` (all within 150 um)

Nine spare cells are used: one flip-flop, one inverter, two nand2, two nor2 and three mux2. ``spare_42`` is the
nearest group to the decision cells (147 um from ``_26650_``), ``spare_37`` the nearest to the reply register, and
``spare_56`` the nearest to the control register's leaf (91 um from its driver; ``spare_37`` lies 216 um from it,
outside the clock-connection budget). The change reconnects 33 pins and changes 20 signal nets, and the four tie nets of
each of the three groups are routed again, so 32 nets are rerouted. In the first layout (run 44) the reply cone sat in
``spare_56``, 156 to 276 um from the nets it taps, and ``result_low[30]`` fell to +0.182 ns at slow (design review M1).

The enable's wire is the only long one (626 um Manhattan). On ``sg13g2_dfrbpq_1`` it loads the flip-flop with about
0.13 pF of the 0.3 pF limit, for a slew of about 1 ns at slow against 2.5, and its paths have more than 3 ns of slack,
so no repeater is needed. The enable changes only on a ``CTRL_WRITE``, and the interface lets it take effect at a cell
boundary, so its paths are timed as any other and need no exception.

The register's clock
~~~~~~~~~~~~~~~~~~~~

The new register sits on ``clknet_0__00922_``, a leaf of ``clockgate$_135``, the innermost gate on the control
register's clock path, whose enable is ``ctrl_load`` (``_11270_``). The leaf has six sinks (``ctrl_efci_enable``,
``ctrl_frame_limit[10]`` and ``ctrl_reply_port[3:0]``) on an ``sg13g2_buf_16`` 91 um from ``spare_56``, so with the new
register it has seven, under the kit's fanout limit of 8 and within the clock-connection budget (a leaf of fewer than
eight loads, driven by ``sg13g2_buf_2`` or larger, within 200 um). D is taken straight from the write data
(``_17577_``) with no hold multiplexer: the gate loads the register in exactly the cycles in which the RTL's enable
does. Synthesis of the patched RTL puts the register on the same gate (``_00922_``).

Hold (design review R2 of release 2.1): the launch registers of ``data_low[30]`` are the payload registers behind
``mgmt``'s own gates, so the launch and capture clocks are both gated leaves of one unit, as for
``ctrl_efci_enable``, whose D (``data_low[29]``, the same multiplexer) holds by +0.463 ns at fast in release 2.2. That
register is a scan flip-flop, whose hold requirement differs from the spare ``sg13g2_dfrbpq_1``'s, so the figure is
only a guide: the new register holds by +0.360 ns at fast on the changed layout, against the change's hold margin of
0.05 ns, and the leaf's six other sinks keep their release hold (design review M7). The reset is ``net10243``, a ``sg13g2_buf_1`` of ``mgmt``'s core reset tree with
six sinks (seven with the register), 28 um away; its sinks meet reset recovery at slow by +2.087 ns at 6.43 ns.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Slack of the changed endpoints, release 2.2 against the change (ns; setup at slow, hold at fast)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Endpoint
     - Setup 6.43, 2.2
     - Setup 6.43, 2.3
     - Setup 8.5734, 2.3
     - Hold, 2.2
     - Hold, 2.3
   * - ``result_low[30]`` D
     - +1.143
     - +0.391
     - +2.534
     - +0.324
     - +0.479
   * - ``clockgate$_359`` to ``$_364`` GATE (the decision's gates, through ``_03527_``)
     - +0.721 to +0.922
     - +0.433 to +0.634
     - +2.576 to +2.777
     - +0.563
     - +0.564
   * - ``alloc_take`` D
     - +1.259
     - +0.969
     - +3.112
     - +0.281
     - +0.281
   * - ``cell_outcome[2]`` D
     - +1.904
     - +1.122
     - +3.265
     - +0.376
     - +0.484
   * - ``clockgate$_135`` GATE (through ``_11270_``)
     - +3.028
     - +2.850
     - +4.993
     - +0.679
     - +0.726
   * - new register D (``spare_56_flop_0``)
     -
     - +3.489
     - +5.633
     -
     - +0.360

The figures are the slack comparison's tables of the changed layout (run 46), with extracted wires. The plan first
estimated 0.4 to 0.6 ns of cost on each endpoint from the added cell and wire; the reply path cost 0.96 ns with its
cone in ``spare_56`` (run 44) and 0.75 ns in ``spare_37``, because the second multiplexer's select arc and the wire
added to ``_11270_`` and ``net8212`` were left out of the estimate, and the tap on ``_03527_`` costs the six decision
clock gates' enables 0.29 ns, which the estimate did not list (design review M1 and M2). Every changed endpoint keeps
more than twice the change's setup margin of 0.15 ns at slow, and every hold grows or stays. The new register's hold
is +0.360 ns at fast, against the scan flip-flop's +0.463 ns that the plan first took for it.

Slack comparison
~~~~~~~~~~~~~~~~

The comparison held every endpoint outside the changed nets' fan-out cones to 5 ps of its release slack. Both
function-keeping trials failed it (runs 28 and 43) on endpoints whose paths the change did not touch, by up to 15.8 ps,
and in each case the cause was the coupling capacitance between a net on the path and a rerouted wire: the extracted
parasitics fold coupling into each net's load, so a wire moved next to a net changes that net's delay although no pin
of it changed. Such an endpoint is changed by the change, just as one in a changed cone is, so it is held to what a
changed endpoint must meet, and the 5 ps bound is kept for the endpoints that the change cannot reach. The rule is:

- a net is coupling-changed when its coupling capacitance to a rerouted net differs between the release's and the
  change's extraction;
- an endpoint in the fan-out of a coupling-changed net is a changed endpoint; it passes when it meets setup with the
  change's setup margin (0.15 ns) and hold with its hold margin (0.05 ns), or when it moved by 5 ps or less;
- every other endpoint outside the cones and clock sinks moves by 5 ps or less and stays at or above 0, as before.

Masks
~~~~~

The router reaches the spare pins from Metal2, so Metal1 and its fill stay as release 2.2. The changed nets are held to
Metal2 to Metal4, so that no new shape lies on Via4 or Metal5. Three nets that the change taps (``_11270_``,
``_17577_`` and ``clknet_0__00922_``) have Metal5 runs in release 2.2, and a changed net is routed again whole, so
Via4 and Metal5 still differ where those runs were taken away. The change therefore needs new Via1 to Via4 and
Metal2 to Metal5 masks, eight of the nine below TopVia1 (runs 46 and 47).

Checks of the change
~~~~~~~~~~~~~~~~~~~~

The floorplan check reads the change list and the diodes that the route joins: a listed pin must be on its listed net,
every other spare pin keeps the release rules, and the clearance rule exempts, at a used cell's pins, the nets of that
cell's own pins. The metal route runs in two stages: the tie nets of the groups that the change uses are routed first,
alone, with Metal2 obstructions over the pins of every unused group, and the changed signal nets then with
obstructions over every spare pin that the change leaves unused, those of the used groups included, less the new tie
wiring, so that no new wire passes within the spacing of an unused pin (design review M5). A diode
that an antenna repair needs is taken nearest the failing input and its reconnection is written to the diode list,
which the goal of rerouted nets counts. The sign-off configurations of release 2.3 (``signoff/sungari_23_155.toml``
and ``signoff/sungari_23.toml``) carry the locked limits, a ``[frozen]`` table against release 2.2's final DEF and the
goals of the change, and prove the changed netlist against the patched RTL synthesized again.

Release 3.0: the 1,024-cell derivative
--------------------------------------

Sungari-RME 1K is the same chip with a cell buffer of 1,024 cells, for line cards with longer bursts of replication and
merge traffic. It is a new die, pin-compatible on the same 100-lead LQFP (the ports, pads, pad order and sides and the
package pin table of release 2.3), sold as both grades (116.64 MHz and 155.52 MHz) from one layout, with the sign-off
levels ``sungari_1k`` (8.5734 ns) and ``sungari_1k_155`` (6.43 ns). Every requirement of release 2.3 stands, except
that the buffer holds 1,024 cells. The function of release 2.3 (EFCI marking, control bit 29, and CLP-1 discard,
control bit 30) is ordinary RTL of the derivative. Release 2.3 stays buildable at its own commit (``5c96a5c``).

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 22 16 16 20

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Area (mm\ :sup:`2`)
   * - Cell buffer banks
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 784.48 x 336.46
     - 8
     - 2.1116
   * - Connection table
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 1
     - 0.1501
   * - Leaf tables
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 2
     - 0.1594
   * - total
     -
     -
     - 11
     - 2.4211

Bank *w* holds word *w* of all 1,024 slots, so a slot is one address of every bank, as in release 2.3. Each memory
stands behind a wrapper (``ram_1024x64`` for the banks), with the BIST ports tied off and ``A_DLY`` tied high. The
1024x64 macro has the 512x64's pins, with a tenth address bit, and the same pin edge: all pins on the bottom edge in
R0, address and control near the middle.

Widened fields
~~~~~~~~~~~~~~

One parameter, ``SLOT_COUNT`` (1,024) in ``sungari_core``, sets the slot count; every slot field is
``$clog2(SLOT_COUNT)`` = 10 bits and every count of slots ``$clog2(SLOT_COUNT) + 1`` = 11 bits. ``MQ_COUNT`` stays 32.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Unit
     - Field
     - Width, release 2.3 to the derivative
   * - ``slot_pool``
     - free-slot bitmap and its search; allocated slot; free-slot count
     - 512 to 1,024 flops (64 groups of 16); slot 9 to 10 bits; count 10 to 11 bits (0 to 1,024, reset 1,024, N1)
   * - ``cell_xbar``, bank wrappers
     - request address, bank input address register
     - 9 to 10 bits
   * - ``ing_proc``
     - cell slot, write address, merge state head and tail, compares of the free count
     - slot 9 to 10 bits; room, early discard and CLP-1 discard compare the 11-bit count (the threshold stays 10
       bits, zero-extended); the EFCI congestion compare ``F < 2T`` is 11 bits on both sides
   * - ``conn_table``
     - merge state (entry bits 63:32)
     - packed as below, 32 bits
   * - ``linker``
     - descriptor next-slot field, chain head and tail, the returned descriptor
     - 9 to 10 bits
   * - ``merge``
     - queue head, tail and pending frame's head and tail; discard list head and tail; cells queued
     - slots 9 to 10 bits; the cell count stays 10 bits and reaches 1,023
   * - ``repl``
     - copy queue (8 entries), wait-list head and tail, link write slots
     - slot 9 to 10 bits
   * - ``egr_sched``
     - read slot of copies, merged cells and replies; freed slot; marking compare
     - slot 9 to 10 bits; ``F < 2T`` at 11 bits
   * - ``mgmt``
     - own slot, ``BUF_READ`` slot, ``FREE_READ`` data, slot queue of replies
     - slot 9 to 10 bits; ``BUF_READ`` takes slot bit 9 from argument bit 13; ``FREE_READ`` returns the free
       count as ``slot_pool`` gives it, which already leaves out the management cell's own slot (1,023 at idle)

Every slot field of every unit widens, whether named here or not. The descriptor that bank 7 holds for each slot is
laid out anew, since a 10-bit next slot would overlap release 2.3's end-of-frame bit:

.. list-table:: Descriptor, bank 7 bits 31:0
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Release 2.3
     - Derivative
   * - next slot
     - 8:0
     - 9:0
   * - end of frame
     - 9
     - 10
   * - leaf base
     - 19:10
     - 20:11
   * - leaf count
     - 30:20
     - 31:21

A link write changes the next slot alone, so its byte mask covers bits 9:0, and every reader of the next slot
(``egr_sched``'s dequeue of a queue and of the discard list, ``repl``, the linker and ``ing_proc``) takes 10 bits.

The early-discard threshold stays 10 bits (0 to 1,023), the frame limit 11 bits (0 to 2,047), and every
configuration field, command and argument keeps its bits. A threshold of 512 or more now marks every user cell while
marking is on (256 in release 2.3), since a leaving cell holds its slot and *F* is at most 1,023 at the decision.

Merge state packing
~~~~~~~~~~~~~~~~~~~

Release 2.3 packs open (1), discarding (1), head (9), tail (9), cells (11) and age (1) into the 32 bits of the merge
state. With 10-bit slots the open frame's fields need 1 + 10 + 10 + 10 + 1 + 1 = 33 bits, one too many for the 512x64
table. Two facts free the bit:

- A frame's cells are all in the buffer until it completes, and an ordinary cell is stored only while more than two
  slots are free, so an open frame has at most 1,022 cells: 10 bits hold the count. The frame limit compares the
  count plus one (at most 1,023) with the 11-bit limit, zero-extended.
- Age and discarding are never both needed. Age has a meaning only while a frame is open, and discarding only while
  none is: every state write with open 1 writes the shared bit as age, every write with open 0 writes it as
  discarding, and the bit is decoded as age only under open and as discarding only under not open. Discarding is
  set with open 0 by a discard that closes the frame, by the no-slot drop and the early discard of a first cell on an
  idle entry, and by ``FABRIC_RESET`` on every merge entry with a valid queue, open or not; a management write that
  closes an aged frame writes the bit as discarding, so its age is not kept.

.. list-table:: Merge state of the derivative (entry bits 63:32)
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 32
     - open
     - A frame is being collected
   * - 33
     - age / discarding
     - With open 1: age, set by the age walk and cleared by every cell of the connection. With open 0: discarding
   * - 43:34
     - head
     - First slot of the open frame
   * - 53:44
     - tail
     - Last slot of the open frame
   * - 63:54
     - cells
     - Cells in the open frame, 1 to 1,022

The reachable states and their codes: idle (open 0, bit 33 0); discarding (open 0, bit 33 1); open with *n* cells,
1 <= *n* <= 1,022, head *h*, tail *t*, age *a* (open 1, bit 33 *a*, head *h*, tail *t*, cells *n*). Every state has
one code. With open 0, bits 63:34 keep the last frame's head, tail and cell count as release 2.3 keeps them, and carry
no meaning. The state is read-only, so software written for release 2.3 only sees other positions in ``CONN_READ``
(*Sungari-RME interface*, section Differences from release 2.3). The Murphi models abstract the merge state to open,
discarding and age as separate variables and do not model widths, so the packing does not change the protocol that
they check; ``make model`` is run once on the derivative's commit to show that they still pass.

Read and input stages
~~~~~~~~~~~~~~~~~~~~~

Clock to ``A_DOUT`` of the 1024x64 macro is 7.17 to 7.58 ns at slow (0.86 ns more than the 512x64) and 2.64 to 2.80
ns at fast; its input setups are the 512x64's (``A_MEN`` -0.21 to 0.97 ns, ``A_ADDR`` -1.27 to -0.07 ns at slow).

.. list-table:: Read stage, memory clock edge to the output register, at slow (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - Banks at 6.43
     - Banks at 8.5734
     - Connection table at 6.43
     - Leaf tables at 6.43
   * - Clock to ``A_DOUT`` with the 5% derate, at the pins' load
     - 7.78
     - 7.78
     - 6.89
     - 6.85
   * - Setup of the output register and uncertainty
     - 0.58
     - 0.58
     - 0.58
     - 0.58
   * - Lead needed on ideal clocks
     - 1.93
     - none (-0.21)
     - 1.04
     - 1.00
   * - Derate on both clock paths after they part (N4)
     - 0.42
     - 0.42
     - 0.45
     - 0.45
   * - Output wire and skew among the registers
     - 0.24
     - 0.24
     - 0.19
     - 0.12
   * - Lead needed as measured
     - 2.59
     - 2.59 (same layout)
     - 1.68
     - 1.57

The bank lead is planned at 2.75 ns at slow (``MACRO_CLOCK_EARLY``), inside the range of 2.65 to 3.0 ns that the
read and the input stage allow. The input stage allows a lead of 6.43 - 0.26 (uncertainty) - 0.39 (``A_MEN`` setup)
- 2.30 (``input_valid`` to ``A_MEN``) - 0.15 (derate) = 3.33 ns, so 2.75 ns leaves 0.58 ns on the input side and
0.16 ns on the read side. At 8.5734 ns both sides have 2.14 ns more. The register tree is held back by about
2.75 ns against 1.6 ns in release 2.3, so the derate on the added 1.15 ns is about 0.12 ns on the clock paths of every
memory. The connection table and the leaf tables keep their release read slack: their leads are planned at 1.70 and
1.60 ns (release 2.3's 1.55 and 1.45 ns plus that derate and the delay cells' step), which needs delay ahead of their
gates on the memory tree, because the register tree's delay is set by the banks. The clock tree stage therefore adds
delay cells at the register tree's root until every memory has its planned lead, and then delay cells ahead of the
gate of each memory whose lead is above its plan by more than one step, for as long as the lead stays at or above the
plan. The connection table's input stage (about 4.0 ns from ``engine_conn`` to ``A_ADDR``) keeps its release budget
with a lead of 1.70 ns: 6.43 - 1.70 - 0.26 - 4.0 + 0.58 = +1.05 ns.

At fast the lead comes to about 1.0 ns for 2.75 ns at slow (the root delay cells are 2.2 to 2.4 times faster). The
memory inputs' hold (about 0.45 ns) gains it, and the output registers' hold has 0.95 x 2.64 - 1.0 - 0.05 = 1.46 ns.
Each memory's lead, read slack and input slack are reported at slow and fast after the clock tree and after routing.

The clock multiplexer gives the fabric registers the core clock in shift mode. In release 2.3 its core input is taken
behind the root delay cells, which made the scan clock 1.15 ns late at the ingress capture registers; with 2.75 ns of
lead it would be about 2.05 ns late, and the hold repair on the 34 ingress inputs would take the tightest functional
setup (``ing_data[0]`` into ``ing_ready``'s scan input, +0.58 ns in release 2.3) to about -0.3 ns at both grades (N2).
The multiplexer's core input is therefore taken from the root delay chain, off the register tree. Taken at the root,
the fabric registers would be clocked about 2.3 ns at slow (1.0 ns at fast) before the core registers in shift mode,
and the hold that this makes on the fabric-to-core paths (the ingress FIFO's read data, the pointers' synchronizers,
the fabric reset's release) would need about 2.35 ns of delay cells at slow on each. Those cells stay in the
functional mode, where the same paths are bounded at 6.0 ns and had +1.25 ns in release 2.3, so they would break the
bound. The clock tree stage therefore takes the tap from the net of the chain furthest down it at which the scan
clock reaches the multiplexer no later than 1.15 ns after the fabric clock does in the functional mode
(``SHIFT_TAP_LATENESS``, release 2.3's lateness), which keeps the ingress pins' functional setup and about halves the
fabric-to-core shift hold. The stage reports the tap, its lateness and the shift-mode skew between the two register
trees, and the number of shift hold cells and the functional max-delay slack of each fabric-to-core endpoint are
read after the clock tree and after routing.

Request and return stages
~~~~~~~~~~~~~~~~~~~~~~~~~

The band of banks is 4 x 336.46 + 2 x 110 + 2 x 10 = 1,586 um tall (1,005 um in release 2.3). With release 2.3's
placement a return from the upper channel to a requester south of the band grows by about 630 um, and at 1.6 ns a
millimetre bank 0's return, +0.823 ns in release 2.3 (run 49's per-bank table), would come near -0.2 ns at 6.43 ns
(N3). The return registers of the requesters that read every bank (``egr_sched``'s entry registers and dequeue
registers, ``mgmt``'s return register) and the request registers of ``ing_proc``, which writes every bank, are
therefore placed in the spine at the band's middle, by a region of the placement that holds them (``SPINE_REGISTERS``,
at a density of 0.5); the last level of each return multiplexer follows its registers. The registers stay in their
units and no register is added, so the read latency is unchanged. The linker reads and writes only bank 7, so its
registers stay beside bank 7 and ``repl``, which takes its returned descriptor.

Each bank's output registers sit beside its ``A_DOUT`` pins in its channel, 401 um above or below the band's middle,
and their data bits spread over the 784 um edge, so the farthest bit of every bank is 1,264 + 401 = 1,665 um from the
return registers (the core's centre), the same for all eight banks, against about 1,710 um for bank 0 in release 2.3.
Without the region the farthest request wire would be a data bit of ``ing_proc``, north of the band, at the outer end
of a lower-channel bank (2,608 um); in the region it is 1,665 um, as for the returns. Read requests carry only address
and control, whose pins are near the middle of the edge.

The budgets take their fixed part from release 2.3's bank 0 return, +0.823 ns over about 1,710 um (run 49's
per-bank table): at 1.6 ns a millimetre that leaves 6.17 - 0.823 - 2.74 = 2.61 ns for the registers, multiplexer
and setup, which is used on both sides.

.. list-table:: Request and return budgets at 6.43 ns, slow, from the geometry (1.6 ns/mm, 2.61 ns fixed)
   :header-rows: 1
   :widths: 14 22 20 20 24

   * - Bank
     - Channel, middle (um)
     - Farthest request (um)
     - Farthest return (um)
     - Request / return slack (ns)
   * - 0, 1, 4, 5
     - upper, y = 1,666
     - 1,665
     - 1,665
     - +0.90 / +0.90
   * - 2, 3, 6, 7
     - lower, y = 863
     - 1,665
     - 1,665
     - +0.90 / +0.90
   * - 7, linker
     - lower, y = 863
     - about 800
     - about 800
     - +2.3 / +2.3

The region adds paths from its registers to the units' logic, which stays where connectivity puts it: from
``egr_sched``'s entry registers to the egress FIFO's write data (about 1.0 mm, 1.6 ns of wire) and from ``ing_proc``'s
cell words to its request registers (about 0.8 mm, 1.3 ns). Each starts at a register and has a whole cycle, about
3.9 ns after wire, register and setup. The per-bank table of the first placed and the first routed design replaces
these estimates, and the placed and routed setup from and to the region's registers is read at 6.43 ns.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Plan (um, core coordinates from its south-west corner)
   * - Core
     - square, side from 56% of the estimate (section Size): 2,528.6, on the site and row grid
   * - Band
     - 1,585.8 tall, centred: y = 471.4 to 2,057.2; banks 0 to 3 west (x = 0), 4 to 7 east (x = 1,744.1), top to
       bottom R0, MX, R0, MX
   * - Channels
     - 110 between facing banks: upper y = 1,610.7 to 1,720.7, lower y = 807.8 to 917.8; the inner banks back to back
       with two halos (20)
   * - Spine
     - 2,528.6 - 2 x 784.48 = 959.6 wide, x = 784.5 to 1,744.1; the return registers at its centre
   * - Corners
     - connection table north-west, pins down, y = 2,337.3; leaf tables south-east, pins up; 471 um of rows above
       and below the band for ``ing_rx``, the FIFOs, ``ing_proc``, ``mgmt``, ``repl``, ``egr_sched`` and ``egr_tx``
   * - Pad ring
     - die 3,261 (core + 2 x 366.5: seal ring and bond pads 140, pads 180, core ring 45, grid rounding); 2,621 of pad
       row on each side, 22 or 23 pads at a pitch of 114 to 119 (release 2.3: 97.5 to 102), in release 2.3's order
   * - Bond lengths
     - the die is 374 um wider than release 2.3's 2,887, so each bond pad stands 187 um nearer its lead than in release
       2.3 (the leads' inner tips are the package's), and the corner bonds' angle to the die edge is smaller; the
       bond pad centres are generated into the package document from the routed DEF

The floorplan, macro and pin placement, power grid, clock structure and spare insertion find their objects by query
(macros by master and instance name, pads by port) and take every figure from the outline and the macros: the band
and channels from the bank master's height, the spine from the core width, the region of the return registers from
the band's middle, the spare groups' channel offsets from the band's edges.

Power grid and IR estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 2.3's, drawn on the new outline: a TopMetal1 and TopMetal2 core ring fed by the four core supply
pairs, one on each side, TopMetal1 and TopMetal2 straps over the whole core at the same pitch, Metal1 rails, and Metal5
straps over each SRAM crossing its Metal4 supply pins. Release 2.3 drops 3.69 mV at 151.1 mW (runs 49 and 52). With the
same strap pitch the drop of a uniform load goes with its power and not with the core's side, and the pads' own straps
are 187 um longer: at an estimated 160 mW (6% more flops, the larger banks' read energy) the drop is about 3.9 to
4.6 mV, 0.4% of 1.2 V, against the 3% limit.

Spares
~~~~~~

The spare groups keep release 2.2's mix (one flip-flop, inverters, NAND2, NOR2 and multiplexers, with their ties) and
its rules: every register within 200 um of a spare flip-flop, every spare pin clear of other nets' Metal1 and Metal2,
spare flip-flop clocks tied high. The lattice radius stays 190 um. The channel groups stand at 150, 330, 560 and 700 um
from the core edge along each channel, as in release 2.2: the offsets follow the bank's width and pin edge, which the
1024x64 macro shares with the 512x64 (784.48 um, address and control pins at 376 to 408 um), and the channels are found
by query between facing banks. Release 2.2 has 74 groups on 3.13 mm\ :sup:`2` of core outside the
macros; the derivative has 6.39 - 2.42 = 3.97 mm\ :sup:`2`, about 94 groups.

Scan
~~~~

Four chains at 25 MHz, from ``ing_data[3:0]`` to ``egr_data[3:0]``, as release 2.3. With about 12,100 flops (section
Size) each chain holds about 3,025, so a load takes 121 us. Lockup latches stand where a chain passes between the
two trees.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part (estimate)
     - Flip-flops
     - Logic cells
   * - release 2.3 (its patched RTL synthesized for the change's equivalence proof, run 52)
     - 11,361
     - 32,048
   * - free-slot bitmap and its search (512 more slots)
     - +512
     - +1,200
   * - tenth slot bit: copy queue, merge queues (32 x 3), linker, ``ing_proc``, ``egr_sched``, ``mgmt``, crossbar
     - +190
     - +500
   * - eleventh count bit and wider compares
     - +5
     - +100
   * - total
     - 12,068
     - 33,850

The count is the synthesized netlist's logic cells, buffers and ties aside. The size ceiling of the limits is for
35,000 planned logic cells; the setting of 70,000 that the locked limits give is twice that (N5, not taken).

The first synthesis of the whole RTL (merge commit ``b0cf9f7``, run 53) gives 36,011 counted cells: 12,181 flops,
1,251 clock gates and 22,503 logic cells, with 3,130 buffers aside, and 875,969 um\ :sup:`2`. That is 2,161 cells
(6%) over the estimate and 1,011 over the 35,000 that the ceiling was planned for. Most of the gap is ``slot_pool``,
which grows from 3,229 cells to about 7,000 where the estimate allowed 1,200 more: each of the 1,024 bitmap flops
needs its own enable, free and reserve terms, and the two-level search adds its block summary. The flops are 113 over
the estimate (wider counts and wait lists that the estimate did not list). The design is neither padded nor cut to the
estimate.

Outline estimate
~~~~~~~~~~~~~~~~

Synthesized cells of about 0.852 mm\ :sup:`2` (release 2.3's 0.802 plus the flops and logic above), times release
2.2's growth of 1.36 for scan, clock tree, repair and spares, give 1.159 mm\ :sup:`2`. With the macros' 2.421
mm\ :sup:`2`, 56% needs a core of 3.580 / 0.56 = 6.394 mm\ :sup:`2`, a square of 2,528.6 um, and a die of 3,261 um,
10.64 mm\ :sup:`2`. The first placement is built on this core. The outline at RTL freeze is taken from the routed design
at 56% and joins the locked limits at this release's RTL freeze.

Outline from the first routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first routed layout (run 53, commit ``11e2503``, with the RTL of merge ``b0cf9f7``) holds 54,493 standard
cells with scan, clock tree, repair and 86 spare groups, covering 1.194 mm\ :sup:`2`, 1.36 times the synthesized
0.876 mm\ :sup:`2`, which is release 2.2's growth. With the macros' 2.421 mm\ :sup:`2` that is 3.615 mm\ :sup:`2`, 56.54%
of the estimated core of 2,528.64 x 2,528.82 um. At 56% it needs a core of 3.615 / 0.56 = 6.456 mm\ :sup:`2`: on the
site and row grid 2,541.12 x 2,543.94 um (5,294 sites, 673 rows), 6.464 mm\ :sup:`2`, 55.92%. With the core corner at
365.28 x 366.66 um and 365 um beyond its far edge, the die is 3,276 x 3,276 um, 10,732,176 um\ :sup:`2`, 15 um a side
above the estimate. The band, channels and spine follow from the core (spine 972.2 um), and each side keeps room for
its 22 or 23 pads at a pitch of 115 to 120 um.

The RTL did not freeze as it stood: placed timing between registers at slow at 6.43 ns, with ideal clocks and before
repair, was -0.46 ns (``ing_proc``'s framing backlog from the ingress FIFO's read side, 7.2% of the period, and a
counter's carry at -0.39 ns), over the aim of about 5%, although the clock tree stage's repair closed it (+0.10 ns)
and the routed design kept +0.19 ns. Section RTL freeze gives the changes and the outline from the frozen RTL's
routed design.

RTL freeze
~~~~~~~~~~

Three paths of run 53's placement were long in the RTL, and were changed (commit ``c8c0dc3``):

- ``ing_proc`` counted a framing error of a new cell in the cycle that it popped the cell's first word, through the
  ingress FIFO's read multiplexer and the high-fanout pop decision (-0.46 ns). The err flag is registered first, so
  the framing error count steps one cycle later.
- Each 32-bit event counter of ``mgmt_counters`` carried through all 32 bits in one cycle (-0.39 ns). A counter is now
  kept in three parts, bits 7:0, 15:8 and 31:16, with registered flags that say whether the low part is all ones or
  one short of it and whether the middle part is all ones; the carries come from the flags, and the value read is
  the same in every cycle. Assertions hold the flags to the parts and the parts' sum to the step.
- ``egr_sched`` decoded its word count to pick the egress FIFO's write word from fourteen sources, which then fans out
  to the FIFO's 32 entries (-0.30 ns, -0.57 ns in the first placement after the other two changes). A one-hot register
  beside the word count picks the word; an assertion holds it to the count.

Placement also changed (commit ``768b30c``): electrical repair and a sizing-only setup repair run before
legalization, so that placed timing reads cells sized for their loads. Without them the worst placed paths after the
RTL change were weak cells on long wires (-0.81 ns at ``mgmt``'s reply payload, with slews over 1 ns), which moved
from one placement to the next with no change in the logic.

Run 55 (commit ``768b30c``) built the frozen RTL through the filled GDS:

- synthesis: 36,104 counted cells (12,223 flops, 1,270 clock gates, 22,535 logic cells), 93 over run 53;
- placed, at slow at 6.43 ns with ideal clocks, scan flops, clock gates, OCV and uncertainty: between registers
  -0.34 ns (5.3% of the period, ``mgmt``'s reply payload from the command index), then -0.24 ns (``ing_proc``'s bank
  words); the memory reads miss by up to 1.92 ns, which the clock tree's lead takes up;
- after the clock tree's repair: +0.162 ns setup at slow and +0.100 ns hold at fast; routed after the ECO stage:
  +0.214 ns and +0.101 ns, with no router violation.

The RTL is frozen at commit ``c8c0dc3``, declared here with run 55's figures: every file under ``rtl/`` stays as it is
there through closure and the release, but for a change that a failing check asks for, which comes with its own review
and run. At the freeze the bench passes at both periods (16 of 16 runs; cell 23.14 and copy 22.78 cycles at 6.43 ns,
17.19 and 17.15 at 8.5734 ns; read latency 4 on every bank), lines 99.90% and branches 99.34% are covered, the reset
check and the bench in four states pass, and the placed netlist is proved equal to the RTL (the CI dry run of
``772d01b``, and run 55's sign-off). The mutant draw catches 25 of 30 (the bar is 26) and 17 of 20 in control logic:
the changed counters brought a survivor that needs 65,536 accepted cells, and of the others one is proved to change no
output (``make mutant-proofs``), one is argued so, and two touch only a memory's idle clock and a clock gate's test
pin. The run record of run 55 gives each; the miss stands in the pending list and is answered by better tests or
proofs, not by RTL changes.

Outline from the frozen RTL's routed design: run 55's routed layout holds 54,186 standard cells with scan, clock tree,
repair and 88 spare groups, covering 1.196 mm\ :sup:`2`. With the macros' 2.421 mm\ :sup:`2` that is 3.617
mm\ :sup:`2`, 56.56% of the estimated core. At 56% it needs 3.617 / 0.56 = 6.459 mm\ :sup:`2`, a square of 2,541.4
um: on the site and row grid (0.48 um sites, 3.78 um rows) the core is 2,541.12 x 2,543.94 um (5,294 sites, 673 rows),
6.464 mm\ :sup:`2`, 55.95%. A core of 5,295 sites and 672 rows would be 56.02%, over the target. With the core corner
at 365.28 x 366.66 um and at least 365 um beyond its far edges (369.60 um east, 365.40 um north), the square die is 3,276 x 3,276 um, 10,732,176
um\ :sup:`2`: the outline that run 53 gave, and 15 um a side above the estimate. It joins the locked limits with this
freeze, and the layout moves to it in the closure that follows.

Three faults found after the freeze (*Sungari-RME design review*, section Release 3.0: faults found after the RTL
freeze) changed ``rtl/`` twice. The first change mends two of them, so that the design is laid out once:

- ``EGRESS_LOST`` is counted from what left the chip. ``egr_tx`` keeps a 2-bit Gray count of the cells whose last word
  stayed on the bus for its whole cycle, cleared only by the chip reset, and ``egr_sched`` counts the cells written
  whole into the egress FIFO. As the FIFO's core side leaves a fabric reset, with the fabric side held in reset long
  enough for the count's synchronizer to settle, the difference is counted as lost and the write count takes the
  fabric count (commit ``bc41024``).
- The registers that drive the leaf tables' pins (``repl``'s walker, management access and copy credit) are cleared
  by ``core_sync_rst_n``, the core reset passed through two more flops, which falls at a clock edge, and every core
  clock gate stays open until it has risen (commit ``bc41024``). The copy credit's bound is asserted only out of reset
  (commit ``1214439``).

The second change mends the fault that the first left in the leaf path (commit ``8f431da``):

- ``mgmt``'s leaf request is cleared by ``core_sync_rst_n`` as well, and the leaf tables' write pin also needs
  ``core_edge_rst_n``, the first flop of that reset's chain, which samples the reset synchronizer at every edge. A
  request that the fall of ``rst_n`` leaves with mixed bits is loaded only at the edge whose setup window the fall
  reaches, and it arrives at the pin two edges later, when that flop is low.

The third change mends a fault that the first left between the two core resets (commit ``f5d4dfd``):

- The asynchronous core reset (``core_rst_n``) is released from the flop ``core_release``, which the synchronizer's
  output (``core_pad_rst_n``) clears and ``core_sync_stage[0]`` loads, so it rises at the same edge as
  ``core_sync_rst_n``. Released by the synchronizer alone, after an ``rst_n`` pulse shorter than a core cycle it had
  risen before ``core_sync_rst_n`` had cleared ``repl``'s walker and copy credit. The core now leaves reset two core
  edges later than before.

The derivative's RTL is that of ``f5d4dfd`` from then on, under the same rule. Its cell count is 36,325, 221 over the
frozen RTL. The bench's figures at 6.43 ns moved with the change (22.63 and 22.59 cycles per cell and per copy,
from 23.14 and 22.78), and those at 8.5734 ns and the read latency are unchanged. Run 60 laid it out from synthesis
on the same outline estimate and flow settings as run 55, with spare groups added in passes after legalization, and
with no ECO script of its own. The flow's routing ECO stage now routes a spare tie net that runs too close to
another group's pin before the other nets (commit ``66f0902``).

Verification
------------

The merge, queue and slot protocol is model-checked in Murphi: one model of its messages and one of the ingress and
linker pipeline, cycle by cycle. The self-checking top-level testbench drives both buses at their clocks, configures the
chip by management cells, and checks every egress cell against a reference model written from the interface
document. Each finding of the design review has a test or run, named in the design review table.

RTL freeze
----------

Release 2.1's RTL is frozen at commit ``f36409e``, release 2.0's RTL with a memory clock gate for each leaf table.
Release 2.0's RTL was frozen at commit ``ec8fd48``, the RTL of the layout signed off in run 23: release 1.2's RTL with
a clock gate of its own for each memory. Release 1.1's RTL was frozen at commit ``65bf1cd``, the RTL of the routed chip of run 5 and of the first whole sign-off (run 6).
From then on a change to ``rtl/`` must give its reason in the commit message: a sign-off or flow report, a design
review finding, or a failing test. A change is followed by the bench, the mutant and coverage checks, the equivalence
proof and a new layout.
