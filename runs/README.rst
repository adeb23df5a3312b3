Runs
====

Each run was made from a clean checkout of the commit named, with the thread count pinned at 8. Slacks are in ns at
the slow corner for setup and at the fast corner for hold unless the row says otherwise. Until the clock tree, clocks
are ideal and hold is reported only.

.. list-table::
   :header-rows: 1
   :widths: 5 9 13 10 10 16 9 8 20

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 1
     - ``3c6a337``
     - synthesis
     -
     -
     -
     -
     -
     - 31,624 cells, 0.799 mm\ :sup:`2` of cells
   * - 2
     - ``3c6a337``
     - placement
     - +0.809
     - 0
     - -1.358 (ideal clocks)
     -
     -
     - 1.031 mm\ :sup:`2` of cells, 57.6%
   * - 3
     - ``3c6a337``
     - detailed route (trial)
     - -0.039 (egress only)
     - -0.068
     - -0.230 (egress only)
     - none
     - 0
     - 4.41 mm\ :sup:`2` core
   * - 4
     - ``6806ae0``
     - bench
     -
     -
     -
     -
     -
     - cell_cycles 17.08, copy_cycles 17.04, read latency 4
   * - 5
     - ``65bf1cd``
     - GDS
     - +0.247
     - 0
     - +0.053
     - none
     - 0
     - 1.031 mm\ :sup:`2` of cells at placement, 4.41 mm\ :sup:`2` core
   * - 6
     - ``65bf1cd``
     - whole sign-off (FAIL)
     - +0.148
     - 0
     - -0.002 (slow)
     - none
     - 35 (density)
     - 58.8% of 4.41 mm\ :sup:`2` core, die 8.03 mm\ :sup:`2`

   * - 7
     - ``3358910``
     - GDS, sign-off in parts
     - +0.762
     - 0
     - +0.022 (sign-off)
     - none
     - 34 (density, kit deck)
     - 56.06% of 4.64 mm\ :sup:`2` core, die 8.33 mm\ :sup:`2`

Records: ``r01_synthesis.rst``, ``r02_placement.rst``, ``r03_route_trial.rst``, ``r04_bench.rst``,
``r05_inverted_clock.rst``, ``r06_signoff.rst``, ``r07_outline.rst``. ``bank_table.rst`` is the per-bank table of run 5.

Closed and open
---------------

Closed:

- Every unit at full size, with the eleven SRAMs and the 90 pads, placed on the planned floorplan (run 2).
- The twelve bench runs pass, with the throughput and read-latency figures in limits (run 4), and the mutant and
  coverage checks pass.
- Placed setup at the slow corner is met with margin (runs 2 and 5).
- The routed chip meets setup and hold in the flow's own timing at slow and fast, in both modes, egress window
  included, with no router or antenna violation (run 5).

Open:

- The whole sign-off has not passed; its run and its misses are in run 6 and ``signoff/pending``.
- Activ and poly fill are not drawn, and metal fill is too sparse in the core (run 7).
- One pin misses the slew limit at slow by 1 ps (run 7b), to be mended by an ECO.
- The whole sign-off has not been run on the layout of run 7.
