Run 55: the derivative's RTL freeze
===================================

Run 55 builds Sungari-RME 1K with the RTL changes that run 53's placement called for, from the RTL to the filled GDS,
and signs off both grades on the one layout. The layout was built from commit ``768b30c`` (RTL of ``c8c0dc3``) in a
development build with 8 threads; the sign-off started on commit ``255262d``, whose changes after ``768b30c`` are the
pending list alone; later commits change the pending list's text, the mutant proof and the documents.

RTL changes
-----------

Run 53's placement at slow at 6.43 ns, with ideal clocks, read three long paths between registers:

.. code-block:: text

   -0.457  u_core.u_ing_fifo.read_binary[1] -> u_core.u_ing_proc.framing_backlog[0]   (FIFO read mux, pop decision)
   -0.389  u_core.u_mgmt.u_counters.count[131] -> count[159]                          (28-bit carry)
   -0.304  u_core.u_egr_sched.a_word[0] -> u_core.u_egr_fifo.storage[*][5]            (word decode, 32 entries)

Commit ``c8c0dc3`` registers the err flag of a new cell before the framing error count, keeps each event counter in
three parts whose carries come from registered all-ones flags, and picks the egress FIFO's write word by a one-hot
register. The bench passed before and after each change (16 of 16 runs, cell 23.14 and copy 22.78 cycles, read latency
4). The first placement after these changes read -0.81 ns at ``mgmt``'s reply payload, where an inverter and an
AOI gate of the smallest size drove 0.135 pF and 0.088 pF with slews of 0.7 and 1.16 ns: a path that run 53 did not
list, moved by placement alone. Commit ``768b30c`` adds electrical repair and a sizing-only setup repair to the
placement stage before legalization.

Synthesis
---------

.. code-block:: text

   kind           cells
   flops          12223
   clock gates     1270
   logic          22535
   buffers         3209
   counted        36104   (buffers, ties, supply pads and macros aside)

93 cells over run 53: 13 counters' three flags each, the framing flag and the 14-bit one-hot word register, less
logic that the shorter carries need.

Placement
---------

.. code-block:: text

   standard cells 49740, area 1136887 um2, utilization 55.6 % of the core, 88 spare groups
   placed timing at slow, clocks ideal, wires estimated from the placement
     between registers, core_clk
       -0.34  u_core.u_mgmt.gen_payload[11].replied[10]   (5.3% of 6.43 ns)
       -0.24  u_core.u_ing_proc.bank_low[75]
     memory reads: -1.92 at worst, taken up by each memory's clock lead
     asynchronous +0.124, path delay +0.767, fab_clk +1.858

Clock tree
----------

.. code-block:: text

   shift clock tap: 8 of 9 root delay cells ahead of it, 1.099 ns after the fabric clock at the multiplexer at slow
   memory                                    regs   around      pin     slow     fast  planned
   u_core.u_conn.u_ram.u_sram/A_CLK           141    4.395    2.556    1.839    0.580  1.70
   u_core.u_repl.u_leaf0.u_sram/A_CLK          76    4.351    2.740    1.611    0.599  1.60
   u_core.u_repl.u_leaf1.u_sram/A_CLK          76    4.362    2.738    1.624    0.603  1.60
   u_core.u_xbar.gen_bank[0..7]/A_CLK     140-204    4.39-4.44  1.52-1.56  2.845-2.897  0.980-1.047  2.75
   after repair
     func_slow   setup    0.162   hold    0.258
     func_fast   setup    0.651   hold    0.100
     shift_slow  setup    1.030   hold    0.258
     shift_fast  setup    4.644   hold    0.100
   hold cells inserted: 435 (614 in run 53)

Routing
-------

.. code-block:: text

   after the ECO, extracted, capacitance scaled by corner
     func_slow   setup    0.214  tns     0.000   hold    0.283
     func_fast   setup    0.493  tns     0.000   hold    0.101
     shift_slow  setup    0.902  tns     0.000   hold    0.283
     shift_fast  setup    4.825  tns     0.000   hold    0.101
   router violations: 0
   antenna violations: 0

