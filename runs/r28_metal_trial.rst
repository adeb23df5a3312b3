Run 28: metal-only trial on release 2.1
=======================================

Commit ``e2b0cb6``, ``make metal-trial`` and ``make metal-trial-checks`` at 4 threads, on the routed database of run
26 (final DEF sha256 ``860178e32f70``). The trial keeps the function: in each of three units far apart, one
register's net is cut by the two spare inverters of the nearest usable group in series. It does not ship.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 22 22

   * - Unit
     - Net cut
     - Group
     - Load moved to the inverters
     - Slack at pick (setup slow, hold fast)
   * - ``ing_rx``
     - ``capture_data[5]``
     - ``spare_71``
     - ``fanout15500/A``
     - +6.277 ns, +0.428 ns
   * - ``repl``
     - ``queue_leaf[77]``
     - ``spare_68``
     - ``_45845_/B_N``
     - +3.657 ns, +0.334 ns
   * - ``mgmt``
     - ``payload[121]``
     - ``spare_35``
     - ``_37015_/A2``
     - +3.877 ns, +0.369 ns

The change list held 15 reconnections and named 12 nets (in each unit the cut net, both inverter outputs and the
group's tie net). In the scratch session the other 48,467 nets were held as special wiring; the 12 nets routed with no
router violation and no antenna violation, so no spare diode was wired. The session's own DRC count (249,598) comes
from the held wires, which overlap once widened, and is not a figure of the layout; sign-off's routing check judges the
spliced DEF.

Results
-------

.. code-block:: text

   signoff run signoff/sungari_metal.toml --only frozen,equiv,routing,antenna,slack,goals,placement,bench
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       8 of 8 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        11 of 11 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=12
            setup_slack_ns=0.21501 hold_slack_ns=0.068008

   antenna_strict: PASS, no antenna marker in build/metal/final/sungari.gds
   metal checks failed: metal-slack

   base-layer XOR, 31 layers flat with fill (all but Metal1 to Metal5 and Via1 to Via4): PASS, no difference

   slack against release 2.1, extracted wires scaled 1.12 (slow) and 0.88 (fast), 5 ps allowed outside the cones
   grade mode  check endpoints in cones largest move ps  cones release ns  cones changed ns
     155 func  setup     34012       37            +5.4             1.047             1.047
     155 func  hold      33967       37            -1.4             0.134             0.132
     116 func  setup     34012       37            +5.4             3.190             3.190
   worst change outside the cones: +5.4 ps at u_core.u_repl.queue_leaf[211]$_DFFE_PN0P_/SCD (setup, both grades)

The kit's antenna deck made stricter (``make antenna-strict`` on the changed GDS) found no marker.

The slack comparison failed. One endpoint outside the changed cones, the scan input of ``queue_leaf[211]`` in
``repl``, gained 5.4 ps of setup at both grades, because the cut net's old wire, which ran beside its input net, was
taken away. The stage's bound is 5 ps in either direction (design review R7), and it is kept: the trial shows that
removing a wire can move a neighbour as much as adding one. Hold moved by 1.4 ps at most, and no endpoint fell below
zero. The changed paths kept their setup slack to the picosecond and lost 2 ps of hold.

The sign-off command's whole goals check needs the bench and placement figures of the grade's own goals, so the
configuration's run adds those two checks; it ends SIGNOFF PARTIAL, as every ``--only`` run does.

Weaknesses seen
---------------

- In 52 of the 84 groups, release wiring on Metal1 or Metal2 runs within 0.2 um of a spare inverter's output pin. The
  picker takes only groups whose outputs are clear, and on the first trial layout (run 25) the router found no access
  point on a pin with Metal2 right over it.
- On run 25's layout a first trial through the crossbar moved 338 endpoints by up to -18.4 ps, on weakly driven,
  heavily loaded nets there, until the held Metal4 and Metal5 wires were widened by one track in the scratch session.
  Metal2 and Metal3 are not widened, since widened Metal3 shorted at vias, and the trial's middle unit moved to
  ``mgmt``.
- The diode repair path did not run, as no changed net broke an antenna rule.
