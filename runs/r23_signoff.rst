Runs 23 and 24: release 2.0 signed off at both grades
=====================================================

Commit ``3f6bd5f``, ``make signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` in a clean worktree at 8 threads, with
the placed stages of run 20 copied in (the stages are content-hashed; the clock tree onwards was rebuilt from the
commit's files). Both grades were signed off side by side on the same database: the 155.52 MHz grade in 3,586 s and
8.7 GB, the 116.64 MHz grade in 3,498 s and 9.1 GB. Final DEF sha256 ``bb9cb38bdc74``, GDS sha256 ``2f38331b0e4f``.

.. code-block:: text

   SIGNOFF PASS sungari_155: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sungari: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's deck with its extra rules and density, with no marker at either grade; LVS passed 24 of 24. The
record check wrote both grades' figures to ``runs/signoff.csv``.

The project's checks then failed at both grades on one cause: the bank table looked for the latency run's log as
``run.test=latency,workload:marking.log``, where the sign-off command writes ``:`` as ``_``. With the name corrected
(``edafd91``) and the floorplan check on the final DEF, ``make signoff-checks`` passed at both grades on the same
build: floorplan and package, the pin table equal to release 1.1's lead for lead, scan shift through chains of 2,839,
2,840, 2,840 and 2,841 flops, the four-state reset, the twelve bench runs in four states at each period, and both bank
tables with every bank read in 4 cycles. ``make handoff`` built and read back every view, the constraints of both
grades included.

Run 24: the release bars
------------------------

On run 23's build, ``signoff run signoff/sungari_155.toml --release`` and ``signoff run signoff/sungari.toml
--release``, side by side at 7 threads each, gave SIGNOFF PASS at both grades, 30 checks each, with the record check
comparing every figure with ``runs/signoff.csv`` (22 and 20 items). The release run leaves the kit's extra DRC rules
out; run 23 ran them on the same GDS.

.. code-block:: text

   SIGNOFF PASS sungari_155: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sungari: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run 23)
     - 155.52 MHz grade
     - 116.64 MHz grade
   * - Setup WNS func, slow / typ / fast (ns)
     - +0.130 / +0.632 / +0.531
     - +0.354 / +0.632 / +0.531
   * - Setup WNS shift, slow / typ / fast (ns)
     - +1.178 / +3.565 / +4.910
     - the same
   * - Setup TNS, every mode and corner
     - 0
     - 0
   * - Hold WNS func, slow / typ / fast (ns)
     - +0.246 / +0.136 / +0.066
     - the same
   * - Hold WNS shift, slow / typ / fast (ns)
     - +0.246 / +0.136 / +0.066
     - the same
   * - Clock skew, the command's figure; fabric port skew
     - 1.361 ns; 0.142 ns
     - the same
   * - Clock pin slew at typical, worst
     - 64.4 ps
     - the same
   * - Static drop, worst rail
     - 2.88 mV (0.24%)
     - 2.33 mV (0.19%)
   * - Power, functional workload at typical (estimate); pads
     - 151.2 mW; 118.5 mW
     - 145.0 mW; 116.2 mW
   * - Bench, cell and copy
     - 22.68 and 22.56 cycles, 145.8 and 145.1 ns
     - 17.08 and 17.04 cycles
   * - Read latency, every bank
     - 4
     - 4
   * - Coverage, lines and branches
     - 99.90%, 99.34%
     - the same
   * - Mutants, general and control (default draw)
     - 100%, 80%
     - 100%, 80%
   * - Logic cells; placed cells; registers
     - 31,922; 49,541; 11,360
     - the same
   * - Utilization; cell area; die
     - 55.92% of 4.6405 mm\ :sup:`2`; 1.0848 mm\ :sup:`2`; 2,887 x 2,887 um
     - the same

The clock skew figure counts the SRAM clock pins among the core clock's sinks, which the memory tree gives 1.6 to
1.8 ns ahead of the registers on purpose; release 1.1 gave 1.542 ns and release 1.2 2.192 ns. By clock group, from the
flow's report on the final database at slow (``11_eco.clocks_func_slow.rpt``): the core clock's 10,134 sinks span
1.364 to 3.469 ns with a mean of 3.238 ns, the early end being the SRAM clock pins (1.53 to 1.70 ns at the clock tree
stage); the fabric clock's 1,245 registers span 0.293 ns (2.062 to 2.355 ns). No register hangs on a trunk, where
release 1.2 hung two.

Memory clock lead at slow and fast, from the clock tree stage: banks 1.78 to 1.85 ns and 0.63 to 0.70 ns, connection
table 1.79 and 0.64 ns, leaf tables 1.59 and 0.64 ns.

Per-bank request and return slack at 6.43 ns (``runs/bank_table_155.rst``, the flow's extraction): request setup
+1.190 to +1.521 ns, return setup +0.656 (bank 4) to +2.162 ns, request hold +0.147 to +0.360 ns, return hold +0.370
to +0.623 ns. At 8.5734 ns setup rises by the 2.14 ns of period (``runs/bank_table_116.rst``).

Utilization came to 55.92%, under the 56% that sized the die, so the departure that the plan allowed up to 59% was
not needed: the memory tree, its delay cells and the repair at 6.43 ns added about as many cells as the floorplan's
growth factor had allowed.

Mutant draws
------------

The default draw catches 30 of 30 general and 16 of 20 control mutants at both grades. The four control survivors are
those of releases 1.1 and 1.2 (100, 102, 103 and 106), with the reasons of runs 9 and 18. Other draws on release
2.0's RTL (``signoff run signoff/sungari_155.toml --only mutants --seed N``):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Seed
     - General
     - Control
     - Note
   * - 2
     - 90%
     - 70% (at the bar)
     - passes
   * - 6
     - not drawn
     - not drawn
     - stops: the reset run fails with no mutant on (below)
   * - 13
     - 93%
     - 55% (below the 70% bar)
     - fails: 9 control survivors, among them ``fabric_count`` never reset in ``mgmt``, ``push_link`` stuck at 1 in
       ``repl``, ``lookup_load`` inverted in ``merge`` and ``changed`` stuck at 1 in ``slot_pool``

With seed 6 (and seed 9) the reset run fails with no mutant on: ``egr_clk rose 200 times in shift mode against 50
core_clk cycles``, at both grades. The seed draws mutants onto the path from ``test_mode`` to the shift-mode clock
multiplexer (``test_mode | on[15]`` at the pad and ``p2c | on[12]`` at the select; for seed 9 ``p2c ^ on[24]``). The
check's mutant netlist is correct, and the team's simulator passes the same netlist. In the Verilator 5.046 build of the check, those
two gates are computed only when the simulation settles at time zero, because the bench drives ``test_mode`` from
class code through a virtual interface, so the select stays 0 in shift mode and the multiplexer passes ``ing_clk``.
The cause is the check's simulation of its netlist, not the RTL, which is unchanged; no pending row stands for it,
since the default draw passes. Seed 13 shows the bench's weakness on control logic that the default draw does not
reach; the locked testbench was not changed in this release.
