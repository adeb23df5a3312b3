Design review
=============

The plan was reviewed against the requirements before design work started, and again later by a second reading of the
plan. The protocol models then found further cases. Each row gives the failing case, its severity, the fix now in the
design, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Keeping GFC while writing a 12-bit VPI overwrites VPI bits 11:8, so a leaf with VPI 0x1A5 sends on VP 0x0A5.
     - high
     - Headers are NNI. Egress replaces bits 31:4 with VPI and VCI and keeps PTI and CLP.
     - ``replicate``: VPIs of 256 and more, nonzero incoming top nibbles, all 32 header bits checked
   * - R2
     - Back-to-back cells of one merge connection: the second reads the table before the first's write-back, so the
       first drops out of its chain.
     - high
     - ``ing_proc`` forwards the merge state of the cell in flight, decided at the table read.
     - ``ingress_pipeline`` model; ``merge``: back-to-back frames at full rate after back-pressure
   * - R3
     - The crossbar's gate closes with the phase at 2, so a requester waits for ever or reads another requester's data.
     - medium
     - Phase counter and its copies on ungated branches; bank stages gated from the request one stage ahead.
     - ``latency``: idle counts that are not multiples of 4, then buffer reads; 100 idle cycles, then one cell;
       crossbar ownership assertion
   * - R4
     - Three interleaved 192-cell frames fill the buffer; every later cell is dropped and nothing is ever freed.
     - high
     - Early discard, discard on any dropped cell, frame limit, discard list drained without sending, two slots kept
       for management.
     - ``exhaust``
   * - R5
     - ``rst_n`` in mid-frame leaves open chains in the table, which later join other chains.
     - high
     - ``conn_table`` writes every entry to zero after each core reset, with ``ing_ready`` low for 512 cycles.
     - ``reset``
   * - R6
     - A fabric reset held by a register bit can never be cleared, because no management cell can arrive.
     - high
     - ``FABRIC_RESET`` is a pulse command; the reply follows the release.
     - ``fabric``
   * - R7
     - A fabric-alone reset leaves the FIFO pointers out of step, so stale and repeated words are sent.
     - high
     - Each FIFO is reset whole; its core side leaves reset after the fabric side's release returns through a
       synchronizer; the copy being written is written again.
     - ``fabric``: resets at several fill levels; port assertion that ``egr_valid`` changes only at ``egr_clk`` edges
   * - R8
     - A whole-entry management write in mid-frame strands the frame's slots; a header write splits a frame across two
       VCs.
     - medium
     - Masked configuration writes; a type or queue change discards the open frame; header writes wait for a frame
       boundary.
     - ``merge``: writes between cells of a 40-cell frame
   * - R9
     - 10 pF exceeds every output pad's rating, and the egress window is narrow.
     - high
     - 30 mA pads, outside pins listed as board loads, window reported at placement. The routed trial showed no
       window left with the clock forwarded on the launching edge, so ``egr_clk`` is forwarded inverted and its one
       net is delayed to centre the window.
     - placed timing report and routing trial (run 3); routed egress window with the inverted clock (run 5)
   * - R10
     - SRAM input hold fails at both corners with balanced clocks.
     - medium
     - Each SRAM clock taken early, one tree level above its registers; remaining hold cells counted.
     - hold to every SRAM input after the clock tree (not yet run; placed figures with ideal clocks in the run records)
   * - R11
     - The cell budget closes only low in the merge queue range.
     - medium
     - The count is the synthesized logic cells, buffers and ties aside; enabled banks are clock-gated by synthesis;
       ties are shared.
     - synthesis cell report, split into flops, logic, clock gates, ties and buffers

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A cell with 1,024 leaves keeps the walker busy for 20,480 cycles; the next replication cell has nowhere to wait,
       so ingress stalls with most slots free.
     - high
     - Waiting replication cells are a list linked through their descriptors; ingress never waits for the walker.
     - ``replicate``: a 1,024-leaf cell followed by other traffic with ``ing_ready`` high
   * - S2
     - Three merge frames whose sources fail before end of frame hold 510 slots for ever.
     - high
     - An age walk discards any open frame that receives no cell for two passes.
     - ``age``
   * - S3
     - A fabric reset in mid-cell loses the cell's slot and leaves its table entry locked.
     - high
     - The partial cell ends through the framing-error path before the FIFO leaves reset.
     - ``fabric``
   * - S4
     - A replicate connection with no leaves loses a slot for every cell.
     - high
     - Such cells are dropped before a slot is taken; the leaf count is 11 bits.
     - ``commands``
   * - S5
     - The ``egr_ready`` synchronizer stops with ``egr_tx``'s clock and later reports an old ready.
     - medium
     - The synchronizer is on the ungated fabric branch.
     - ``backpressure``: ready falls while ``egr_tx`` is idle
   * - S6
     - The plan does not say whether ready stops words or cells, or how many words may follow its fall.
     - medium
     - On both buses ready permits a cell to start, a started cell finishes, and at most 17 words follow a fall.
     - ``backpressure``: late starts on ingress; port assertion on egress

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A queued wait-list link write lands on a slot that was freed and reused, splicing two lists.
     - high
     - The walker takes a cell only once no link write to that slot is pending.
     - ``queue_protocol`` model
   * - M2
     - The head of the wait list, known from the push, has no known next slot.
     - high
     - A take that needs the head's descriptor waits for that read, which follows every earlier link write.
     - ``queue_protocol`` model
   * - M3
     - A merge connection disabled and enabled again in mid-frame sends the frame's tail as a frame.
     - medium
     - Rule for the host: enable a merge connection at a frame boundary of its source.
     - ``queue_protocol`` model; interface document
   * - M4
     - A queue's tail moves before its link write, so a dequeue of the old tail reads no next slot.
     - high
     - Tail and count change in the cycle the link write registers; the linker never links behind a tail being read.
     - ``queue_protocol`` model
   * - M5
     - A frame whose first cell is dropped leaves without it.
     - medium
     - A dropped cell of a merge connection starts a discard whether or not a frame is open.
     - ``queue_protocol`` model
   * - P1
     - The forwarding decision taken when the entry returns misses a write-back made in the same cycle.
     - high
     - The decision is latched at the table read.
     - ``ingress_pipeline`` model
   * - P2
     - A management write computed from a stale entry loses a chain.
     - high
     - The entry is locked for the whole read-modify-write of a management write.
     - ``ingress_pipeline`` model
