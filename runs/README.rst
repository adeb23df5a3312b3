Runs
====

Each run was made from a clean checkout of the commit named, with the thread count pinned at 8, but for runs 30 to 40,
which were made on the working tree before the commits that hold their changes (run 39's tree equals ``eaa1777``). Slacks are in ns at
the slow corner for setup and at the fast corner for hold unless the row says otherwise. Until the clock tree, clocks
are ideal and hold is reported only.

.. list-table::
   :header-rows: 1
   :widths: 5 9 13 10 10 16 9 8 20

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 1
     - ``3c6a337``
     - synthesis
     -
     -
     -
     -
     -
     - 31,624 cells, 0.799 mm\ :sup:`2` of cells
   * - 2
     - ``3c6a337``
     - placement
     - +0.809
     - 0
     - -1.358 (ideal clocks)
     -
     -
     - 1.031 mm\ :sup:`2` of cells, 57.6%
   * - 3
     - ``3c6a337``
     - detailed route (trial)
     - -0.039 (egress only)
     - -0.068
     - -0.230 (egress only)
     - none
     - 0
     - 4.41 mm\ :sup:`2` core
   * - 4
     - ``6806ae0``
     - bench
     -
     -
     -
     -
     -
     - cell_cycles 17.08, copy_cycles 17.04, read latency 4
   * - 5
     - ``65bf1cd``
     - GDS
     - +0.247
     - 0
     - +0.053
     - none
     - 0
     - 1.031 mm\ :sup:`2` of cells at placement, 4.41 mm\ :sup:`2` core
   * - 6
     - ``65bf1cd``
     - whole sign-off (FAIL)
     - +0.148
     - 0
     - -0.002 (slow)
     - none
     - 35 (density)
     - 58.8% of 4.41 mm\ :sup:`2` core, die 8.03 mm\ :sup:`2`

   * - 7
     - ``3358910``
     - GDS, sign-off in parts
     - +0.762
     - 0
     - +0.022 (sign-off)
     - none
     - 34 (density, kit deck)
     - 56.06% of 4.64 mm\ :sup:`2` core, die 8.33 mm\ :sup:`2`
   * - 8
     - ``15b60bf``
     - whole sign-off (FAIL)
     - +0.762 (fast, func)
     - 0
     - +0.022 (slow, shift)
     - none
     - 36 (density)
     - 56.06% of 4.64 mm\ :sup:`2` core, die 8.335 mm\ :sup:`2`
   * - 9
     - ``d784bde``
     - whole sign-off, stopped in DRC (LVS short by trial fill)
     - +0.688 (fast, func)
     - 0
     - +0.089
     - none
     - not finished
     - closure layout, fill of its own
   * - 10
     - ``f3618ba``
     - whole sign-off, release 1.0 (FAIL)
     - +0.688 (fast, func)
     - 0
     - +0.089
     - none
     - 1,631 (fill width)
     - 55.87% of 4.64 mm\ :sup:`2` core, die 8.335 mm\ :sup:`2`
   * - 11
     - fill fix after ``f3618ba``
     - GDS of run 10's database with the new fill; kit deck's fill tables and density outside sign-off
     -
     -
     -
     -
     - see run 10 record
     - same as run 10
   * - 12
     - ``6ed7928``
     - whole sign-off, ``--record`` (PASS)
     - +0.688 (fast, func)
     - 0
     - +0.089
     - none
     - 0 (863 rules, extra rules included)
     - same as run 10
   * - 13
     - ``c515772``
     - whole sign-off, ``--release`` (PASS)
     - +0.688 (fast, func)
     - 0
     - +0.089
     - none
     - 0 (591 rules, extra rules left out by the command)
     - same as run 10
   * - 14
     - ``aeed747``
     - whole sign-off, ``--release``, release 1.1 (PASS)
     - +0.688 (fast, func)
     - 0
     - +0.089
     - none
     - 0 (591 rules, extra rules left out by the command)
     - 55.87% of 4.64 mm\ :sup:`2` core, die 8.335 mm\ :sup:`2`
   * - 15
     - ``aeed747``
     - whole sign-off, release 1.1 with the extra rules (PASS)
     - +0.688 (fast, func)
     - 0
     - +0.089
     - none
     - 0 (863 rules)
     - same as run 14
   * - 16
     - ``516e403``
     - hand-off views of run 14's build, corners with scaled wire capacitance
     -
     -
     -
     -
     -
     - same as run 14
   * - 17
     - ``84c5d9d`` to ``277fe5f``
     - release 1.2 ECO trials to GDS; sign-off in parts
     - +0.795 (trial 5; trial 1: -4.591)
     - 0
     - +0.089
     - none
     - LVS 24 of 24; DRC in run 18
     - ECO: 929 cells added, 546 removed, 2,986 nets rerouted
   * - 18
     - ``277fe5f``
     - whole sign-off of both levels, ``--record`` (PASS, PASS)
     - 1.1: +0.688; 1.2: +0.584 (fast, func)
     - 0
     - +0.089 (both)
     - none
     - 0 (863 rules, both)
     - 1.1: 55.87%; 1.2: 56.00% of 4.64 mm\ :sup:`2`, die 8.335 mm\ :sup:`2`
   * - 19
     - ``ed7f747``
     - whole sign-off of both levels, ``--release`` (PASS, PASS)
     - 1.1: +0.688; 1.2: +0.584 (fast, func)
     - 0
     - +0.089 (both)
     - none
     - 0 (591 rules, extra rules left out by the command)
     - same as run 18
   * - 20
     - ``aea95a1`` to ``acb9b00``
     - 155.52 MHz trial, placement to routed (trials a to g)
     - +0.312 (routed, trial g; placed with ideal clocks -1.242)
     - 0
     - +0.071 (fast)
     - none
     - 0 (router)
     - 55.0% placed of 4.64 mm\ :sup:`2` core, die 8.335 mm\ :sup:`2`
   * - 21
     - ``ccfd668``
     - whole sign-off of both grades, stopped (FAIL)
     - 155.52: -0.131; 116.64: met
     - -0.422 (155.52)
     - met
     - none
     - not finished
     - same as run 20
   * - 22
     - ``625af17``
     - whole sign-off of both grades, stopped (FAIL)
     - met in both grades
     - 0
     - met
     - none
     - not finished; LVS 24 of 24
     - same core and die
   * - 23
     - ``3f6bd5f``
     - whole sign-off of both grades, ``--record`` (PASS, PASS)
     - 155.52: +0.130; 116.64: +0.354 (slow, func)
     - 0
     - +0.066 (fast, both)
     - none
     - 0 (extra rules and density, both)
     - 55.92% of 4.64 mm\ :sup:`2` core, die 8.335 mm\ :sup:`2`
   * - 24
     - ``3f6bd5f``
     - ``signoff run --release`` of both grades on run 23's build (PASS, PASS)
     - as run 23
     - 0
     - as run 23
     - none
     - 0 (extra rules left out by the command)
     - as run 23
   * - 25
     - ``d73d169``, ``f317f75``
     - release 2.1 trial layouts, sign-off in parts
     - +0.214 (sign-off, trial a); +0.163 (flow, trial c)
     - 0
     - +0.089 (sign-off, trial a)
     - none
     - not run
     - 56.11% of 4.64 mm\ :sup:`2` core with 84 spare groups
   * - 26
     - ``9335f5b``
     - whole sign-off of both grades from an empty build, ``--record`` (PASS, PASS)
     - 155.52: +0.215 (slow); 116.64: +0.493 (fast)
     - 0
     - +0.068 (fast, both)
     - none
     - 0 (extra rules and density, both)
     - 56.11% of 4.64 mm\ :sup:`2` core, die 8.335 mm\ :sup:`2`, spares 20,728 um\ :sup:`2`
   * - 27
     - ``9335f5b``
     - ``signoff run --release`` of both grades on run 26's build (PASS, PASS)
     - as run 26
     - 0
     - as run 26
     - none
     - 0 (extra rules left out by the command)
     - as run 26
   * - 28
     - ``e2b0cb6``
     - metal-only trial on run 26's database, checks in parts
     - +0.215 (slow); one endpoint moved +5.4 ps
     - 0
     - +0.068 (fast)
     - none
     - not run; routing and antennas pass, XOR clean
     - no cell added, removed or moved; 12 nets rerouted
   * - 29
     - ``b1ce286``
     - release 2.1 rebuilt to GDS on a new machine, area account
     - as run 26
     - 0
     - as run 26
     - none
     - not run
     - GDS equal to run 26's; 56.11%
   * - 30
     - working tree on ``b1ce286``
     - sources tried to global route (30a to 30i)
     -
     -
     -
     - none
     - not run
     - 55.47% at placement (30a) to 56.18% (30h); 55.88% (30f)
   * - 31
     - working tree
     - output pins obstructed from global route, grown; detailed route failed
     -
     -
     -
     - none
     - 4,625 (router)
     - 55.86% at global route, 79 groups
   * - 32
     - working tree
     - pin-shaped output obstructions; route did not close
     -
     -
     -
     - none
     - 1 (router); 267 antenna
     - 55.92% at global route, 75 groups
   * - 33
     - working tree
     - leaves of 7 with slack spent; stopped at the tree
     -
     -
     -
     -
     -
     - tree 39,590 um\ :sup:`2`, 55.85% after the tree
   * - 34
     - working tree
     - routed, spare pins cleared at the ECO, slack spent
     - +0.126 (flow)
     - 0
     - +0.078 (flow)
     - none
     - 0
     - 55.84% at global route, 55.98% routed (750 cells added by the ECO)
   * - 35
     - working tree
     - routed, no slack spent, leaves of 8
     - +0.182 (flow)
     - 0
     - +0.070 (flow)
     - none
     - 0
     - 55.86%; 150.9 mW (sign-off power)
   * - 36
     - working tree
     - leaves of 7, slack spent in placement; stopped at clearance
     -
     -
     -
     - none
     -
     - 55.94% at global route
   * - 37
     - working tree
     - routed, leaves of 7
     - +0.217 (flow)
     - 0
     - +0.078 (flow)
     - none
     - 0
     - 55.95%
   * - 38
     - working tree
     - routed, no ``sg13g2_buf_1`` in the tree
     - +0.169 (flow)
     - 0
     - +0.084 (flow)
     - none
     - 0
     - 55.95%
   * - 39
     - working tree, equal to ``eaa1777``
     - routed at density 0.75; clearance fixed in 39b to 39d
     - +0.194 (flow)
     - 0
     - +0.096 (flow)
     - none
     - 0 (router, antenna)
     - 55.88%, 74 groups, 0 spare pins intruded (39d)
   * - 40
     - working tree
     - lattice radius 194 um at density 0.65, to global route
     - +0.365 (flow)
     - 0
     - +0.100 (flow)
     - none
     - not run
     - 56.03% at global route, 73 groups
   * - 41
     - ``eaa1777``
     - whole sign-off of both grades from an empty build, ``--record`` (PASS, PASS)
     - 155.52: +0.210 (slow); 116.64: +0.550 (fast)
     - 0
     - +0.081 (fast, both)
     - none
     - 0 (extra rules and density, both)
     - 55.88% of 4.64 mm\ :sup:`2` core, die 8.335 mm\ :sup:`2`, spares 18,260 um\ :sup:`2`
   * - 42
     - ``eaa1777``
     - ``signoff run --release`` of both grades on run 41's build (PASS, PASS)
     - as run 41
     - 0
     - as run 41
     - none
     - 0 (extra rules left out by the command)
     - as run 41
   * - 43
     - ``24aeed0``
     - metal-only trial on run 41's database, checks in parts
     - +0.210 (slow); five endpoints moved more than 5 ps
     - 0
     - +0.081 (fast)
     - none
     - not run; routing and antennas pass, XOR clean
     - no cell added, removed or moved; 30 nets rerouted

   * - 44
     - ``84e018a`` (tree)
     - release 2.3's first layout, reply cone in ``spare_56``; sign-off of both grades stopped at 30 min
     - +0.182 at ``result_low[30]`` (slow, 6.43)
     - 0
     - +0.096 (fast)
     - none
     - not reached; routing, antenna, frozen and equiv pass
     - no cell added, removed or moved; 28 nets rerouted
   * - 45
     - ``091ef83`` (tree)
     - reply cone in ``spare_37``, one-stage route; floorplan check fails
     - not timed
     -
     -
     - none
     - not run; 11 spare pins intruded by 6 nets
     - 28 nets rerouted
   * - 46
     - ``2b0d54c`` (tree)
     - two-stage route; floorplan check, XOR pass
     - +0.189 (slow, 6.43)
     - 0
     - +0.096 (fast)
     - none
     - not run; 0 spare pins intruded; 8 of 9 masks changed
     - 32 nets rerouted
   * - 47
     - ``7e9c778`` (tree)
     - changed nets kept below Metal5; floorplan, XOR and slack comparison pass
     - +0.189 (slow, 6.43)
     - 0
     - +0.096 (fast)
     - none
     - not run; XOR clean, 8 of 9 masks changed
     - 32 nets rerouted; GDS ``312660d2223e``
   * - 48
     - ``77af37b``
     - ``make signoff --record`` from an empty build: 116.64 PASS, 155.52 stopped by the out-of-memory killer; project
       and metal checks pass at both grades
     - 116.64: +0.549 (fast)
     - 0
     - +0.081 (fast)
     - none
     - 116.64: 0 (extra rules and density); XOR clean
     - 55.88%, 9 spare cells used, 32 nets rerouted; GDS ``312660d2223e``
   * - 49
     - ``77af37b``
     - 155.52 grade again on run 48's build, ``--record`` (PASS, 30 checks)
     - +0.211 (slow)
     - 0
     - +0.081 (fast)
     - none
     - 0 (extra rules and density)
     - as run 48
   * - 50
     - ``c8ba04e``
     - the patched bench's four surviving control mutants made by hand and run: each survives; 102 and 103 proved
       equivalent (103 to 48 cycles), 100 and 106 argued
     -
     -
     -
     -
     -
     -
   * - 51
     - ``d7e847a`` and later
     - development build: hand-off of release 2.3 16 of 16 views; ``make check-cases`` whole, every case but the listed
       antenna square; change stage rebuilt with the route fix
     -
     -
     -
     -
     -
     - GDS ``312660d2223e`` again
   * - 52
     - ``5eb54a3``
     - ``make signoff --release`` from an empty build: both grades SIGNOFF PASS, 31 checks, record compared; project
       and metal checks pass
     - +0.211 (slow)
     - 0
     - +0.081 (fast)
     - none
     - 0 (extra rules and density)
     - GDS ``312660d2223e``
   * - 53
     - ``11e2503``
     - Sungari-RME 1K, first full pass: synthesis 36,011 cells, placement (reg-to-reg -0.46 at ideal clocks), clock
       tree, routing, ECO stage, GDS; CI dry run 10 of 10; sign-off cut off with the machine
     - +0.194 (slow)
     - 0
     - +0.104 (fast)
     - none
     - 0 (router)
     - 54,493 cells, 56.54% of the estimated core
   * - 54
     - ``e3bd48b``
     - run 53's layout again from an empty build, the same figures; sign-off stopped (155.52 MHz by the out-of-memory
       killer, 22 checks passed; 116.64 MHz by hand in DRC, 27 checks passed), none failed
     - +0.194 (slow)
     - 0
     - +0.104 (fast)
     - none
     - not reached
     - as run 53
   * - 55
     - ``768b30c`` (sign-off ``255262d``)
     - RTL freeze candidate: three long paths shortened, sizing at placement (reg-to-reg -0.34); full pass and
       sign-off of both grades: SIGNOFF FAIL, 28 passed, record failed (no recorded row), mutants open (25 of 30);
       project checks pass at both grades; CI dry run 10 of 10
     - +0.214 (slow)
     - 0
     - +0.101 (fast)
     - none
     - 0 (extra rules and density); LVS 25 of 25
     - 54,186 cells, 56.56% of the estimated core
   * - 56
     - ``4aafdb5``
     - mutant checks of both levels on run 55's RTL, in CI and on this host: passed at 155.52 MHz (survivors set aside
       by the command), 25 of 30 at 116.64 MHz; the pending row narrowed and marked as a fault of the command
     -
     -
     -
     -
     -
     -
   * - 57
     - ``69cf296`` (RTL of ``1214439``)
     - RTL after the freeze for two faults (``EGRESS_LOST``, leaf words at ``rst_n``): synthesis 36,255 cells,
       placement, clock tree, routing, ECO stage, GDS; the floorplan check failed on spare reach (203.6 um, three
       registers)
     - +0.143 (slow)
     - 0
     - +0.098 (fast)
     - none
     - 0 (router)
     - 50,269 cells placed, 55.7%
   * - 58
     - ``79b88a7`` (CI ``b16ce2e``)
     - run 57 with spare groups added in passes after legalization; full pass and sign-off of both grades: SIGNOFF
       OPEN, 29 passed, record open (pending); mutants pass at both grades; project checks pass at both grades; CI
       dry run 12 of 12
     - +0.172 (slow)
     - 0
     - +0.098 (fast)
     - none
     - 0 (extra rules and density); LVS 25 of 25
     - 54,462 cells, 56.61% of the estimated core
   * - 59
     - ``8f431da`` (tests ``fe9eaeb``)
     - second RTL change after the freeze (``mgmt``'s leaf request on the edge-aligned reset, leaf write pin closed by
       its first stage): synthesis 36,535 cells through the filled GDS; sign-off of both grades: SIGNOFF OPEN, 29
       passed, record open (pending); mutants pass at both grades; project checks pass at both grades, ``make
       leaf-setup`` on the same RTL; CI dry run of ``3fcb68d`` 13 of 13
     - +0.199 (slow)
     - 0
     - +0.101 (fast)
     - none
     - 0 (extra rules and density); LVS 25 of 25
     - 53,987 cells, 56.54% of the estimated core
   * - 60
     - ``f5d4dfd`` (tests ``5fedbf7``, ``d5441fe``; flow ``66f0902``)
     - third RTL change after the freeze (the asynchronous core reset released at the edge at which
       ``core_sync_rst_n`` rises): synthesis 36,325 cells through the filled GDS, the routing ECO stage mended to
       route crowding spare tie nets first; sign-off of both grades: SIGNOFF OPEN, 29 passed, record open
       (pending); mutants pass at both grades; project checks pass at both grades; CI dry run of ``66f0902``
       13 of 13
     - +0.160 (slow)
     - 0
     - +0.100 (fast)
     - none
     - 0 (extra rules and density); LVS 25 of 25
     - 54,658 cells, 56.71% of the estimated core

