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

Release 2.0: the 155.52 MHz grade
---------------------------------

The job's targets were reviewed against the requirements and the run records before the plan's change, and the change
(*Sungari-RME design plan*, sections Memory clock lead and Release 2.0) was reviewed again, with concrete cases at
6.43 ns worked at slow and fast on the routed trial of run 20.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The bench drives 14-word cells on the 100 MHz buses, 140 ns a cell; at 6.43 ns it gives about 22.7 cycles a
       cell against a bound of 20 cycles, whatever the design.
     - high
     - The 155.52 MHz grade's bound is in time: at most 171.46 ns a cell and a copy. The 116.64 MHz grade keeps 20
       cycles.
     - bench at both periods: 22.68 and 22.56 cycles at 6.43 ns (145.8 and 145.1 ns), 17.08 and 17.04 at 8.5734 ns
   * - G2
     - With ideal clocks every read stage at slow is 6.43 - 0.26 - 6.89 - 0.31 = -1.03 ns before wire, which no
       four-cycle RTL can clear, so the placement gate could not be judged.
     - high
     - The trial modelled the lead as clock latency on the memory pins, then ran through the clock tree.
     - run 20, trials b to g
   * - G3
     - The flow aimed the memory clocks 0.8 ns early, never across a clock gate; the connection table got 0.38 ns in
       release 1.1, and at 6.43 ns its read would miss by 0.65 ns and a bank's by 0.31 ns.
     - high
     - Each memory has its own gate on the free clock, a tree of its own, and delay cells at the register tree's root
       until each has its planned lead (1.6, 1.55 and 1.45 ns at slow); the connection table read gains no cycle.
     - the clock tree stage's lead table and the routed read slack (runs 20 to 23)
   * - G4
     - At 56.00% of the kept core, any cell added for speed lifts utilization above the 56% that sized the die.
     - medium
     - The die and core stay; utilization is reported against 56% up to the floorplan check's 59%, as a stated
       departure.
     - ``check-floorplan`` and the routed utilization (run 23)
   * - G5
     - With the mutant draw's seed 6 the reset run fails with no mutant on; 200 ``egr_clk`` rises in 200 ``ing_clk``
       cycles mean the shift-mode clock multiplexer passed ``ing_clk``.
     - low
     - Diagnosed at the multiplexer's select in the check's reading: the fault is in the simulation of the check's
       mutant netlist, not in the RTL (run 23 record). No pending row, since the default draw passes.
     - the mutant check with seeds 6, 2 and 13 on the release 2.0 RTL (run 23)
   * - G6
     - The lock check fails every landing until the fold of release 1.2 and the new limits file are in.
     - low
     - The first landing holds both; releases 1.1 and 1.2 keep their records (runs 14, 15, 18 and 19).
     - ``signoff lock`` in CI
   * - S1
     - In shift mode the clock multiplexer's core clock input sits behind the delay cells at the register tree's
       root, so the scan clock reaches the ingress capture registers 1.15 ns later at slow (0.48 ns at fast); the plan
       said no port budget moves. Shift hold at slow binds on every ingress pin, and hold repair puts two to seven
       delay cells on each.
     - medium
     - The plan states the move and its cost; every path still meets, the worst functional setup through those cells
       being +0.58 ns.
     - shift and func timing of the ingress pins in the routed trial (run 20) and at sign-off (run 23)
   * - S2
     - The farthest banks' return stage is far tighter than the plan's 3.3 ns: bank 4's path to ``egr_sched`` takes
       4.85 ns through an ``a22oi_1`` and a ``nand4_1`` on long wires, +0.57 ns on nominal wires; at sign-off, with
       the wires scaled by 1.12, it failed by 0.13 ns (run 21).
     - medium
     - The routing ECO stage times each corner on sign-off's scaled wires and repairs setup there; the plan gives the
       figure.
     - sign-off slack (run 23) and the per-bank table at 6.43 ns
   * - S3
     - The leaf tables' lead was planned on a read 0.1 ns faster than the 512x64's, where the kit gives 0.035 ns; the
       derate on a lead measured from late arrivals takes about 0.32 ns, not 0.23 ns; and the shared leaf gate drives
       two buffers over 420 um, so the leaf reads are the tightest of the chip (+0.335 ns).
     - medium
     - The plan's figures are corrected. The leaf tables keep one gate: their reads meet at sign-off, and a gate for
       each is left for a later change.
     - routed leaf read slack and the lead table (runs 20 and 23)
   * - S4
     - The plan's input budgets used a setup of 0.39 ns for every memory pin (``A_ADDR`` has -0.58 ns) and said the
       bank inputs use about 0.6 ns, where ``input_valid`` reaches ``A_MEN`` in 2.34 ns.
     - low
     - The plan gives the kit's setups and the routed path delays.
     - routed input-stage slack, +0.71 ns or more (run 20)
   * - S5
     - Wording: both macros read in 6.38 to 6.56 ns; the delay cells step 0.4 ns; the bank gate is enabled one stage
       ahead; the worst counter is ``cnt_cells_marked``'s at +0.25 ns; the egress FIFO sees the read pointer two
       fabric cycles late.
     - low
     - Corrected: 6.42 to 6.56 and 6.38 to 6.52 ns; 0.19 to 0.30 ns; enabled by ``input_valid``; +0.39 ns after the
       tree and +0.64 ns routed (``cnt_cells_sent``); synchronized on the core clock.
     - the plan

