Top: first clock tree and route
===============================

The top was taken through its clock tree, global and detailed routing and
the final stage with GDS, on the partition's views from its final stage, to
see every class of violation before the whole sign-off run. It was built with
the route script of the working tree at the time, whose last edits are not in
the repository, so this run can't be repeated from a commit yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS / TNS (ps)
     - SS hold (ps)
     - FF WNS (ps)
     - FF hold (ps)
     - Router DRC
   * - placement (ideal clocks)
     - +61.5 / 0
     - +14.4
     - n/a
     - n/a
     - not routed
   * - global route
     - -328.6 / -187,002
     - -75.6
     - +47.3
     - -75.4
     - not routed
   * - final
     - -127.4 / -75,695
     - +17.3
     - +140.4
     - +0.4
     - 43

Global routing left no edge over its physical capacity. The worst final path
runs from ``u_return_east.data_q[382]`` (clock arrival 793.5 ps) to
``u_eu5`` (clock pin at 411.3 ps). The top's own flops are clocked about
380 ps later than the partitions' clock pins, so paths from the spine into
the partitions lose most of a cycle. The trunk is not yet balanced against
the partitions' insertion delay (about 300 ps inside each partition), which
the cross-level clock check also shows (35 to 48 ps of mean offset at the
clock-tree stage, growing after routing).

Next: balance the trunk so that the top's flops and the partitions' flops
arrive within 30 ps on average, then route again before any ECO. Detailed
routing was run here against the rule of starting it only with timing nearly
met, because this pass was for finding the classes of violation.