The floorplan check on the final DEF (``--routed``):

.. code-block:: text

   utilization_pct: 56.56   (pending, the outline estimate)
   utilization_without_spares_pct: 56.22
   chain_lengths: 3055 3056 3055 3057
   spare_groups: 88
   spare_reach_um: 190.2
   spare_clock_leaves: 12223 registers at their innermost gate, 0 at a gate further up, 0 with none
   spare_pin_clearance: 3960 spare pins checked, 0 with an intruder
   top_signal_layer: Metal5

The routed design holds 54,186 standard cells in 1.196 mm\ :sup:`2`; with the macros that is 56.56% of the
estimated core, and the outline at 56% that it gives is run 53's (*Sungari-RME design plan*, section RTL freeze).

CI dry run
----------

A clean clone of ``768b30c`` with a cleared environment and an empty HOME ran ``.ci/run`` in 16.2 minutes: 9 passed and
1 failed. The failed step was the bench's sign-off check: bench 16 of 16, coverage passing, and mutants 25 of 30 (bar
26) with control 17 of 20. With the survivors and their causes in ``signoff/pending``, a clean clone of ``772d01b``
ran ``.ci/run`` in 16.8 minutes beside the sign-off of both grades: 10 passed, 0 failed, the mutant check OPEN. A
clean clone of ``a096a7c``, with the record row added to the pending list, ran it in 15.0 minutes: 10 passed, 0
failed.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 521 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   figures (155.52 MHz): bench_cell_cycles=23.14 bench_copy_cycles=22.78 bench_read_latency_min=4
     bench_read_latency_max=4 lines_percent=99.90 branches_percent=99.34 mutants_percent=83.3
     control_mutants_percent=85.0 rtl_simulation_s=22.96
   figures (116.64 MHz): bench_cell_cycles=17.19 bench_copy_cycles=17.15 bench_read_latency_min=4
     bench_read_latency_max=4
   10 passed, 0 failed

Mutants
-------

The CI dry run's mutant check at 155.52 MHz caught 25 of 30 drawn mutants (the bar is 26) and 17 of 20 in control
logic. Run again with ``patience = 3`` in a scratch copy of the configuration, it gave the same. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Why no run catches it
   * - 7
     - ``middle_ones[0]`` of ``mgmt_counters`` stuck at 0
     - The accepted-cell counter's bits 31:16 then never step; it shows only after 65,536 accepted cells, about 9 ms
       of simulated time at one cell each 140 ns, where the simulator runs 0.23 ms a second and all runs together have
       40 s.
   * - 8
     - ``write_index == 3`` stuck at 1 in entry 3's load of ``mgmt``'s cell queue
     - Every push also loads entry 3. Entry 3 holds a slot only at a count of 4, reached by a push at a count of 3
       without a pop, which loads entry 3 with the right slot; at a count of 4 no push is taken, and a pop first moves
       entry 3 into entry 2. So the slot read at the head is never the extra one. ``make mutant-proofs`` proves by
       k-induction that the queue's head equals the mutant's in every cycle, and fails as expected with an invariant
       that holds entry 3 equal at every count; the sign-off command's own proof did not decide it in its time.
   * - 13
     - the linker's ``req_write`` without reset
     - ``req_write`` is loaded in every cycle that ``req_valid`` is set, and the crossbar's input registers, whose
       gated clock runs only for a request that wins its bank, take it only then. Not proved in its time.
   * - 17
     - ``leaf0`` memory gate's enable stuck at 1
     - The leaf table is clocked while idle, with its enable low.
   * - 20
     - a bank input gate's test enable stuck at 0
     - Shows only when the test pin rises, which the bench holds low.

