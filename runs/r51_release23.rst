Runs 51 and 52: release 2.3 with the release bars, hand-off model and check cases
================================================================================

Run 52: ``--release`` from an empty build
-----------------------------------------

A clean clone of ``5eb54a3`` with an empty build folder ran ``make signoff THREADS=8 SIGNOFF_CORES=7
SIGNOFF_FLAGS=--release`` with an empty home folder, and nothing else on the machine but the hand-off and case runs of
run 51. It rebuilt release 2.2 (GDS ``fe562b79eab3``), made the change (GDS ``312660d2223e``, as runs 47 and 48), and
signed off both grades side by side in 110 minutes:

.. code-block:: text

   SIGNOFF PASS sungari_23_155: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sungari_23: 31 passed; not applicable: rebuilt, levels, faults
   release 2.3 metal checks passed: metal-xor metal-slack metal-antenna
   checks passed: check-floorplan package-check scan-shift reset-xcheck bench-xstate bank-table   (each grade)
   signoff passed

The 31st check beside run 48's 30 is ``record``, which compares every recorded figure with ``runs/signoff.csv``
(22 of 22 at 155.52 MHz, 20 of 20 at 116.64 MHz), so the figures of runs 48 and 49 stand. The bank tables written by
the run equal the committed ones, and the clone's tree was clean after it.

Run 51: hand-off model, check cases and the metal route
-------------------------------------------------------

These ran on the development build, which holds release 2.3's change stage of run 47.

The hand-off model comparison had failed on release 2.3 at the input ports' setup, by 0.032 ns at slow and 0.025 ns at
fast. The extraction of a port net, whose only metal is the pad cell's and the bond pad's pins, falls back on the
database's layer and via resistances. The flow's stages store the kit's RC settings there, but a database read from
DEF, as the change stage writes it, holds the LEF's values (20 ohm a via cut against 2), which put a 60 ohm element
on each input port net that the model does not see. ``flow/handoff_model.tcl`` now sets the RC settings itself
(``d7e847a``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Database
     - Before
     - After
   * - release 2.3 (change stage)
     - 14 of 16 views; compare fails at slow and fast
     - 16 of 16
   * - release 2.2 read back from its DEF
     - compare fails, 0.032 ns
     - passes; its Liberty equals release 2.2's to 1e-5 ns
   * - release 2.2's own database
     - 16 of 16
     - 16 of 16, Liberty and SPEF byte for byte as before

``make check-cases`` ran whole for the first time, at the build's thread count (a first attempt with two threads
started to rebuild the flow's stages, whose settings hold the thread count, and was stopped; ``make gds THREADS=8``
then gave back the release GDS ``fe562b79eab3``). Two cases failed:

- The diode limit case crashed with ``dbObstruction_destroy: the object was destroyed``: the trial's tie stage joins
  ``spare_32_diode_0``, whose obstruction list holds two boxes twice, and the signal stage destroyed them twice. The
  route now forgets a box once destroyed. The case then stops after three rounds by name, as it must.
- The antenna check's case, a 200 um square cut out of release 2.2's core, gave no marker, so the stricter antenna
  deck had never been seen to fail. It stays at the end of the target as a listed miss. Two planted gates
  (``tests/cases/antenna_planted.py``) are now its bad inputs: a gate on a 100 um\ :sup:`2` Metal1 plate fails both
  the kit's deck and the stricter copy (7 markers, Ant.b), and the same gate with a diode joined through Metal2 only
  passes the kit's deck and fails the copy (7 markers), which is the difference that the copy is for.

After the fixes ``make check-cases`` passed in 28 minutes: 37 cases failed as expected, and the listed miss printed its line and failed without stopping the target. ``make r23-metal`` with the changed route rebuilt
release 2.3's change stage to the same GDS, ``312660d2223e``.

Open
----

- Why the cut square gives no antenna marker was not traced.
- Run 52 ran on ``5eb54a3``; the later commits were not signed off again, but none changes an input of release 2.3's
  layout except the metal route's clean-up, which rebuilt to the same GDS.
- A dry run of CI with a cleared environment failed at synthesis, since PDK_ROOT and FLOW_HOME were unset; ``.ci/run``
  now sets them to the machine's kit and flow when they are missing, and stops at once if either folder is absent
  (seen with ``PDK_ROOT=/nonexistent``).
