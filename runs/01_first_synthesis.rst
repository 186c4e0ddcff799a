First synthesis and the number of gather units
==============================================

We synthesized the partition at the slow corner (SS, LVT cells, registers
kept with their own polarity) once with each legal value of
``GATHER_UNITS``, by a parameter override at synthesis only
(``make grf_eu-trial GATHER_UNITS=2`` and ``=3``), and the top with its
partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Estimated worst slack (ps)
   * - ``grf_eu``, 2 gather units
     - 67,976
     - 13,941
     - 22,131
     - -109
   * - ``grf_eu``, 3 gather units
     - 76,515
     - 14,474
     - 23,152
     - -133
   * - ``grf_top`` alone
     - 18,864
     - 7,693
     - 3,123
     - met

The slack is synthesis's own estimate with wire and clock-tree allowances; the
placed design met timing (see the record of the first placement).

The first placement of the partition at two gather units held 78,519 cells,
1.155 times its synthesized count, and the top 51,091. With that ratio the
whole block as placed comes to

- two gather units: 6 x 78,519 + 51,091 = 522,205 cells;
- three gather units: 6 x 88,380 + 51,091 = 581,371 cells.

Both are far above the planned 280,000, and two units come nearest, so
``GATHER_UNITS`` stays at 2. The count is off because every register is a
flop with an inverted output followed by an inverter (about 28,000 cells per
partition for 14,000 registers), and because the queue, window, operand,
result, return and send registers come to about 14,000 bits per EU rather
than the 6,000 that the first estimate assumed. As the plan says for this
case, we correct the planned size rather than the function: the block is
planned at about 520,000 cells as placed, and the top's repair buffering on
the 576-bit fabric and 512-bit spine buses is the first place to look for
savings.

The count of 67,976 lies inside the limit of 1.5 times the specification's
80,000 cells for the partition.
