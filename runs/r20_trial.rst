Run 20: the 155.52 MHz trial, from the first placement to a routed layout
=========================================================================

Run 20 is the series of trials at 6.4300 ns in one working folder, from commit ``aea95a1`` to ``acb9b00``, at 8
threads. Each trial redid the stages whose inputs changed. Timing is the flow's own (``flow/timing.tcl`` and
``flow/stage_timing.tcl``), with the 5% derates and the uncertainties of the constraints; the whole sign-off of the
last layout is run 21.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Trial
     - Commit
     - What was seen, and what followed
   * - a
     - ``aea95a1``
     - Release 1.2's RTL synthesized and placed at 6.43 ns: 31,968 counted cells, 55.9% with growth. With ideal
       clocks the read stages missed by 1.242 ns (banks, ``gen_bank[5].read_data``), 1.134 ns (connection table) and
       0.946 ns (leaf tables). Every other core path was within 0.15 ns before any repair (``queue_count`` to
       ``b_header``, -0.149). The egress window read -2.14 ns with the forwarded clock's pad delay as its latency; it is
       judged after the tree, where it met.
   * - b
     - ``aea95a1``
     - The same placement with each memory clock pin 1.35 ns early (clock latency on the pin): every read met, and the
       connection table's ``A_MEN`` (-0.189, from ``lookup_conn``) and leaf table 1's ``A_MEN`` (-0.227, from
       ``leaf_pending``) missed before repair. So the lead had to come from the clock, not the RTL.
   * - c
     - ``ec8fd48``
     - Each memory on a clock gate of its own on the free clock, the gate's clock input taken from the register trees'
       shared branch as before. The tree gave leads of 0.93 to 1.35 ns (banks), 0.73 ns (connection table) and 0.01 to
       0.04 ns (leaf tables), because the early nets of the trunk were full and the leaf tables fell to a leaf net.
       After repair: -0.975 ns (leaf reads), -0.315 ns (connection table), -0.132 ns (banks).
   * - d
     - ``ec8fd48``
     - The memory gates on a tree of their own from a buffer at the clock's root: their pins arrived at 1.43 to
       1.67 ns, the registers round them at 2.16 to 2.18 ns, leads of 0.51 to 0.69 ns. The tree builder balances a
       gate against the other sinks, so the memory tree alone cannot lead by more.
   * - e
     - ``16e6b27`` (leads planned 1.35, 1.25, 1.1)
     - Three ``sg13g2_dlygate4sd1_1`` at the root of the register tree: leads of 1.27 to 1.45 ns at slow and 0.44 to
       0.52 ns at fast. After repair setup +0.067 ns at slow (bank reads), with only the read stages under +0.25 ns,
       and hold +0.100 ns at fast; 293 hold cells.
   * - f
     - ``16e6b27`` (leads 1.6, 1.55, 1.45)
     - Five delay cells, leads of 1.67 to 1.85 ns. Routed: setup +0.312 ns at slow, hold +0.090 ns at fast, no router
       violation. The die had grown to 2,891 um, because the flow derived the outline from the synthesized area;
       the floorplan then took release 1.1's core as a fixed setting (``ce1ba19``).
   * - g
     - ``acb9b00``
     - On the 2,153.76 x 2,154.60 um core and 2,887 um die: leads of 1.59 to 1.85 ns at slow and 0.63 to 0.70 ns at
       fast, placed utilization 55.0%. Global route before repair -1.914 ns (13 endpoints), after repair +0.246 ns.
       Routed and through the routing ECO stage: setup +0.335 ns at slow and +0.554 ns at fast, hold +0.253 ns at slow
       and +0.071 ns at fast. The stage's repair took the wires off 144 nets without changing a cell; it routed all 220
       touched nets again and left none unrouted. This layout went to run 21.

Memory clock lead of trial g
----------------------------

From ``build/flow/9_cts.rpt``: the mean clock arrival of the registers that launch into each memory and capture its
read, the arrival at its clock pin, and the lead, in ns at slow, with the lead at fast.

.. code-block:: text

   memory                                              regs   around      pin     slow     fast  planned
   u_core.u_conn.u_ram.u_sram/A_CLK                     143    3.344    1.558    1.786    0.638  1.55
   u_core.u_repl.u_leaf0.u_sram/A_CLK                   108    3.287    1.695    1.593    0.637  1.45
   u_core.u_repl.u_leaf1.u_sram/A_CLK                   108    3.287    1.694    1.593    0.638  1.45
   u_core.u_xbar.gen_bank\[0\].u_ram.u_sram/A_CLK       139    3.371    1.525    1.846    0.673  1.6
   u_core.u_xbar.gen_bank\[1\].u_ram.u_sram/A_CLK       139    3.372    1.534    1.837    0.667  1.6
   u_core.u_xbar.gen_bank\[2\].u_ram.u_sram/A_CLK       139    3.368    1.556    1.812    0.639  1.6
   u_core.u_xbar.gen_bank\[3\].u_ram.u_sram/A_CLK       139    3.346    1.562    1.784    0.629  1.6
   u_core.u_xbar.gen_bank\[4\].u_ram.u_sram/A_CLK       139    3.364    1.549    1.815    0.665  1.6
   u_core.u_xbar.gen_bank\[5\].u_ram.u_sram/A_CLK       139    3.331    1.545    1.785    0.651  1.6
   u_core.u_xbar.gen_bank\[6\].u_ram.u_sram/A_CLK       139    3.390    1.547    1.843    0.684  1.6
   u_core.u_xbar.gen_bank\[7\].u_ram.u_sram/A_CLK       203    3.380    1.549    1.830    0.696  1.6

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slow unless named)
     - Trial a (placed, ideal clocks)
     - Trial g (routed, ECO stage)
   * - Worst setup of the chip
     - -2.139 ns (egress window before the tree)
     - +0.312 ns (``ing_soc`` to its capture register, fabric clock)
   * - Worst read stage, banks
     - -1.242 ns
     - above +0.41 ns, not among the ten worst endpoints
   * - Worst read stage, connection table
     - -1.134 ns
     - above +0.41 ns, not among the ten worst endpoints
   * - Worst read stage, leaf tables
     - -0.946 ns
     - +0.362 ns (``leaf_out1[24]``)
   * - Connection table input (``A_MEN``)
     - not judged
     - +0.728 ns
   * - Hold, fast
     - -0.710 ns (ideal clocks)
     - +0.071 ns

Not checked in run 20: the sign-off command's own timing, DRC and LVS (run 21).
