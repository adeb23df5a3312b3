Runs 18 and 19: release 1.1 and release 1.2 signed off from clean checkouts
============================================================================

Run 18: both levels whole, with the record
------------------------------------------

Commit ``277fe5f``, cloned afresh with an empty build folder: ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=7``. make rebuilt release 1.1 from the RTL to the filled GDS and release 1.2 from the patched copy through
the ECO to its filled GDS, then ran the sign-off command on both configurations side by side (release 1.1 in 4,490 s
and 9.2 GB, release 1.2 in 5,937 s and 10.4 GB) and the project's checks on each. Wall time 109 min.

The rebuilt release 1.1 is the release: final DEF sha256 ``591bebd1d3cf`` and GDS sha256 ``b16cf4dc9d95``, as in runs
14 and 15. The ECO gave the patched DEF of run 17 (sha256 ``864a23ee7312``), and release 1.2's GDS has sha256
``37162e18094a``.

Verdicts: release 1.1 **SIGNOFF PASS**, 29 checks passed; not applicable: frozen, rebuilt, levels, faults, record.
Release 1.2 **SIGNOFF PASS**, 30 checks passed; not applicable: rebuilt, levels, faults, record. Both DRC runs took
the kit's extra rules (863 rules and density) and found no marker. The record check wrote each level's 18 figures to
``runs/signoff.csv``; release 1.1's are unchanged. The project's checks passed on both levels: floorplan and package,
scan shift, four-state reset, the twelve bench runs in four states and the per-bank table.

.. code-block:: text

   release 1.2 (signoff/sungari_efci.toml)
   PASS  frozen       9 of 9 items passed, 373 s
   PASS  slack        39 of 39 items passed, 169 s
   PASS  clocks       10 of 10 items passed, 272 s
   PASS  lvs          24 of 24 items passed, 1775 s
   PASS  rtl          6 of 6 items passed, 2759 s
   PASS  gatesim      24 of 24 items passed, 3582 s
   PASS  mutants      2 of 2 items passed, 3703 s
   PASS  drc          3 of 3 items passed, 5927 s
         note: not counted: 1111 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sungari_efci: 30 passed; not applicable: rebuilt, levels, faults, record
   release 1.2 checks
   scan_shift: PASS, 4 chains of 2830, 2831, 2860, 2839 flops
   bench_xstate: PASS, 12 tests in four states
   bank_table: PASS, every bank read in 4 cycles, table in build/checks/eco/bank_table.rst
   signoff passed

Release 1.2 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (run 18)
     - Release 1.1
     - Release 1.2
   * - Setup WNS func, slow / typ / fast (ns)
     - +1.077 / +0.872 / +0.688
     - +0.795 / +0.692 / +0.584
   * - Setup WNS shift, slow / typ / fast (ns)
     - +1.546 / +3.725 / +4.991
     - +1.094 / +3.510 / +4.885
   * - Hold WNS func, slow / typ / fast (ns)
     - +0.257 / +0.170 / +0.089
     - +0.270 / +0.172 / +0.089
   * - Hold WNS shift, slow / typ / fast (ns)
     - +0.257 / +0.170 / +0.089
     - +0.270 / +0.172 / +0.089
   * - Clock pin slew at typical, worst (ps)
     - 65.6
     - 72.6
   * - Clock skew, the command's figure (ns)
     - 1.542
     - 2.192
   * - Static drop VDD / VSS
     - 3.02 mV (0.252%) / 3.23 mV (0.269%)
     - 3.03 mV (0.252%) / 3.24 mV (0.270%)
   * - Power at typical, of which pads (mW, an estimate)
     - 149.86, 116.27
     - 149.91, 116.27
   * - Registers; logic cells; placed cells
     - 11,324; 31,497; 48,004
     - 11,360; 31,606; 48,406
   * - Utilization; cell area
     - 55.87%; 1.0824 mm\ :sup:`2`
     - 56.00%; 1.0884 mm\ :sup:`2`
   * - Die
     - 2,887 x 2,887 um, 8,334,769 um\ :sup:`2`
     - the same
   * - Signal wire; vias
     - 4.385 m; 413,660
     - 4.462 m; 420,312
   * - DRC; LVS
     - 0 markers of 863 rules; 24 of 24
     - 0 markers of 863 rules; 24 of 24
   * - Lines and branches covered; mutants general and control
     - 99.90%, 99.21%; 30 of 30, 16 of 20
     - 99.90%, 99.34%; 30 of 30, 16 of 20
   * - Bench cycles per cell and per copy; read latency
     - 17.08, 17.04; 4 on every bank
     - 17.08, 17.04; 4 on every bank

