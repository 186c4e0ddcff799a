Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS) with 5% OCV in the functional mode unless a record says otherwise; hold
is at the corner named. Area is the standard-cell area without SRAMs or
partitions.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - first synthesis (two and three gather units)
     - ``grf_eu``
     - synthesis
     - -109 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,682 / 10,704
   * - first placement
     - ``grf_eu``
     - placement
     - +22.5
     - 0
     - +8.2 (SS)
     - not routed
     - not routed
     - 11,850
   * - first placement
     - ``grf_top``
     - placement
     - +61.5
     - 0
     - +14.4 (SS)
     - not routed
     - not routed
     - 6,375

   * - partition route and whole sign-off run
     - ``grf_eu``
     - final (GDS)
     - +3.5 (flow), +1.7 (sign-off)
     - 0
     - +4.5 (FF, flow), +3.7 (sign-off)
     - 0
     - 6
     - 12,224

   * - top first route
     - ``grf_top``
     - final (GDS)
     - -113.1
     - -64,950
     - +0.4 (FF)
     - 0
     - 43
     - 115,666 with fill

   * - second route (bank gap, per-EU relays)
     - ``grf_eu``
     - final (GDS)
     - -15.0 (flow), -7.7 (sign-off)
     - -41.5 (flow), -188.7 (sign-off)
     - +6.4 (FF, flow), +6.8 (sign-off)
     - 0
     - 0
     - 12,350
   * - second route (bank gap, per-EU relays)
     - ``grf_top``
     - final (GDS)
     - -79.8 (flow), -84.2 (sign-off)
     - -10,535 (flow), -6,137 (sign-off)
     - -44.3 (FF, flow), -43.6 (sign-off)
     - 0
     - 0
     - 115,666 with fill
   * - flat timing of the second route
     - both
     - final
     - -71.1
     - -10,739
     - -45.6 (FF)
     - n/a
     - n/a
     - n/a
   * - third route (clock buffers every 120 um at most)
     - ``grf_top``
     - final (GDS)
     - +16.7 (flow), met at every corner (sign-off)
     - 0
     - +0.2 (FF, flow), -8.0 (FF, sign-off)
     - 0
     - 0
     - 115,666 with fill
   * - flat timing of the third route
     - both
     - final
     - +6.7
     - 0
     - -5.9 (FF)
     - n/a
     - n/a
     - n/a
   * - second whole sign-off run (same layout)
     - ``grf_eu``
     - final (GDS)
     - -7.7 (sign-off)
     - -188.7 (sign-off)
     - +6.8 (sign-off)
     - 0
     - 0 (sign-off checker)
     - 12,350
   * - whole sign-off run of the third route
     - ``grf_top``
     - final (GDS)
     - +283.9 (sign-off, partitions by their views)
     - 0
     - -8.0 (FF, sign-off)
     - 0
     - 0 (sign-off checker)
     - 115,666 with fill
   * - ECO stage, corner timing as sign-off's
     - ``grf_eu``
     - ECO (GDS)
     - +2.5 (corner timing), +2.5 (sign-off)
     - 0
     - +8.0 (FF, both)
     - 0
     - 0
     - 12,348 (SIGNOFF PASS)
   * - sign-off chain (``make signoff``, commit ``c4c1776``)
     - ``grf_eu``
     - ECO (GDS)
     - +2.471 (sign-off)
     - 0
     - +8.012 (FF, sign-off)
     - 0
     - 0
     - 12,348 (SIGNOFF PASS)
   * - sign-off chain (``make signoff``, commit ``c4c1776``)
     - ``grf_top``
     - ECO (GDS)
     - +0.311 (sign-off), -0.2 (flat)
     - 0
     - +0.560 (FF, sign-off)
     - 0
     - 0
     - 10,107 (SIGNOFF FAIL: clocks)
   * - shift mode on every flop, 60 ps tree slew (layout and
       ``--only clocks,slack``)
     - ``grf_eu``
     - ECO (GDS)
     - +6.765 (sign-off)
     - 0
     - +7.957 (FF, sign-off, both modes)
     - 0
     - 0
     - not measured (clocks and slack passed)
   * - shift mode on every flop, tree slew and setup margin (layout,
       ``--only clocks,slack``, flat timing)
     - ``grf_top``
     - ECO (GDS)
     - +10.655 (sign-off), +10.7 (flat)
     - 0
     - +3.337 (FF, sign-off, both modes)
     - 0
     - 0
     - not measured (slack passed; clocks passed but for the stale pending row)
   * - base sign-off chain of ``e7d26ee`` (``make signoff``)
     - ``grf_eu``
     - ECO (GDS), whole run
     - +6.765 (sign-off)
     - 0
     - +7.957 (FF, both modes)
     - 0
     - 0
     - 12,294 (SIGNOFF PASS)
   * - base sign-off chain of ``e7d26ee`` (``make signoff``)
     - ``grf_top``
     - ECO (GDS), whole run
     - +10.655 (sign-off), +10.7 (flat)
     - 0
     - +3.337 (FF, both modes)
     - 0
     - 0
     - 9,107 (SIGNOFF FAIL: electrical, 320.083 ps of slew against 320)
   * - top ECO with a 5% slew margin (``--only electrical,slack``)
     - ``grf_top``
     - ECO (GDS)
     - +9.429 (sign-off)
     - 0
     - +3.798 (FF)
     - 0
     - 0
     - not measured (electrical passed but for the stale pending row)
   * - second revision, route takes a late partition pin's delay buffer
     - ``grf_top`` rev2
     - ECO (GDS)
     - +10.7 (corner timing)
     - 0
     - +3.5 (FF, both modes)
     - 0
     - 0
     - not measured
   * - second revision top on the base's slew-margin ECO
     - ``grf_top`` rev2
     - ECO (GDS)
     - **-3.4** (corner timing, one endpoint)
     - -3.4
     - +2.3 (FF, both modes)
     - 0
     - 0
     - not measured
   * - mended writeback, partition ECO before the clock step
     - ``grf_eu``
     - ECO (GDS)
     - **-14.5** (corner timing, reset paths to port registers)
     - -52.2
     - +8.0 (FF)
     - 0
     - 0
     - not measured
   * - mended writeback, chain of ``09a4704``
     - ``grf_eu``
     - ECO (GDS), whole run
     - +0.893 (sign-off)
     - 0
     - +7.972 (FF, both modes)
     - 0
     - 0
     - 12,232 (SIGNOFF PASS)
   * - mended writeback, chain of ``09a4704``, top run alone
     - ``grf_top``
     - ECO (GDS), whole run
     - +6.390 (sign-off)
     - 0
     - +1.361 (FF, both modes)
     - 0
     - 0
     - 10,275 (SIGNOFF FAIL: clocks, port registers 68.3 ps)
   * - mended writeback, chain of ``09a4704``
     - ``grf_eu`` rev2
     - ECO (GDS), whole run
     - +5.354 (sign-off)
     - 0
     - +7.968 (FF, both modes)
     - 0
     - 0
     - 12,321 (SIGNOFF PASS)
   * - mended writeback, chain of ``09a4704``, top run alone
     - ``grf_top`` rev2
     - ECO (GDS), whole run
     - +13.904 (sign-off)
     - 0
     - +4.235 (FF, both modes)
     - 0
     - 0
     - 9,189 (SIGNOFF FAIL: clocks, port registers 65.8 ps)
   * - port register clocks, ``d805fdb``, top run alone
     - ``grf_top``
     - ECO (GDS), whole run
     - +5.220 (sign-off)
     - 0
     - +4.156 (FF, both modes)
     - 0
     - 0
     - 10,231 (SIGNOFF PASS)
   * - port register clocks, ``d805fdb``, top run alone
     - ``grf_top`` rev2
     - ECO (GDS), whole run
     - **-22.2** (sign-off)
     - -36.3 (corner timing)
     - **-0.142** (FF)
     - 0
     - 0
     - 8,949 (SIGNOFF FAIL: slack)
   * - partitions' row obstructed, ``6d7b291``
     - ``grf_top`` rev2
     - route stage; ECO (GDS)
     - +8.9 (route stage, layout session); +7.2 final and +5.8 ECO
       (corner timing)
     - 0
     - +5.1 (FF, ECO, corner timing)
     - 0
     - 0
     - not measured

