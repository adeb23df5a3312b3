Run 59: the leaf request held still through a reset
====================================================

The fix of the leaf tables' pins (``bc41024``) cleared ``repl``'s taken request (``leaf_pending``, ``leaf_write``,
``leaf_index``, ``leaf_data``) by the edge-aligned ``core_sync_rst_n``, but those registers sampled ``mgmt``'s leaf
request, which the core reset still cleared asynchronously. An ``rst_n`` falling inside their setup window at the
edge at which ``repl`` took a ``LEAF_WRITE`` could leave them with the write pending and a partly cleared leaf number
and word, and the next edge wrote that word into a leaf that the cell did not name. The pins moved only at edges, so
``make leaf-pins`` passed on it. Commit ``8f431da`` mends it. Run 59 laid the design out again from synthesis, with
8 threads, in a build folder that began empty, on the plan's outline estimate and run 55's flow settings: ``make
synth`` and ``make eco gds`` ran in the working tree that held ``8f431da``'s RTL before it was committed, and ``make
signoff`` in a clean checkout of ``8f431da`` found the inputs of every stage unchanged and signed the layout off at
both grades.

Fix
---

``mgmt``'s leaf request is now cleared by ``core_sync_rst_n`` as well, so it changes only at clock edges. Its own
inputs still come from registers that the core reset clears asynchronously, so the request loaded at the one edge
whose setup window the fall reaches can mix old and new bits. Such a request reaches ``repl`` one edge later and the
tables' write pin one edge after that. The write pin also needs ``core_edge_rst_n``, the first flop of
``core_sync_rst_n``'s chain, which samples the core reset at every edge: it may hold either value after the ambiguous
edge, when only a write that ``repl`` took cleanly before the fall can reach the table (old or new word), and it is
low from the next edge on, when a mixed request would arrive. A write stopped at the pin becomes a read that nothing
takes. ``mgmt`` asserts that it launches no command while ``core_sync_rst_n`` is low: after a reset a management cell
takes more than the two edges between ``core_rst_n`` and ``core_sync_rst_n`` rising.

The leaf tables' clock gates open as the core reset falls, and their enable moves with it. A gate that was closed
can give a short pulse at that edge, but its table then has no access (``repl`` is idle, so ``A_MEN`` is low), and
with a write under way the gate is already open. This was reasoned from the RTL and is not modeled.

Test
----

The bench's ``leaf_take`` test, run by ``make leaf-setup`` (``checks/leaf_setup.py`` with the wrapper
``checks/leaf_setup_tb.sv``), drops ``rst_n`` 0.05 ns before the edge at which ``mgmt`` loads one of a cell's four
``LEAF_WRITE`` requests, the edge at which ``repl`` takes it or the edge at which the table writes it: every edge of
every command twice in 24 trials, and two control trials at 1.0 ns. The wrapper models the setup windows of
``mgmt``'s request, ``repl``'s taken request and ``core_sync_stage[0]``: an input bit that moved less than 0.15 ns
before an edge is taken old or new at random, and the group is forced to what a copy of its next-state logic gives.
Every leaf is read back after each reset. On ``b794552``, the RTL before the mend:

.. code-block:: text

   setup: repl take at 397905.775 ns: pending 0 write 0 index 3ff data daa37ea1 -> pending 1 write 1 index 040
     data 4400a106, ...
   ERROR at 480885.0 ns: leaf_take: trial 4, leaf 64 holds 4400a106, not its old 8c6571a8, and is not named by its
     cell (leaves 336, 379, 952 and 445)
   6.43 ns: exit 0, no BENCH PASS, 26 placements, disturbances 0 mgmt request, 4 repl take, 11 edge reset, ...
   8.5734 ns: exit 0, no BENCH PASS, 26 placements, disturbances 0 mgmt request, 1 repl take, 11 edge reset, ...
   leaf_setup: FAIL: at 6.43 ns leaves written that the cell did not name (2), ...; at 8.5734 ns leaves written that
     the cell did not name (1) ...

Two wrong leaves at 6.43 ns and one at 8.5734 ns, each from a take edge. On ``8f431da``:

.. code-block:: text

   setup: mgmt request at 64638.875 ns: valid 0 write 1 index 3ff data df5477b1 -> valid 1 write 1 index 000
     data 00002000, 18 of 49 inputs moved
   setup: repl took a mixed write at 64645.305 ns: index 000 data 00002000
   leaf_take: trial 0, command 0, load edge, lead 0.050 ns, 0 of 4 leaves new
   leaf_setup: PASS on 26 files of rtl, at 6.43 ns and 8.5734 ns, 26 placements, disturbances 6 mgmt request, 0 repl
     take and 8 edge reset, 4 mixed writes taken, 11 leaf writes in reset; 26 placements, disturbances 6 mgmt
     request, 0 repl take and 8 edge reset, 2 mixed writes taken, 12 leaf writes in reset

