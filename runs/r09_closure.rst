Run 9: closure layout, and a fill that shorted two nets
=======================================================

Commit ``d784bde`` with a trial of the fill stage (``flow/fill.py`` and ``flow/finish.tcl`` as they stood uncommitted
at 18:45), ``make gds eco`` at 8 threads in a clean worktree, then ``signoff run -j 8``. A partial sign-off of the
same changes without the new fill and without the bitwise array names (``--only slack,electrical,crossings,grid,ir,power``
and ``--only drc,lvs,routing,antenna``, run 9a) came first.

Changes against run 8
---------------------

- Every core supply pad has straps of its own into the core ring, and the drop analysis is fed at all eight pads.
- No synchronizer stage ends a scan chain piece.
- Slew and load are repaired at global route with a 25% margin, and an ECO stage (``11_eco``) repairs slew, load and
  hold on the extracted wires. In run 9 it changed 210 cells and routed 400 nets again, with no router or antenna
  violation, and lifted the flow's fast hold from +0.070 to +0.104 ns.
- Synthesis names unpacked arrays bit by bit, and the ``[[retimed]]`` entry is gone.
- Activ, GatPoly and Metal1 to Metal5 fill of the project's own (trial version).

Results
-------

Every check that ended before the run was stopped passed but LVS: design, size, structure, bench, placement,
antenna, grid, crossings, coverage, equiv, parasitics, electrical (19 of 19), corners, slack (39 of 39), exceptions,
clocks, constrained, sdc, macros, routing, power, ir and rtl. The static drop was 3.02 mV on VDD (0.25%) and 3.23 mV on
VSS (0.27%) at 33.6 mW of core power. Run 9a gave setup +0.527 ns and hold +0.067 ns over both modes and three corners.

.. code-block:: text

   FAIL  lvs          23 of 24 items passed, 1621 s
         fail shorts: 1 shorts: net11884 [_36392_/B1 (1703.52, 1332.45)] with u_core.u_xbar.gen_bank[4].read_data[53]
         [rebuffer11884/A (2213.76, 1676.43)]

Current into the core ring by side (``flow/supply_share.py`` on the drop analysis):

.. code-block:: text

   Side     VDD pad               mA  share   VSS pad               mA  share
   west     pad_vdd_west        7.89  28.0%   pad_vss_west        9.07  32.0%
   south    pad_vdd_south       4.56  16.2%   pad_vss_south       4.04  14.3%
   east     pad_vdd_east       10.96  39.0%   pad_vss_east       10.92  38.6%
   north    pad_vdd_north       4.74  16.8%   pad_vss_north       4.28  15.1%
   total                       28.14                             28.31

Before the straps (run 6 layout) the north and south pads carried nothing. The pad ring's rails, which the analysis
reads from the pads' pin shapes, join the pads of one rail, so these are the shares of each side, each with one pad of
each rail.

Diagnosis
---------

A KLayout comparison of fill (datatype 22) with drawn metal found 336 fill shapes touching drawn shapes (Metal2 150,
Metal3 69, Metal4 88, Metal5 29), one of them over the wires at ``rebuffer11884/A``. The trial fill cut its free area
into pieces, and a piece that surrounded a lone via or pin had a hole, which was dropped when the piece was written
out as a plain polygon. The committed fill (``f7ccabf``) leaves such pieces out and checks each tile's fill against
the spacing to drawn shapes; on the same routed database it gives 0 fill shapes touching drawn metal. The run was
stopped in its DRC step, since its GDS was known to be wrong.

Bench and mutants
-----------------

The mutant check at ``3078e2b`` (``--only lock,design,bench,mutants``) catches 30 of 30 general and 16 of 20 control
mutants. Survivor 99, a linker condition on discard links (``rtl/linker.sv``), is caught by a new step of the
backpressure test: ``ing_ready`` must stay high while frames are discarded behind a held egress, as the interface
document allows it to fall only for the reasons it lists. The four left are listed misses with their reasons:

- 100, ``cnt_drop_no_leaf`` never reset: its next value is 0 throughout reset while its clock gate is open, so it is
  0 when the counters leave reset (reasoning, not proved).
- 102, ``list_count != '0`` stuck at 1 in ``repl``: redundant, since ``head_valid`` implies a nonzero count in every
  reachable state (a PDR proof on ``repl`` under its own assertions).
- 103, ``pend_slot[2]`` loaded every cycle in ``ing_proc``: ``cell_slot`` does not change between queuing a bank 2
  write and sending it (a PDR proof on ``ing_proc`` alone).
- 106, bit 30 of ``EGRESS_LOST`` stuck at 0: no register writes or preloads a counter, and 2\ :sup:`30` lost cells
  need at least 2\ :sup:`29` fabric resets.

The bench, coverage (lines 99.9%, branches 99.2%) and gate-level simulation pass with the new step. Under the
simulator of ``tools/sim.sh`` the bench prints its pass line but exits 1, because 17 RTL assertions fire at 5.0 and
5.6 ns, before the reset has acted; the bench at ``HEAD`` before the change does the same. The sign-off bench runs in
Verilator and is not affected. This is an open weakness of the bench's start-up.
