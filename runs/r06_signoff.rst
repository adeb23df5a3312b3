Run 6: first whole sign-off
===========================

Commit ``65bf1cd``, ``make signoff THREADS=8`` in a clean checkout: synthesis to GDS in 7.5 minutes (finish stage
328 s), then ``signoff run signoff/sungari.toml`` whole, in both modes (func, shift) at the slow, typical and fast
corners, in 3,700 s and 8.8 GB. DRC took 3,690 s of that, most of it one rule file of the extra rules on one core;
rtl 2,099 s, mutants 2,016 s, gatesim 1,866 s, lvs 1,526 s and ir 1,395 s ran beside it. The layout inputs of
``2bb6953`` are the same files, so its build reused every stage and its figures are those below.

The verdict was ``SIGNOFF FAIL``, with 24 checks passed and rtl, crossings, routing, drc, slack and record failed.
Two of the failures were in the sign-off configuration and are mended (see below). The rest stand in
``signoff/pending``, so the verdict that the whole run now gives is expected to be ``SIGNOFF OPEN``. The target
``make signoff`` fails on any verdict but ``SIGNOFF PASS``.

Figures
-------

.. list-table:: Worst slack in ns, sign-off timing with extracted parasitics
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode and check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - func setup
     - +0.148
     - +0.735
     - +0.597
   * - func hold
     - -0.002
     - +0.046
     - +0.041
   * - shift setup
     - +1.420
     - +3.712
     - +4.984
   * - shift hold
     - -0.002
     - +0.046
     - +0.041

.. list-table:: Other figures
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - DRC markers counted
     - 35 (AFil.g 1, GFil.g 1, M2Fil.h 10, M3Fil.h 9, M4Fil.h 4, M5Fil.h 10), all from the density rules
   * - DRC markers not counted
     - 1,111 Pad.fR markers where a bond pad meets its I/O cell
   * - Router violations, antenna violations
     - 0, 0
   * - LVS
     - 0 opens, 0 shorts, 0 port faults, 0 stray devices; 190,734 instances, 50,124 nets, 80 ports compared
   * - IR drop (static, at the typical corner)
     - VDD 3.71 mV (0.31%), VSS 3.44 mV (0.29%), limit 3%
   * - Power, func workload at 8.5734 ns
     - 149.5 mW, of which pads 116.2, switching 89.2, internal 60.3, clock 8.6, macros 5.8
   * - Utilization
     - 58.8% of a 4.41 mm\ :sup:`2` core (cells 1.08 mm\ :sup:`2`, SRAMs 1.51 mm\ :sup:`2`), die 8.03 mm\ :sup:`2`
   * - Cells
     - 34,468 synthesized, 31,496 logic cells, 49,371 placed
   * - Bench
     - cell_cycles 17.08, copy_cycles 17.04, read latency 4 on every bank

Configuration fixes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Before
     - After
   * - crossings
     - unlisted ``u_core.u_clk_rst.fab_running`` (fab_clk) into ``u_fab_release_sync.stage[0]`` (core_clk), and an
       entry from ``u_fab_reset_sync.*`` and ``u_fabric_reset_sync.*`` that matched nothing
     - 11 of 11 pass
   * - rtl
     - ``9 of 11327 registers' next states differ from the RTL: u_core.u_egr_sched.b_last, u_core.u_repl.queue_last[0]``
       and seven more
     - 6 of 6 pass

The crossing entry still named the release path as it was before the fabric reset was reworked. Its source is now
``fab_running``, so the entry names that register. The nine registers are rewritten by synthesis from states that
follow the reset, which the rtl check, comparing from matching start states, does not follow. The equivalence job
proves the placed netlist of this commit equal to the RTL with registers free (``make equiv``, 16 s, exit 0), and the
equiv check proves the final netlist equal to the synthesized one, so they are listed under ``[[retimed]]``. Both
fixes were checked with ``--only crossings,rtl`` on the same layout.

The platform's Liberty of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` gives ``A_DOUT`` a max_capacitance of 6.4e-14 in a
library whose unit is the pF, which is the kit's 0.064 pF written in farads. The configuration reads the kit's own
three Liberty files of that memory instead, so the 64 fF limit is still judged. The flow itself still reads the
platform's copy. The supplies are fed at the TopMetal2 straps beside the west and east supply pads, because the pad
ring's rails that join the pads to those straps lie inside the pad cells, where the grid analysis does not see them.
The north and south supply pads have no strap into the core ring and feed nothing in the analysis.

Open items
----------

Hold at the slow corner misses by 2 ps on one scan data pin in both modes::

    fail hold/func/slow_1p08V_125C: -0.002458 ns (at least 0), u_core.u_repl.head_count[3]$_DFFE_PN0P_/Q to
    u_core.u_xbar.gen_bank[0].input_wdata[32]$_DFF_PN0_/SCD; 1 of 24626 endpoints miss

The capture clock of bank 0 runs through ``clkbuf_3_1__f__00715_``, a ``sg13g2_buf_1`` that drives 186 fF with a
1.17 ns slew, so bank 0 is clocked 1.76 ns after the launching register. The flow's own routed timing has no derates
and no RC scaling and gives +0.090 ns there.

Every signal port is the TopMetal2 square of its bond pad, above the top signal layer of Metal5::

    fail top_layer: 76 nets above Metal5: core_clk on TopMetal2 at 1267.000 2729.000 um, egr_clk on TopMetal2 at
    2466.000 105.000 um, ...

No routed signal wire is above Metal5.

The density rules fail, because the finish stage draws no Activ or poly fill (Activ 31.36% against 35%, GatPoly
13.36% against 15%) and leaves some 800 um windows below 25% on Metal2 to Metal5. Where those windows lie against the
SRAMs was not examined. ``runs/signoff.csv`` has no row yet, so the record check has nothing to compare.

The project's own checks passed at ``2bb6953`` on the same layout: the floorplan check, the scan shift of the four
chains (2,830 to 2,832 flops), the four-state reset simulation and the per-bank table (every bank reads in 4 cycles).

Not run
-------

The whole run was not repeated with the mended configuration and the pending list, so the OPEN verdict rests on the
``--only`` runs, in which the slack, routing and record rows were seen as open. The drc rows were not seen against a
run, but name the items exactly as the run printed them. The extra DRC rules ran, but a
``--release`` run was not made. Current density and the drop on IOVDD and IOVSS, which feed no core cell, were not
analysed.
