Run 25: release 2.1 trial layouts with spare groups
===================================================

The trial layouts were built at 8 threads in the working folder while the flow's spare, tie and margin changes were
written, each from the stage that changed. They decided the number of groups, the tie sharing, the utilization that
release 2.1 can reach and the routing ECO stage's setup margin. Each was judged by parts of the sign-off command on its
final files.

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 12 12 14

   * - Trial
     - Layout
     - Groups
     - Utilization
     - Setup, slow
     - Hold, fast
   * - a
     - spares at 192 um, ties shared, no power recovery; the channel groups wrongly counted as mixed
     - 81
     - 56.19%
     - +0.238 (flow), +0.214 (sign-off)
     - +0.074 (flow), +0.089 (sign-off)
   * - b
     - channel groups left core-only, power recovery in the clock tree stage's repair (``d73d169``)
     - 84
     - 56.11%
     - +0.062 (flow)
     - +0.079 (flow)
   * - c
     - as b, routing ECO stage's setup margin 0.15 ns (``f317f75``)
     - 84
     - 56.11%
     - +0.163 (flow)
     - +0.079 (flow)

Flow figures are the routing ECO stage's own, on the extracted wires scaled as sign-off scales them.

Spares and utilization
----------------------

Trial a placed 81 groups (16 in the channels, 37 on the lattice, 17 beside macro edges, 11 for the fabric clock).
Its floorplan check found 17 fabric registers in a channel 521 um from a fabric spare flip-flop: the insertion had
counted the fixed channel groups as holding a fabric flip-flop, after they had been placed with two core ones. With
channel groups left core-only, trial b placed 84 groups (14 for the fabric clock, 46 fabric spare flip-flops), and
every register lay within 192.7 um of a spare flip-flop of its clock, 177.0 um in the channels.

The routed trial a held 1,097,091 um\ :sup:`2` of cells, 56.19% of the core. Sharing tie cells took 1,999 tie cells
down to 312 (12,236 um\ :sup:`2`), and the spares added 19,987 um\ :sup:`2`; the clock tree grew by 238
``sg13g2_inv_8`` for the 162 new sinks. A trial of the repair's power recovery on trial a's clock tree stage saved
1,320 um\ :sup:`2` at a 0.1 ns setup margin. In trial b, with 84 groups (20,728 um\ :sup:`2`), the layout came to
56.11%, 55.66% without the spares. Trial b's flow setup of +0.062 ns at slow did not come from the recovery: the same
flow with a 0.3 ns recovery margin gave +0.057 ns. The routing ECO stage had repaired only below 0.05 ns, and with its
margin at 0.15 ns it gave +0.163 ns for 56 changed cells (trial c).

.. code-block:: text

   floorplan check, trial b final DEF
   utilization_pct: 56.11
   spare_area_um2: 20728
   utilization_without_spares_pct: 55.66
   spare_groups: 84
   spare_reach_core_um: 192.7 (u_core.u_ing_fifo.read_gray[3]$_DFF_PN0_)
   spare_reach_fabric_um: 191.1 (u_core.u_ing_fifo.storage[7][24]$_DFFE_PP_)
   spare_reach_channels_um: 177.0 over 4 channels
   FAIL utilization: 56.11% of the core (standard cells and macros, spares included), planned at most 56.00% and at least 53%

The utilization stands in ``signoff/pending`` with its figure and cause.

Sign-off on the trials
----------------------

On trial a, structure, placement, grid, crossings, antenna, equiv, electrical, slack, macros, clocks, rtl and routing
passed at 155.52 MHz. Structure raised nothing on the spares' open outputs and tied inputs, and equivalence let the
spare flip-flops off as cells that only load a net. On trial b, parasitics, corners, exceptions, constrained, sdc,
power, LVS (24 of 24, with the spare diodes' pins open) and IR passed; DRC and gate-level simulation were stopped
unfinished to free the machine for run 26.

The scan shift check first failed on trial b's chain report, whose new lines on tie sharing it could not read; they
now go to a report of their own, and the check passes on the placed netlist. The clock tree stage gave each leaf
table its own lead, 1.737 ns at slow and 0.685 and 0.688 ns at fast, against 1.59 and 0.64 ns behind the shared gate
of release 2.0 (run 23).
