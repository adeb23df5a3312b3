Runs 57 and 58: two faults mended after the RTL freeze
======================================================

Two faults were found in the derivative's frozen RTL (``c8c0dc3``) after run 55 had laid it out. Both are mended in
one RTL change, commit ``bc41024``, with the copy credit's assertion made to hold in reset in ``1214439``; the
synthesized netlist of both commits is the same to the byte. Run 57 laid that RTL out at commit ``69cf296``; its
placement left three registers out of spare reach, so the placement stage was mended (``79b88a7``) and run 58 laid the
design out again from that commit and signed it off at both grades. Both runs used 8 threads in a build that began
empty, on the plan's outline estimate and run 55's flow settings.

EGRESS_LOST and the cell cut on the bus
---------------------------------------

At a ``FABRIC_RESET``, ``egr_sched`` counted the cells lost from the egress FIFO's fill as its write side saw it. That
view comes through the read pointer's Gray register, its two-flop synchronizer and two more core registers, so it
still counted as held the last three or four words that ``egr_tx`` had popped. The rest of a copy cut after *k* words
passed for a whole cell exactly when *k* was no more than that lag, and ``EGRESS_LOST`` missed the cut copy for most
cut positions while ``CELLS_SENT`` always counted it.

``egr_tx`` now keeps a 2-bit Gray count of the cells whose last word stayed on the bus for a whole ``egr_clk`` cycle,
cleared by the chip reset alone. ``egr_sched`` synchronizes it on the core's free clock and counts the cells written
whole into the FIFO; as the FIFO's core side leaves the fabric reset (at least 16 ``ing_clk`` cycles, long enough for
the synchronizer to settle), it adds the difference to ``EGRESS_LOST`` and takes the fabric count as its own. The
crossing list names the new synchronizer.

The bench's ``egress_lost`` test (fabric run, both periods) writes 64 leaves, sends one cell on a replicate connection
and resets the fabric domain into its back-to-back copies, 28 times, aiming each reset at the cut offset reached
least so far. It checks ``EGRESS_LOST`` exactly against the copies that were not seen whole, and ``CELLS_SENT`` -
``EGRESS_LOST`` against every cell seen whole. The issue asked for the reset to move 10 ns a round; with the core's
4-cycle bank phase that stride missed the cut after 10 words at 8.5734 ns, so the test measures the bank phase at each
send and aims instead, and fails when any cut after 1 to 13 words was not reached. On the frozen RTL, with this test
(scratch build, ``--only lock,design,bench``):

.. code-block:: text

   6.43 ns     15 of 28 rounds fail, at cuts after 3 to 13 words
   8.5734 ns   15 of 28 rounds fail, at cuts after 3 to 13 words
   egress_lost round 24: delay 411, phase 15.875 ns, aimed after 10, cut after 10 words, 62 copies whole,
     EGRESS_LOST +1, CELLS_SENT +66                                          (passes: the cut copy counted)
   ERROR at 506965.0 ns: EGRESS_LOST +0 over a fabric reset, 63 of 64 copies seen whole, one cut after 4 words

A cut at a given offset is missed in some rounds and counted in others, as the lag depends on where the reset falls
against the core clock. No round with a cut after 0 to 2 words failed. On ``bc41024`` and later every round passes
at both periods.

Leaf words at rst_n
-------------------

The registers that drive the leaf tables' ``A_MEN``, ``A_WEN``, ``A_ADDR`` and ``A_DIN`` were cleared asynchronously
by the core reset, and the tables' clock gates are held open in reset, so an ``rst_n`` falling just before an
``A_CLK`` edge during a ``LEAF_WRITE`` moved every pin group at once, and the macro could write an undefined word at
an undefined address. ``clk_rst`` now gives ``core_sync_rst_n``, the core reset passed through two more flops, which
falls at a core clock edge; ``repl``'s walker, management access and copy credit are cleared by it synchronously, and
every core clock gate stays open until it has risen. The banks and the connection table keep their asynchronous
clears, because the buffer's contents are not used after ``rst_n`` and the table is written to zero after it.

The bench's ``leaf_reset`` test (reset run, both periods) drops ``rst_n`` off the core clock's edges at a sweep of
eight cycles after a management cell of four leaf writes, then reads every leaf back. In simulation the cleared
enables simply stop the write at the next edge, so the read-back passes on the frozen RTL as well; the fault shows at
the pins. ``make leaf-pins`` runs the test in four states at both periods with a watcher on both leaf tables' pins,
which fails when a pin changes other than at a rising ``A_CLK`` edge. On the frozen RTL:

.. code-block:: text

   6.43 ns: exit 0, BENCH PASS, 34945 and 34945 A_CLK edges, 34 pin moves off them, 9 falls of rst_n, 2 with a leaf
     write pending under a quarter period before a core_clk edge
   leaf_pins: FAIL: at 6.43 ns the leaf tables' pins moved 34 times off the rising edges of A_CLK, ...; at 8.5734 ns
     the leaf tables' pins moved 34 times off the rising edges of A_CLK, ...

