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

A clean clone of commit ``6ac3edb`` ran the CI steps in 33 minutes with all
eleven passing (lock; function checks with mutants at both levels; the
partition's flow through its final stage and the top's through placement;
early sign-off runs; floorplan checks; equivalence of both levels), and gave
the partition's final netlist bit for bit.

Records:

- First synthesis and the number of gather units
- First placement of both levels
- Partition clock tree, routing and the first whole sign-off run
- Top: first clock tree and route
