Sungari-RME integration notes
=============================

Sungari-RME sits between the switch fabric and the egress traffic manager of an OC-48 ATM line card. The board gives
it a core clock of 155.52 MHz or 116.64 MHz, by speed grade, a chip reset and two supplies (1.2 V core, 3.3 V
I/O). The fabric sends its clock with
the ingress bus, and the chip forwards that clock with the egress bus. The chip is configured by management cells on
the ingress bus, so it needs no processor interface.

The pins, cell formats, commands and registers are specified in the *Sungari-RME interface* document, and the lead of
every pin is given in the *Sungari-RME package* document. Each measured figure below names the run that measured it,
as listed in the run table of the project's run records, and a figure that rests on a typical-only or abstract SRAM
model is marked as an estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 22 56

   * - Pin
     - Dir
     - Frequency
     - Source and relation
   * - ``core_clk``
     - in
     - 155.52 MHz (6.4300 ns) or 116.64 MHz (8.5734 ns), by grade
     - The line card's 155.52 MHz SONET reference, or a board oscillator for the 116.64 MHz grade. Clocks the core.
       In shift mode it is also the scan clock.
   * - ``ing_clk``
     - in
     - 100 MHz (10.0 ns)
     - Forwarded by the fabric with the ingress bus. Clocks the fabric domain, which captures the ingress bus and
       launches the egress bus.
   * - ``egr_clk``
     - out
     - 100 MHz
     - ``ing_clk`` forwarded inverted, so it rises at the falling edge of the chip's fabric clock. It runs whenever
       ``ing_clk`` runs.

``core_clk`` and ``ing_clk`` need no frequency or phase relation. Signals cross between the two domains only through
the two asynchronous FIFOs and through synchronizers. The core rate is twice the OC-48 32-bit word rate in the
155.52 MHz grade and 1.5 times it in the 116.64 MHz grade. Both grades are the same die, pads and package, and a part
of the faster grade also runs at the slower clock.

The timing allows a setup uncertainty of 0.26 ns on ``core_clk`` and 0.30 ns on ``ing_clk``, and a hold uncertainty
of 0.05 ns on both, for jitter and margin. Every input was timed with a 1.0 ns transition at its pin.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Source
     - Effect
   * - ``rst_n`` low
     - pin, active low
     - Resets both clock domains, with no minimum low time. It is asserted asynchronously. The fabric domain leaves
       reset at the second ``ing_clk`` edge after ``rst_n`` rises and the core domain at the fourth ``core_clk``
       edge. After the release the connection table is written to zero in 512 core cycles (3.29 us at
       155.52 MHz, 4.39 us at 116.64 MHz), and ``ing_ready`` stays low until that walk ends. Leaf words keep their
       contents.
   * - ``FABRIC_RESET``
     - management command
     - Resets the fabric domain alone, for at least 16 ``ing_clk`` cycles. The chip releases it by itself, and the
       reply cell leaves after the release and the table walk. Cells in the egress FIFO are lost and a cell being sent
       is cut short, and both are counted in ``EGRESS_LOST``.

The order of bring-up is:

1. Power both supplies, start ``core_clk`` and ``ing_clk``, and hold ``rst_n`` low.
2. Release ``rst_n`` with both clocks running, because each domain leaves reset only on edges of its own clock.
3. Wait for ``ing_ready`` high, then send management cells to write the leaf words, the merge queue headers, the
   control register and the connection table. Leaf words are not initialized by any reset, so the leaves of a
   connection are written before the connection is enabled. A merge connection is enabled at a frame boundary of its
   source (*Sungari-RME interface*, section Merge connections).

A fabric reset needs no release from the system. While it lasts, ``ing_ready`` and ``egr_valid`` are low, and the
traffic manager must drop the egress cell that it cut short (fewer than 14 words). The full list of what each reset
keeps and loses is in the *Sungari-RME interface*, section Resets.

The bench holds ``rst_n`` low for 40 ns or more with both clocks running, except in its ``reset_short`` test, which
holds it low for 0.4 of a core period between two ``core_clk`` edges, and its twelve runs pass at both grades (run
60). A release with a clock stopped and the order in which the supplies come up were not simulated.