A clean clone of commit ``6ac3edb`` ran the CI steps of that time (both
levels through placement, the partition to GDS) in 33 minutes with all eleven
passing. A clean clone of commit ``528586c`` ran the CI steps through routing
at both levels: every flow, result, floorplan, early sign-off and equivalence
step passed, and the partition's function check stopped once when the
sign-off command could not start a mutant's bench (Text file busy). CI now
runs such a check once more on that error alone. A clean clone of commit
``0a5c21e`` then passed all thirteen CI steps in 41 minutes (``ci: 13 passed,
0 failed``), and its DEFs, routed netlists, partition views and synthesized
netlists equal the ones that this README's figures come from, byte for byte
(the GDS files differ only in their time stamps). A clean clone of commit
``ccd2675``, which adds the collapse proof as a fourteenth step, passed all
fourteen in 34 minutes and rebuilt the same files byte for byte. So did a
clean clone of commit ``c728ee6``, which calls the prover through the tools'
make include, in 24 minutes (``ci: 14 passed, 0 failed``), with the final
netlists equal as well.

Records:

- First synthesis and the number of gather units
- First placement of both levels
- Partition clock tree, routing and the first whole sign-off run
- Top: first clock tree and route
- Flat timing across the hierarchy
- Second route of both levels: bank gap, per-EU relays and decap fill
- Third top route and the whole sign-off runs
- Whole sign-off run of the top
- Flow timing against sign-off, and the ECO stage
- Partition ECO and whole sign-off run
- Top ECO, grid and scan_mode net
- Second revision: first build from the base's ECO stage
- Clean rebuild of both levels
- Base sign-off chain (``make signoff``)
- Second revision rebuilt on the clean base
- Shift mode timing every flop, clock-pin slew and setup margin
- Base sign-off chain on the rebuilt layouts
- Second revision's own checks, clock balance and the hand-off views
- Mended writeback: new layouts of both revisions
- Port register clocks at the top
- Revision top: the partitions' row closed to signal routing
