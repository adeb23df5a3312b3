Run 3: clock tree and routing trial
===================================

Commit ``3c6a337``, ``make cts route`` at 8 threads after run 2: tree 74 s, global route with repair 58 s, detailed
route 15 s. Timing is the flow's own, one corner a session, with parasitics from the flow's extraction; the sign-off
command was not run on it.

Each SRAM clock and the forwarded clock's pad input are taken off the tree and hung on a tree net ahead of their
registers. The SRAM clocks come out 0.72 to 1.0 ns early at slow (0.29 to 0.41 ns at fast), except the connection
table's at 0.38 ns, and the forwarded clock 1.49 ns early.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - After the tree
     - After detailed routing
   * - func setup WNS, slow
     - +0.001 ns
     - -0.039 ns (4 egress ports)
   * - ``core_clk`` setup slack, slow
     -
     - +0.900 ns
   * - func hold WNS, slow
     - +0.264 ns
     - +0.186 ns
   * - func hold WNS, fast
     - -0.365 ns (34 egress ports)
     - -0.230 ns (34 egress ports)
   * - shift setup and hold
     - met
     - met
   * - hold cells inserted
     - 882
     - 463 more at global route
   * - router violations, antenna violations
     -
     - 0, 0

Global route ends without overflow (the stage stops on overflow). Every path but the 34 egress ports meets setup and
hold at both corners in both modes.

The egress window does not close: at the fast corner the data must be delayed about 1.4 ns for hold, and delay cells
grow 2.5 to 2.7 times from fast to slow, while the 30 mA pad's rise at 10 pF is 1.4 ns slower than its fall at slow.
Hold repair therefore trades one side for the other. The fix under way forwards the inverted fabric clock, so that the
data changes half a period after the capturing edge, and delays that one clock net instead of 34 data bits.

Not run: the sign-off command's timing on this layout, fill, the GDS and the decks.