Bus flow control
----------------

Both buses use a ready signal that is asynchronous to the bus clock, so the sender may start one more cell after ready
falls.

.. list-table::
   :header-rows: 1
   :widths: 12 14 48 26

   * - Bus
     - Ready
     - Rule
     - Words after ready falls
   * - ingress
     - ``ing_ready`` (out)
     - The fabric synchronizes it and may start one more cell up to three ``ing_clk`` cycles after it falls. The chip
       accepts every word of that cell.
     - at most 17, taken by the chip
   * - egress
     - ``egr_ready`` (in)
     - The chip synchronizes it in two stages of its fabric clock and may start one more cell up to three
       ``egr_clk`` cycles after it falls. A started cell is always sent whole.
     - at most 17, to be taken by the traffic manager

``ing_ready`` is low while either domain is in reset, during the connection table walk, and while the 32-entry
ingress FIFO has fewer than 20 free entries. A fabric that starts a cell later than the rule allows can overflow the
FIFO, and the cell is then dropped as a framing error.

The bench checks both rules in every run: its fabric never sends more than 17 words after ``ing_ready`` falls, and its
traffic manager fails a run on an 18th word, or on a new cell more than three ``egr_clk`` cycles after ``egr_ready``
falls. All twelve runs pass (run 4).

Egress output window
--------------------

``egr_data``, ``egr_soc`` and ``egr_valid`` change between 1.0 and 5.0 ns after a rising edge of ``egr_clk`` at the
pins and are sampled on the next rising edge. Every output, ``egr_clk`` and ``ing_ready`` included, was timed into a
board load of 10 pF. The output pads (``sg13g2_IOPadOut30mA``) are rated for 2.6 pF at the slow corner, but 10 pF lies
inside the range of their delay tables, so the timing is read from the tables and not extrapolated. Other loads were
not analysed.

The window holds because the data and the forwarded clock leave through the same pad type into the same load (see the
*Sungari-RME design plan*, section Ingress and egress windows). The board must therefore load ``egr_clk`` and the
egress data lines alike.

.. list-table:: Egress window at the pins, worst slack over the 34 outputs
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Hold side (1.0 ns)
     - Setup side (5.0 ns)
   * - slow
     - +0.681 ns
     - +1.127 ns
   * - fast
     - +1.849 ns
     - +0.687 ns

These are the flow's own timing of the release 1.0 layout after its routing ECO (run 10, commit ``f3618ba``), with
extracted parasitics, one corner a session. The sign-off timing of the same run checks the same output budgets in both
modes at the slow, typical and fast corners and passes, with a worst slack over the whole chip of +0.688 ns for setup
and +0.089 ns for hold.

Scan test
---------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Pin
     - Functional mode
     - Shift mode
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``core_clk``
     - core clock
     - scan clock, 25 MHz (40 ns) at most
   * - ``ing_data[3:0]``
     - ingress data
     - scan inputs of chains 0 to 3
   * - ``egr_data[3:0]``
     - egress data
     - scan outputs of chains 0 to 3
   * - ``rst_n``
     - chip reset
     - held high

``test_mode`` and ``scan_en`` are static in each mode and must be held low in functional operation. A board without a
tester connection can tie them to ground. In test mode the clock multiplexer gives the fabric registers ``core_clk``,
so one clock shifts every chain and ``egr_clk`` follows ``core_clk``. ``ing_clk`` is not used. ``test_mode`` also takes
``rst_n`` around the reset synchronizers straight to the reset pin of every register that has one, so ``rst_n`` must
stay high while the chains shift.

.. list-table:: Scan chains (release 2.0, stitch report of run 23)
   :header-rows: 1
   :widths: 16 24 24 18 18

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Lockup latches
   * - 0
     - ``ing_data[0]``
     - ``egr_data[0]``
     - 2,839
     - 2
   * - 1
     - ``ing_data[1]``
     - ``egr_data[1]``
     - 2,840
     - 2
   * - 2
     - ``ing_data[2]``
     - ``egr_data[2]``
     - 2,840
     - 2
   * - 3
     - ``ing_data[3]``
     - ``egr_data[3]``
     - 2,841
     - 2

