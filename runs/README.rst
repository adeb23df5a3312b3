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
   * - 8
     - ``15b60bf``
     - whole sign-off (FAIL)
     - +0.762 (fast, func)
     - 0
     - +0.022 (slow, shift)
     - none
     - 36 (density)
     - 56.06% of 4.64 mm\ :sup:`2` core, die 8.335 mm\ :sup:`2`
   * - 9
     - ``d784bde``
     - whole sign-off, stopped in DRC (LVS short by trial fill)
     - +0.688 (fast, func)
     - 0
     - +0.089
     - none
     - not finished
     - closure layout, fill of its own
   * - 10
     - ``f3618ba``
     - whole sign-off, release 1.0 (FAIL)
     - +0.688 (fast, func)
     - 0
     - +0.089
     - none
     - 1,631 (fill width)
     - 55.87% of 4.64 mm\ :sup:`2` core, die 8.335 mm\ :sup:`2`
   * - 11
     - fill fix after ``f3618ba``
     - GDS of run 10's database with the new fill; kit deck's fill tables and density outside sign-off
     -
     -
     -
     -
     - see run 10 record
     - same as run 10

Records: ``r01_synthesis.rst``, ``r02_placement.rst``, ``r03_route_trial.rst``, ``r04_bench.rst``,
``r05_inverted_clock.rst``, ``r06_signoff.rst``, ``r07_outline.rst``, ``r08_baseline.rst``, ``r09_closure.rst``,
``r10_release.rst`` (runs 10 and 11). ``bank_table.rst`` is the per-bank table of run 10, and ``signoff.csv`` the
figures that run 10 recorded.

Closed and open
---------------

Closed:

- Every unit at full size, with the eleven SRAMs and the 90 pads, on the planned floorplan, routed with no router or
  antenna violation.
- Bench, coverage, mutants, equivalence, crossings, timing in both modes at three corners, slew, load and fanout,
  the power grid with all eight core supply pads feeding, static drop, power, routing and LVS pass in sign-off
  (run 10).
- Activ, GatPoly and metal density are met (run 10).
- The project's scan shift, reset, floorplan and package, and per-bank checks pass (run 10).

Open:

- DRC: 1,631 metal fill pieces under 1 um in release 1.0 (run 10). The corrected fill has no piece under 1 um by a
  width count of the fill layers, and passes the kit's filler rule tables and density deck outside sign-off (run 11);
  the whole sign-off has not been run on it.
- Four control mutants survive, with reasons (run 9 record).