On run 53's RTL the same draw at 116.64 MHz (run 54) left 7, 13, 17 and 20 alive, which are today's 8, 13, 17 and 20,
and passed at 26. The row ``sungari_1k*:mutants:all`` of ``signoff/pending`` holds the miss open. Only 8 is proved;
the argument for 13 is not a proof.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_CORES=5`` on this build ran the sign-off command whole at both grades side by side,
in 2 hours 35 minutes (9,320 s at 155.52 MHz, 9,218 s at 116.64 MHz) (the DRC with the kit's extra rules took most of
it). Both levels ended SIGNOFF FAIL, with the same checks: 28 passed, ``record`` failed because ``runs/signoff.csv``
holds no row for the derivative's levels, and ``mutants`` was held open by its pending row (25 of 30).

.. code-block:: text

   sungari_1k_155: SIGNOFF FAIL (not signed off): 28 passed; failed: record; open: mutants;
                   not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 9060 s
           note: not counted: 1111 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          25 of 25 items passed, 4211 s
   PASS  gatesim      24 of 24 items passed, 8842 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sungari_1k_155: run once with --record, and commit it
   figures: setup_slack_ns=0.209 hold_slack_ns=0.099 power_mw=155.09 die_area_um2=1.0634e+07
            cell_area_um2=1.1958e+06 wire_length_um=4.8786e+06 bench_cell_ns=148.79 bench_copy_ns=146.48

   sungari_1k:     SIGNOFF FAIL (not signed off): 28 passed; failed: record; open: mutants;
                   not applicable: frozen, rebuilt, levels, faults
   figures: setup_slack_ns=0.478 hold_slack_ns=0.099 power_mw=149.09 bench_cell_cycles=17.19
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
     - +0.209
     - +0.631
     - +0.283
     - +0.283
   * - typical
     - +0.561
     - +0.561
     - +0.177
     - +0.177
   * - fast
     - +0.478
     - +0.478
     - +0.099
     - +0.099

The 8.5734 ns column's typical and fast setup equal the 6.43 ns column's: the worst paths there are the ports' and
the memories' own, which the period does not move. Shift-mode setup is +0.887 ns at slow. Power at the workload:
155.1 mW at 155.52 MHz (pads 119.9, clock 11.7, registers 15.8, macros 1.4 mW) and 149.1 mW at 116.64 MHz. Coverage:
lines 99.90% and branches 99.34% at 6.43 ns, 100% and 99.47% at 8.5734 ns; mutants 25 of 30 and control 17 of 20 at
both. The record row and the mutant row stand in ``signoff/pending``; the pending list's text was corrected during the
run (the first text gave control 16 of 20), which changes no key.

Static IR drop, from the ir check's logs:

.. code-block:: text

   155.52 MHz  VDD worst 3.55 mV (0.30%), VSS 3.53 mV (0.29%)
   116.64 MHz  VDD worst 2.94 mV (0.25%), VSS 2.97 mV (0.25%)

The project's checks, run at each grade with the sign-off's bench logs (``make signoff-checks``, as ``make signoff``
runs them, started by hand once the benches had ended), passed at both grades: the floorplan check on the final DEF,
the package pin table (equal to ``doc/package.rst``), the scan shift simulation (4 chains of 3,055, 3,056, 3,055 and
3,057 flops), the reset check, the bench in four states (12 runs) and the per-bank tables:

.. code-block:: text

   Bank  Request setup, slow  Request hold, fast  Return setup, slow  Return hold, fast  Read latency
         6.43 / 8.5734 ns                          6.43 / 8.5734 ns
   0     0.951 / 3.094        0.391               1.012 / 3.156       0.588              4
   1     0.944 / 3.087        0.353               1.134 / 3.277       0.549              4
   2     0.955 / 3.098        0.381               1.503 / 3.646       0.424              4
   3     1.146 / 3.290        0.418               1.575 / 3.718       0.597              4
   4     0.955 / 3.099        0.401               1.297 / 3.440       0.686              4
   5     0.990 / 3.133        0.359               1.386 / 3.529       0.488              4
   6     0.978 / 3.122        0.367               1.062 / 3.206       0.453              4
   7     1.149 / 3.292        0.404               1.462 / 3.606       0.660              4
