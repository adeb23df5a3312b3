Run 4: the top-level bench on the full RTL
==========================================

Commit ``6806ae0``, ``signoff run signoff/sungari.toml --only lock,design,bench``: lock, design and bench pass, the
twelve runs in 20 s including the Verilator build.

::

    PASS  bench        16 of 16 items passed, 20 s
    figures: bench_cell_cycles=17.08 bench_copy_cycles=17.04 bench_read_latency_min=4 bench_read_latency_max=4

The first run of the bench on the assembled RTL failed every run at the first management cell: ``rst_n`` is low from
time zero, so a unit whose clock gate was closed never saw its reset, and the slot pool started with no free slot.
Every unit's gate is now open while its domain is in reset. Then ten runs passed; ``commands`` and ``fabric`` failed
because a fabric reset did not yet discard the open merge frames, which the interface had been changed to require, and
two bench readings of a read racing a cell were corrected to follow the interface. With the connection table's
fabric-reset walk, all twelve pass.

The mutant check (``--only lock,design,bench,mutants`` at commit ``b64dc03``, after the bench caught two earlier
survivors) catches 30 of 30 general mutants (27 failing a run, 3 hanging one) and 15 of 20 control mutants, against
bars of 26 and 14. Three general mutants were replaced as proved equivalent and one set aside by rule. The survivors:
a copy that leaves 3 to 4 cycles later with its words and order unchanged (99), two conditions that no run reaches
(102, 103), a strobe that is low before the counters leave reset (100), and bit 30 of ``EGRESS_LOST`` (106), which
needs 2\ :sup:`30` lost cells.
