Run 50: the four surviving control mutants of release 2.3's bench
=================================================================

The mutant check in the sign-off of release 2.3 at the 155.52 MHz grade ran the bench on the patched RTL and caught 16 of
20 control mutants (80 %, bar 70 %). Each of the four survivors was made again by hand in a copy of the patched RTL
and run through all twelve bench runs of the 155.52 MHz design description, at 6.43 ns, in the four-state simulator
(``tools/sim.sh``) and in the simulator's Verilator-compatible build with registers filled with zeros and with ones
(``+verilator+rand+reset+0`` and ``+1``). All four survive every run. None of them can be told apart from the
unmutated chip by a bench that keeps to the interface, so no test was added and the bench is unchanged.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Verdict
   * - 100
     - ``cnt_drop_no_leaf`` in ``ing_proc`` loses its asynchronous reset
     - Equivalent in functional mode
   * - 102
     - ``list_count != '0`` stuck at 1 in ``take`` of ``repl``
     - Equivalent, proved
   * - 103
     - the load enable of ``pend_slot[2]`` in ``ing_proc`` stuck at 1
     - Equivalent, by a cycle count of the bank phases and a bounded proof
   * - 106
     - bit 30 of ``CELLS_MARKED`` (``count[12]``) cleared on the hold path of ``mgmt_counters``
     - Unreachable in a bench

Mutant 100
----------

The register is a one-cycle strobe into counter 5 (``DROP_NO_LEAF``). Without its reset it holds its power-up value
only until the first ``ing_proc`` clock edge. The core reset leaves the reset synchronizer after two ``core_clk``
edges, and the ``ing_proc`` clock gate is held open while the core domain is in reset (the comment on the gates in
``clk_rst``). Both edges therefore reach the register while ``finish_busy`` is held at 0, so it loads 0 before the
counters leave reset on the same synchronized reset. A reset that falls in mid-traffic with the strobe high is cleared
the same way. The interface (Sungari-RME interface, Resets) defines a core reset only through ``rst_n``, and no
``core_clk`` pattern during reset gives the counters a clock edge before the register has been clocked.

The one way around the synchronizer is test mode, where ``reset_sync`` passes the pad reset straight through. There
the register is simply not reset, which matters to scan capture and not to functional traffic. The interface's Modes
section defines no traffic in test mode, so a bench test of it would be outside the protocol.

Mutant 102
----------

``head_valid`` is set only while ``list_count`` is non-zero, so the extra term of ``take`` is redundant. A push into an
empty list (``push_empty``) sets ``head_valid`` and leaves ``list_count`` at 1, because ``take`` is low when the list
is empty and otherwise removes exactly the last entry. A descriptor read sets ``head_valid`` only with
``read_sets_head``, which is registered as ``list_count != 1`` at the take that issued the read, and no take happens
while the read is pending. Every take that brings ``list_count`` to 0 clears ``head_valid`` in the same cycle.

The invariant and ``take`` equal to the mutant's ``take`` were proved by k-induction with SymbiYosys (smtbmc, Yices)
on ``repl`` alone, with the leaf tables as free outputs, in under a second at induction depth 4. The proof assumes
what ``repl`` already asserts of its surroundings: a push never finds 512 cells on the list (every entry holds its own
buffer slot), a link response comes only for a pending read, and a pushed cell has at least one leaf. Without the
first assumption the induction fails, because ``list_count`` can wrap. A deliberately wrong invariant
(``list_count > 1``) fails in two cycles.

Mutant 103
----------

With the enable stuck, ``pend_slot[2]`` follows ``cell_slot`` one cycle late instead of holding the value taken when
bank 2 was queued. It is read only when bank 2's write is picked, so the mutant differs only if the next cell's
decision changes ``cell_slot`` at least two cycles before the pick of a bank 2 write that is still pending.

That cannot happen. A pending bank 2 write waits at most for bank 6, which goes first at phase 2, so it is picked
within two rounds of the phases (8 cycles). It can still be pending when the cell ends only if the cell was decided
late, with bank 4 and often bank 6 pending too. The next cell then needs its word 1 in bank 0, whose write of the
ending cell is itself held by bank 4 until its second round, and its decision comes two cycles after that pick at the
earliest. The slot change therefore reaches the mutant's ``pend_slot[2]`` at least two cycles after the bank 2 pick in every order
of the phases and for every word count at the decision (7 to 14).

