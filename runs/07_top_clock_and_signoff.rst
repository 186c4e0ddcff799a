Third top route and the whole sign-off runs
===========================================

The second route left the top 80 ps short of setup and 44 ps short of hold,
and the record of that run traced both to long unbuffered clock nets in the
western branches of the tree. This pass bounds the distance between clock
buffers and takes both levels through the whole sign-off command.

Clock buffer distance
---------------------

The tree builder drove the western branches through nets of 250 to 400 um
(``clknet_0_core_clk``, ``clknet_10_0__f_core_clk``,
``clknet_3_0__f_core_clk``). Their routed length was close to their bounding
boxes, so the lateness came from the tree, not from detours. With
``-distance_between_buffers 120`` (commit ``8ff8459``) the tree has 620
buffers in 19 levels, against 546 in 14. The change was tried on a copy of
the placed top first, then built with ``make grf_top-final``, which gave the
same tree and route to the byte.

.. list-table::
   :header-rows: 1

   * - Top, stage
     - SS WNS / TNS (ps)
     - SS hold (ps)
     - FF WNS (ps)
     - FF hold (ps)
     - Router DRC
   * - clock tree, second route
     - -6.4 / -8.3
     - +7.0
     - +134.1
     - +5.0
     - not routed
   * - clock tree, third route
     - -34.0 / -34.0
     - +15.8
     - +154.8
     - +4.4
     - not routed
   * - detailed route before repair, second route
     - -122.2 / -12,187
     - -71.5
     - +90.9
     - -63.3
     - n/a
   * - detailed route before repair, third route
     - -71.9 / -2,464
     - +3.8
     - +169.4
     - -6.9
     - n/a
   * - final, second route
     - -79.8 / -10,535
     - -42.6
     - +90.9
     - -44.3
     - 0
   * - final, third route
     - +16.7 / 0
     - +12.0
     - +169.4
     - +0.2
     - 0

The top's flops now lie within 632 to 681 ps (skew 49 ps, was 161 ps), and
every partition's flops within 20 ps of them on average (``make
check-clock``):

::

    PASS clock balance u_eu0: ... mean +19.1 ps from the top's flops, at most 30 ps either way
    PASS clock balance u_eu1: ... mean +14.8 ps from the top's flops, at most 30 ps either way
    PASS clock balance u_eu5: ... mean -9.7 ps from the top's flops, at most 30 ps either way
    clock: grf_top skew across both levels 72.4 ps, core_clk flops at 632.1 to 704.5 ps

Flat timing of the third route (``make flat-timing``) meets setup at SS with
+6.7 ps and hold at SS. At FF, 68 endpoints miss hold by up to 5.9 ps, the
worst ``ret_eu[0]`` into ``u_return.valid_q[5]`` and the north result inputs
of ``u_eu1`` (-1.8 ps). The result check of the final layout finds hold at FF
in the shift mode 7.3 ps short.

Whole sign-off runs
-------------------

Partition
^^^^^^^^^

``signoff run signoff/grf_eu.toml -j 4 --record`` on the partition of commit
``8be4d12`` ran every check in both modes at every corner in 110 minutes:

::

    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.007712 ns (at least 0), res_data[22] to res_data_q[22]$_DFF_P_/D;
            57 of 30554 endpoints miss, by 0.1887 ns in all
    PASS  ir           2 of 2 items passed
    FAIL  routing      6 of 7 items passed
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row ...: remove the row
    PASS  gatesim      16 of 16 items passed
    FAIL  sdc, exceptions, clocks, constrained (all their own items passed)
            fail pending/*: nothing fails under the pending row ...: remove the row
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       0 of 1 items passed
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL grf_eu (not signed off): 22 passed; failed: routing, slack, clocks, sdc,
    constrained, exceptions, record

The only miss of the design is setup at SS in the functional mode, on the
north result inputs whose delay cells for FF hold cost setup, because their
registers are clocked about 17 ps before the mean arrival. The other
failures are open items that the run no longer needed: routing had no marker
after the bank gap, and the timer audit of constraints, exceptions, clocks
and constrained endpoints finished at patience 8 and passed. Those rows were
removed, and ``runs/signoff.csv`` holds the run's figures (power 93.5 mW,
setup -7.7 ps, hold +6.8 ps, 64,873 synthesized cells). A second whole run
with the corrected list had passed everything up to gate simulation, with
slack OPEN on its row, when it was stopped to give the top's run the memory.

Top
^^^

``signoff run signoff/grf_top.toml -j 4 --record`` on the top of commit
``8ff8459``, with patience 3. A first attempt, started while the partition's
second run and a CI build shared the machine, was killed by the kernel for
memory after 31 minutes (the sign-off process held 27 GB). That attempt had
found 175 crossings without an entry and gate simulation failing at the first
clock edge of every bench run, both mended before this run: the crossings got
their entries, and the bench now judges the core outputs only after the first
reset has taken effect. The run's results:

::

    PASS  crossings    8 of 8 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      18 of 18 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 5 pins over; worst _28513_/A 0.3525 ns (at most 0.32)
    OPEN  slack        32 of 36 items passed
            fail hold/func/FF: -0.007967 ns (at least 0), ret_eu[0] to u_return.valid_q[5]$_SDFF_PP0_/D;
            387 of 29642 endpoints miss, by 1.213 ns in all
            fail hold/func/TT: -0.003751 ns (at least 0), ...; 1 of 29642 endpoints miss
    PASS  power        5 of 5 items passed
            note: each grf_eu counts with the 93.49 mW of its own run
    PASS  lvs          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.7814 % (at most 2), 19.5 mV at u_eu0 (99.576, 211.497)
            fail drop/VSS: 2.6629 % (at most 2), 18.6 mV at u_eu2 (487.512, 211.113)

Setup is met at every corner in both modes. The hold misses are top input
ports into registers clocked about 50 ps after the mean arrival from which the
input delays count. The slew misses all lie on the inverted ``scan_mode``
net, which the flow holds constant. The drop lies inside the partitions, fed
through the top's M7 straps. Each miss has its row in ``signoff/pending``.

The timer audit of constraints, exceptions, clocks and constrained
endpoints passed as well (``sdc`` 22 of 22, ``clocks`` 22 of 22,
``constrained`` 19 of 19, ``exceptions`` 3 of 3) after 100 minutes.

When this record was written, 110 minutes into the run, the DRC deck (on 46
windows so far), the routing check (14 of 16 tiles), the mutants, the check of
levels and the record were still running, so the run had no verdict yet. The
check of levels cannot pass, since the partition's run is not SIGNOFF PASS.
These results go into the next record.
