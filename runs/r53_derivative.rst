Run 53: the derivative's first full pass
========================================

Run 53 takes Sungari-RME 1K, the 1,024-cell derivative, from its RTL through synthesis, placement, the clock tree,
routing, the routing ECO stage and the filled GDS, and signs off both grades on the one layout. The layout was built
from commit ``11e2503`` in the development build with 8 threads; the RTL is that of merge ``b0cf9f7`` and the bench
that of merge ``e494a68``, both unchanged at ``11e2503``.

Synthesis
---------

.. code-block:: text

   kind           cells
   flops          12181
   clock gates     1251
   logic          22503
   buffers         3130
   counted        36011   (buffers, ties, supply pads and macros aside)
   standard cells 875969 um2 synthesized

The count is 2,161 cells over the plan's estimate of 33,850 and 1,011 over the 35,000 that the size ceiling was
planned for; the locked setting is 70,000. ``slot_pool`` grows from 3,229 cells to about 7,000 (1,024 bitmap flops,
each with its own enable, free and reserve terms, and the two-level search). The plan's section Size gives the split.

Placement
---------

The core is the plan's estimate, 2,528.64 x 2,528.82 um, on a die of 3,261 um. The floorplan check passes on the
placed DEF:

.. code-block:: text

   utilization_pct: 55.58
   chain_lengths: 3045 3045 3045 3046
   spare_groups: 86
   spare_reach_um: 190.6 (u_core.u_slots.used[731]$_DFFE_PN0P_)
   spare_reach_channels_um: 177.9 over 4 channels
   spine registers: 589 cells, 37404 um2, in a region of 273.5 um square centred at (1629.6, 1629.2)