The ECO, by the frozen check: 929 cells added, 546 removed, none resized or moved, 2,986 nets rerouted, against the
goals of at most 1,300, 600, 100 and 4,500. Ports, pin shapes, pin order, outline, TopMetal1 and TopMetal2 are
unchanged; placement and clock tree differ only by the 546 removed cells and the 44 new clock sinks and tree cells
that the table excepts.

Setup at fast falls from +0.688 to +0.584 ns on the new counter's carry chain, which sets the worst func setup path of
release 1.2 at every corner. The command's clock skew figure grows from 1.54 to 2.19 ns because ``a_mark_set`` and
``cnt_cells_marked`` hang on the trunk of ``egr_sched``'s tree, every leaf near them being full, so their clock comes
earlier than their neighbours'; hold on their paths was repaired, and the clocks check, which holds the registers on
port paths to their mean arrival, passed. The four control mutants that survive are those of release 1.1 (100, 102,
103 and 106), except that mutant 106, bit 30 of the last counter stuck at 0, now lands on ``CELLS_MARKED`` (counter
12) where it was on ``EGRESS_LOST`` (counter 11). No short test reaches it: it needs 2\ :sup:`30` counted cells, and
the counters cannot be preset.

Hand-off views of run 18's build
--------------------------------

``make handoff`` (release 1.2, 71 s) and ``make handoff HANDOFF_FINAL=build/flow/final`` (release 1.1, 67 s) on run
18's build folder built and read back every view of both releases. Each model has 146 arcs, all on paths that the
constraints bound and none on ``egr_ready``, ``ing_ready`` or ``rst_n``; each corner's SPEF gives every port net the
pad pin and the bond pad (0.933 to 1.121 pF and 0.308 to 0.493 pF at typical); the models are nowhere optimistic
against the chip at the clocked ports by over 0.010 ns. The hand-off GDS checksums are release 1.2's ``37162e18094a``
and release 1.1's ``b16cf4dc9d95``.

Run 19: both levels with the release bars
-----------------------------------------

Commit ``ed7f747`` (run 18's commit with the recorded figures of both levels and release 1.2's bank table), cloned
afresh with an empty build folder: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7``, the same rebuild, then
the sign-off command with the release bars on both configurations side by side (release 1.1 in 1,655 s, release 1.2 in
2,506 s), then the project's checks on each. Wall time 50 min. Both builds wrote the GDS files of run 18 byte for byte.

Verdicts: release 1.1 **SIGNOFF PASS** with the release bars, 30 checks passed; not applicable: frozen, rebuilt,
levels, faults. Release 1.2 **SIGNOFF PASS** with the release bars, 31 checks passed; not applicable: rebuilt, levels,
faults. The record check compared each level's figures with ``runs/signoff.csv`` and passed (20 of 20 items each).
The command leaves the kit's extra DRC rules out of a release run of over 10,000 cells, so DRC ran 591 rules and
density here; run 18 ran all 863 on the same GDS files. The project's checks passed on both levels, with release
1.2's chains of 2,830, 2,831, 2,860 and 2,839 flops.

.. code-block:: text

   release 1.2 (signoff/sungari_efci.toml --release)
   PASS  frozen       9 of 9 items passed, 330 s
   PASS  drc          3 of 3 items passed, 1316 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 1745 s
   PASS  gatesim      24 of 24 items passed, 2456 s
   PASS  mutants      2 of 2 items passed, 2497 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sungari_efci: 31 passed; not applicable: rebuilt, levels, faults
   signoff passed