Records: ``r01_synthesis.rst``, ``r02_placement.rst``, ``r03_route_trial.rst``, ``r04_bench.rst``,
``r05_inverted_clock.rst``, ``r06_signoff.rst``, ``r07_outline.rst``, ``r08_baseline.rst``, ``r09_closure.rst``,
``r10_release.rst`` (runs 10 and 11), ``r12_release.rst`` (runs 12 to 16), ``r17_eco.rst`` (run 17),
``r18_signoff.rst`` (runs 18 and 19), ``r20_trial.rst`` (run 20), ``r21_first_passes.rst`` (runs 21 and 22),
``r23_signoff.rst`` (runs 23 and 24), ``r25_spares_trial.rst`` (run 25), ``r26_signoff.rst`` (runs 26 and 27),
``r28_metal_trial.rst`` (run 28), ``r29_area_recovery.rst`` (runs 29 to 40) and ``r41_signoff.rst`` (runs 41 to 43), ``r44_release23.rst`` (runs 44 to 47), ``r48_signoff23.rst`` (runs 48 and 49), ``r50_mutants23.rst`` (run 50), ``r51_release23.rst`` (runs 51 and 52), ``r53_derivative.rst`` (runs 53 and 54), ``r55_freeze.rst`` (run 55), ``r56_mutants.rst`` (run 56), ``r57_post_freeze.rst`` (runs 57 and 58), ``r59_leaf_request.rst`` (run 59) and ``r60_short_reset.rst`` (run 60). ``bank_table_155.rst`` and ``bank_table_116.rst`` are the per-bank tables of release
2.2 at each grade (run 41), ``bank_table.rst`` that of release 1.2 (run 18) and ``bank_table_1.1.rst`` that of release
1.1 (run 14), and ``signoff.csv`` the figures that run 41 recorded for both grades.

