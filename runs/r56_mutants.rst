Run 56: the frozen RTL's mutant draw on two hosts
=================================================

The CI run of ``4aafdb5`` failed in its mutant check of level ``sungari_1k_155``. The sign-off command (1.6d) set
survivors 8, 13 and 17 aside as changing only idle memory pins, unused reads or scan mode, drew three others in their
place, and the draw passed, so the pending row ``sungari_1k*:mutants:all`` had nothing under it:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 483 s
           fail pending/all: nothing fails under the pending row sungari_1k*:mutants:all: remove the row
           note: all: set aside by rule, without proof, and redrawn: 8, 13, 17. Each changes only a RAM's idle pins,
                 unused reads or order of words, or scan mode

The same RTL and bench, with the same command, were run four more times on this host (``--only
lock,design,bench,coverage,mutants`` and ``--only lock,design,bench,mutants``, 7 or 8 jobs, the last in the CI dry run
of ``a9d83db``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Level and setting
     - Caught
     - Set aside
     - Survivors
   * - ``sungari_1k_155``, CI host
     - 26 or more of 30
     - 8, 13, 17
     - 7, 20
   * - ``sungari_1k``, this host
     - 25 of 30
     - none
     - 7, 8, 13, 17, 20
   * - ``sungari_1k``, this host, patience 3
     - 25 of 30
     - none
     - 7, 8, 13, 17, 20
   * - ``sungari_1k_155``, this host, patience 3
     - 26 of 30 (pass)
     - 13
     - 7, 8, 17, 20
   * - ``sungari_1k_155``, this host, CI dry run
     - 27 of 30 (pass)
     - 8, 20
     - 7, 13, 17

Control mutants were 17 of 20 in every run (survivors 100, 102 and 103, as in release 2.3's run 50).

Cause
-----

The set-aside analysis runs one property-directed reachability proof a survivor, each under a limit of 30 s of CPU
(``prlimit --cpu=30`` in ``mutants/proofs/spread*.log.cmd``), and the equivalence proofs under 20 s. Neither limit
grew with ``patience = 3``, although the command's help says that patience multiplies every tool's time-out. On this
host most of these proofs end at the limit with an empty log, so the verdict depends on the host's speed: the same draw
passes in CI and at 155.52 MHz here (with a different set aside each time), and stops at 25 of 30 at 116.64 MHz here. This is a fault of the command, and the
pending row's reason now starts with ``tool:``.

Survivor 7 is the one that a bench could catch: the accepted-cell counter's middle-part flag stuck at 0 shows only after
65,536 accepted cells, about 11 ms of simulated time, where the simulator runs about 0.33 ms a second on this host and
the bench's twelve runs must stay under 40 s together. Survivors 8 and 13 change no output (8 proved by ``make
mutant-proofs``, 13 argued in the run 55 record), and 17 and 20 change only a memory's clock while idle and a clock
gate's test pin.

Fix
---

- ``signoff/pending``: the row is narrowed to ``sungari_1k:mutants:all``, the level that misses on this host, with a
  reason that starts with ``tool:``. The level ``sungari_1k_155`` carries no row, so CI's mutant check passes only when
  its host sets aside at least one survivor, as it did.
- ``make mutant-proofs`` joins CI as the project's own check that stands in, and ``.ci/run`` fails when the proof tool
  is missing.

The CI dry run of ``a9d83db`` on this host passed 11 of 11 steps in 15.5 minutes.

Not done: the bench is unchanged, as no test within its time reaches survivor 7. A sign-off of ``sungari_1k_155`` on
this host can still fail its mutant check when the proof of 13 does not end in time.
