Run 7: routed outline, Metal5 ports and electrical margin
=========================================================

Commits ``01c2e8a`` to ``00738e1`` (run 7a) and ``3358910``, the global-route margin that followed (run 7b), ``make gds route``
at 8 threads from an empty build folder. Synthesis to GDS took about 6 minutes, the finish stage 259 s of it. Sign-off
was run in parts only, ``signoff run --only slack,electrical,clocks,routing,lvs`` on run 7a and ``--only
slack,electrical,routing`` on run 7b. The whole sign-off was not run on this layout, so DRC, IR drop, power and the
other checks of run 6 stand for the layout of ``65bf1cd`` only.

Changes
-------

- The core is sized with the growth of 1.36 that run 5 measured from synthesis to the routed design, in place of
  1.2. The core is 2,153.76 x 2,154.60 um and the die 2,887 um (8.33 mm\ :sup:`2`). The routed design holds 49,668
  standard cells (1.091 mm\ :sup:`2`, fill cells aside) beside the macros' 1.510 mm\ :sup:`2`, 56.06% of the core.
- Each signal port is declared on Metal5 of its bond pad, whose via stack joins Metal2 to the TopMetal2 opening. The
  routing check passes and LVS still compares 0 opens, shorts and port faults.
- A tap buffer that an early SRAM clock is hung on is sized up when it is smaller than ``sg13g2_buf_8``. In run 7 no
  tap needed it, because the new placement gave every early sink a tap with a strong driver.
- Slew and load are repaired again at global route with a 15% margin, for the maximum RC that sign-off reads at slow.

Results
-------

.. list-table:: Sign-off figures, worst slack in ns over both modes and all three corners
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Run 7a
     - Run 7b
   * - slack (setup, hold)
     - pass (+0.764, +0.042)
     - pass (+0.762, +0.022)
   * - electrical
     - 2 pins over at slow (remap15816/A 2.532 ns, limit 2.507)
     - 1 pin over at slow (remap15822/C 2.508 ns, limit 2.507)
   * - routing
     - top layer met, stale pending row only
     - pass
   * - clocks
     - pass
     - not run
   * - lvs
     - pass, 24 of 24 items
     - not run

The flow's own routed timing of run 7b: setup over +0.5 ns in every scene, hold +0.031 ns at slow and +0.047 ns at fast,
1,092 hold cells, 0 router and 0 antenna violations.

The kit's density deck, run outside sign-off on the GDS of run 7a, still finds Activ at 31.31% (minimum 35%),
GatPoly at 13.85% (minimum 15%), and 800 um windows in the core under 25% on Metal2 (9), Metal3 (9), Metal4 (4) and
Metal5 (12). These stand in ``signoff/pending`` with the slew miss of run 7b.

Open
----

- The slew miss of run 7b needs a scripted ECO on the routed database (size the driver ``_39804_`` up or buffer its
  340 um net).
- Activ and GatPoly fill, and denser metal fill between the routes, are not drawn.
- The whole sign-off has to be run again on this layout.
