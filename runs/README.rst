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

Records: ``r01_synthesis.rst``, ``r02_placement.rst``, ``r03_route_trial.rst``, ``r04_bench.rst``.

Closed and open
---------------

Closed:

- Every unit at full size, with the eleven SRAMs and the 90 pads, placed on the planned floorplan (run 2).
- The twelve bench runs pass, with the throughput and read-latency figures in limits (run 4).
- Placed setup at the slow corner is met with margin (run 2).

Open:

- The egress output window misses by 0.04 ns of setup at slow and 0.23 ns of hold at fast after routing (run 3).
- The whole sign-off has not been run; its items stand in ``signoff/pending``.
