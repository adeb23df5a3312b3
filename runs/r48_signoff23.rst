Runs 48 and 49: sign-off of release 2.3
=======================================

Run 48: make signoff from an empty build folder
-----------------------------------------------

Commit ``77af37b``, ``make signoff THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` in a clean clone with an empty
build folder and a copy of the locked limits beside it. The flow rebuilt release 2.2's database from the RTL to the
filled GDS, byte for byte run 41's (GDS sha256 ``fe562b79eab3``, DEF ``b0d626bbbbae``), applied the patches to copies,
synthesized the patched RTL, made the metal-only change of ``eco/change.txt`` in two route stages (GDS sha256
``312660d2223e``, equal to run 47's), and started both grades' sign-off with the metal checks beside them.

Two ``signoff run --release`` runs were started on the same build 16 minutes later. With six sign-off processes on the
machine, memory ran out at 07:12, and the kernel's out-of-memory killer stopped the 155.52 MHz grade's sign-off process
after 2,433 s, when 24 of its checks had passed (bench, equiv, frozen, slack, electrical, routing, antenna, power among
them) and DRC, LVS, rtl, gatesim and mutants were still running. The release runs were stopped. A release run cannot
also record, so the 155.52 MHz grade was run again with ``--record`` alone (run 49).

The 116.64 MHz grade finished, and the project's checks ran at both grades on the changed layout:

.. code-block:: text

   SIGNOFF PASS sungari_23: 30 passed; not applicable: rebuilt, levels, faults, record
   release 2.3 metal checks passed: metal-xor metal-slack metal-antenna
   checks passed: check-floorplan package-check scan-shift reset-xcheck bench-xstate bank-table   (each grade)
   signoff failed:  signoff_23_155

The record check wrote the 116.64 MHz grade's 18 figures to ``runs/signoff.csv``. The floorplan check with the change
list and the route's (empty) diode list:

.. code-block:: text

   utilization_pct: 55.88
   chain_lengths: 2839 2840 2840 2841
   spare_cells_used: 9 cells in 3 groups, 30 pins listed
   spare_reach_um: 190.5 (u_core.u_merge.queue_cells[103]$_DFFE_PN0P_)
   spare_clock_leaves: 11360 registers at their innermost gate, 0 at a gate further up, 0 with none
   spare_pin_clearance: 3330 spare pins checked, 0 with an intruder, 0 nets intruding

.. list-table:: Run 48 at 116.64 MHz against run 41 (ns; TNS 0 everywhere)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 41 (release 2.2)
     - Run 48 (release 2.3)
   * - Setup WNS func, slow / typ / fast
     - +0.795 / +0.676 / +0.550
     - +0.794 / +0.676 / +0.549
   * - Setup WNS shift, slow / typ / fast
     - +1.832 / +3.958 / +5.190
     - +1.831 / +3.958 / +5.190
   * - Hold WNS func and shift, slow / typ / fast
     - +0.272 / +0.157 / +0.081
     - +0.273 / +0.158 / +0.081
   * - Power (typical, estimate), clock, pads
     - 145.0, 9.0, 116.2 mW
     - 145.0, 9.0, 116.2 mW
   * - Static drop
     - 3.08 mV (0.26%)
     - 3.08 mV (0.26%)
   * - Clock skew, port skew, clock slew
     - 1.267 ns, 0.206 ns, 66.7 ps
     - 1.267 ns, 0.206 ns, 66.7 ps
   * - Coverage lines, branches; mutants general, control
     - 99.90%, 99.34%; 100%, 80%
     - 99.90%, 99.35%; 100%, 80% (patched copy)

Per-bank slack at 6.43 ns (``runs/bank_table_23_155.rst``): request setup +1.562 (bank 7) to +2.172 ns, request hold
+0.250 to +0.411 ns, return setup +0.823 (bank 0, +0.833 in release 2.2) to +2.065 ns, return hold +0.426 to +0.547 ns,
read latency 4 on every bank; at 8.5734 ns setup is 2.14 ns higher and hold the same.

Metal checks beside the sign-off (``make r23-metal-checks``, two threads each):

.. code-block:: text

   base-layer XOR: 31 layers compared, PASS: no difference
   mask layers that differ: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5 (8 of 9)
   slack comparison: largest move outside all changed sets -2.1 ps at clockgate$_369/GATE; PASS
   stricter antenna deck: PASS, no antenna marker in the changed GDS

Run 49: the 155.52 MHz grade again
----------------------------------

Same build, ``signoff run signoff/sungari_23_155.toml -j 7 --record``, started at 07:32 beside the end of run 48's
116.64 MHz grade. It took 130 minutes:

.. code-block:: text

   SIGNOFF PASS sungari_23_155: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_cell_cycles=22.68 bench_copy_cycles=22.56 power_mw=151.14 period_ns=6.43 setup_slack_ns=0.21048
            hold_slack_ns=0.081069 bench_cell_ns=145.83 bench_copy_ns=145.06 read_latency_spread=0

DRC with the kit's extra rules and density found 0, LVS 24 of 24, rtl and equiv passed against the patched RTL. The
record check wrote the grade's 20 figures to ``runs/signoff.csv``. Power is 151.1 mW (pads 118.5, clock 10.5), the
static drop 3.69 mV (0.31%), as release 2.2's.

The slack check's reports give, at 6.43 ns, setup +0.211 / +0.676 / +0.550 ns in func mode at slow, typical and fast
(release 2.2, run 41: +0.210 / +0.676 / +0.550) and +1.831 / +3.958 / +5.190 ns in shift mode, and hold +0.273 / +0.158
/ +0.081 ns in both modes, with TNS 0. The worst paths are release
2.2's: the change's endpoints keep at least +0.391 ns of setup at slow (the reply register) and +0.360 ns of hold at
fast (the new register).
