Run 10: release 1.0, whole sign-off from a clean checkout
=========================================================

Commit ``f3618ba``, cloned afresh with an empty build folder: ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads
(synthesis to GDS, then ``signoff run -j 8 --record`` in 4,370 s and 9.2 GB, then the project's checks), then ``make
handoff`` (29 s). A first try with ``--record --release`` together was refused by the command ("CI and releases
compare figures with the record; write it in a run of your own"), so the record was written in this run, and the
release run was to follow a PASS.

Verdict: SIGNOFF FAIL, 28 checks passed; failed: drc. The project's checks beside it passed: floorplan and package,
scan shift (chains of 2,830, 2,831, 2,831 and 2,832 flops), four-state reset, and the per-bank table.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 121 s
   PASS  crossings    11 of 11 items passed, 124 s
   PASS  slack        39 of 39 items passed, 127 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  lvs          24 of 24 items passed, 2528 s
   FAIL  drc          3 of 7 items passed, 4363 s
         fail rule/M2Fil.a1: 918 of 'Min. Metal2:filler width = 1.00' at (1363.33, 1477.35) in sungari ...
         fail rule/M3Fil.a1: 560 of 'Min. Metal3:filler width = 1.00' ...
         fail rule/M4Fil.a1: 123 of 'Min. Metal4:filler width = 1.00' ...
         fail rule/M5Fil.a1: 30 of 'Min. Metal5:filler width = 1.00' ...
         note: not counted: 1111 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
   N/A   record       18 figures were written to runs/signoff.csv, not compared

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - func
     - shift
   * - Setup WNS, slow / typ / fast (ns)
     - +1.077 / +0.872 / +0.688
     - +1.546 / +3.725 / +4.991
   * - Hold WNS, slow / typ / fast (ns)
     - +0.257 / +0.170 / +0.089
     - +0.257 / +0.170 / +0.089

Power 149.86 mW at the typical corner (pads 116.27, clock 8.82, SRAMs 5.78; an estimate, as the SRAMs rest on their
Liberty model). Static drop 3.02 mV (0.25%) on VDD and 3.23 mV (0.27%) on VSS, fed at all eight core supply pads;
current into the core ring by side (``flow/supply_share.py``): VDD west 7.89, south 4.56, east 10.96, north 4.74 mA
(28.14 mA); VSS west 9.07, south 4.04, east 10.92, north 4.28 mA (28.31 mA). DRC 1,631 counted, density met on every
layer; LVS 0 faults; router violations 0. 48,004 placed cells, utilization 55.87% of a 4.640 mm\ :sup:`2` core,
die 2,887 x 2,887 um (8,334,769 um\ :sup:`2`, within the goal of 8,345,000). Mutants 100% general, 80% control.

Hold, the margin asked for in run 8, is +0.089 ns at fast against +0.022 ns then: the ECO stage repaired hold on the
extracted wires with 0.05 ns of margin.

The per-bank table of this layout is ``runs/bank_table.rst``: every bank reads in 4 cycles, the worst request setup
is +2.092 ns (bank 7), request hold +0.212 ns (bank 2), return setup +2.331 ns (bank 0) and return hold +0.761 ns
(bank 7).

Hand-off: every view was built and read back. The Liberty model against the chip, clocked ports: largest difference
-0.133 ns at slow and -0.055 ns at fast (output_min of the egress outputs, pessimistic); the bound ports ``rst_n``,
``egr_ready`` and ``ing_ready`` are reported, not judged.

Diagnosis and fix
-----------------

The metal fill is cut from the free area into strips, opened by half the fill width and merged. Where a strip is cut
at a slant around a wire end, or two pieces join at a corner, a part stays under 1 um wide. ``flow/fill.py`` now
checks each tile's merged fill for width and leaves out the pieces that fail. Run 11 is that fill on the same routed
database.

Run 11: the corrected fill, outside sign-off
--------------------------------------------

The finish stage of commit ``c130061`` on run 10's routed database (the same final DEF, sha256 ``591bebd1d3cf``), in
a worktree, at 8 threads: 95 s. Checked outside sign-off only:

- the kit's density deck (``run_drc.py --density_only``, 521 s): passed, no violation;
- the kit's filler rule tables (``--table=metalnfiller --table=activfiller --table=gatpolyfiller
  --disable_extra_rules``, 117 s): passed. The minimum fill width rules lie in the deck's extra rules, so these tables
  passed run 10's GDS too;
- a width count of the merged Metal1 to Metal5 fill (KLayout, 1 um): 0 pieces, against 918, 560, 123 and 30 on run
  10's GDS, the figures that sign-off reported;
- fill shapes touching drawn metal on any layer: 0.

The whole sign-off, and with it the deck's extra rules and LVS, has not been run on this GDS.
