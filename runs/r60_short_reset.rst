Run 60: a reset shorter than a core cycle
=========================================

The fix of the leaf tables' pins (``bc41024``) cleared ``repl``'s walker, its copy credit and its leaf request by
``core_sync_rst_n``, which falls two or three core edges after ``rst_n`` falls, while the read stages and the copy
queue that they feed stayed on ``core_rst_n``, which the synchronizer released at the second core edge after
``rst_n`` rose. When ``rst_n`` fell and rose between two core edges, ``core_rst_n`` rose one edge before
``core_sync_rst_n`` had cleared the walker. ``stage1`` took one more leaf read of the discarded cell, its copy left
the chip about 0.33 us after the reset, and the credit counted it out from 0 and wrapped to 15, so that
``repl``'s assertion on the credit's bound failed and, with the assertion off, nine copies could later fill the
eight-entry queue. Commit ``f5d4dfd`` mends it. Run 60 laid the design out again from synthesis, with 8 threads, in
a build folder that began empty, on the plan's outline estimate and run 55's flow settings. The routing ECO stage
failed on the first layout and was mended twice in the flow (section Routing ECO). ``make signoff`` then ran in the
worktree at ``66f0902``, found the inputs of every stage unchanged and ran the sign-off of both grades on that
layout.

Fix
---

``clk_rst`` takes the synchronizer's output as ``core_pad_rst_n``. ``core_sync_stage`` samples it as before, and
``core_rst_n`` now comes from one more flop, ``core_release``, which ``core_pad_rst_n`` clears asynchronously and
``core_sync_stage[0]`` loads, through a kit multiplexer that takes ``rst_n`` straight through in test mode. It rises
at the edge at which ``core_sync_rst_n`` rises. After any pulse, ``core_sync_stage[1]`` is low at one edge at least
while ``core_release`` is still low, so the registers on ``core_sync_rst_n`` are cleared before those on
``core_rst_n`` can take anything from them, and both leave reset at one edge. ``core_rst_n`` still falls at once with
``rst_n``. The core leaves reset at the fourth core edge after ``rst_n`` rises, two edges later than before.

``core_fifo_rst_n`` is ``core_rst_n`` held low until the fabric side has left reset, so it follows the new release.
The fabric domain's resets are unchanged.

Test
----

The bench's ``reset_short`` test (``5fedbf7``) drops ``rst_n`` 0.05, 0.17 or 0.29 of a core period after a
``core_clk`` edge, for 0.4 of a period, at each of the 14 edges from three before the first leaf read of an 8-leaf
cell to three after its last, and once more at the second read: 43 trials. After each pulse no egress cell may
appear through the table walk and while the connections are written again, and six cells of a 64-leaf connection
with ``egr_ready`` pausing end the test, every copy checked by the reference model. It is in the bench's reset run at
both grades. On ``8f431da``'s RTL both periods stop at trial 3:

.. code-block:: text

   ERROR at 1522130.0 ns: copy of a cell already delivered or lost: 00000004 8e494641 | ...
   ERROR at 1525175.0 ns: reset_short: trial 3, rst_n 12 core edges after the cell, 0.32 ns after the edge: egress
     cells after the pulse, before any new cell was sent: 1
   [1526434000] %Error: repl.sv:400: Assertion failed in sungari_tb.dut.u_core.u_repl: 'assert' failed.

At 8.5734 ns the same three lines came at 1830835.0 ns, 0.43 ns after the edge. With the assertion left to go on, in a
scratch run, 19 of the 43 trials per period let a copy out, at 12 to 17 (sometimes 18) edges after the cell, and the
burst then left wrong copies (``copy for leaf word a9029542 out of leaf order or extra (connection 131, next leaf
402)``). On ``f5d4dfd`` the bench passes at both grades with all 43 trials. The test adds about 0.9 s to the reset
run. Its pulses are placed from the leaf read latency of that RTL, 12 or 13 core edges after the cell's last ingress
word, and the test does not check that it reached the reads.