The writes in reset are those of the leaf under way, at its own write edge or one edge after a take edge at which
the model left ``core_sync_stage[0]`` high. The bad input ``tests/cases/leaf_write_ungated.py`` takes
``core_edge_rst_n`` off the write pin, and the check then fails with 'leaves written that the cell did not name' (4
leaves at 6.43 ns, 1 at 8.5734 ns; leaf 0 took 00002000 in trial 0). ``make leaf-pins`` and its bad input
(``leaf_clear_async.py``) still pass and fail as before. The check takes about 38 s for both periods on 4 threads.

Synthesis
---------

.. code-block:: text

   kind           cells
   flops          12227
   clock gates     1271
   logic          22961
   buffers         2928
   counted        36535   (buffers, ties, supply pads and macros aside)

280 cells over run 58, all logic and one clock gate: the 44 bits of ``mgmt``'s leaf request now take a synchronous
clear, and the write pin one more gate.

Layout
------

.. code-block:: text

   placement    49793 cells, 55.7 % of the core; spare groups added after legalization: 1 in 1 passes, 89 in all
   placed, slow, 6.43 ns, ideal clocks: between registers -0.30 (u_core.u_egr_fifo.storage[10][23], 4.7% of the
     period; -0.19 in run 58), asynchronous -0.04 (the reset of repl's leaf output register)
   clock tree   414 hold cells
     memory                                    regs   lead slow   fast   planned
     u_core.u_conn.u_ram.u_sram/A_CLK           140       1.854  0.623   1.70
     u_core.u_repl.u_leaf0/1.u_sram/A_CLK        78   1.679-1.700  0.574-0.586   1.60
     u_core.u_xbar.gen_bank[0..7]/A_CLK     140-204   2.911-2.952  1.061-1.124   2.75
   routed, after the ECO, extracted, capacitance scaled by corner
     func_slow   setup    0.229  tns     0.000   hold    0.307  tns     0.000
     func_fast   setup    0.472  tns     0.000   hold    0.099  tns     0.000
     shift_slow  setup    1.605  tns     0.000   hold    0.307  tns     0.000
     shift_fast  setup    5.057  tns     0.000   hold    0.099  tns     0.000
   router violations: 0, antenna violations: 0
   GDS sha256 5cc297949754, die 3261.00 x 3261.00 um (the plan's outline estimate)

The floorplan check on the final DEF (``--routed``) passes with the utilization pending:

.. code-block:: text

   utilization_pct: 56.54   (pending, the outline estimate)
   utilization_without_spares_pct: 56.20
   chain_lengths: 3056 3057 3057 3057
   spare_groups: 89
   spare_reach_um: 191.4 (u_core.u_merge.list_cells[4]$_DFFE_PN0P_)
   spare_pin_clearance: 4005 spare pins checked, 0 with an intruder, 0 nets intruding

No ECO script was written for this change: the layout was built again from synthesis. The metal-only change stage
and its scripts are not used by it, and run with release 2.3's change at commit ``5c96a5c``.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_CORES=5`` in the clean checkout of ``8f431da`` ran the sign-off command whole at both
grades side by side, in 10,514 s at 155.52 MHz and 10,605 s at 116.64 MHz. Both levels ended SIGNOFF OPEN with
29 checks passed, ``record`` held open by its pending row.

.. code-block:: text

   sungari_1k_155: SIGNOFF OPEN (not signed off): 29 passed; open: record;
                   not applicable: frozen, rebuilt, levels, faults
   PASS  lvs          25 of 25 items passed, 3986 s
   PASS  drc          3 of 3 items passed, 9082 s
   PASS  gatesim      24 of 24 items passed, 10245 s
   PASS  mutants      2 of 2 items passed, 10495 s
           note: all: set aside by rule, without proof, and redrawn: 8, 13, 17, 21. ...
           note: survivor 7 (all): rtl/mgmt_counters.sv:63: u_core.u_mgmt.u_counters.middle_ones[0] stuck at 0
           note: survivor 20 (all): rtl/reset_sync.sv:20: u_core.u_clk_rst.u_core_reset_sync.test_mode inverted ...
   figures: setup_slack_ns=0.198618 hold_slack_ns=0.100699 power_mw=154.59 bench_cell_ns=148.79
            bench_copy_ns=146.48 ir_drop_mv=3.249 utilisation_pct=56.54 placed_cells=53987

   sungari_1k:     SIGNOFF OPEN (not signed off): 29 passed; open: record;
                   not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 10589 s
           note: all: set aside by rule, without proof, and redrawn: 13, 17, 21. ...
           note: survivor 7, 8 and 20 (all); 100, 102 and 103 (control)
   figures: setup_slack_ns=0.318107 hold_slack_ns=0.100699 power_mw=148.73 bench_cell_cycles=17.19
            bench_copy_cycles=17.15 ir_drop_mv=2.726

.. list-table:: Worst slack by mode and corner, ns (both levels' reports)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode, corner
     - Setup, 6.43 ns
     - Setup, 8.5734 ns
     - Hold
     - Shift hold
   * - slow
     - +0.199
     - +0.318
     - +0.306
     - +0.306
   * - typical
     - +0.509
     - +0.509
     - +0.175
     - +0.175
   * - fast
     - +0.461
     - +0.461
     - +0.101
     - +0.101

.. list-table:: Before and after the change, run 58 and run 59
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Run 58
     - Run 59
   * - Cell and copy, 155.52 MHz
     - 171.46 ns
     - 148.79 and 146.48 ns
     - 148.79 and 146.48 ns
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
     - 36,255
     - 36,535
   * - Setup WNS, slow, 6.43 ns
     - not negative
     - +0.172
     - +0.199
   * - Hold WNS, fast
     - not negative
     - +0.098
     - +0.101
   * - Utilization on the estimated core
     - 56% (pending)
     - 56.61%
     - 56.54%
   * - Power, 155.52 MHz
     -
     - 154.8 mW
     - 154.6 mW

Shift-mode setup is +1.638 ns at slow. Power at the workload: 154.6 mW at 155.52 MHz (pads 119.8, clock 11.5,
registers 15.8, macros 1.4 mW) and 148.7 mW at 116.64 MHz. Static IR drop, worst rail: 3.25 mV (0.27%) at 155.52
MHz and 2.73 mV (0.23%) at 116.64 MHz. Coverage: lines 99.90% and branches 99.35% at 6.43 ns, 100% and 99.48% at
8.5734 ns. Mutants: 28 of 30 (93.3%) at 155.52 MHz and 27 of 30 (90.0%) at 116.64 MHz, control 17 of 20 (85%) at
both. The bench's runs took 29.6 s of simulation at 155.52 MHz and 27.8 s at 116.64 MHz.

The project's checks, run by ``make signoff`` at each grade after the sign-off from that commit's Makefile, passed at
both grades: the floorplan check on the final DEF, the package pin table, the scan shift simulation (4 chains of
3,056, 3,057, 3,057 and 3,057 flops), the reset check, the bench in four states (12 runs), the leaf tables' pin check
and the per-bank tables (``runs/bank_table_1k_155.rst`` and ``runs/bank_table_1k_116.rst``, every bank read in 4
cycles). That Makefile predates ``make leaf-setup``, which ran on the same RTL from ``fe9eaeb`` and passed (section
Test). The ``make signoff`` target failed, as it does on any verdict but SIGNOFF PASS.

Mutants under load
------------------

A CI dry run of ``fe9eaeb`` (clean clone, cleared environment, empty HOME) started beside the sign-off, with about 19
jobs on the 15 cores, failed its first step: the draw at 155.52 MHz caught 25 of 30 (83.3%, the bar is 85%), as the
command's proofs of 8, 17 and 21 did not end within their CPU limit and those mutants counted as survivors; it had
proved 8 and set 17 and 21 aside in run 58. The dry run was stopped there. ``signoff run ... --only
lock,design,bench,coverage,mutants -j 4`` on the same clone beside the sign-off then passed with 26 of 30 (17 set
aside, 8 and 21 surviving), and the sign-off's own draw above set 8, 13, 17 and 21 aside. Which mutants the command
sets aside follows the host's load and differs from run to run (section CI dry run); the design and the draw are
unchanged.

CI dry run
----------

A clean clone of ``3fcb68d`` (this record and the documents of run 59) with a cleared environment and an empty HOME
ran ``.ci/run`` in 15.1 minutes with the host otherwise idle: 13 passed, 0 failed, ``make leaf-setup`` among them
with the figures of section Test. Its mutant draw at 155.52 MHz passed with 27 of 30 (13 and 21 set aside, 7, 17 and
20 surviving). Its placement is run 59's (between registers -0.30 ns at ``u_core.u_egr_fifo.storage[10][23]``).

Not run
-------

The hand-off views and the metal-only change stage were not run on this layout. Of ``make check-cases``, only the
bad inputs of ``make leaf-setup`` and ``make leaf-pins`` were run (section Test); the rest was not, and the layout
cases need the hand-off and metal-only builds, which this layout does not have.