Placed timing at slow at 6.43 ns, clocks ideal: the memory reads miss by up to 1.92 ns, which the clock tree's lead
takes up. Between registers the worst setup is -0.46 ns (``ing_proc.framing_backlog[0]`` from the ingress FIFO's read
pointer, through a weak high-fanout inverter placed before repair) and -0.39 ns (a counter's carry), 7.2% of the
period, over the aim of about 5%. The first placement of the run, before the supply straps changed, read -0.003 ns on
the same paths; the clock tree stage's repair closes them.

Clock tree
----------

.. code-block:: text

   delay cells at the register tree's root: 9 sg13g2_dlygate4sd1_1
   shift clock tap: shift_clock_tap19347 on register_root_clock19339, 8 of 9 root delay cells ahead of it,
     1.078 ns after the fabric clock at the multiplexer at slow
   memory                                    regs   around      pin     slow     fast  planned
   u_core.u_conn.u_ram.u_sram/A_CLK           142    4.482    2.740    1.742    0.526  1.70
   u_core.u_repl.u_leaf0.u_sram/A_CLK          75    4.461    2.732    1.729    0.638  1.60
   u_core.u_repl.u_leaf1.u_sram/A_CLK          76    4.463    2.726    1.737    0.641  1.60
   u_core.u_xbar.gen_bank[0..7]/A_CLK         140    4.49-4.52  1.51-1.74  2.756-2.976  0.928-1.069  2.75
   fab_clk port registers: 75, the worst 0.056 ns before and 0.056 ns after the mean
   after repair
     func_slow   setup    0.100   hold    0.258
     func_fast   setup    0.533   hold    0.100
     shift_slow  setup    1.348   hold    0.258
     shift_fast  setup    4.930   hold    0.100
   hold cells inserted: 614

The connection table and leaf tables take six delay cells each ahead of their gates, the banks none or one, so every
memory comes out at or just above its planned lead. The tap leaves the scan clock 1.08 ns behind the fabric clock
at the multiplexer, under release 2.3's 1.15 ns.

Routing
-------

Global route left an overflow that its own passes cleared; 179 antenna diodes went in, and detailed routing ended with
no router violation and no antenna violation. The routing ECO stage, on extracted wires with the capacitance scaled
by corner:

.. code-block:: text

   after the ECO, extracted, capacitance scaled by corner
     func_slow   setup    0.194  tns     0.000   hold    0.308
     func_fast   setup    0.363  tns     0.000   hold    0.104
     shift_slow  setup    1.803  tns     0.000   hold    0.308
     shift_fast  setup    5.226  tns     0.000   hold    0.104
   router violations: 0

The routed design holds 54,493 standard cells (1.194 mm\ :sup:`2` with the spares), 56.54% of the core, over the
planned 56.00%; ``signoff/pending`` lists it for the floorplan check until the outline of the plan's section Outline
from the first routed design is taken.

Faults found and mended during the run
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Seen
     - Mended
   * - No room for the west VSS pad's strap: the pad strap check took the rails' via stacks below TopMetal2 as
       blockers, and the grid generator's own join already lay on the pad's pin.
     - Only vias with a metal on the strap's layer count, and the grid's join serves as the strap where it runs
       from the pin to the ring (``5ed1e2f``).
   * - 136 cut shorts and spacings, then one TopMetal1 spacing marker, in the router's check at the supply straps.
     - Straps 2 um inside the pad, 8 um apart, and one strap alone on the north and south VSS pads' TopMetal1 rail
       (``4b7f848``).
   * - The shift tap's first buffer stood at the multiplexer, so a root delay cell drove its wire (0.93 ns), and the
       register tree came 1 ns late.
     - The tap buffer stands beside the chain (``2058f54``).
   * - Nine buffers in series on the connection table's read data, strung by setup repair (-0.68 ns).
     - Buffers that only the one before drives are taken out after setup repair, 281 of them (``2058f54``).
   * - Timing repair copied the fabric clock multiplexer onto egr_tx's branch with no core input, so egr_tx's
       registers had no clock in shift mode; the floorplan check on the routed DEF found 1,202 registers with no
       traced clock.
     - No gate of the clock network is copied, and the multiplexer is kept from repair once its tap is joined
       (``11e2503``); the layout was built again from the clock tree on.

Protocol models
---------------

``make model`` at commit ``b0cf9f7``: the four models pass (queue_merge 2,672,160 states, queue_queues 950,144,
queue_repl 7,234,080, pipeline 17,940,301) and the eleven broken variants give their counterexamples. With two
threads, queue_fault2 first stopped on another invariant than the one it is held to; the broken variants now run on
one thread (``model/model.mk``), where it gives the expected one. The packing does not change what the models check,
since they hold open, discarding and age as separate variables and model no widths.

CI dry run
----------

A clean clone of ``11e2503`` with a cleared environment and an empty HOME ran ``.ci/run``: 10 passed, 0 failed, in
17.9 minutes. Its bench check at 6.43 ns: bench 16 of 16, cell 23.14 and copy 22.78 cycles, read latency 4 on every
bank, 29.1 s of simulation; coverage lines 99.90% and branches 99.35%; mutants 28 of 30 (93.3%) and control 16 of 20
(80%). At 8.5734 ns: cell 17.19 and copy 17.15 cycles. The equivalence proof of the placed netlist against the RTL
passed.

Run 54: the sign-off of run 53's layout
---------------------------------------

The machine that built run 53 was replaced before its sign-off ended. Run 54 built commit ``e3bd48b`` (the layout
files of ``11e2503``; the commits between them change documents and the pending list) from an empty build with 8
threads. Every stage gave run 53's figures: the same placed, clock tree and routed timing to the picosecond, the
same cell counts and the same chain lengths. ``make signoff THREADS=8 SIGNOFF_CORES=7`` then ran both grades side by
side; neither finished:

- The 155.52 MHz grade's sign-off process was stopped by the out-of-memory killer after about 50 minutes, when a CI
  dry run and a mutant run of the RTL changes were started beside it. Passed by then: lock, design, size, structure,
  bench, placement, parasitics, electrical, crossings, slack, corners, grid, coverage, antenna, equiv, exceptions,
  clocks, constrained, sdc, macros, power and routing.
- The 116.64 MHz grade was stopped by hand after 2 hours, in its DRC, to leave the memory to run 55. Passed by then:
  lock, design, size, structure, bench, placement, antenna, grid, crossings, equiv, parasitics, electrical,
  coverage, slack, corners, macros, exceptions, clocks, constrained, sdc, power, ir, routing, lvs (25 of 25), rtl,
  gatesim (24 of 24) and mutants (26 of 30, survivors 7, 13, 17 and 20; control 16 of 20).

No check failed. DRC, levels, goals, faults and record were not reached at either grade, nor gatesim, rtl, ir, lvs
and mutants at 155.52 MHz, and the project's checks were not run on this layout. Run 55 signs off the frozen RTL's
layout instead.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 322 s
   PASS  corners      12 of 12 items passed, 323 s
   PASS  ir           2 of 2 items passed, 2516 s
   PASS  routing      6 of 6 items passed, 3126 s
   PASS  lvs          25 of 25 items passed, 3629 s
   PASS  gatesim      24 of 24 items passed, 5119 s
   PASS  mutants      2 of 2 items passed, 5582 s