On ``1214439`` and later it passes with no move. Its bad input, ``tests/cases/leaf_clear_async.py``, turns the
clears back into asynchronous ones, and ``make check-cases`` expects it to fail. In the four-state bench, the copy
credit is unknown at the first three core edges after power-up, before the edge-aligned reset reaches it, so its
bound is asserted only out of reset (``1214439``).

Synthesis
---------

.. code-block:: text

   kind           cells
   flops          12227
   clock gates     1270
   logic          22682
   buffers         3106
   counted        36255   (buffers, ties, supply pads and macros aside)

151 cells over run 55, of which 4 flops and 147 logic cells.

Placement: run 57
-----------------

Run 57's placement gave 50,269 cells at 55.7% and added three spare groups after legalization, 91 in all. The
floorplan check failed on the placed and on the routed DEF:

.. code-block:: text

   spare_reach_um: 203.6 (u_core.u_egr_sched.entry_data[273]$_DFFE_PN0P_)
   FAIL spares (reach): 3 registers lie over 200 um from a spare flip-flop, such as
     u_core.u_egr_sched.entry_data[272]$_DFFE_PN0P_

The group added for these registers of the spine region, at (1672.56, 1631.07), was legalized 95 um east, out of the
dense region, and the stage did not look again. Commit ``79b88a7`` adds groups in passes, each after the legalization
of the last, and fails the stage after four. Run 57's clock tree (after repair +0.094 ns setup at slow, 484 hold
cells) and routing (+0.143 ns setup, +0.098 ns hold after the ECO, GDS sha256 ``a926a763d4d7``) are not used further.

Run 58
------