Closed and open
---------------

Closed:

- Sungari-RME 1K, third change after the freeze: an ``rst_n`` pulse shorter than a core cycle can no longer let a
  copy of a lost cell leave or leave the copy credit one short, as every core register leaves reset at one edge
  (``f5d4dfd``); the bench's ``reset_short`` test fails on the RTL before it and passes after (``5fedbf7``); run 60
  laid it out and passed 29 checks of the sign-off at both grades and the project's checks, with the figures of the
  release kept (145.51 ns and 17.19 cycles a cell, 4 cycles every bank read).
- Sungari-RME 1K, second change after the freeze: an ``rst_n`` inside a register's setup window during a
  ``LEAF_WRITE`` can no longer write a leaf that the cell did not name (``8f431da``); ``make leaf-setup`` fails on
  the RTL before it and passes after (``fe9eaeb``); run 59 laid it out and passed 29 checks of the sign-off at both
  grades and the project's checks, with the figures of the release kept (148.79 ns and 17.19 cycles a cell, 4 cycles
  every bank read).
- Sungari-RME 1K after the freeze: ``EGRESS_LOST`` counts the cell cut on the egress bus at every offset, and an
  ``rst_n`` during a ``LEAF_WRITE`` moves no leaf table pin between clock edges (``bc41024``, ``1214439``); the bench's
  ``egress_lost`` test and ``make leaf-pins`` fail on the frozen RTL and pass after; run 58 laid the change out and
  passed 29 checks of the sign-off at both grades and the project's checks, with the figures of the release kept
  (148.79 ns and 17.19 cycles a cell, 4 cycles every bank read).
