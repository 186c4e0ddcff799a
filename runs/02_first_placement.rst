First placement of both levels
==============================

Both levels were placed at full size with the 833 ps core clock, scan flops
swapped in after the floorplan and eight chains per EU stitched by location
after a first global placement. Timing is at the slow corner with 5% OCV and
ideal clocks, in both modes (``make grf_eu-timing``, ``make grf_top-timing``).

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Utilization
     - Func WNS / TNS (ps)
     - Shift WNS (ps)
     - Hold WNS (ps)
   * - ``grf_eu``
     - 190.9 x 227.9
     - 53.9% at floorplan, 56.1% placed
     - +22.5 / 0
     - +2497.6
     - +8.2
   * - ``grf_top``
     - 1182.0 x 332.6 (die)
     - 69.3% with the six partitions
     - +61.5 / 0
     - +4291.5
     - +14.4

An earlier run of the partition, on an RTL that was still being written,
missed by 63 ps on two paths: the queue count into the issue conflict
register, and ``core_rst_n`` fanning out to thousands of flops. Neither path
is left in the RTL of this run, which changed the issue and reset logic.

The worst setup path of the partition is the operand info register to its
north pin (``u_operand.opnd_info[25]`` to ``opnd_info[25]``), and of the top
the second fabric stage to ``fab_out``. The partition's width came out at
190.9 um rather than the planned 150 um, because its cells take about 11,800
um2 rather than 6,200 um2 (see the first synthesis record). The top is timed
against the partition's placed-stage model, so paths inside the partitions
are left out there.
