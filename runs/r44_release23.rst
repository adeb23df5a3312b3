Runs 44 to 47: the metal-only change of release 2.3
===================================================

Each run applied ``eco/change.txt`` to release 2.2's final database (built from ``eaa1777`` in the working build
folder, whose final DEF and GDS are run 41's) with ``make metal METAL_DIR=build/r23/metal METAL_CHANGE=eco/change.txt``
at 8 threads, on the working tree of the commit named.

Run 44: the first layout
------------------------

Working tree of ``84e018a``, with the reply cone in ``spare_56`` and the route in one stage with obstructions over the
unused groups only. 28 nets were rerouted with no router or antenna violation. A dry run of ``make signoff`` (``make
-n`` still runs the recipes that call make) started the whole sign-off of both grades on this layout; it was stopped
after 30 minutes, before DRC and LVS, and is kept as a partial result. At the 155.52 MHz grade:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   FAIL  bench        15 of 16 items passed
           fail run/test=merge,merge_marking,marking_edge: ... reply 647006fe command 0 word 2: 60000020, expected 20000020
   PASS  placement, crossings, antenna, parasitics, electrical (19 of 19), grid, slack (39 of 39), corners
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0
   PASS  frozen       9 of 9 items passed
   PASS  routing      6 of 6 items passed

The changed netlist was proved equal to the patched RTL synthesized again, and the frozen check held base layers,
ports, pins, pin order and outline. The bench was release 2.2's, on the patched RTL: ``marking_edge`` writes bits 31:30
set and reads bit 30 back, which the release 2.2 reference model does not expect. That is the intended change; the
bench patch's reference model (``eco/tb.patch``) expects it. In the slack tables the reply register's D fell from
+1.143 to +0.182 ns at slow at 6.43 ns, 32 ps above the change's setup margin (design review M1).

Run 45: the reply cone beside the reply register
------------------------------------------------

Working tree of ``091ef83`` with the change list of ``2b0d54c``: the reply cone moved to ``spare_37``, and the route
was still in one stage. The floorplan check with the
change list failed on the clearance of the used groups' unused pins, which the one-stage route left open:

.. code-block:: text

   spare_pin_clearance: 3330 spare pins checked, 11 with an intruder, 6 nets intruding
   FAIL spares (clearance): spare_37_nand2_0/Y: Metal2 net8212 at 0.000 um
   FAIL spares (clearance): spare_42_nor2_1/Y: Metal2 _03527_ at 0.000 um
   FAIL spares (clearance): spare_37_flop_0/RESET_B: Metal2 eco_reply_clp at 0.030 um

The cause is design review M5: a used group's unused inputs are on its tie nets, which are routed again, so they could
not be obstructed in the same route. The fix routes in two stages: the used groups' twelve tie nets first, alone, then
the twenty signal nets with obstructions over every unused spare pin (33,939 boxes on 1,101 cells), less the new tie
wiring.

Run 46: the two-stage route
---------------------------

Working tree of ``2b0d54c``. 12 and then 20 nets routed, no router or antenna violation, no diode joined; the floorplan
check with the change list passed with 0 of 3,330 spare pins intruded. The base-layer XOR was clean, and the metal
layers' comparison found eight of the nine changeable masks changed:

.. code-block:: text

   PASS: no difference
   mask layers that differ: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5 (8 of 9)

The enable's 626 um wire had taken Metal5, which changes Via4 and Metal5 and their fill. Metal1 is untouched, since the
router reaches the spare pins from Metal2.

Run 47: the change kept below Metal5
------------------------------------

Working tree of ``7e9c778``: the route keeps the changed nets on Metal2 to Metal4 (``METAL_TOP_LAYER``). Both stages
routed clean (12 and 20 nets), and the floorplan check passed with no spare pin intruded. The XOR still found Via4 and
Metal5 changed (20 and 9 polygons), because three nets that the change taps, ``_11270_``, ``_17577_`` and the
control register's leaf ``clknet_0__00922_``, had Metal5 runs in release 2.2, and a changed net loses all its wires
before it is routed again. No changed net has a Metal5 or Via4 shape, so the two masks differ only by what was taken
away and by the fill drawn again there; keeping them would need the old runs kept in place, which the route does not
do. The slack comparison passed under the coupling rule of the design plan, section Release 2.3, Slack comparison:

.. code-block:: text

   coupled nets and the clock pins below the coupled clock nets
     155 slow  668 data nets  58 clock nets  3119 clock pins  1715 moved  largest +11.90 ps
   coupling-changed endpoints, outside the cones and the changed clock nets' sinks
     155 func setup  9559 endpoints  worst 0.191 ns  largest move +31.1 ps  u_core.u_mgmt.ctrl_threshold[3]/D
     155 func hold   3007 endpoints  worst 0.112 ns  largest move +8.9 ps   u_core.u_conn.tbl_rsp_entry[18]/D
   changed clock nets' sinks: setup 0.370 ns (clockgate$_359/GATE), hold 0.143 ns
   largest move outside all changed sets: -2.1 ps at clockgate$_369/GATE (func, 155, slow)
   PASS

Under the rule of runs 28 and 43, which held every endpoint outside the changed cones to 5 ps, the same tables would
fail, since coupling-changed endpoints outside the cones moved by up to +31.1 ps. Under the new rule those endpoints meet
the setup margin of 0.15 ns and the hold margin of 0.05 ns, and every other endpoint moved by 2.1 ps or less. Run 43's
trial passes under the new rule too (118 coupled nets, 8 of them clock nets, 28 clock pins moved; largest move outside
all sets -1.6 ps), where it failed on five endpoints under the old one.