- Sungari-RME 1K: the first full pass (run 53) and the RTL freeze at ``c8c0dc3`` (run 55), with the outline from the
  frozen RTL's routed design at 56% (core 2,541.12 x 2,543.94 um, die 3,276 um); placed setup between registers
  -0.34 ns at slow at 6.43 ns; routed +0.214 ns setup and +0.101 ns hold; the project's checks pass at both grades on
  run 55's layout, and CI moved to the derivative (10 of 10).
- SIGNOFF PASS on release 2.3 at both grades with ``--release``, from an empty build, in one ``make signoff`` with the
  project's checks, the base-layer XOR, the slack comparison and the stricter antenna deck (run 52); recorded figures
  from runs 48 and 49.
- Release 2.3's hand-off views, 16 of 16 (run 51).
- SIGNOFF PASS on release 2.2 at both grades on one layout built from an empty build folder, whole with the kit's
  extra DRC rules and with the record, with the project's checks passing at both grades (run 41): utilization 55.88%
  with the spares, under 56.00%, and the pending list empty; power 151.1 mW at 155.52 MHz against 155.0 mW.
- Spare flip-flops with tied clocks, a clock leaf with room and within budget at every register's innermost gate, and
  every spare pin clear of other nets' wiring (run 41); a metal-only trial that copied a gated register into a spare
  flip-flop on its gate's leaf and held hold on that leaf's sinks (run 43, design review R2 of release 2.1).
