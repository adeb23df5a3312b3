Runs 29 to 40: release 2.2's area account and recovery
=======================================================

Run 29: release 2.1 rebuilt
---------------------------

Commit ``b1ce286``, ``make gds eco THREADS=8`` from an empty build folder on a new machine. The GDS has run 26's sha256
(``d505b2732b0a``) and the final DEF run 26's (``860178e32f70``), so the stage databases are run 26's. Their account by
``flow/area_account.py`` is the table of the plan's section Release 2.2, Area account.

.. code-block:: text

   == 7_stitch (scan stitch, ties, repair): 45153 standard cells, 2562706 um2, 55.22% of the core
   == 9_cts (clock tree, hold, power recovery): 48362 standard cells, 2596986 um2, 55.96% of the core
   == 10_grt (global route, hold, antennas): 49044 standard cells, 2603536 um2, 56.10% of the core
   == 11_eco (routing ECO): 49057 standard cells, 2603761 um2, 56.11% of the core
     clock tree, registers and gates                  3614      35214  1193 sg13g2_inv_1, 950 sg13g2_inv_4, 604 sg13g2_inv_2
     clock tree, shared with spare flip-flops          117       2689  31 sg13g2_buf_8, 27 sg13g2_buf_4, 24 sg13g2_buf_16
     clock tree, spare flip-flops only                 110       1858  61 sg13g2_buf_1, 20 sg13g2_buf_16, 13 sg13g2_buf_4

The clock tree stage's power recovery (``repair_timing -recover_power 100``) took back every move it tried, so it
recovers nothing on this design.

Run 30: sources up to global route
----------------------------------

Trials on the working tree of ``b1ce286``, each changing the flow from placement on, at 7 or 8 threads (the layouts
came out the same at both counts). Utilization in percent of the kept core at global route unless named.

.. list-table::
   :header-rows: 1
   :widths: 8 48 22 22

   * - Trial
     - Change
     - Figure
     - Note
   * - 30a
     - Global placement keeps none of its buffering (``-keep_resize_below_overflow 0``)
     - 55.47% at placement, against 55.22%
     - electrical repair added 71,500 um\ :sup:`2`
   * - 30b
     - Spare clocks tied high, no fabric groups
     - 81 groups; 56.17%
     - inverter tree 39,492 um\ :sup:`2`
   * - 30c
     - Synthesis at high effort
     - the medium build stands (FLOW-047)
     - same netlist
   * - 30d
     - 30b, and slack beyond the target given to area
     - 56.09%
     - rebuilt logic 885 um\ :sup:`2`
   * - 30e
     - Placement density 0.65
     - 81 groups; 56.07%
     -
   * - 30f
     - 30b, 30d and 30e
     - 79 groups; 55.88%
     - inverter tree 36,076 um\ :sup:`2`
   * - 30g
     - 30d and 30e with free spare clocks
     - 83 groups; 56.10%
     - inverter tree 42,586 um\ :sup:`2` with the spares' part
   * - 30h
     - 30g with one buffer family in the tree
     - 56.18%
     - tree below the spares 4,259 um\ :sup:`2`
   * - 30i
     - Lattice origin chosen of nine (placement only)
     - 59 against 63 lattice and edge groups
     -

The flow varies from one placement to the next by about 0.1 point, mostly in the placement buffers and in whether the
tree builder pairs inverters (up to 4,390 cells) or keeps to buffers (about 2,200); it said which in CTS-0934 and
CTS-0935.

Runs 31 to 40: whole layouts
----------------------------

Each on the working tree, with 30f's settings at first and the fixes named after it. Setup at slow and hold at fast
after the routing ECO, on sign-off's wire scaling, in ns.

.. list-table::
   :header-rows: 1
   :widths: 6 38 14 14 28

   * - Run
     - Change
     - Global route
     - Routed
     - Result
   * - 31
     - Spare cells fixed; obstructions on Metal1 and Metal2 over the output pins from global routing, grown by the
       spacing
     - 55.86%
     - not routed
     - 4,625 router violations, 4,602 of them tie nets against the obstructions
   * - 32
     - Obstructions of the pin shapes alone, on Metal2; lattice origin chosen; one buffer family
     - 55.92%
     - not routed
     - one Min Area violation on ``spare_59_low0`` beside ``sg13g2_nor2_1``'s output; the route did not close and its
       antenna repair did not run (267 antenna violations)
   * - 33
     - Leaves of at most 7 sinks
     - stopped at the tree
     - 
     - tree 39,590 um\ :sup:`2` against 33,407 at 8, with slack spent in every repair
   * - 34
     - No obstructions in routing; the spare pins cleared at the routing ECO; leaves of 8
     - 55.84%
     - 55.98%
     - the ECO found -0.41 ns at slow and added 750 cells: slack had been spent to the targets
   * - 35
     - No slack spent
     - 55.84%
     - 55.86%
     - +0.182, +0.070; 3,681 registers without a leaf with room (design review K1); 150.9 mW, clock 10.3 mW
   * - 36
     - Leaves of 7, slack spent in placement only
     - 55.94%
     - not routed
     - stopped at the clearance step, whose options changed during the run
   * - 37
     - Leaves of 7, no slack spent
     - 55.95%
     - 55.95%
     - +0.217, +0.078; tree 36,901 um\ :sup:`2`
   * - 38
     - No ``sg13g2_buf_1`` in the tree
     - 55.94%
     - 55.95%
     - +0.169, +0.084; tree 37,172 um\ :sup:`2`
   * - 39
     - Placement density 0.75
     - 55.86%
     - 55.88%
     - +0.201, +0.095; 74 groups; 109 spare pins still within the spacing of another net
   * - 40
     - Lattice radius 194 um, bound 196 um (beside 39's change, at 0.65)
     - 56.03%
     - not routed
     - 73 groups; hold cells 7,986 um\ :sup:`2` against 5,904 in run 38

Run 39's clearance left 109 pins: the obstructions had dropped strips narrower than Metal2's width beside the tie vias
(run 39b, 67 pins left), and a box of the pin shape alone let a wire pass 0.1 um from a pin's end beside its tie via.
Boxes grown by the spacing stopped that but met three VDD vias (run 39c, 3 router violations), until the supplies' own
Metal2 was cut out of them as well. Run 39d then left no spare pin within the spacing of another net, with 399 nets
routed again, no router or antenna violation, setup +0.194 ns and hold +0.096 ns. Its layout is that of ``eaa1777``
(run 41).