``make leaf-setup`` failed on ``f5d4dfd`` with its wrapper moved to ``core_pad_rst_n`` (``at 8.5734 ns the model
never disturbed the repl take group, nor did repl take a mixed write``): the later release shifted the bench's later
trials and the model's seeded choices, and none of the load edges at 8.5734 ns loaded a valid mixed write. With the
old model, seeds 2 and 3 gave 2 and 1 mixed writes taken there on the same RTL. Commit ``d5441fe`` takes ``mgmt``'s
``launch`` and opcode at each load edge by a fixed cycle, so every run loads three valid mixed writes, and counts a
write as taken only when ``repl``'s registers hold it. On ``f5d4dfd`` each period then gives 6 mgmt disturbances, 3
mixed writes loaded and 3 taken, 12 table writes in reset, the leaves right (seeds 1 to 10 the same). The bad input
``leaf_write_ungated.py`` fails it as before, with 3 wrong leaves at each period. An RTL copy in which ``repl`` takes
a request only while ``rst_n`` is high failed the new rule (``nor did repl take a mixed write (3 loaded by mgmt)``);
that copy was run by hand and is not among ``make check-cases``.

Routing ECO
-----------

The first ECO run on this layout stopped with 8 router violations (spacing and a short between ``spare_75_low0`` and
a spare pin obstruction, ``spare_75_inv_1/A`` walled in) and 10 antenna violations on other nets. Groups 69 and 75
lie among each other, and their tie nets ran within twice the spacing of the other group's pins (``spare_75_low0``
0.15 um from ``spare_69_flop_0/Q``), so the ECO routed them again, while the obstructions over their own pins had
holes only for their old wiring. Leaving those pins unobstructed (``d7ffe21``) routed cleanly, but the floorplan check
on the final DEF then found 3 of 3,870 spare pins intruded (``spare_75_mux2_1/A1`` under ``_00729_``,
``spare_69_xor2/A`` 0.100 um from ``spare_75_low1``). Commit ``66f0902`` routes such tie nets first, with every other
spare pin obstructed, writes the DEF, and obstructs their own pins less the new wiring before repair and the other
nets:

.. code-block:: text

   obstructions over spare pins: 39533, nets too close to spare pins: 437
   tie nets routed first: 3 (spare_69_low0 spare_75_low0 spare_75_low1), obstructions over their pins: 232
   cells changed by repair: 360
   nets touched: 829
   router violations: 0
   antenna violations: 0

Synthesis
---------

.. code-block:: text

   kind           cells
   flops          12228
   clock gates     1273
   logic          22748
   buffers         3137
   counted        36325   (buffers, ties, supply pads and macros aside)

210 cells under run 59: one flop more (``core_release``), two more clock gates, and 213 fewer logic cells, as
synthesis mapped the netlist anew.

Layout
------

