Runs 12 to 16: the corrected fill through the whole sign-off, and release 1.1
==============================================================================

Each run was made from a clean clone with an empty build folder, at 8 threads for the flow, two at a time side by side
on the 15-core machine.

- **Run 12**, commit ``6ed7928`` (the fill of ``c130061``, ``signoff/pending`` emptied): ``make signoff
  SIGNOFF_FLAGS=--record``, synthesis to filled GDS, then ``signoff run -j 8 --record`` (3,935 s, 9.1 GB), then the
  project's checks. Wall time 68 min 53 s.
- **Run 13**, commit ``c515772`` (run 12's commit plus the bench's reset start-up and the ``bench-xstate`` check):
  ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7``, the same rebuild, the release run of the sign-off command,
  then the project's checks, five of them now. Wall time 32 min 0 s. Then ``make handoff`` (35 s).
- **Run 14**, commit ``aeed747`` (run 13's commit, the ``antenna-strict`` check, the plan's Fill section, and
  ``flow/fill.py`` writing the GDS without dates): ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7`` (sign-off
  1,726 s, 8.8 GB; wall time 32 min 29 s), then ``make handoff`` (33 s). This is release 1.1.
- **Run 15**, commit ``aeed747`` in a second clone: ``make signoff SIGNOFF_CORES=7``, the whole sign-off without the
  release bars, so that the kit's extra DRC rules run on the release's GDS (sign-off 4,451 s, 9.2 GB; wall time 77 min
  56 s).
- **Run 16**, commit ``516e403`` (hand-off corners with scaled wire capacitance): ``make handoff`` on a copy of run
  14's build folder, whose stages the content hashes kept; only the hand-off views were made.

Runs 12 and 13 differ in the bench and the project's checks only, and run 14 adds a GDS written without dates. The
final DEF of all four is the same as run 10's (sha256 ``591bebd1d3cf``). The GDS files of runs 12 and 13 are equal
once the date fields of their 414 library and cell headers are set aside; runs 14 and 15 wrote byte-identical files,
sha256 ``b16cf4dc9d95052c``, which is also the digest of run 13's file with its dates set to zero.

Verdicts
--------

Run 12: **SIGNOFF PASS**, 29 checks passed; not applicable: frozen, rebuilt, levels, faults, record. The DRC ran 863
KLayout rules with the kit's extra rules and density, in 3,927 s, and found none: the minimum fill width rules
M2Fil.a1 to M5Fil.a1 that failed release 1.0 on 1,631 pieces now pass. The record was written to
``runs/signoff.csv``; its figures equal run 10's, so the file is unchanged.

Run 13: **SIGNOFF PASS** with the release bars, 30 checks passed; not applicable: frozen, rebuilt, levels, faults. The
command leaves the kit's extra rules out of a release run of over 10,000 cells ("the kit's extra rules were not run:
this is a release of over 10,000 cells"): its DRC ran 591 rules and density. The extra rules are those of run 12, on
the same layout. The record check compared 18 figures with ``runs/signoff.csv`` and passed.

Run 14, release 1.1: **SIGNOFF PASS** with the release bars, 30 checks passed; not applicable: frozen, rebuilt, levels,
faults. DRC 591 rules and density, 0 markers (1,686 s); LVS 24 of 24 (1,532 s); the record check compared 18 figures
with ``runs/signoff.csv`` and passed. The project's five checks passed beside it. ``make handoff`` built and read back
every view; the hand-off GDS checksum is the sha256 above.

Run 15: **SIGNOFF PASS**, 30 checks passed; not applicable: frozen, rebuilt, levels, faults. DRC 863 rules with the
kit's extra rules and density, 0 markers (4,444 s); LVS 24 of 24 (1,499 s); the record check passed. The project's
five checks passed beside it.

The project's checks passed beside runs 12 and 13: floorplan and package, scan shift (chains of 2,830, 2,831, 2,831
and 2,832 flops), four-state reset and the per-bank table, and in run 13 also the bench in four states.

.. code-block:: text

   run 12 (6ed7928, --record)
   PASS  ir           2 of 2 items passed, 1165 s
   PASS  lvs          24 of 24 items passed, 1421 s
   PASS  drc          3 of 3 items passed, 3927 s
         deck: ran 863 KLayout rules, density
         note: not counted: 1111 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
   SIGNOFF PASS sungari: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   checks passed: check-floorplan scan-shift reset-xcheck bank-table

   run 13 (c515772, --release)
   PASS  drc          3 of 3 items passed, 1286 s
         deck: ran 591 KLayout rules, density
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 1546 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sungari: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks passed: check-floorplan scan-shift reset-xcheck bench-xstate bank-table

Figures
-------

Both runs gave the same figures, which are run 10's, since the routed database is the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - func
     - shift
   * - Setup WNS, slow / typ / fast (ns)
     - +1.077 / +0.872 / +0.688
     - +1.546 / +3.725 / +4.991
   * - Hold WNS, slow / typ / fast (ns)
     - +0.257 / +0.170 / +0.089
     - +0.257 / +0.170 / +0.089

- DRC 0 (863 rules in run 12, 591 in run 13); LVS 24 of 24, 0 opens, shorts or port faults, 203,307 instances and
  48,760 nets compared; router violations 0.
- Static drop VDD 3.02 mV (0.25%), VSS 3.23 mV (0.27%), fed at all eight core supply pads. Current into the core ring
  by side (``flow/supply_share.py``, run 13): VDD west 7.89, south 4.56, east 10.96, north 4.74 mA; VSS west 9.07,
  south 4.04, east 10.92, north 4.28 mA.