The second review also worked these cases without finding a fault: every memory's read at slow (+0.33 to +0.67 ns)
and hold at fast (+1.36 to +1.51 ns); memory input hold at fast (+0.40 to +0.67 ns); the memory gates' enables (+0.93
ns or more at slow, hold +1.06 ns or more at fast, latch-based gates so no glitch); ``rst_n`` and the clock-domain
crossings, whose bounds ignore clock latency; the request stage (+1.16 to +1.48 ns); the frame arbiter (+3.17 ns);
the scan chains through the new gates; the FIFOs with the faster core; throughput in time; die and core.

Release 2.1: spare cells
------------------------

The plan's section Release 2.1 (spare groups, their places and clocks, the area for them, the leaf table gates and
the metal-only change) was reviewed against the requirements and the release's targets by a reviewer with no part in
it, who worked the cases on run 23's routed database. H1 to H5 were known before the review; R1 to R8 are the review's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The spares (about 19,500 um\ :sup:`2`) cannot fit the 3,507 um\ :sup:`2` that run 23 left under 56%.
     - medium
     - Tie cells are shared before the spares go in; 56.00% is held by the floorplan check, or the routed figure
       stands in the pending list with its cause.
     - floorplan check at placement (CI) and on the final DEF: 56.11% routed, 55.66% without spares (runs 25 and 26),
       held open in the pending list
   * - H2
     - The 200 um bound cannot be met in the SRAM channels from outside them: the bank registers at a channel's
       core-edge end lie about 211 um from any outside row.
     - medium
     - Fixed groups in each channel, placed before global placement, counted in the channel's pins.
     - floorplan check's bound in the channels, 177.0 um at most; no global route overflow (run 26)
   * - H3
     - A metal-only change cannot add antenna diodes.
     - high
     - Two diodes in every group, wired to a changed net, or a layer change.
     - antenna checks of the metal-only trial, the stricter deck included (run 28); no changed net failed, so the
       diode path has not run
   * - H4
     - The router moves other nets' wires, fixed or dont_touch, and the base layers cannot then be repaired.
     - high
     - Changed nets are routed in a scratch session with every other net held as special wiring, and spliced back;
       the base layers of both GDS files are compared by XOR.
     - the trial's 12 rerouted nets, slack against release 2.1, and the XOR (run 28)
   * - H5
     - A spare flip-flop on a fixed branch cannot serve a register under another gate.
     - medium
     - Spare flip-flops on the free trees, each with a multiplexer to build the enable; the bound is per clock.
     - floorplan check; the trial's equivalence (runs 26 and 28)
   * - R1
     - The recovery named (ties 12,229 um\ :sup:`2`, S1's hold cells 2,654 um\ :sup:`2`, the 3,507 um\ :sup:`2` left)
       is 1,740 um\ :sup:`2` short of 82 groups of 239.5 um\ :sup:`2`, 56.04% routed, before the tree's buffers for
       the new sinks.
     - high
     - The plan gives the figures: smaller spare flip-flops (``sg13g2_dfrbpq_1``), a lattice of 190 um, shared ties,
       power recovery in the clock tree stage's repair, and the rest as a pending row if the routed figure is over.
     - routed utilization with spares, 56.11% (runs 25 and 26), in the pending list
   * - R2
     - A spare register on the free tree that feeds a register behind a unit gate misses hold: its clock arrives at
       about 1.78 ns at slow against 3.3 ns, about -0.9 ns at slow and -0.5 ns at fast, and no delay cell may be
       added.
     - high
     - The plan gives the hold budget: a change takes the delay from spare gates on the way, or moves the spare's clock
       pin onto a leaf net of the target unit's tree with room under the fanout limit. No spare delay cell is added.
     - not exercised by run 28's trial, which used inverters only; release 2.2 ties the spare clocks, and its trial
       clocked a copy register from its gate's leaf with hold of +0.171 ns or more on that leaf's sinks (run 43)
   * - R3
     - Channel groups at 160, 560 and 700 um leave 53 channel registers 201 to 237 um from a group, at 325 to 396 um
       from the core edge, and the edge-end registers at 194 um, over the placement bound.
     - high
     - Four groups a channel, at 150, 330, 560 and 700 um, clear of the address and control pins.
     - floorplan check's bound on every register: 192.7 um core, 191.1 um fabric (run 26)
   * - R4
     - Taking the clock multiplexer's core input ahead of the root delay cells (S1) moves shift-mode hold onto 42
       paths from fabric registers into core registers' data pins at slow (13.5 ns in all) and 35 at fast, among them
       the Gray pointer synchronizers' first stages.
     - medium
     - The multiplexer stays where it is; S1's hold cells are not counted as recovered area.
     - shift-mode hold at sign-off (run 26)
   * - R5
     - The ``[frozen]`` table named Metal1 to Metal5 and Via1 to Via4 under ``layers``, which lists what must not
       change, so the trial's first rerouted net would fail it and the top layers would go unchecked.
     - medium
     - ``layers`` names TopVia1, TopMetal1, TopVia2 and TopMetal2; the Metal5 straps are compared as special wiring.
     - the trial's frozen check (run 28)
   * - R6
     - Channel groups placed at the floorplan stage pass through scan insertion, which swaps their flip-flops for scan
       flip-flops with no place or status, and scan stitching then chains them.
     - medium
     - Channel groups go in at the placement stage, after scan insertion and before global placement.
     - floorplan check: no spare scan flip-flop, chains of 2,839 to 2,841 flops (run 26)
   * - R7
     - Slack elsewhere cannot equal release 2.1's exactly after a reroute, since coupling to neighbours changes; the
       rerouted net count leaves out the tie nets (four nets a unit in the trial, twelve in all).
     - low
     - A tolerance of 5 ps, never below zero; the tie nets are counted.
     - the trial's slack comparison and its goals (run 28)
   * - R8
     - One ``sg13g2_tielo`` drives all 28 tied inputs of a group, against the kit's fanout of 8.
     - low
     - Four tie cells a group, at most eight inputs each.
     - floorplan check: tied inputs and tie fanout (run 26)

The metal-only trial then showed two weaknesses of the stage that the review had not named. In 52 of the 84 groups the
release's Metal1 or Metal2 wiring runs within 0.2 um of a spare inverter's output pin, so a change may find its
nearest group unusable; the trial's picker takes only groups whose outputs are clear. And nets in the crossbar that
are weakly driven and heavily loaded moved by up to 18.4 ps when a changed net was routed beside them, until the held
Metal4 and Metal5 wires were widened by one track in the scratch session; Metal2 and Metal3 are not guarded (a trial
on run 25's layout, in the record of run 28).

Release 2.2: area recovery and spare reach
------------------------------------------

The plan's section Release 2.2 (the area account, the sources, the tied spare clocks, spare reach and the checks) was
reviewed against the requirements and the release's targets by a reviewer with no part in it, who worked the cases on
run 29's database and on the first integrated layout (run 31). J1 to J5 were known before the review; K1 to K3 are the
review's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - J1
     - Recovering 7,000 um\ :sup:`2` from 56.11% gives 55.96%, and 0.05 points of movement from one placement to the
       next takes it to 56.01%. Tying the spare clocks removes at most the tree below them.
     - high
     - The plan aims at 7,700 um\ :sup:`2` or more, and detailed routing starts only at 55.94% or less at global route.
     - the account at global route and the routed figure (runs 39 and 41: 55.86% and 55.88%)
   * - J2
     - Obstructions over every spare pin also stop the groups' own tie nets: 28 tied inputs a group (30 with tied
       clocks) are reached from Metal2, and obstructions added only at detailed routing are missing from the global
       routes (67 Metal2 tracks a group, 268 of the 1,634 along a channel).
     - high
     - Obstructions go over the pins at the routing ECO, after the tie nets are routed, less the groups' tie wiring;
       the check leaves out a pin's own net and its group's tie nets, which a change that uses the group routes again.
       Obstructions over the outputs from global routing on were tried and stopped the tie nets (runs 31 and 32).
     - floorplan check ``--routed`` on the final DEF: no spare pin intruded (run 41)
   * - J3
     - Tied spare clocks pass the sign-off command whatever happens, since it skips constant clock pins, and they fail
       the floorplan check's free-tree rule for all 168 spare flip-flops and then its reach rule for every register;
       both low tie cells already drive 8 pins.
     - medium
     - Clock pins on the first high tie (8 pins); the check's rules rewritten: the clock pin on a high tie of the group,
       a spare flip-flop within 200 um of every register, and a leaf of the register's innermost gate within the budget.
     - ``spare_clock_broken`` in ``make check-cases``; floorplan check on the final DEF (run 41)
   * - J4
     - A spare flip-flop's clock connection of 200 um adds about 29 fF of wire and 2.6 fF of pin to its leaf, 19 ps at
       slow and 8 ps at fast on a ``sg13g2_buf_8``, 76 and 33 ps on a ``sg13g2_buf_2``, outside the data cones that the
       slack comparison follows.
     - medium
     - A budget in the plan (leaf driver and wire length); the slack comparison counts the sinks of a changed clock net
       as changed, held to the routing ECO's hold margin.
     - the metal-only trial's slack comparison: the leaf's sinks held setup and hold (run 43)
   * - J5
     - Synthesis gives banks of 8 or more enabled bits a gate of their own under the unit gate, with no hold
       multiplexer, so a copy on the unit gate's leaf loads every enabled cycle while the original holds.
     - medium
     - The copy goes on a leaf of the innermost gate on the original's clock path, traced through every gate.
     - the metal-only trial's equivalence, which passed with scan_en at 0 (run 43)
   * - K1
     - With leaves clustered at 8, the kit's fanout limit, 787 of the 1,660 leaf nets of run 31 carry 8 loads, and
       439 innermost gates (3,960 registers) have every leaf full, so 5,358 registers have no leaf with room.
     - high
     - Leaves of the register tree take at most 7 sinks.
     - floorplan check ``--routed`` on the final DEF: every register has a leaf at its innermost gate (run 41)
   * - K2
     - The budget named only ``sg13g2_buf_8`` and ``sg13g2_buf_2``, while the tree uses ``sg13g2_buf_1`` as well:
       200 um on a ``sg13g2_buf_1`` leaf delays its sinks by 145 ps at slow and 61 ps at fast, more than the fast hold
       slack of release 2.1's routing ECO (+0.079 ns) over its 0.05 ns margin.
     - medium
     - The register tree is built without ``sg13g2_buf_1``, so a connection of 200 um adds at most 76 ps at slow and
       33 ps at fast; the check holds the leaf's driver and the wire, and the trial's slack comparison the hold.
     - floorplan check ``--routed`` (run 41); the trial's slack comparison (run 43)
   * - K3
     - On run 29's routed DEF, 270 of the 749 nets too close to spare pins are the groups' own tie nets. Routed again at
       the ECO under obstructions cut to their old wires, they could reach their inputs only where they ran before.
     - medium
     - The groups' tie nets are left out of the rule and are not routed again; the obstructions leave room round them.
     - the routing ECO's router check and the floorplan check ``--routed`` (run 41)

Release 2.3: selective CLP-1 discard
------------------------------------

The plan's section Release 2.3 (the RTL change, the nets of release 2.2's netlist, the spare groups, the new register's
clock, the timing of the changed paths and the slack comparison) was reviewed against the requirements and the
release's targets by a reviewer with no part in it, who traced the nets in release 2.2's netlist and worked the cases
on the first routed layout of the change (run 44). L1 to L3 were known before the review; M1 to M8 are the review's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - On a changed DEF the floorplan check reports a used spare's output as driving a net, its flip-flop clock as off
       a high tie and its inputs as off the ties, and its clearance rule lets a used gate's own input net intrude on
       its output; the metal route puts no obstruction over unused spare pins.
     - high
     - The check reads the change list and the route's diodes: a listed pin must be on its listed net, every other
       spare pin keeps the release rules, and at a used cell's pins the nets of that cell's own pins are exempt. The
       route obstructs the pins of every group that the change leaves unused.
     - cases ``spare_reconnected`` and ``spare_change`` in ``make check-cases``; the check with the change list on
       the final DEF in ``make signoff``
   * - L2
     - The diode repair joins the nearest free diode of any group, measured from the net's first pin, and leaves that
       group's tie wiring held beside it, or reroutes it outside the goal; the path has never run.
     - medium
     - The diode is taken nearest the gate input that the antenna report names, from a used group within 50 um or
       else the nearest group, whose four tie nets are then routed with the change and counted in ``nets.txt``; the
       diode is written to the route's diode list, which the check and the splice read.
     - ``make metal-diode-case``: two diodes joined 5.8 and 1.7 um from their failing inputs, four tie nets added,
       clean after one round
   * - L3
     - A spare register on an ungated leaf with a hold multiplexer misses hold at fast by 0.3 to 0.4 ns.
     - medium
     - The register sits on a leaf of the control register's innermost gate, D straight from the write data, and the
       sinks of that changed leaf are held to 0.05 ns of hold at fast.
     - the slack comparison's changed-clock rule (run 47) and sign-off at fast (runs 48 and 49)
   * - M1
     - The estimated costs leave out the second multiplexer's select arc and the wire added to the tapped nets:
       ``result_low[30]`` drops from +1.143 to +0.182 ns at slow at 6.43 ns on run 44, 0.962 ns against the plan's
       0.4 to 0.5, and becomes the chip's worst setup endpoint.
     - medium
     - The reply cone moves to ``spare_37``, 100 um from the reply register and under 110 um from every net it taps
       (276 um from ``spare_56``); the measured slacks replace the estimates in the plan.
     - the changed layout's slack tables (runs 46 and 47) and sign-off (runs 48 and 49)
   * - M2
     - Tapping ``_03527_`` adds about 0.05 pF to an ``sg13g2_a21oi_1`` in the enable cone of the six decision clock
       gates: each gate's enable loses 0.253 ns at slow, ``clockgate$_359`` from +0.721 to +0.468 ns, outside the
       four endpoints of the plan's table.
     - medium
     - The plan lists the endpoints in the fan-out of every tapped net with their release and changed slack; each
       keeps the setup margin of 0.15 ns. No buffer is added, as the slack stays over three times the margin.
     - the slack comparison, whose changed cones hold these endpoints to sign-off's bars (run 46)
   * - M3
     - On run 44, 961 nets are coupling-changed, 76 of them clock nets; ``clknet_2_0__f__00714_`` changed by 7.4 fF
       and 10,119 of the 11,508 registers lie below it, so walking the tree from a coupled clock net marks most
       endpoints changed and hides their moves.
     - medium
     - A coupled clock net makes endpoints changed only through the clock arrival measured at each register's clock
       pin: registers whose arrival moved by more than 1 ps mark the endpoints they capture and launch.
     - the slack comparison on runs 43 and 46, and its case in ``make metal-cases``
   * - M4
     - A coupling-changed endpoint at +0.003 ns that moves by -5 ps ends at -0.002 ns and passes the second clause.
     - low
     - Such an endpoint passes only when it moved by 5 ps or less and stays at or above 0, or meets both margins;
       the changed-clock endpoints meet the setup margin as well.
     - its case in ``make metal-cases``
   * - M5
     - Obstructions only over unused groups leave 17 unused cells of the used groups open while their tie nets and
       the new nets are routed beside them.
     - medium
     - The route runs in two stages: the used groups' tie nets first, then the signal nets with obstructions over
       every unused spare pin, those of the used groups included, less the new tie wiring. The one-stage route of
       run 45 left 11 spare pins intruded by 6 nets; the two-stage route left none.
     - the floorplan check with the change list on the final DEF (runs 45 and 46)
   * - M6
     - The sign-off configurations' goal of rerouted nets was 0, and no forced case runs the diode path.
     - medium
     - The goal is the route's count: 20 signal nets and the tie nets of the three groups used, 32, with a joined
       diode's group added; the forced case is L2's.
     - goals in sign-off (run 48); ``make metal-diode-case``
   * - M7
     - The new register's hold was estimated from a scan flip-flop's (+0.463 ns); run 44 gives +0.347 ns at fast.
     - low
     - The estimate is replaced by the measured figure of the spare ``sg13g2_dfrbpq_1``.
     - the slack comparison's changed-clock rule (run 46)
   * - M8
     - The plan counted ten spare cells where the change uses nine, gave ``_17577_`` three loads where it has four, and
       said that fill stays as release 2.2, where the metal fill of Metal1 to Metal5 is drawn again.
     - low
     - Corrected in the plan.
     - the change list (9 cells) and the base-layer XOR's list of changed layers (run 46)