- SIGNOFF PASS on release 2.1 at both grades on one layout built from an empty build folder, whole with the kit's
  extra DRC rules and with the record, with the project's checks passing at both grades (run 26).
- Spare groups for metal-only changes: 84 groups, every register within 200 um of a spare flip-flop of its clock, the
  channel ends included (runs 25 and 26), and a metal-only stage whose trial changed no cell and no base layer (run 28).
- Each leaf table has its own memory gate and lead (design review S3; run 26).
- Seeds 6 and 9 of the mutant draw run, and the draws of seeds 2, 6, 9, 21 and 34 pass at both grades (run 26 record).
- SIGNOFF PASS on release 2.0 at both grades (runs 23 and 24), and on releases 1.2 and 1.1 at their own commits.

Open:

- Sungari-RME 1K is not signed off: run 60 gave SIGNOFF OPEN at both grades on the record check (no recorded row yet), which stands in ``signoff/pending`` with the routed
  utilization on the estimated outline (56.71%); the outline joins the limits and the layout moves to it in the
  closure that follows.
- The metal-only trial on release 2.2 failed its slack comparison outside the changed cones on five endpoints moved by
  coupling, +15.8 ps at most and -6.1 ps at worst (run 43); the trial does not ship.
- The draw of seed 13 catches 13 of 20 control mutants, under the bar of 14; ``pending_cells[10]`` of ``merge`` is a
  miss that no test reaches (run 26 record). The patched copy's survivors 100, 102, 103 and 106 were traced and found
  equivalent or out of reach (run 50); 100's argument and 103's bound are not full proofs.
- The diode repair path of a metal-only change has run only in its forced cases (run 51).
- The antenna check's case of a square cut out of the core gives no marker (run 51).
- The hand-off SPEF holds a median of 4.8% more wire capacitance a net than the sign-off command's (run 16), and the
  pad pin's metal in the port nets is kept, as no view of the kit says that its Liberty counts it.