.. code-block:: text

   placement    49967 cells, 55.7 % of the core; spare groups added after legalization: 1 in 1 passes, 86 in all
   placed, slow, 6.43 ns, ideal clocks: between registers -0.05 (u_core.u_ing_fifo.rvalid, 0.8% of the period;
     -0.30 in run 59), asynchronous -1.10 (the reset pins of u_core.u_ing_fifo.u_write_alive)
   clock tree   480 hold cells
     memory                                    regs   lead slow   fast   planned
     u_core.u_conn.u_ram.u_sram/A_CLK           143       1.832  0.631   1.70
     u_core.u_repl.u_leaf0/1.u_sram/A_CLK        76       1.612  0.609-0.610   1.60
     u_core.u_xbar.gen_bank[0..7]/A_CLK     140-204   2.760-2.821  0.977-1.031   2.75
   routed, extracted                 func_slow setup -0.048, hold +0.243
   after the ECO, extracted, capacitance scaled by corner
     func_slow   setup    0.16   tns     0.000   hold    0.318  tns     0.000
     func_fast   setup    0.437  tns     0.000   hold    0.107  tns     0.000
     shift_slow  setup    0.431  tns     0.000   hold    0.318  tns     0.000
     shift_fast  setup    4.691  tns     0.000   hold    0.107  tns     0.000
   router violations: 0, antenna violations: 0
   GDS sha256 11744bda11a7, die 3261.00 x 3261.00 um (the plan's outline estimate)

Shift-mode setup fell from +1.605 ns to +0.431 ns at the ECO: its worst path runs from ``rst_n`` through both test
bypasses of the core reset (``u_core_reset_sync.u_bypass`` and the new ``u_core_reset_bypass``) into ``mgmt``'s
reply registers, against the 8.0 ns bound on ``rst_n``.

The floorplan check on the final DEF (``--routed``) passes with the utilization pending:

.. code-block:: text

   utilization_pct: 56.71   (pending, the outline estimate)
   utilization_without_spares_pct: 56.38
   chain_lengths: 3057 3057 3057 3057
   spare_groups: 86
   spare_reach_um: 191.0 (u_core.u_repl.walk_slot[4]$_DFFE_PP_)
   spare_pin_clearance: 3870 spare pins checked, 0 with an intruder, 0 nets intruding

No ECO script was written for this change: the layout was built again from synthesis. The metal-only change stage
and its scripts are not used by it, and run with release 2.3's change at commit ``5c96a5c``.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_CORES=5`` in the worktree at ``66f0902`` ran the sign-off command whole at both
grades side by side; the last check of each level (mutants) ended at 9,611 s at 155.52 MHz and 9,634 s at 116.64
MHz, and the whole target took 167.5 minutes. Both levels ended SIGNOFF OPEN with 29 checks passed, ``record`` held
open by its pending row, whose text in that commit still named run 59.

.. code-block:: text

   sungari_1k_155: SIGNOFF OPEN (not signed off): 29 passed; open: record;
                   not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 7363 s
   PASS  lvs          25 of 25 items passed, 8882 s
   PASS  gatesim      24 of 24 items passed, 9308 s
   PASS  mutants      2 of 2 items passed, 9611 s
           note: all: set aside by rule, without proof, and redrawn: 17, 20. ...
           note: survivor 7 (all): rtl/mgmt_counters.sv:63: u_core.u_mgmt.u_counters.middle_ones[0] stuck at 0
           note: survivor 13 (all): rtl/linker.sv:122: u_core.u_merge.u_linker.req_write is never reset
   figures: setup_slack_ns=0.15983 hold_slack_ns=0.100375 power_mw=156.97 bench_cell_ns=145.51
            bench_copy_ns=145.25 ir_drop_mv=3.742 utilisation_pct=56.71 placed_cells=54658

   sungari_1k:     SIGNOFF OPEN (not signed off): 29 passed; open: record;
                   not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 9634 s
           note: all: set aside by rule, without proof, and redrawn: 13, 17, 20. ...
           note: survivor 7 (all); 100, 102 and 103 (control)
   figures: setup_slack_ns=0.423716 hold_slack_ns=0.100375 power_mw=148.89 bench_cell_cycles=17.19
            bench_copy_cycles=17.15 ir_drop_mv=3.149

The worst setup path at 6.43 ns runs from the leaf table's output (``u_repl.u_leaf1.u_sram/A_DOUT[22]``) into
``repl``'s output register. The new flop is the start of the worst recovery and removal paths, +0.978 ns and +0.750
ns at slow (``core_release`` to ``repl.write_next[7]`` and ``egr_sched.entry_data[97]``), and +0.308 ns removal at
fast.

.. list-table:: Worst slack by mode and corner, ns (both levels' reports)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode, corner
     - Setup, 6.43 ns
     - Setup, 8.5734 ns
     - Hold
     - Shift setup
   * - slow
     - +0.160
     - +0.460
     - +0.295
     - +0.427
   * - typical
     - +0.460
     - +0.460
     - +0.177
     - +3.120
   * - fast
     - +0.424
     - +0.424
     - +0.100
     - +4.667

.. list-table:: Before and after the change, run 59 and run 60
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Run 59
     - Run 60
   * - Cell and copy, 155.52 MHz
     - 171.46 ns
     - 148.79 and 146.48 ns
     - 145.51 and 145.25 ns
   * - Cell and copy, 116.64 MHz
     - 20 cycles
     - 17.19 and 17.15
     - 17.19 and 17.15
   * - Bank read latency
     - 4 cycles, every bank
     - 4
     - 4
   * - Cells at synthesis (counted)
     -
     - 36,535
     - 36,325
   * - Setup WNS, slow, 6.43 ns
     - not negative
     - +0.199
     - +0.160
   * - Setup WNS, shift mode, slow
     - not negative
     - +1.638
     - +0.427
   * - Hold WNS, fast
     - not negative
     - +0.101
     - +0.100
   * - Utilization on the estimated core
     - 56% (pending)
     - 56.54%
     - 56.71%
   * - Power, 155.52 MHz
     -
     - 154.6 mW
     - 157.0 mW

Power at the workload: 157.0 mW at 155.52 MHz (pads 121.8, clock 11.9, registers 15.8, macros 1.4 mW) and 148.9 mW
at 116.64 MHz (pads 117.9, clock 10.1). Static IR drop, worst rail: 3.74 mV (0.31%) at 155.52 MHz and 3.15 mV (0.26%)
at 116.64 MHz. DRC 0 with 863 rules and density, LVS 25 of 25 at both. Coverage: lines 100% and branches 99.35% at
6.43 ns, 100% and 99.48% at 8.5734 ns. Mutants: 28 of 30 (93.3%) at 155.52 MHz and 29 of 30 (96.7%) at 116.64 MHz,
control 17 of 20 (85%) at both. The draw is the same at both grades and differs from run 59's, as ``clk_rst`` changed:
17 holds a leaf table's clock gate open and 20 ties a bank gate's test enable low, and both were set aside. Mutant 13
(``linker``'s ``req_write`` never reset) was set aside at 116.64 MHz and survived at 155.52 MHz; run 59 set it aside
at both grades, and which mutants the command sets aside has varied with the host's load (run 56 record). Mutant 8
was proved equivalent at both grades. The bench's
runs took 33.6 s of simulation at 155.52
MHz and 30.4 s at 116.64 MHz.

The project's checks, run by ``make signoff`` at each grade after the sign-off, passed at both grades: the floorplan
check on the final DEF, the package pin table, the scan shift simulation (4 chains of 3,057 flops), the reset check,
the bench in four states (12 runs, ``reset_short`` among them), the leaf tables' pin check, the leaf words at an
``rst_n`` inside a setup window (3 mixed writes loaded and taken at each period) and the per-bank tables
(``runs/bank_table_1k_155.rst`` and ``runs/bank_table_1k_116.rst``, every bank read in 4 cycles). The ``make signoff``
target failed, as it does on any verdict but SIGNOFF PASS.

CI dry run
----------

A clean clone of ``66f0902`` with a cleared environment and an empty HOME ran ``.ci/run`` in 14.3 minutes with the
host otherwise idle: 13 passed, 0 failed, ``make leaf-setup`` among them with the figures of section Test. Its
mutant draw at 155.52 MHz passed with 29 of 30 (13, 17 and 20 set aside, 8 proved equivalent, 7 surviving).

Not run
-------

The hand-off views and the metal-only change stage were not run on this layout. Of ``make check-cases``, only the
bad input of ``make leaf-setup`` was run (section Test). The four-state bench was not run on ``8f431da``'s RTL with
the new test.