Release 3.0: the 1,024-cell derivative
--------------------------------------

The plan's section Release 3.0 (memories, widened fields, merge state packing, read and input stages, request and
return stages, floorplan, grid, spares, scan, size and outline) was reviewed against the requirements and the
derivative's specification by a reviewer with no part in it, who worked the cases by hand from the plan, release 2.3's
RTL, the macros' Liberty and release 2.3's routed reports. N1 to N5 were known before the review; P1 to P6 are the
review's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - A 10-bit free-slot count wraps to 0 at 1,024 free slots, so after a core reset the first management cell is
       dropped as finding no slot and the chip can never be configured.
     - high
     - An 11-bit count (0 to 1,024, reset 1,024) with 11-bit compares.
     - bench ``fill``: a management command as the first cell after a core reset and again after the chip drains
       from more than 512 stored cells; ``FREE_READ`` at idle (1,023), one short of full (2) and full (1)
   * - N2
     - The larger memory lead, made by delay ahead of the register trees, reaches the fabric registers in shift mode
       through the clock multiplexer and makes the scan clock about 2.05 ns late at the ingress capture registers
       (1.15 ns in release 2.3); the hold repair on the 34 ingress inputs then takes the tightest functional setup
       (``ing_data[0]`` into ``ing_ready``'s scan input, +0.58 ns in release 2.3) to about -0.3 ns at both grades.
     - high
     - The multiplexer's core input is taken ahead of the added delay, from the root delay chain, and the shift-mode
       hold that this makes on fabric-to-core paths is repaired on those paths (with P4's limit on the tap).
     - placed and routed timing of the ingress inputs in both modes; the shift-mode skew between the two register
       trees in the clock tree stage's report
   * - N3
     - The far channel's return to a requester south of the band grows by about 630 um, which at release 2.3's 1.6 ns
       a millimetre puts bank 0 near -0.2 ns at 6.43 ns.
     - medium
     - The reading requesters' return registers and their last multiplexer level sit in the spine at the band's
       middle (with P1's request registers); the plan gives every bank's request and return budget from the
       geometry.
     - the per-bank table at 6.43 ns from the first placed and the first routed design
   * - N4
     - The lead is measured on late arrivals, so with about 0.8 ns added ahead of the register trees the read needs
       1.93 + 0.42 + 0.24 = 2.59 ns of lead.
     - medium
     - A planned bank lead of 2.75 ns at slow, inside 2.65 to 3.0 ns (the input stage allows about 3.33 ns); the
       connection table and leaf tables held to their release read slack (1.70 and 1.60 ns), with delay cells
       ahead of their gates.
     - each memory's lead, read slack and input slack at slow and fast after the clock tree and after routing
   * - N5
     - The size setting of 70,000 is twice the derivative's own estimate of 35,000 cells, against 60,000 for the
       base chip.
     - low, not taken
     - The first synthesis gives the count, and the plan explains any gap from the estimate.
     - the first synthesis's cell report
   * - P1
     - The budget's fixed part of 1.15 ns contradicts its own calibration: release 2.3's bank 0 return (+0.823 ns
       over about 1,710 um at 1.6 ns/mm) leaves 2.61 ns, so every return at 1,665 um has about +0.90 ns, not +2.36.
       With only the return registers moved, ``ing_proc``'s write data still runs 2,608 um to the far end of banks
       2, 3, 6 and 7, which gives 6.17 - 2.61 - 4.17 = -0.61 ns.
     - high
     - ``ing_proc``'s request registers (valid, bank, address, write data, link) join the region at the band's
       middle, so that every request is at most about 1,665 um; the budget table uses the anchored fixed part on
       both sides.
     - the per-bank table at 6.43 ns, slow, from the first placement and the first route, with the worst request
       endpoint of each lower-channel bank
   * - P2
     - The plan widens the descriptor's next slot to 10 bits without a layout: at bits 9:0 it overlaps the
       end-of-frame bit 9, so a next slot of 512 to 1,023 reads as the end of a frame, and the link write's mask stays
       bits 8:0, so a link to slot 700 stores 188. Several slot fields (the discard list, the replication wait list,
       ``ing_proc``'s pending and link slots) were not listed.
     - medium
     - The descriptor is next slot 9:0, end of frame 10, leaf base 20:11, leaf count 31:21; the link mask covers bits
       9:0; every reader of the next slot takes 10 bits; every slot field of every unit widens.
     - bench ``fill`` and ``merge_long``: chains, the discard list and the wait list through slots 512 to 1,023 with
       more than 512 slots in use, ``BUF_READ`` of bank 7 for such a slot, and every frame leaving whole
   * - P3
     - Moving the return registers to the core's centre adds paths from them to their requesters' logic that the
       plan does not budget: to ``egr_sched`` about 1.0 mm, and to ``repl`` (the linker's returned descriptor) about
       1.8 mm, which leaves about 0.65 ns for ``repl``'s logic.
     - medium
     - The linker, which reads only bank 7, keeps its registers beside bank 7 and ``repl``; the paths from the
       region's registers into ``egr_sched`` and into ``ing_proc``'s request registers are budgeted in the plan.
     - placed and routed setup at 6.43 ns, slow, from and to the region's registers
   * - P4
     - With the shift clock's tap at the root, the fabric registers are clocked about 2.3 ns (slow) before the core
       registers in shift mode, and the shift hold repair on the fabric-to-core paths (the ingress FIFO's read data,
       the pointers' synchronizers, the fabric reset's release) adds about 2.35 ns at slow, which stays in the
       functional mode and takes paths bounded at 6.0 ns (+1.25 ns in release 2.3) past the bound.
     - low to medium
     - The tap is taken from the net of the root delay chain furthest down it at which the scan clock reaches the
       multiplexer no later than 1.15 ns after the fabric clock does in the functional mode, release 2.3's lateness.
     - the clock tree stage's report of the tap; shift hold cells and the functional max-delay slack of each
       fabric-to-core endpoint after the clock tree and after routing
   * - P5
     - The plan says that discarding is set only as a frame is closed, but ``FABRIC_RESET``, the no-slot drop and the
       early discard of a first cell set it with no frame open; a model that follows the stated rule predicts no
       discard after ``FABRIC_RESET`` on an idle merge entry.
     - low
     - The plan states the rules as used: a write with open 1 writes the shared bit as age, a write with open 0 as
       discarding, and the bit is decoded under open only; the writes that set discarding are listed.
     - bench ``reset_full`` (``FABRIC_RESET`` with 600 cells stored, then ``CONN_READ``) and ``age_open``
   * - P6
     - ``FREE_READ`` described as the count "less the management cell's own slot" can be built as a subtraction,
       returning 1,022 at idle.
     - low
     - ``FREE_READ`` returns the free count as the slot pool gives it, which already leaves out the cell's own slot.
     - bench ``fill``: ``FREE_READ`` at idle (1,023), full (1) and one short (2)

Release 3.0: faults found after the RTL freeze
----------------------------------------------

Two faults were found in the frozen RTL (``c8c0dc3``) after run 55 had laid it out. Both were also in release 2.3.
They are mended in one RTL change after the freeze (*Sungari-RME design plan*, section RTL freeze), laid out in
run 58. A third fault was left by the fix of F2 and is mended in a second change, laid out in run 59, and a fourth,
also left by that fix, is mended in a third change, laid out in run 60.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - ``EGRESS_LOST`` took the cells lost at a ``FABRIC_RESET`` from the egress FIFO's fill as its write side saw it,
       through the read pointer's synchronizer and two more registers. The last three or four words that the fabric
       side had sent still counted as held, so a copy cut after 1 or 2 words (3 at 6.43 ns) was counted and one cut
       after 4 to 13 words was not, while ``CELLS_SENT`` counted it every time.
     - medium
     - The fabric side keeps a 2-bit Gray count of the cells whose last word stayed on the bus for its whole cycle,
       cleared by the chip reset alone. The core side counts the cells written whole, and as the FIFO's core side
       leaves reset it counts the difference into ``EGRESS_LOST`` and takes the fabric count as its own.
     - bench ``egress_lost`` at both periods: the reset swept over every word offset of a copy on the bus, with
       ``EGRESS_LOST`` checked exactly against the copies that did not arrive whole
   * - F2
     - The registers that drive the leaf tables' enable, write, address and data pins were cleared asynchronously by
       the core reset, and the tables' clock gates are held open in reset, so an ``rst_n`` falling just before a clock
       edge during a ``LEAF_WRITE`` moved every pin group at once and could write an undefined word at any leaf.
     - high
     - Those registers (the walker, the management access and the copy credit in ``repl``) are cleared by a core
       reset that falls at a clock edge, from two flops behind the core reset synchronizer, and every core clock
       gate stays open until that reset has risen. The banks and the connection table keep their asynchronous clears: the buffer's
       contents are not used after ``rst_n``, and the table is written to zero after it.
     - bench ``leaf_reset`` (leaf words after an ``rst_n`` in mid-cycle during ``LEAF_WRITE`` bursts), and the
       project check ``make leaf-pins``, which fails when a leaf table's pin moves other than at its clock edge
   * - F3
     - The registers in ``repl`` that take a management leaf request (F2's fix) sampled ``mgmt``'s leaf request,
       which the core reset cleared asynchronously. An ``rst_n`` falling inside their setup window at the edge at
       which ``repl`` took a ``LEAF_WRITE`` could leave them with the write pending and a partly cleared leaf number
       and word, which the next edge wrote into a leaf that the cell did not name.
     - high
     - ``mgmt``'s leaf request is also cleared by ``core_sync_rst_n``, so it changes only at clock edges, and the
       tables' write pin also needs the first flop of that reset's chain, which samples the reset synchronizer at
       every edge. Only the edge whose setup window the fall of the reset reaches can take mixed bits. A request mixed there
       reaches the pin two edges later, when that flop has been low for an edge, and a write taken before it keeps
       its old or gets its new word.
     - project check ``make leaf-setup``: the bench's ``leaf_take`` test at both periods with ``rst_n`` 0.05 ns
       before each edge of a ``LEAF_WRITE``, under a model in which a register whose input moved less than 0.15 ns
       before an edge takes each such bit old or new at random, and every leaf read back
   * - F4
     - The registers that F2's fix put on ``core_sync_rst_n`` (``repl``'s walker and copy credit) feed registers
       that the core reset clears asynchronously (the leaf read stages), or are counted against them (the copy
       queue). The core reset rose at the second core edge after ``rst_n`` rose, and ``core_sync_rst_n`` falls two or
       three edges after ``rst_n`` falls, so after an ``rst_n`` pulse between two core edges the read stages took one
       more leaf read of a cell that the reset had discarded. Its copy left the chip after the reset, and the credit
       wrapped from 0 to 15 as it left and stayed one below the copies held, so that nine copies could later fill the
       eight-entry queue.
     - high
     - The core reset is released from one more flop, loaded from the first flop of ``core_sync_rst_n``'s chain and
       cleared by the synchronizer's output, so it rises at the same edge as ``core_sync_rst_n`` and every core
       register leaves reset at that edge, whatever the pulse width. The core leaves reset at the fourth core edge
       after ``rst_n`` rises.
     - bench ``reset_short`` at both periods: ``rst_n`` low for 0.4 of a core period between two edges, at 0.05,
       0.17 and 0.29 of a period after each of the 14 edges around an 8-leaf cell's leaf reads, no egress cell until
       new cells are sent, then copies of a 64-leaf connection with ``egr_ready`` pausing, every copy checked