.. code-block:: text

   placement    50288 cells, 55.7 % of the core; spare groups added after legalization: 4 in 2 passes, 92 in all
   clock tree   shift clock tap 0.925 ns after the fabric clock at slow; 506 hold cells
     memory                                    regs   lead slow   fast   planned
     u_core.u_conn.u_ram.u_sram/A_CLK           144       1.825  0.585   1.70
     u_core.u_repl.u_leaf0/1.u_sram/A_CLK        76   1.608-1.639  0.605-0.618   1.60
     u_core.u_xbar.gen_bank[0..7]/A_CLK     140-204   2.826-2.950  0.959-1.069   2.75
     after repair  func_slow setup 0.140 hold 0.224   func_fast setup 0.527 hold 0.100
   routed, after the ECO, extracted, capacitance scaled by corner
     func_slow   setup    0.174  tns     0.000   hold    0.288  tns     0.000
     func_fast   setup    0.425  tns     0.000   hold    0.101  tns     0.000
     shift_slow  setup    1.849  tns     0.000   hold    0.288  tns     0.000
     shift_fast  setup    5.184  tns     0.000   hold    0.101  tns     0.000
   router violations: 0, antenna violations: 0
   GDS sha256 642163cff716, die 3261.00 x 3261.00 um (the plan's outline estimate)

The floorplan check on the final DEF (``--routed``) passes:

.. code-block:: text

   utilization_pct: 56.61   (pending, the outline estimate)
   utilization_without_spares_pct: 56.26
   chain_lengths: 3056 3057 3057 3057
   spare_groups: 92
   spare_reach_um: 189.8
   spare_clock_leaves: 12227 registers at their innermost gate, 0 at a gate further up, 0 with none
   spare_pin_clearance: 4140 spare pins checked, 0 with an intruder, 0 nets intruding

No ECO script was written for this change: the layout was built again from synthesis. The metal-only change stage
and its scripts are not used by it.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_CORES=5`` at commit ``79b88a7`` built run 58 and ran the sign-off command whole at
both grades side by side, in 10,916 s at 155.52 MHz and 10,810 s at 116.64 MHz (the DRC with the kit's extra rules
and the gate-level simulation took most of it). Both levels ended SIGNOFF OPEN with 29 checks passed: ``record`` is
held open by its pending row, as ``runs/signoff.csv`` holds no row for the derivative's levels. The mutant check
passed at both grades, so the pending row of the 116.64 MHz level's draw, removed in ``69cf296``, stays out.

.. code-block:: text

   sungari_1k_155: SIGNOFF OPEN (not signed off): 29 passed; open: record;
                   not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 8252 s
   PASS  lvs          25 of 25 items passed, 5251 s
   PASS  gatesim      24 of 24 items passed, 10745 s
   PASS  mutants      2 of 2 items passed, 10898 s
           note: all: set aside by rule, without proof, and redrawn: 13, 17, 21. ...
           note: survivor 7 (all): rtl/mgmt_counters.sv:63: u_core.u_mgmt.u_counters.middle_ones[0] stuck at 0
           note: survivor 20 (all): rtl/reset_sync.sv:20: u_core.u_clk_rst.u_core_reset_sync.test_mode inverted ...
   figures: setup_slack_ns=0.17169 hold_slack_ns=0.097631 power_mw=154.83 die_area_um2=1.0634e+07
            cell_area_um2=1.199e+06 wire_length_um=4.889e+06 bench_cell_ns=148.79 bench_copy_ns=146.48

   sungari_1k:     SIGNOFF OPEN (not signed off): 29 passed; open: record;
                   not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 8816 s
   PASS  mutants      2 of 2 items passed, 10792 s
           note: all: set aside by rule, without proof, and redrawn: 17, 21. ...
           note: survivor 7, 13 and 20 (all); 100, 102 and 103 (control)
   figures: setup_slack_ns=0.39448 hold_slack_ns=0.097631 power_mw=148.92 bench_cell_cycles=17.19
            bench_copy_cycles=17.15

.. list-table:: Worst slack by mode and corner, ns (both levels' reports)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode, corner
     - Setup, 6.43 ns
     - Setup, 8.5734 ns
     - Hold
     - Shift hold
   * - slow
     - +0.172
     - +0.416
     - +0.295
     - +0.295
   * - typical
     - +0.427
     - +0.427
     - +0.172
     - +0.172
   * - fast
     - +0.394
     - +0.394
     - +0.098
     - +0.098

.. list-table:: Before and after the change, run 55 (frozen RTL) and run 58
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Run 55
     - Run 58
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
     - 36,104
     - 36,255
   * - Setup WNS, slow, 6.43 ns
     - not negative
     - +0.209
     - +0.172
   * - Hold WNS, fast
     - not negative
     - +0.099
     - +0.098
   * - Utilization on the estimated core
     - 56% (pending)
     - 56.56%
     - 56.61%
   * - Power, 155.52 MHz
     -
     - 155.1 mW
     - 154.8 mW

Shift-mode setup is +1.793 ns at slow. Power at the workload: 154.8 mW at 155.52 MHz (pads 119.8, clock 11.6,
registers 15.9, macros 1.4 mW) and 148.9 mW at 116.64 MHz. Static IR drop, worst rail: 4.15 mV (0.35%) at 155.52 MHz
and 3.69 mV (0.31%) at 116.64 MHz. Coverage: lines 99.90% and branches 99.34% at 6.43 ns, 100% and 99.47% at 8.5734
ns. Mutants: 28 of 30 (93.3%) at 155.52 MHz and 27 of 30 (90.0%) at 116.64 MHz, control 17 of 20 (85%) at both. The
bench's runs took 40.3 s in all at 155.52 MHz (37.6 s at 116.64 MHz), at the 40 s beyond which the command notes that
gate-level simulation and mutants slow down; the host was loaded by the other grade's sign-off and, for 20 minutes, by
the CI dry run.

The project's checks, run by ``make signoff`` at each grade after the sign-off, passed at both grades: the floorplan
check on the final DEF, the package pin table, the scan shift simulation (4 chains of 3,056, 3,057, 3,057 and 3,057
flops), the reset check, the bench in four states (12 runs), the leaf tables' pin check and the per-bank tables
(``runs/bank_table_1k_155.rst`` and ``runs/bank_table_1k_116.rst``, every bank read in 4 cycles):

.. code-block:: text

   leaf_pins: PASS on 26 files of rtl, at 6.43 ns and 8.5734 ns, 2 and 2 resets with a leaf write pending
   6.43 ns: exit 0, BENCH PASS, 34963 and 34963 A_CLK edges, 0 pin moves off them, 9 falls of rst_n, 2 with a leaf
     write pending under a quarter period before a core_clk edge
   bank_table: PASS, every bank read in 4 cycles

The ``make signoff`` target failed, as it does on any verdict but SIGNOFF PASS.

CI dry run
----------

A clean clone of ``b16ce2e`` (run 58's scripts, with the README's and documents' changes) with a cleared environment
and an empty HOME ran ``.ci/run`` in 19.4 minutes beside the sign-off: 12 passed, 0 failed, the leaf tables' pin
check among them. Its mutant check at 155.52 MHz passed with 13, 17 and 21 set aside and 7 and 20 surviving. A clean
clone of ``7c434df``, which adds this record and the status tables, ran it in 14.9 minutes with the host otherwise
idle: 12 passed, 0 failed. Its
placement, the same as run 58's, read at slow at 6.43 ns with ideal clocks:

.. code-block:: text

   between registers, core_clk
     -0.19  u_core.u_mgmt.gen_payload[11].replied[19]   (3.0% of 6.43 ns; -0.34 in run 55)
   asynchronous -0.34 (the core reset synchronizer to the connection table's read register), closed by the clock tree

Not run
-------

The hand-off views and the metal-only change stage were not run on this layout. The bad input of ``make leaf-pins``
was run alone on the clone of ``b16ce2e`` and failed as expected; the rest of ``make check-cases`` was not run. The
sweep of the ``egress_lost`` test aims at offsets rather than stepping 10 ns a round, as described above.
