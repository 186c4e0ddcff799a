Second route of both levels: bank gap, per-EU relays and decap fill
===================================================================

The first pass left six M4 markers in the partition, 43 M6 markers and a
113 ps setup miss at the top, and script edits that no commit held. This
pass changed the floorplans and the top's RTL at their causes and built both
levels again from synthesis to GDS with ``make grf_eu-final grf_eu-views`` and
``make grf_top-final``, from commits ``8be4d12`` (partition) and ``57b6208``
(top).

Changes
-------

- Partition: stacked banks stand 0.432 um apart. Touching, the lowest read
  pin of each upper bank lay 0.048 um from the lower bank's M4 obstruction,
  inside M4's wide-metal spacing. The cut keep-out that tried to steer the
  router round those pins is gone.
- Top RTL: each EU has its own return relay register and send payload
  register, and each side's send payloads merge through an AND-OR at every
  relay from the outer EU inwards. The cycle timing is unchanged, and the top
  bench passed all nine runs (every EU at 100% throughput) with coverage
  100% before the layout was built.
- Top floorplan: each EU's two relays stand in a 70 um box of its spine band,
  40% of the way from the partition's return and send pins to the centre.
  The partition power grid keeps the top's straps 0.2 um off each partition.
- Top clock tree: strong buffers only (BUFx8 to BUFx24). The flops' insertion
  delay at the tree stage fell from about 790 to 719 ps on average, and the
  tree still has 14 levels, because the die is 1,169 um wide.
- Both levels: decap cells in the fill; the top is repaired only on extracted
  wires, since repair on global routes overflowed the spine.

Results
-------

Flow timing with 5% OCV, the router's own extraction:

.. list-table::
   :header-rows: 1

   * - Level, stage
     - SS WNS / TNS (ps)
     - SS hold (ps)
     - FF WNS (ps)
     - FF hold (ps)
     - Router DRC
   * - ``grf_eu`` clock tree
     - -16.2 / -54.3
     - +12.1
     - +64.6
     - +6.1
     - not routed
   * - ``grf_eu`` final
     - -15.0 / -41.5
     - +13.2
     - +83.2
     - +6.4
     - 0 (was 6)
   * - ``grf_top`` clock tree
     - -6.4 / -8.3
     - +7.0
     - +134.1
     - +5.0
     - not routed
   * - ``grf_top`` global route
     - -148.4 / -11,728
     - -11.9
     - +142.4
     - -10.8
     - not routed
   * - ``grf_top`` final
     - -79.8 / -10,535 (was -113.1 / -64,950)
     - -42.6
     - +90.9
     - -44.3
     - 0 (was 43)

The partition's worst flow path runs from ``u_operand.opnd_valid`` to its
port. The register is clocked 339 ps after the edge against a mean arrival of
274 ps, and the routed repair could not win back the 65 ps:

::

    339.1  u_operand.opnd_valid$_SDFF_PP0_/CLK
    525.1  opnd_valid (out)
    510.1  data required time
    -15.0  slack (VIOLATED)

The top's relay paths now fit their segments. Its remaining misses come from
the clock after detailed routing. At the tree stage the top's flops lay within
695 to 746 ps. Routed, they spread over 626 to 788 ps, the west side late
(the relays of EU0 at about 750 ps, those of EU4 and EU5 at about 640 ps),
which is where the six dispatch buses enter and the global route was most
crowded (up to 152% near x = 41 um). The worst setup path runs from
``u_send_relay0.valid_q`` (clocked at 783 ps) to ``u_send.data_q`` (576 ps
with derate). The hold misses are the dispatch inputs into the skid
registers at the west edge, clocked about 90 ps after the mean arrival from
which the input delays count:

::

    397.0  clock network delay (input external delay from here)
    456.5  data arrival time at u_dispatch1.head_q[0]/D
    494.6  u_dispatch1.head_q[0]/CLK with uncertainty
    -44.3  slack (VIOLATED)

After routing, the flops of ``u_eu0`` and ``u_eu1`` were clocked 66.4 and
80.9 ps after the top's own flops on average (``make check-clock``), and
``u_eu2`` to ``u_eu5`` within 4 ps. The delay buffers at the partition
clock pins can only make a partition later, so the two western ones stay
open.

A sign-off run of slack and electrical checks alone on this layout gave
-84.2 ps of setup at SS (``u_fab_reset_sync`` into ``u_fabric_stage1``, 294
endpoints), -43.6 ps of hold at FF (570 endpoints, the same dispatch inputs)
and seven pins over the 320 ps slew limit (worst 384 ps at
``u_send_relay0.data_q[384]``).

An ECO round on that run's parasitics (``make grf_top-eco``) was tried. Its
repair met hold (1,568 hold buffers, worst +0.06 ps) and cut the setup TNS
from -6,137 to -91 ps with 1,273 buffers, but the detailed route of the
changes started from 42,205 markers in the crowded spine and still had 16,648
after four rounds and 35 minutes, so it was stopped and the layout before it
kept. An ECO of this size needs room in the spine first.

The routed clock nets follow their bounding boxes closely (routed length
within 20% of the half-perimeter on the longest ones), so the skew does not
come from detours. The tree has long unbuffered nets instead: the root net
spans 400 um, and nets of 250 to 315 um drive the western branches
(``clknet_10_0__f_core_clk``, ``clknet_3_0__f_core_clk``,
``clknet_4_0_0_core_clk``), whose extracted delay is well above the tree
builder's estimate. A bound on the distance between clock buffers is the
next change to try.

Not done in this pass: a route of the clock trunk that keeps the west side on
time (a pre-routed trunk on M7, or wider spine channels at the west edge),
and an ECO round small enough to route. Both are open items in
``signoff/pending``.
