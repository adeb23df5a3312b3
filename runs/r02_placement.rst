Run 2: first placement on the planned floorplan
================================================

Commit ``3c6a337``, ``make place pictures`` at 8 threads, 45 s from synthesis to the placed timing reports.

The outline comes from the synthesized standard-cell area (0.799 mm\ :sup:`2`) times a growth factor of 1.2 for scan,
tree and repair, plus 1.510 mm\ :sup:`2` of macros, at 56%: a core of 2,100.0 by 2,101.7 um and a die of 2,834 um. The
scan swap alone made the placed cell area 1.29 times the synthesized area, so placement reads 57.6%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow corner
     - Fast corner
   * - setup WNS, TNS (ideal clocks)
     - +0.809 ns (``core_clk``), 0
     - +2.891 ns, 0
   * - hold WNS, TNS (ideal clocks)
     - -1.050 ns, -172.7 ns
     - -1.358 ns, -103.3 ns
   * - egress window, setup slack
     - +2.73 ns
     - +3.96 ns
   * - egress window, hold slack
     - -1.05 ns
     - -1.36 ns
   * - worst SRAM input hold (bank 4, ``A_DIN``)
     - -0.70 ns
     - -0.29 ns

Four chains of 2,830 to 2,832 flops, each with two lockup latches, run from ``ing_data[k]`` to the ``egr_data[k]``
output register. The floorplan check passes on the placed DEF.

The hold misses are those that the design review expected before the clock tree (R9, R10): the egress data leaves
through the same pad as the forwarded clock, whose rise at 10 pF is 5.09 ns at slow against a fall of 3.72 ns, and each
SRAM input needs its clock about 0.8 ns early. Neither is repaired at placement.

From the slow report::

    core_clk                                0.809
    egr_clk                                 2.728
    fab_clk                                 1.345
    worst slack max 0.809
    tns max 0.000
