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

Review of the EFCI marking change
---------------------------------

The change of release 1.2 (*Sungari-RME interface*, section Congestion marking) and its plan (*Sungari-RME design
plan*, section Release 1.2) were reviewed against the requirements and the change as asked before the bench patch was
written, independently of the change's design. The review worked concrete cases through the RTL patch and through a
first trial of the ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Threshold 4, 507 single-leaf copies queued behind a held egress: the third cell's last word enters the egress
       FIFO on the edge where the fourth cell is decided, and its slot is freed only two edges later. The first
       wording of the decision point gave three different readings of *F* at 2\ *T* - 1 and 2\ *T*.
     - medium
     - The interface document says which slots *F* holds at the decision, cell by cell, that *F* is exact only while no
       cell arrives and no frame is discarded or aged, and which cells around a ``CTRL_WRITE`` may take either value.
     - ``marking_edge``: *F* held at 2\ *T* - 1 and 2\ *T* by open frames, the edge at two thresholds
   * - E2
     - The result register of ``CNT_READ`` changes in all 32 bits (index 12 read 0, now counter 12), but comparing
       the netlists by random simulation flagged 16 of them, so a patch built from it would read a wrong count.
     - high
     - Every changed register and every reused net is proved with z3 under the register's clock enable; the patched
       chip is proved equal to the patched RTL.
     - ``make eco-equiv``; sign-off ``equiv`` and ``rtl`` on the ECO (run 18); ``commands:marking`` reads counter 12
   * - E3
     - A new register hung on the nearest clock leaf with room: ``a_mark_set`` landed under the gate of the move into
       the writer, and in a trial under ``ing_proc``'s unit gate, so it missed the header word and counter 12 read 0.
     - high
     - A new register takes a net of its own chain of clock gates: the unit gate by name, an inferred gate by an enable
       proved equal to the new netlist's.
     - sign-off ``equiv`` (each register's clock) on the ECO (run 18); ``commands:marking`` and ``marking_edge`` read
       ``CELLS_MARKED`` after replication traffic
   * - E4
     - The new counter's 31-stage carry chain missed setup by 4.6 ns in the first trial, because the routing ECO stage
       of release 1.1 repairs only slew, load and hold.
     - high
     - The ECO repairs setup of the new logic on placement estimates with a 0.5 ns margin, with the release's cells
       locked; each new clock gate drives a clock buffer.
     - ECO layout and sign-off ``slack`` and ``clocks`` (runs 17 and 18)
   * - E5
     - The release bench has no marking test, so every mutant in the new logic survives.
     - medium
     - The bench patch adds the marking runs and model below.
     - sign-off ``bench`` and ``mutants`` on the patched copy (run 18)
   * - E6
     - The plan placed ``slot_pool`` and ``mgmt`` in the north-west; the routed chip has them in and beside the spine
       south of the band's middle, so the new path is about 0.4 mm long, not across the die.
     - low
     - The plan's macro placement section gives where the placer put the units.
     - ECO layout (run 17)
   * - E7
     - The plan did not say how the new clock gates' test enable is wired; tied low, counter 12's registers would be
       clocked in shift only when the shifted data happened to enable them.
     - low
     - New clock gates get ``scan_en`` on their test enable, as the scan swap does for the release's gates.
     - scan shift simulation of the ECO netlist with the traced chains (run 18)
   * - E8
     - The table row "any cell, marking disabled" contradicted "a copy written again keeps its decision" for a copy
       decided marked and restarted by a ``FABRIC_RESET`` after marking was turned off.
     - low
     - The row reads "decided while marking is disabled".
     - ``marking_fabric``
   * - E9
     - The first trial left two antenna violations on rerouted nets.
     - low
     - The ECO inserts antenna diodes on the new global routes before detailed routing, with the release's cells
       locked.
     - sign-off ``antenna`` on the ECO (run 18)

The review also worked these cases without finding a fault: what *F* holds (the leaving cell's own slot, a management
cell until two edges after its reply, the prefetched slot counted free); threshold 0, 255, 256 and 1023 (the 11-bit
compare cannot overflow); a ``CTRL_WRITE`` in mid-traffic; ``rst_n`` and ``FABRIC_RESET`` in mid-cell (a restarted
copy is decided and counted once, cells lost from the egress FIFO were counted when written); counting only the bits
the chip set; the counter's wrap, which is plain 32-bit addition and is not reached in simulation; the unit clock
gates, which are open for every load of the new registers; the new path's timing (+3.6 ns on ``a_mark``, +2.3 ns on
the egress FIFO's header bit in the review's timing of the first trial); the chains, all new registers beside
core-domain registers; the existing counters, whose resynthesized gating differs but whose logic the patch keeps,
proved equal; ``CTRL_READ``, the ``CTRL_WRITE`` reply and ``CNT_READ`` 13 to 15; and early discard, unchanged.
