Runs 21 and 22: first whole sign-offs of the 155.52 MHz layout, each stopped after a failure
============================================================================================

Commit ``ccfd668``, ``make signoff SIGNOFF_CORES=6`` in the working folder of run 20, on the layout of its trial g:
both grades side by side on the same database. The run was stopped after 45 minutes, once slack and clocks had failed,
while DRC, LVS, the IR drop, gate-level simulation, the RTL check and mutants were still running; those checks were
not judged in this run.

What failed
-----------

.. code-block:: text

   155.52 MHz grade (signoff/sungari_155.toml)
   FAIL  slack        38 of 39 items passed, 179 s
         fail setup/func/slow_1p08V_125C: -0.13101 ns (at least 0), u_core.u_xbar.output_return[17]$_DFF_PN0_/Q
         to u_core.u_egr_sched.entry_data[382]$_DFFE_PN0P_/D; 6 of 24756 endpoints miss, by 0.4221 ns in all
   FAIL  clocks       9 of 10 items passed, 397 s
         fail port_skew/func/slow_1p08V_125C/fab_clk: 0.528 ns (at most 0.5), u_core.u_egr_tx.egr_soc$_DFF_PN0_/CLK
         at 2.844, mean 2.316; 7 of 72 port registers over

   116.64 MHz grade (signoff/sungari.toml)
   PASS  slack        39 of 39 items passed, 154 s
   FAIL  clocks       9 of 10 items passed, 238 s   (the same fabric port skew, which no core period moves)

Every other check that finished passed in both grades: lock, design, size, structure, bench, placement, crossings,
equivalence, grid, antenna, coverage, parasitics, electrical, corners, macros, exceptions, constrained, sdc, routing
and power.

Setup
~~~~~

The six failing endpoints share one start: ``output_return[17]``, bank 4's return tag for the egress scheduler, which
selects bank 4's word in the scheduler's 8-to-1 return multiplexer. The path's cells were sized for the flow's nominal
wires: an ``sg13g2_a22oi_1`` drove 124 fF with a 1.62 ns slew (1.30 ns) and an ``sg13g2_nand4_1`` 69 fF (1.64 ns).
Sign-off takes the kit's nominal wire capacitance times 1.12 at slow, and the flow's routing ECO stage had timed it on
nominal wires at +0.33 ns and repaired no setup. With the wires scaled as sign-off scales them, the same database read
-0.094 ns, within 0.04 ns of sign-off.

Fix (``ccfd668`` to ``625af17``): the routing ECO stage reads the extracted wires at each corner with sign-off's
scaling (1.12 at slow, 0.88 at fast) and repairs setup there with a 0.05 ns margin.

Port skew
~~~~~~~~~

The egress output registers sit behind ``egr_tx``'s gate, which took its clock from an ``sg13g2_inv_2`` of 0.40 ns on
a long wire and drove its own branch through 0.33 ns. On the placement's estimates at the clock tree stage the worst
fabric port register was 0.119 ns beyond the mean; on the extracted wires it was 0.481 ns in the flow and 0.528 ns at
sign-off, over the 0.5 ns bound (with macros, 500 ps or 3% of the period).

Fix: the weak tree cells on the clock path of each fabric port register more than 0.3 ns beyond the mean of the
clock's registers are made larger (``flow/clock_paths.tcl``), at the clock tree stage and again in the routing ECO
stage on the extracted, scaled wires, where the late registers show. On this layout five cells were made larger and
the worst came to 0.224 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, flow's ECO stage, slow with sign-off's scaling
     - Before the fix
     - After the fix (run 22's build)
   * - Setup WNS, func
     - -0.101 ns
     - +0.100 ns
   * - Worst fabric port register beyond the mean
     - 0.549 ns
     - 0.224 ns

Run 22: the fixes of run 21, stopped on the port skew
-----------------------------------------------------

Commit ``625af17``, ``make signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` in a clean worktree with the placed stages
of run 20 copied in (the stages are content-hashed, so only the clock tree onwards was redone). Setup now passed in
both grades, and LVS (24 of 24), the IR drop and power passed where they had finished, with every other finished check
passing, but the fabric port skew failed again in both grades:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 253 s
         fail port_skew/func/slow_1p08V_125C/fab_clk: 0.51729 ns (at most 0.5), u_core.u_egr_tx.egr_soc$_DFF_PN0_/CLK
         at 2.866, mean 2.349; 4 of 72 port registers over

The ECO stage had chosen the late registers against the mean of all 1,245 fabric registers (2.50 ns), where sign-off
takes the mean of the port registers (2.35 ns), and the one cell that it made larger on ``egr_soc``'s path, the first
behind ``egr_tx``'s gate, loaded the gate more than it gained. The run was stopped after 55 minutes, with DRC, gate
simulation, the RTL check and mutants unfinished. The next layout (``3f6bd5f``) takes the port registers' mean, makes
every weak cell on a late register's path larger but for the one behind a gate, and keeps them from repair; its
``signoff run --only clocks,slack`` at 155.52 MHz passed, with setup +0.130 ns and hold +0.066 ns, and went to run 23.
