Runs 41 to 43: release 2.2 signed off at both grades
====================================================

Run 41: the whole sign-off
--------------------------

Commit ``eaa1777``, ``make signoff THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` in a clean clone with an empty
build folder and a copy of the locked limits beside it: every stage from synthesis to the filled GDS was built from the
commit's files, then both grades were signed off side by side on the same database, and the project's checks ran at
each grade. The sign-off took 119 and 126 minutes; the 155.52 MHz grade's DRC with the kit's extra rules took 126
minutes of it. Final DEF sha256 ``b0d626bbbbae``, GDS sha256 ``fe562b79eab3``, equal to run 39d's.

.. code-block:: text

   SIGNOFF PASS sungari_155: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sungari: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   checks passed: check-floorplan package-check scan-shift reset-xcheck bench-xstate bank-table   (each grade)
   signoff passed

The record check wrote both grades' figures to ``runs/signoff.csv``. The floorplan check ran on the final DEF with
``--routed`` and the empty pending list:

.. code-block:: text

   utilization_pct: 55.88
   spare_area_um2: 18260
   utilization_without_spares_pct: 55.49
   spare_groups: 74
   spare_reach_um: 190.5 (u_core.u_merge.queue_cells[103]$_DFFE_PN0P_)
   spare_clock_wire_um: 184.5 (u_core.u_merge.queue_cells[25]$_DFFE_PN0P_)
   spare_clock_leaves: 11360 registers at their innermost gate, 0 at a gate further up, 0 with none
   spare_reach_channels_um: 183.2 over 4 channels
   spare_pin_clearance: 3330 spare pins checked, 0 with an intruder, 0 nets intruding
   floorplan check passed: build/flow/final/sungari.def

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 26 (release 2.1)
     - 155.52 MHz grade
     - 116.64 MHz grade
   * - Setup WNS func, slow / typ / fast (ns)
     - +0.215 / +0.569 / +0.493 (155.52); +0.625 slow (116.64)
     - +0.210 / +0.676 / +0.550
     - +0.795 / +0.676 / +0.550
   * - Setup WNS shift, slow / typ / fast (ns)
     - +0.973 / +3.434 / +4.829
     - +1.832 / +3.958 / +5.190
     - the same
   * - Setup TNS, every mode and corner
     - 0
     - 0
     - 0
   * - Hold WNS func, slow / typ / fast (ns)
     - +0.266 / +0.143 / +0.068
     - +0.272 / +0.157 / +0.081
     - the same
   * - Hold WNS shift, slow / typ / fast (ns)
     - +0.263 / +0.143 / +0.068
     - +0.272 / +0.157 / +0.081
     - the same
   * - Clock skew, the command's figure; fabric port skew
     - 1.225 ns; 0.163 ns
     - 1.267 ns; 0.206 ns
     - the same
   * - Clock pin slew at typical, worst
     - 69.1 ps
     - 66.7 ps
     - the same
   * - Static drop, worst rail
     - 3.69 mV; 3.01 mV
     - 3.69 mV (0.31%)
     - 3.08 mV (0.26%)
   * - Power at typical (estimate); pads; clock
     - 155.0; 118.5; 12.8 mW (155.52)
     - 151.1; 118.5; 10.5 mW
     - 145.0; 116.2; 9.0 mW
   * - Bench, cell and copy
     - as release 2.2
     - 22.68 and 22.56 cycles, 145.8 and 145.1 ns
     - 17.08 and 17.04 cycles
   * - Coverage, lines and branches; mutants, general and control
     - 99.90%, 99.34%; 100%, 80%
     - 99.90%, 99.34%; 100%, 80%
     - the same
   * - Logic cells; placed cells; registers
     - 31,996; 49,057; 11,360
     - 31,996; 47,527; 11,360
     - the same
   * - Utilization; cell area
     - 56.11%; 1.0934 mm\ :sup:`2`
     - 55.88%; 1.0829 mm\ :sup:`2`
     - the same
   * - Spare groups; cells; area
     - 84; 1,596; 20,728 um\ :sup:`2`
     - 74; 1,406; 18,260 um\ :sup:`2`
     - the same

No mode or corner lost setup or hold against run 26: setup at slow at 6.43 ns is 5 ps lower and every other figure is
higher. Power fell by 3.9 mW at 155.52 MHz, 2.4 mW of it in the clock network, which no longer reaches the spare
flip-flops and is built of buffers. The fabric port skew rose from 0.163 to 0.206 ns, within the bound.

Memory clock lead at slow and fast, from the clock tree stage: banks 1.679 to 1.757 ns and 0.590 to 0.679 ns,
connection table 1.717 and 0.620 ns, leaf table 0 1.675 and 0.614 ns, leaf table 1 1.670 and 0.612 ns.

Per-bank slack at 6.43 ns (``runs/bank_table_155.rst``): request setup +1.562 (bank 7) to +2.172 ns, request hold
+0.250 (bank 1) to +0.411 ns, return setup +0.833 (bank 0) to +2.065 ns, return hold +0.426 to +0.548 ns. At 8.5734
ns (``runs/bank_table_116.rst``) setup rises by the 2.14 ns of period. Every bank reads in 4 cycles at both periods.

Chains of 2,839, 2,840, 2,840 and 2,841 flops; the shift simulation passes at both grades.

``make handoff`` built and read back every view of release 2.2 on the same layout (16 views passed); the hand-off GDS
has the release's sha256. Each corner's timing model is written in a session of its own. ``make check-cases`` was not
run whole; the new cases were run by hand on the release DEF and each failed as expected: ``spare_clock_broken`` (the
clock pin rule and the leaf rule), ``spare_clearance_broken`` (both pins named, by the clearance check and by the
floorplan check), and the clearance check on the placed DEF (cannot check).

Run 42: the release bars
------------------------

On run 41's build, ``signoff run signoff/sungari_155.toml --release`` and ``signoff run signoff/sungari.toml
--release`` side by side at 7 cores each, with the copy of the locked limits beside the clone. Both gave SIGNOFF PASS
in about 72 minutes, 30 checks each, the record check comparing 22 and 20 figures with the ``runs/signoff.csv`` that
run 41 wrote. The release run leaves the kit's extra DRC rules out, which run 41 ran on the same GDS.

.. code-block:: text

   SIGNOFF PASS sungari_155: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sungari: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 43: metal-only trial on release 2.2
---------------------------------------

On run 41's database (the working build at ``24aeed0``, whose layout equals run 41's), ``make metal-trial`` and
``make metal-trial-checks`` at 4 threads. The picker found 74 groups, 16 in the SRAM channels, and chose:

.. code-block:: text

   u_core.u_ing_rx through spare_1 (channel group), detour 136.8 um, setup 6.495 ns at slow, hold 0.533 ns at fast
   u_core.u_repl through spare_32 (lattice group), detour 18.3 um, setup 3.139 ns at slow, hold 0.330 ns at fast
   u_core.u_mgmt through spare_37 (lattice group), detour 27.3 um, setup 4.031 ns at slow, hold 0.338 ns at fast
   copy of u_core.u_conn.engine_fabric$_DFFE_PN0P_ in spare_42_flop_1 (lattice group), clock gate clockgate$_1061,
     leaf net clknet_0__01848_ with 6 loads, its driver 30.6 um away; setup 3.352 ns, hold 0.346 ns

The copy register takes the original's data and reset nets and two of its plain Q loads, and its clock from a leaf of
the original's innermost gate, which clocks it within 0.000 ns of the original. 21 reconnections change 30 nets: the
three cuts' nine, the copy's five and the four tie nets of each of the four groups used.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Sign-off, ``signoff/sungari_metal.toml`` (frozen, equiv, routing, antenna, slack, goals, placement, bench)
     - 8 of 8 pass; no cell added, removed, moved or resized; 30 nets rerouted; setup +0.210 ns, hold +0.081 ns
   * - Equivalence
     - passes, with scan_en held at 0; the copy is not on a scan chain, so in shift mode the loads that it took see
       its value and not the original's
   * - Base-layer XOR, 31 layers, fill included
     - no difference
   * - Stricter antenna deck
     - no marker
   * - Slack of the changed clock net's sinks (332 setup, 325 hold endpoints)
     - setup at least +0.600 ns (155.52) and +1.933 ns (116.64), hold at least +0.171 ns, against 0 and 0.050 ns
   * - Slack outside the cones, 5 ps both ways
     - FAIL: 5 endpoints at slow moved more than 5 ps, +15.8 ps at ``ing_rx.capture_data[4]/SCD`` (a wire of the cut
       net removed from beside it), +7.6 ps, and -6.1, -5.5 and -5.1 ps at bank 0's write data and ``mgmt``; hold
       moved at most 3.8 ps
   * - ``make metal-cases``
     - each case fails as expected, the new one (a changed clock net's sink at 0.040 ns hold) included

The slack comparison fails as in run 28: rerouted wires change their neighbours' coupling by more than 5 ps, most of
it in the release's favour. The comparison's cones now count loads that are endpoints themselves, which moved none of
these. The trial does not ship.