- Power 149.86 mW at the typical corner (pads 116.27, clock 8.82, SRAMs 5.78 mW; an estimate).
- Utilization 55.87% of a 4.640 mm\ :sup:`2` core; die 2,887 x 2,887 um, 8,334,769 um\ :sup:`2`, within the goal
  of 8,345,000; 48,004 placed cells, 31,497 logic cells by the sign-off count.
- Bench 17.08 and 17.04 cycles, read latency 4 on every bank; coverage lines 99.9%, branches 99.2%; mutants 100%
  general, 80% control (16 of 20).

Density in run 12, global, by the kit's density deck inside the DRC:

========== ================= ========
Layer      Limits            Filled
========== ================= ========
Activ      35 to 55%         37.43%
GatPoly    at least 15%      16.10%
Metal1     35 to 60%         43.65%
Metal2     35 to 60%         38.35%
Metal3     35 to 60%         48.62%
Metal4     35 to 60%         49.13%
Metal5     35 to 60%         48.57%
TopMetal1  25 to 70%         45.55%
TopMetal2  25 to 70%         41.59%
========== ================= ========

Every 800 um window passed its limits too (the deck gave no marker).

Hand-off (runs 13 and 14, ``make handoff``): every view was built and read back. The Liberty model against the chip at the
clocked ports: largest difference -0.133 ns at slow (output_min of ``egr_valid``) and -0.055 ns at fast (output_min of
``egr_data[0]``), both pessimistic. Unconstrained endpoints: 2 in func and 4 in shift, each listed with its reason.

The bench in four states
------------------------

The bench's ``rst_n`` used to start low, with no falling edge. The four-state simulator of ``tools/sim.sh`` then
left the flops behind the reset synchronizers unknown until their first clock edge, where 17 RTL assertions failed
on unknown values (``cdc_fifo``, ``slot_pool``, ``ing_proc``, ``repl``, ``merge``, ``mgmt``, ``mgmt_slot_queue``),
at 5.0 and 5.6 ns, and the bench exited 1 after printing its pass line. The bench now drives ``rst_n`` high at 0 and
low at 0.5 ns, before the first clock edge, as a supply ramp with the reset pin held low does. All twelve tests then
pass in four states with no error, and the sign-off bench (two states) passes as before, with the same cycle counts,
coverage and mutant scores (run 13, and ``make bench`` on ``c515772``). The new ``make bench-xstate`` runs the twelve
tests in four states (about 10 s), in CI and in ``make signoff``, and fails on the old start-up (``make
check-cases``).

The stricter antenna deck
-------------------------

The sign-off command's antenna check reads the router, and the kit's antenna deck takes a gate as protected at every
metal once a diode joins its net at any metal. ``make antenna-strict`` (``checks/antenna_strict.py``, commit
``9d39bcb``) runs a copy of the kit's deck that counts protection layer by layer. On run 12's GDS, as a probe before
the check was written, the same deck gave 0 markers in 27 min on one core. On a 200 um square cut out of the core,
whose gates lose their drivers outside it, it gives 34 markers (Ant.b on Metal4, Metal5, TopMetal1 and TopMetal2),
so the check fails there (``make check-cases``). Through the committed script it gave 0 markers on run 13's GDS
(27 min 23 s) and on run 14's, the release GDS (``build/flow/final/sungari.gds`` of run 14, 28 min 19 s, one core).

Hand-off corners (run 16)
-------------------------

The kit's extraction rules are nominal only, and the sign-off command takes the slow and fast corners' wire
capacitance as 1.12 and 0.88 times the nominal, written as the capacitance unit of its SPEF. The hand-off views had the
nominal wires at every corner. From commit ``516e403`` the hand-off SPEF of each corner carries the same unit (``*C_UNIT
1.12 PF`` at slow, ``1 PF`` at typical, ``0.88 PF`` at fast), and the Liberty model of that corner is written over
it. Run 16: every view built and read back; the model against the chip at the clocked ports differs by at most -0.136
ns at slow (output_min of ``egr_data[3]``) and -0.054 ns at fast (output_min of ``egr_data[0]``), both pessimistic;
the port slacks at slow moved by up to 0.03 ns from run 14's; the GDS checksum is the release's.

A comparison of the hand-off SPEF with the sign-off command's, on run 14's build at the typical corner: the 48,680 nets
that both hold have 704.1 pF against 688.5 pF (a median of 4.8% more a net), from the same rules file. The hand-off
SPEF also holds the 76 port nets, from each pad cell to its bond pad, at 1.62 pF each (0.93 pF of it on the pad cell's
pad pin, 0.31 pF on the bond pad), which the sign-off command's SPEF leaves out; extracted in a session without the
Liberty views, the same nets come to 0.39 pF. The 4.8% lies in the extractors: the final DEF read with the LEF views
and extracted with the same rules and process corner gives 688.5 pF on those nets in OpenROAD, the sign-off command's
figure, and 704.1 pF in the layout tool that the flow uses. Whether the pad cell's Liberty already counts its pad pin
was not established.

What is open
------------

- Four control mutants survive (100, 102, 103, 106), each with the reason that no functional test reaches it (run 9
  record).
- The hand-off model's arcs on ``rst_n``, ``egr_ready`` and ``ing_ready`` must not be used.
- The hand-off SPEF's port nets, and its median of 4.8% more wire capacitance a net than the sign-off command's (the
  flow's extractor against OpenROAD's), above.
- The sign-off command's release run leaves the kit's extra DRC rules out for a design of this size; run 15 ran them
  on the same GDS.

Closed here: the fill width (runs 12 to 15), the bench in four states (run 13 on), a GDS checksum that changed with
each rebuild (runs 14 and 15 wrote the same bytes), the stricter antenna deck as a project check, and the hand-off
corners' wire capacitance (run 16).
