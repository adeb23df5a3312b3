Runs 26 and 27: release 2.1 signed off at both grades
=====================================================

Commit ``9335f5b``, ``make signoff THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` in a clean clone with an empty
build folder: every stage from synthesis to the filled GDS was built from the commit's files, then both grades were
signed off side by side on the same database, and the project's checks ran at each grade. The whole run took 127
minutes, with the mutant and gate-level runs of the larger bench at about 78 minutes each. Final DEF sha256
``860178e32f70``, GDS sha256 ``d505b2732b0a``.

.. code-block:: text

   SIGNOFF PASS sungari_155: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sungari: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   checks passed: check-floorplan package-check scan-shift reset-xcheck bench-xstate bank-table   (each grade)
   signoff passed

The lock check had nothing to compare in the clone's folder, which has no copy of the locked limits beside it; the
committed limits files equal the locked ones (``signoff lock`` passed there once a copy was laid beside it, before
run 27). DRC ran the kit's deck with its extra rules and density, with no marker at either grade; LVS passed 24 of 24
with the spare diodes' pins open. The record check wrote both grades' figures to ``runs/signoff.csv``.

The floorplan check on the final DEF held its utilization row open from the pending list (56.11% against 56.00%), and
found every spare group whole and tied, every spare flip-flop on its free tree behind the root delay cells, none of
them a scan flip-flop, and every register within reach.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run 26)
     - 155.52 MHz grade
     - 116.64 MHz grade
   * - Setup WNS func, slow / typ / fast (ns)
     - +0.215 / +0.569 / +0.493
     - +0.625 / +0.569 / +0.493
   * - Setup WNS shift, slow / typ / fast (ns)
     - +0.973 / +3.434 / +4.829
     - the same
   * - Setup TNS, every mode and corner
     - 0
     - 0
   * - Hold WNS func, slow / typ / fast (ns)
     - +0.266 / +0.143 / +0.068
     - the same
   * - Hold WNS shift, slow / typ / fast (ns)
     - +0.263 / +0.143 / +0.068
     - the same
   * - Clock skew, the command's figure; fabric port skew
     - 1.225 ns; 0.163 ns
     - the same
   * - Clock pin slew at typical, worst
     - 69.1 ps
     - the same
   * - Static drop, worst rail
     - 3.69 mV (0.31%)
     - 3.01 mV (0.25%)
   * - Power, functional workload at typical (estimate); pads; clock
     - 155.0 mW; 118.5 mW; 12.8 mW
     - 148.0 mW; 116.2 mW; 10.7 mW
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
   * - Logic cells; placed cells; registers (spares aside)
     - 31,996; 49,057; 11,360
     - the same
   * - Utilization; cell area; die
     - 56.11% of 4.6405 mm\ :sup:`2`; 1.0934 mm\ :sup:`2`; 2,887 x 2,887 um
     - the same
   * - Spare groups; cells; area; flip-flops
     - 84; 1,596; 20,728 um\ :sup:`2`; 122 core and 46 fabric
     - the same
   * - Scan chains
     - 2,839, 2,840, 2,840 and 2,841 flops, shift simulation passes
     - the same

Against release 2.0 (run 23), setup at slow rose from +0.130 to +0.215 ns, after the routing ECO stage's setup margin
went to 0.15 ns (run 25). Power rose by 3.8 mW at 155.52 MHz, 2.6 mW of it in the clock network, which now reaches 168
spare flip-flops. The command's skew figure fell from 1.361 to 1.225 ns; it counts the SRAM clock pins, early on
purpose.

Memory clock lead at slow and fast, from the clock tree stage: banks 1.757 to 1.787 ns and 0.661 to 0.725 ns,
connection table 1.777 and 0.690 ns, leaf table 0 1.749 and 0.667 ns, leaf table 1 1.751 and 0.668 ns, each leaf
table behind its own gate (run 23: 1.59 and 0.64 ns for both behind one gate).

Per-bank request and return slack at 6.43 ns (``runs/bank_table_155.rst``, the flow's extraction): request setup
+0.996 (bank 6) to +1.495 ns, request hold +0.263 to +0.428 ns, return setup +0.878 (bank 1) to +1.935 ns, return hold
+0.402 to +0.490 ns. At 8.5734 ns setup rises by the 2.14 ns of period (``runs/bank_table_116.rst``). Every bank reads
in 4 cycles at both periods.

Mutant draws
------------

The default draw catches 30 of 30 general and 16 of 20 control mutants at both grades in run 26; its control
survivors are 100, 102, 103 and 106, whose reasons stand (100: a pulse register cleared by its own reset-time clock,
102: ``head_valid`` is low whenever the count is 0, 103: bank 2 is written before ``cell_slot`` can change, with less
certainty, 106: 2\ :sup:`30` marked cells). The bench gained eight tests for the survivors of other draws, and the mode
pins are now driven from module code, so that the check's simulator follows ``test_mode`` and the draws of seeds 6 and
9 run. Other draws on release 2.1's bench (``signoff run CONFIG --only mutants --seed N``), general and control of 30
and 20, with bars of 26 and 14:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Seed
     - 155.52 MHz
     - 116.64 MHz
     - Note
   * - 2
     - 27, 14
     - 27, 15
     - passes
   * - 6
     - 27, 16
     - 27, 16
     - passes; stopped on the reset run before
   * - 9
     - 27, 14
     - 26, 14
     - passes; stopped on the reset run before
   * - 13
     - 28, 13
     - 28, 13
     - control under the bar (11 before the new tests)
   * - 21
     - 26, 17
     - 26, 18
     - passes (general 22 before the new tests)
   * - 34
     - 27, 16
     - 27, 16
     - passes (general 25 before the new tests)

Seed 13's seven control survivors: ``changed`` stuck at 1 in ``slot_pool`` changes only the unit gate's enable, and
``fabric_count`` never reset in ``mgmt`` is read only after the edge that loads it with 0; ``head_known`` in
``repl``'s take, ``link_set`` of ``merge``'s link slot and ``push_fire`` of entry 3 of the management cell queue change
no output, each by a cycle argument given in the bench's commit messages. ``push_link`` stuck at 1 in ``repl`` needs
four replication link requests outstanding at once, which the ingress rate never gives. ``pending_cells[10]`` loading
when it should not in ``merge`` can show at the pins, but needs two frame completions about three cycles apart, and no
test reaches it; it is a miss. The draws were made by the bench's own runs on its branch at commit ``5a3423b``, with the
RTL of release 2.0, and the default draw again in run 26 on release 2.1's RTL.

Run 27: the release bars
------------------------

On run 26's build, ``signoff run signoff/sungari.toml --release`` at 12 threads, with a copy of the locked limits laid
beside the clone. It gave SIGNOFF PASS in 31 minutes, 30 checks with the record check comparing 20
figures with ``runs/signoff.csv``; the release run leaves the kit's extra DRC rules out, which run 26 ran on the same
GDS. The same run of ``signoff/sungari_155.toml`` then gave SIGNOFF PASS in 32 minutes, 30 checks, with the record compared.

.. code-block:: text

   SIGNOFF PASS sungari: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sungari_155: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` built and read back every view of release 2.1 on run 26's build, the functional constraints of both
grades included; the hand-off GDS has the same sha256 as run 26's.
