Run 8: whole sign-off on the run 7b layout
==========================================

Commit ``15b60bf``, whose layout inputs are those of run 7b (``3358910``); ``make gds route`` at 8 threads from an empty
build folder, then ``signoff run signoff/sungari.toml -j 8`` with the locked limits that now hold the outline goal
(die area at most 8,345,000 um\ :sup:`2`). The run took 4,303 s and 8.9 GB. It is the baseline of the closure work:
every class of miss on one layout.

Verdict: SIGNOFF FAIL, 25 checks passed; failed: crossings, ir; open: drc, electrical, record.

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 132 s
         fail synchroniser/u_core.u_*_fifo.write_gray: u_core.u_ing_fifo.read_gray[0] to
         u_core.u_ing_fifo.gen_read_sync[0].u_sync.stage[0]: stage 1 of 2 (...) must feed one flip-flop of its own clock
         and nothing else, and feeds scan_lockup_2_4, u_core.u_ing_fifo.gen_read_sync[0].u_sync.stage[1]
   OPEN  electrical   17 of 19 items passed, 125 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst remap15822/C 2.508 ns (at most 2.507)
   ERROR ir           0 of 2 items passed, 615 s
         error drop/VDD: power.sources: ['TopMetal2', 282.0, 849.0] lies on no wire of VDD
   OPEN  drc          3 of 9 items passed, 4293 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
         fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ... 25.00'
         note: not counted: 1111 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
   PASS  lvs          24 of 24 items passed, 1857 s

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - func
     - shift
   * - Setup WNS, slow / typ / fast (ns)
     - +0.857 / +0.996 / +0.762
     - +1.551 / +3.778 / +5.086
   * - Hold WNS, slow / typ / fast (ns)
     - +0.022 / +0.106 / +0.042
     - +0.022 / +0.106 / +0.042

Power 149.51 mW (pads 116.25, macros 5.78, clock 8.74). DRC 36 counted (density only), router violations 0, LVS 0
faults. Utilization 56.06% of a 4.64 mm\ :sup:`2` core, die 2,887 x 2,887 um (8.335 mm\ :sup:`2`, within the goal).
Mutants 100% general, 75% control.

Diagnosis
---------

- **Crossings.** The stitch orders each chain piece by location, and the new outline of run 7 left a synchronizer's
  first stage at the end of the ingress piece of chain 2, where it feeds a lockup latch's D, a functional input. Run 6
  passed only because its placement ordered the flops otherwise.
- **IR.** The feed points of ``[power]`` were taken on the run 6 outline; on the larger die of run 7 they lie on no
  wire. The north and south supply pads had no strap into the core ring at all.
- **Electrical.** The net of ``_39804_`` is 340 um long in placement but routed 919 um around the SRAMs. The global
  routes gave its load pin 2.061 ns, the flow's extraction 2.269 ns and sign-off's maximum RC 2.508 ns: two steps of
  about a tenth each, more than the 15% margin.
- **DRC.** Activ, GatPoly and metal density, as in run 7.
- **Hold.** The worst hold, +0.022 ns at slow in both modes, is a scan shift path
  (``u_merge.discard_in_tail[5]`` to ``u_xbar.gen_bank[0].input_wdata[30]/SCD``): the bank input registers' clock
  passes the crossbar gate and the bank's input gate and arrives 0.89 ns after the launching flop's. Hold repair at
  global route had left it at the flow's 0.1 ns margin on estimated wires, and extraction and OCV took the rest. The
  early SRAM clock does not bear on it (no SRAM pin is in the path); hold repair on the extracted wires does.

Fixes that followed: straps from every supply pad and new feed points (``774b85b``), no synchronizer stage at a
piece's end (``90d841e``), a 25% margin at global route and an ECO stage that repairs slew, load and hold on the
extracted wires (``61bcb09``); the fill is run 9's.

Unchecked
---------

While this run was in its DRC step, a ``make`` in the same checkout rebuilt ``build/flow/final`` with a trial finish
script (17:38). DRC had copied its GDS before then; LVS, which ended at 17:47, may have read the rebuilt files, whose
wires are those of the same routed database.