The chains hold all 11,360 flops of release 2.0, the same registers as release 1.2, stitched by location afresh.
Each chain follows the data flow from the ingress registers to the egress registers, and its last flop is the output
register of its ``egr_data`` bit. In shift mode the scan inputs are timed at 1.0 to 4.5 ns after the rising edge of ``core_clk`` at
the pin, and the scan outputs change between 1.0 and 35.0 ns after it (the 40 ns period less the 5.0 ns output
budget).

The shift simulation passes through all four chains on the final netlist (run 10). Shift setup slack is +1.546 ns at
the slow corner and shift hold +0.089 ns at the fast corner in the sign-off of run 10. The
capture cycle (``test_mode`` 1, ``scan_en`` 0) is not a timed mode of the constraints, so hold on its paths between
the two clock domains, which functional mode treats as asynchronous, is not checked. No test patterns have been
generated, and fault coverage is not known.

SRAM test ports
---------------

The eleven SRAMs (eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` for the cell buffer, one
``RM_IHPSG13_1P_512x64_c2_bm_bist`` for the connection table and two ``RM_IHPSG13_1P_512x32_c2_bm_bist`` for the leaf
words) are not on the scan chains, and their built-in test ports are not brought out. The memory wrappers tie
``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and
``A_BIST_BM`` to 0, and ``A_DLY`` to 1.

The memories are therefore tested through management commands (*Sungari-RME interface*, section Management):
``CONN_READ`` and ``CONN_WRITE`` reach the configuration bits of the connection table, ``LEAF_READ`` and
``LEAF_WRITE`` every leaf word, and ``BUF_READ`` every word of the cell buffer, which only cells write. The merge
state bits of the connection table and the cell descriptors are written by the chip alone.

Supplies and power
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 56

   * - Net
     - Pads
     - Nominal
     - Timed range
   * - ``VDD``
     - 4
     - 1.2 V
     - 1.08 V to 1.32 V
   * - ``VSS``
     - 4
     - 0 V
     -
   * - ``IOVDD``
     - 3
     - 3.3 V
     - 3.0 V to 3.6 V
   * - ``IOVSS``
     - 3
     - 0 V
     -

One ``VDD`` and ``VSS`` pair stands on each side, and the extra I/O pairs stand beside the egress outputs on the east
and south sides. The leads of each pair are listed in the *Sungari-RME package* document, section Supply leads. Every
pad cell joins all four nets, and the pads of one net are joined around the ring by the pad cells' own rails. The
timing corners are slow (1.08 V and 3.0 V, 125 C), typical (1.20 V and 3.3 V, 25 C) and fast (1.32 V and 3.6 V,
-40 C).

.. list-table:: Power of the functional workload at 8.5734 ns (estimate)
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Power
     - Share
   * - total
     - 149.9 mW
     -
   * - pads
     - 116.3 mW
     - 78%
   * - clock network
     - 8.8 mW
     - 6%
   * - SRAMs
     - 5.8 mW
     - 4%
   * - switching, all parts
     - 89.0 mW
     - 59%
   * - internal, all parts
     - 60.8 mW
     - 41%

The pad, clock and SRAM rows are parts of the total, and the switching and internal rows split the same total by kind.
The figures come from the whole sign-off of release 1.0 (run 10, commit ``f3618ba``), on the bench's workload run
over the routed netlist with extracted parasitics and the 10 pF board loads. They are estimates, because they were
taken at the typical corner only and the SRAMs' share rests on their Liberty model.

The static drop in the same run was 3.02 mV (0.25%) on ``VDD`` and 3.23 mV (0.27%) on ``VSS`` at the typical corner,
against the design plan's limit of 3%, and is an estimate for the same reasons. Every core supply pad has straps of
its own into the core ring, and the analysis fed each rail at all eight of them. The pads of one rail are joined by the
pad cells' rails, so the current is given by side: ``VDD`` west 7.89 mA, south 4.56 mA, east 10.96 mA and north
4.74 mA (28.14 mA in all), ``VSS`` 9.07, 4.04, 10.92 and 4.28 mA (28.31 mA). The drop on ``IOVDD`` and ``IOVSS`` and
the current density were not analysed.

Registers
---------

The chip has no register bus. Its control register, counters, connection table entries, leaf words and merge queue
headers are read and written by management cells, as specified in the *Sungari-RME interface*, sections Connections,
Management, Control register and Counters.

Congestion marking
------------------

From release 1.2 on, the chip can set the EFCI bit of user cells that it sends while its buffer is filling. Marking is
off after every chip reset. It is turned on by bit 29 of the control register, written with ``CTRL_WRITE`` together
with the other fields, so a host that writes the control register of release 1.1 with bit 29 at zero keeps release
1.1's behaviour. The buffer counts as congested while fewer slots are free than twice the early-discard threshold
(control register bits 9:0), so with the reset threshold of 32 cells are marked while fewer than 64 of the 1,024
slots are free, before early discard starts at 32. A threshold of 0 turns both off; a threshold of 512 or more marks
every user cell while marking is on. Counter 12 (``CELLS_MARKED``) counts the cells that the chip marked. The exact
rule, and which cells may take the old or the new setting around a ``CTRL_WRITE``, are in the *Sungari-RME interface*,
section Congestion marking.

Release 1.2 was an ECO of the release 1.1 layout. From release 2.0 the marking logic is built with the rest of the
chip, whose pins, pads and package are those of release 1.1.

Selective cell discard
----------------------

From release 2.3 on, the chip can drop CLP-1 cells of replicate connections while its buffer is short of slots
(*Sungari-RME interface*, section Selective cell discard). The rule uses the free-slot count and the early-discard
threshold that already decide a merge frame's early discard, so with the reset threshold of 32 a CLP-1 replicate cell
is dropped while fewer than 32 of the 1,024 slots are free. It is turned on by bit 30 of the control register, written
with ``CTRL_WRITE`` together with the other fields, so a host that writes the register with bit 30 at zero keeps
release 2.2's behaviour, cycle for cycle. A core reset clears the bit and a fabric reset leaves it. Dropped cells are
counted in ``DROP_DISCARD`` with the cells of discarded frames, so software that needs the two apart counts its merge
frames' cells from ``FRAMES_DISCARDED`` and its own frame sizes.

Release 2.3 is a new stepping of release 2.2's die: the base layers (wells, diffusion, poly, contacts), the cells and
their places, the pins, pads, bond pads, package pin table, die and the top metals from TopVia1 up are those of
release 2.2, and only the routing masks below TopVia1 are new. The masks that differ are listed in the run record of
release 2.3 (``runs/r48_signoff23.rst``). A part of release 2.3 can be told from one of release 2.2 or earlier only by
the package marking that assembly gives it, or by software: a ``CTRL_WRITE`` with bit 30 set returns bit 30 set in its
reply on release 2.3 and clear on earlier releases, where the bit is reserved and reads as zero.

The enable is a spare flip-flop of release 2.2 (``spare_56_flop_0``), clocked from a leaf of the control register's
clock gate and reset by the core reset. Like every spare flip-flop it is on no scan chain, so a scan pattern can
neither set nor read it, and the chains keep their release 2.2 lengths. In shift mode the control register's gate is
held open by the test enable, so the register loads the write-data bit on every shift clock, a value that follows the
payload registers' scan data; it drives only the discard decision and bit 30 of the reply word, neither of which is on
a chain's path. After a core reset it is clear, as in functional mode.

Spare cells
-----------

Release 2.2 holds 74 spare groups for metal-only changes (1,406 cells, 18,260 um\ :sup:`2`), so that a later
functional change can be made by a new set of metal and via masks on the same base layers. Each group has two
inverters, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, two multiplexers, two reset flip-flops, two antenna diodes
and two tie cells of each level. Every input is tied and every output is open. The flip-flops' clock pins are tied
high and their resets low, so they hold 0 and draw no clock power. Every cell and tie net of a group is marked
dont_touch in the database, and a change must clear the mark on the cells that it uses. Spare flip-flops are on no
scan chain.

Every register of the chip lies within 200 um (Manhattan) of a spare flip-flop. A change that uses one moves its clock
pin onto a leaf net of the register tree: a leaf of the innermost clock gate on the clock path of the register that the
spare serves, which then clocks the spare as it clocks that register. Every leaf drives at most 7 sinks from a
``sg13g2_buf_2`` or larger, so it has room under the fanout limit of 8, and a connection of up to 200 um delays the
leaf's other sinks by at most 76 ps at slow and 33 ps at fast. Where the innermost gate's leaves are out of reach, a
leaf of a gate further up serves, with the spare multiplexer holding the register unless the inner gates' enables are
high (*Sungari-RME design plan*, section Release 2.2: area recovery and spare reach).

No other net's wiring lies on Metal1 or Metal2 within the kit's spacing of a spare pin, the group's own tie nets aside,
which a change that uses the group routes again. The groups are held so by the routing ECO's obstructions, which the
finish stage removes from the released database.

The table lists every group by the centre of its cells, from the final DEF (``make spare-table``).

.. image:: images/spares.png
   :width: 320
   :alt: spare groups of release 2.2 over the core

.. include:: spare_table.rst

Hand-off views
--------------

The chip is delivered to integration as the views below, each read back by the tool that uses it before delivery.
Each corner's Liberty model and SPEF come from the same extraction, with the wire capacitance of the slow and fast
corners at 1.12 and 0.88 times the nominal.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - Content
   * - ``sungari.gds`` and its SHA-256
     - the filled layout that sign-off judged
   * - ``sungari.lef``
     - abstract, 2,887 by 2,887 um, with the 76 signal and 4 supply pins
   * - ``sungari.v``, ``sungari_pwr.v``
     - netlist without and with supply pins
   * - ``sungari_func.sdc``, ``sungari_func_116.sdc``, ``sungari_shift.sdc``
     - constraints of the functional mode at 155.52 MHz and at 116.64 MHz, and of the shift mode, with the clocks
       propagated through the tree
   * - ``sungari_slow.lib``, ``sungari_typ.lib``, ``sungari_fast.lib``
     - timing model of the functional mode at each corner
   * - ``sungari_slow.spef``, ``sungari_typ.spef``, ``sungari_fast.spef``
     - parasitics of every net at each corner

The timing model times each bus pin against the clock pin that its constraints name. The egress outputs and
``egr_clk`` are timed from ``ing_clk``, because ``egr_clk`` is the fabric clock forwarded. At the egress outputs the
model's slack is up to 0.136 ns below the chip's (run 16).

``rst_n``, ``egr_ready`` and ``ing_ready`` have no timing arc in the model. They are asynchronous to both clocks, and
the chip bounds each of them by a delay limit of 8.0 ns that leaves out the clock insertion delay: from ``rst_n`` to
the reset synchronizers of both domains, from ``egr_ready`` to its synchronizer in the fabric domain, and from the
register behind ``ing_ready`` to its pin. An arc against a clock would hold that insertion delay, so these pins carry
only their capacitance and electrical limits. The limits are met in the chip's own timing. At the top the three pins
need no timing constraint, because each is synchronized where it is received (sections Resets and Bus flow control).
``test_mode`` and ``scan_en`` have no arc either, because they are held at 0 in the functional mode.

Each signal port is a net from the pad cell's ``pad`` pin to its bond pad, and the port itself lies on the bond pad.
The SPEF gives each of these 76 nets 1.62 pF at the typical corner (run 16), which the sign-off command's extraction
leaves out.

.. list-table:: Port nets in the typical SPEF (run 16)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pad cell
     - Pad pin
     - Bond pad
     - Port
     - Total
   * - ``sg13g2_IOPadIn`` (40)
     - 0.933 pF
     - 0.308 pF
     - 0.379 pF
     - 1.620 pF
   * - ``sg13g2_IOPadOut30mA`` (36)
     - 1.121 pF
     - 0.493 pF
     - 0.006 pF
     - 1.620 pF

No view of the kit gives the metal of the pad pin a capacitance, so the SPEF keeps it. The kit's pad Liberty gives the
input pad's pin 0.22 pF and the output pad's pin none. The output pad's delay tables are indexed by the total
capacitance of the net on the pad pin, from 2 pF up, so they take the net's metal as a load from outside the cell.
The kit's LEF gives the pad pin no capacitance and no antenna data, and its SPICE and CDL netlists of the pad cells
hold the ESD diodes, the clamps and the input stage, with no capacitor or wire. The kit does not say from which
netlist the Liberty was characterized. No view gives the bond pad a capacitance either, and the kit's SPICE model of
the bond pad is an empty subcircuit.

.. list-table:: Pad pin and bond pad in the kit's views, paths under ``$PDK_ROOT/ihp-sg13g2``
   :header-rows: 1
   :widths: 45 55

   * - File, attribute
     - Value
   * - ``libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib``, ``capacitance`` of pin ``pad``
     - ``sg13g2_IOPadIn`` 0.2209 pF, ``sg13g2_IOPadOut30mA`` none
   * - ``libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib``, ``capacitance`` of pin ``pad``
     - ``sg13g2_IOPadIn`` 0.2207 pF, ``sg13g2_IOPadOut30mA`` none
   * - ``libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib``, ``capacitance`` of pin ``pad``
     - ``sg13g2_IOPadIn`` 0.2205 pF, ``sg13g2_IOPadOut30mA`` none
   * - the same three files, ``default_output_pin_cap``
     - 0 pF
   * - the same three files, ``index_2`` of the ``c2p`` to ``pad`` tables of ``sg13g2_IOPadOut30mA``
     - 2, 6, 14, 18, 24 and 30 pF (``total_output_net_capacitance``)
   * - ``libs.ref/sg13g2_io/lef/sg13g2_io.lef``, ``PIN pad``
     - 70 by 3 um on each of Metal2 to TopMetal2 at the outer edge, no antenna or capacitance statement
   * - ``libs.ref/sg13g2_io/spice/sg13g2_io.spi``, ``libs.ref/sg13g2_io/cdl/sg13g2_io.cdl``
     - devices only, no capacitor
   * - ``libs.tech/ngspice/models/sg13g2_bondpad.lib``, subcircuit ``bondpad``
     - no element

The flow platform's copies of the slow and fast Liberty give the same figures. The SPEF takes the metal of the pad pin
and of the bond pad from their LEF views, in which blockages cover every metal layer of both cells, and it was not
compared with an extraction of the pad cell's own layout. If the characterization did count part of that metal, an
output's delay is overstated by 0.07 to 0.11 ns for each pF counted twice, the slope of the typical and slow tables
at the 10 pF board load. The hand-off build checks that every port net in each corner's SPEF holds capacitance on
both the pad pin and the bond pad.

Status
------

Release 2.3 (commit ``77af37b``) is release 2.2's layout with the metal-only change of section Selective cell
discard. At 116.64 MHz the sign-off command gave SIGNOFF PASS, whole with the kit's extra DRC rules, on a database
built from an empty build folder (run 48), with the project's checks passing at both grades, and at 155.52 MHz on the
same build in a second run (run 49), since the first was stopped by the out-of-memory killer. Its GDS has sha256 ``312660d2223e``.

Release 2.2 is signed off at both grades: the sign-off command gave SIGNOFF PASS, whole with the kit's extra DRC
rules, on one database built from an empty build folder at commit ``eaa1777`` (run 41), with the project's checks
passing at both grades on the same build. Its GDS has sha256 ``fe562b79eab3``. Its RTL, pins, pads, package, die and
memories are those of release 2.1, and it holds the 74 spare groups of section Spare cells. At 155.52 MHz the worst
setup slack is +0.210 ns and the worst hold slack +0.081 ns; at 116.64 MHz +0.550 ns and +0.081 ns. Power of the
functional workload at the typical corner is 151.1 mW at 155.52 MHz (118.5 mW in the pads, 10.5 mW in the clock
network) and 145.0 mW at 116.64 MHz, and the static drop 3.69 mV (0.31%) and 3.08 mV (0.26%), all estimates for the
reasons below. Utilization is 55.88% of the core.

Release 2.1 is signed off at both grades: the sign-off command gave SIGNOFF PASS, whole with the kit's extra DRC
rules, on one database built from an empty build folder at commit ``9335f5b`` (run 26), with the project's checks
passing at both grades on the same build. Its GDS has sha256 ``d505b2732b0a``. Its pins, pads, package and die are
those of releases 2.0 and 1.1, and it holds the 84 spare groups of section Spare cells. At 155.52 MHz the worst setup
slack is +0.215 ns and the worst hold slack +0.068 ns; at 116.64 MHz +0.493 ns and +0.068 ns. Power of the functional
workload at the typical corner is 155.0 mW at 155.52 MHz (118.5 mW in the pads) and 148.0 mW at 116.64 MHz, and the
static drop 3.69 mV (0.31%) and 3.01 mV (0.25%), all estimates for the reasons below. Utilization is 56.11% of the
core, over the planned 56.00% because of the spares.

Release 2.0 (the 155.52 MHz grade, and the 116.64 MHz grade on the same layout) is signed off: the sign-off command gave
SIGNOFF PASS at both grades, whole with the kit's extra DRC rules, on one database built from commit ``3f6bd5f``
(run 23), with the project's checks passing at both grades on the same build. Its GDS has sha256 ``2f38331b0e4f``.
Its pins, pads, package and die are those of release 1.1. At 155.52 MHz the worst setup slack is +0.130 ns and the
worst hold slack +0.066 ns; at 116.64 MHz +0.354 ns and +0.066 ns. Power of the functional workload at the typical
corner is 151.2 mW at 155.52 MHz (118.5 mW in the pads) and 145.0 mW at 116.64 MHz, and the static drop 2.88 mV
(0.24%) and 2.33 mV (0.19%), all estimates for the reasons below. The sections above that name runs 4 to 18 give the
figures of releases 1.1 and 1.2, whose pins and board interface release 2.0 keeps.


Release 1.2 (commit ``ed7f747``) is release 1.1 with congestion marking, made as an ECO on its layout. The sign-off
command gave SIGNOFF PASS whole, with the kit's extra DRC rules, from a clean checkout of ``277fe5f``, the same design
(run 18), and with the release bars from a clean checkout of ``ed7f747`` (run 19), with the project's checks passing
beside them. Its GDS has sha256 ``37162e18094a28c5aeda30c394f91dd8cc99eeee8f2f1c92898feba3514f460c``, and its pins,
pads, outline and supply grid are those of release 1.1. Its mean clock arrivals differ from release 1.1's by at most 3
ps, its power by 0.05 mW and its static drop by 0.01 mV (run 18).

Release 1.1 (commit ``aeed747``) is signed off: the sign-off command gave SIGNOFF PASS with its release bars (run 14)
and, whole with the kit's extra DRC rules, without them (run 15), each on a clean checkout, with the project's checks
passing beside them. Release 1.1 has the routed database of release 1.0 (final DEF sha256 ``591bebd1d3cf``) with the
corrected metal fill, so the figures of run 10 given in this document are those of release 1.1, and runs 12 to 15 gave
the same sign-off figures. The GDS of release 1.1 has sha256 ``b16cf4dc9d95052c95a92ac085706f91a30e52eb92a46f034ddd31795e74f83d``;
it is written without dates, so a rebuild from the same commit gives the same bytes.

Release 1.0 (commit ``f3618ba``, run 10) was not signed off: DRC found 1,631 metal fill pieces narrower than the 1 um
minimum width of fill.
