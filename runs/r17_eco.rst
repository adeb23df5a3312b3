Run 17: the release 1.2 ECO, trials to a clean layout
=====================================================

Run 17 is the series of ECO trials on the release 1.1 final database in one working folder, from commit ``84c5d9d``
to ``277fe5f``, at 8 threads. The release 1.1 rebuild at the start gave the release's final DEF (sha256
``591bebd1d3cf``) and GDS (``b16cf4dc9d95``) again. Each trial redid the netlist patch and the layout stages, and
parts of the sign-off command ran on the result with ``--only``. The patched chip is the same in every trial from
the fourth on, and a clean clone of ``bce0d3c`` gave the same patch and the same patched DEF (sha256
``864a23ee7312``) in its CI run.

The netlist patch
-----------------

The patched RTL synthesized to 31,682 counted cells (release 1.1: 31,573). Of the 11,324 registers of the release,
64 changed their next state: the 32 bits of the reply register of immediate commands (``gen_payload[11].replied``,
which now reads counter 12 and bit 29) and bit 2 of the 32 words of the egress FIFO. The 36 new registers are
``ctrl_efci_enable``, ``a_mark``, ``a_mark_set``, ``cnt_cells_marked`` and the 32 bits of counter 12. The patch drives
33 release nets anew, adds 652 cells (36 registers, 4 clock gates, 4 clock buffers, 608 logic cells) and removes 546
cells of the old logic, after 2,749 z3 proofs. Random simulation alone had flagged 16 of the 32 reply bits as changed
in the first trial, because the counter read lies under a rare enable.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - What was seen
     - What followed
   * - 1
     - Patch placed and routed, then the release's routing ECO stage: func setup -4.591 ns at slow (46 endpoints,
       ``count[385]`` to ``count[414]``, the new counter's carry chain at synthesis sizes), 2 antenna violations. The
       review found ``a_mark_set`` and ``cnt_cells_marked`` clocked from ``ing_proc``'s unit gate: unit gate enables
       are nearly always 1, so their random signatures matched across units.
     - Setup, slew, load and hold repair of the new logic before routing; antenna diodes on the new routes; clock nets
       chosen by their chain of gates, unit gates by name and inferred gates by proved enables.
   * - 2
     - Timing met in the flow (+0.643 ns at slow). The release's routing ECO stage then left 33 nets without wires
       (``RCX-0577``): its hold repair took their wires off but changed no cell, and that stage routes only when a cell
       changed. The sign-off command's clocks check failed: clock pin slew 355.8 ps at typical against 150, on 34
       pins, the new clock gates driving eight registers each.
     - An ECO repair stage of its own (``eco/repair.tcl``), which routes every net left without wires; a clock buffer
       after each new clock gate.
   * - 3
     - Clocks passed; setup +0.423 ns in the flow's extraction at slow, the counter's chain again.
     - Setup repair with 0.5 ns of margin.
   * - 4
     - Setup repair moved one release cell (``u_core.u_repl.queue_slot[49]``) by one site, which the stage refused.
     - Release cells locked through repair and antenna repair as well as legalization.
   * - 5
     - No release cell moved, no router or antenna violation; the layout of the runs that follow.
     -

Trial 5, the flow's own extraction after each stage:

.. code-block:: text

   patched, placement estimates
     func_slow   setup   -1.384  tns   -27.890   hold    -0.28  tns    -4.112
   after repair, placement estimates
     func_slow   setup     0.91  tns     0.000   hold    0.317  tns     0.000
   after the repair, extracted
     func_slow   setup    0.791  tns     0.000   hold    0.278  tns     0.000
     func_fast   setup    0.562  tns     0.000   hold    0.104  tns     0.000
     shift_slow  setup    1.277  tns     0.000   hold    0.278  tns     0.000
   cells added: 652, removed: 546; cells added by repair: 287, antenna diodes added: 19
   cells of the start moved: 0; router violations: 0, antenna violations: 0
   fill cells kept: 153478, given way: 1358, added: 1907

Sign-off in parts on trial 5
----------------------------

``signoff run signoff/sungari_efci.toml --only ...`` on the layout of trial 5, before the bench patch:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 76 s
         note: placement: frozen.except allows 546 changes
         note: clock_tree: frozen.except allows 44 changes
   PASS  electrical   19 of 19 items passed, 112 s
   PASS  slack        39 of 39 items passed, 113 s
   PASS  clocks       10 of 10 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 38 s
   PASS  rtl          6 of 6 items passed, 98 s
   PASS  routing      6 of 6 items passed, 237 s
   PASS  power        4 of 4 items passed, 354 s
   PASS  ir           2 of 2 items passed, 441 s
   PASS  lvs          24 of 24 items passed, 1307 s

The frozen check counted 929 cells added, 546 removed, none resized or moved and 2,986 nets rerouted, within the
goals. The clock tree had 40 changes before the clock buffers came in and 44 after (``make eco-frozen-table``).
Setup WNS func slow, typical and fast +0.795, +0.692 and +0.584 ns; hold +0.270, +0.172 and +0.089 ns; clock pin slew
72.6 ps at typical. Power 149.91 mW at typical on the release bench's workload.

``make eco-equiv`` proved the patched chip's netlist equal to the patched RTL in 21 s. The project's checks on
release 1.2 passed with the bench patch in place (``make eco-signoff-checks`` on the bench run of ``make eco-bench``):
floorplan and package, scan shift through chains of 2,830, 2,831, 2,860 and 2,839 flops, four-state reset, the twelve
bench runs in four states, and every bank reading in 4 cycles.

What was not run here
---------------------

DRC ran in the whole sign-off only (run 18). The release's routing ECO stage, ``flow/eco.tcl``, keeps the weakness of
trial 2: where its repair takes wires off without changing a cell it does not route them. Release 1.1 is not touched
by it, since its repair changed cells and so routed, and release 1.2 does not use that stage.