``pend_slot[2] == cell_slot`` and ``pend_slot[2] ==`` last cycle's ``cell_slot`` while ``pend[2]`` is set were checked
by bounded model checking of ``ing_proc`` alone, with every input free, to 48 cycles from reset (two whole cells and
the next decision). No counterexample was found. Induction at depth 12 does not close, so the proof is bounded. The
same check with ``pend_tag[2] == cell_tag`` in place of the second property fails at cycle 16, which shows that the
check reaches a pending bank 2 write across a cell boundary. The bench reaches it too: a hand mutant that also let
``pend_tag[2]`` follow ``cell_tag`` failed ``backlog`` in four states, where a one-word cell is cut short behind a
late-decided cell and cancels its bank 2 write. A probe on the unmutated RTL over all twelve runs saw no cycle with
``pend[2]`` set and ``pend_slot[2] != cell_slot``.

Mutant 106
----------

The mutation acts only while bit 30 of ``CELLS_MARKED`` is set, that is after 2\ :sup:`30` marked cells since the last
core reset. Counters have no write command and a core reset clears them (Sungari-RME interface, Counters). Even at one
cell every 14 core cycles at 155.52 MHz that is 97 s of chip time. The bench simulates 0.2 to 0.3 ms of chip time in a
second, so such a test would run for several days. The scan chains are not in the RTL that the bench runs, so a counter cannot be preset
through them either.

Results
-------

.. list-table:: All twelve runs of the 155.52 MHz bench, summed wall time on a loaded machine
   :header-rows: 1
   :widths: 22 26 26 26

   * - RTL
     - Four states
     - Verilator-compatible, zero fill
     - Verilator-compatible, ones fill
   * - Patched, unmutated
     - 12 pass, 92.7 s
     - 12 pass, 53.7 s
     - 12 pass, 50.7 s
   * - Mutant 100
     - 12 pass, 87.3 s
     - 12 pass, 59.7 s
     - 12 pass, 55.5 s
   * - Mutant 102
     - 12 pass, 91.6 s
     - 12 pass, 53.5 s
     - 12 pass, 55.9 s
   * - Mutant 103
     - 12 pass, 89.1 s
     - 12 pass, 56.8 s
     - 12 pass, 52.4 s
   * - Mutant 106
     - 12 pass, 82.8 s
     - 12 pass, 57.0 s
     - 12 pass, 57.7 s

The runs were also seen to fail. Control mutant 109 (``!pend[7]`` stuck at 1 in ``queue_set[7]``), which the sign-off
caught, was made the same way and fails ``age,marking_fabric`` in four states (exit 1, failed assertions) and in the
Verilator-compatible build (``BENCH FAIL``).

Both proofs are rebuilt by ``make mutant-proofs``, from ``tests/mutants`` on the patched copy. It copies ``repl``
and ``ing_proc`` without their concurrent assertions on their surroundings (the proof of mutant 102 assumes the three
it needs), adds the properties, runs the induction of mutant 102 and the 48-cycle bounded check of mutant 103, and then
runs each once with a wrong property (``list_count > 1``, and ``pend_tag[2]`` equal to ``cell_tag``), which must fail.
On d7e847a's patched copy the proofs pass in 11 s and both wrong properties fail, at steps 2 and 16.

Open points
-----------

- Mutant 103 rests on a bounded proof and a cycle count, not on an induction proof.
- The proof for mutant 102 assumes three rules of the surroundings of ``repl`` that it asserts in simulation but that were
  not proved at chip level.
- Mutant 100's argument was not checked formally, and the test-mode reset bypass is outside it.
- The Verilator runs used the simulator's Verilator-compatible build with cell models written for it. The Verilator
  build of the sign-off is the one in which the four survived.
- The bench's run time is unchanged (no test added), so the 40 s budget of the bench runs is as before.
