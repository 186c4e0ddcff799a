Revision top: the partitions' row closed to signal routing
==========================================================

The revision top's whole run on the layouts of commit ``d805fdb`` failed
slack: setup -22.2 ps at SS from ``u_send_relay0.data_q[393]`` to
``u_send.data_q[393]`` (two endpoints) and hold -0.142 ps at FF at
``u_return_relay2.data_q[507]/SI``. Its route stage had left the setup path
at -54.3 ps on sign-off's extraction; the base top's route stage leaves the
same path at +174 ps.

Cause
-----

Read in layout sessions on the revision top's stages of ``d805fdb`` with
sign-off's parasitics (``6_final.spef``), and on the base top's for
comparison:

- The clock is not the difference. ``u_send_relay0``'s 512 data registers
  are clocked 718 to 729 ps at SS and ``u_send``'s 650 to 660 ps (base: 736
  to 745 and 682 to 692 ps), about 65 ps against the path in both.
- The data path is: 595 ps from the launch register's clock to the
  endpoint's D pin in the revision, against 408 ps in the base. After
  ``load_slew73083`` at (330.6, 94.8) um the path ran to ``load_slew72125``
  at (388.3, 314.6) um, in the north strip above ``u_eu1``, and back to
  ``load_slew42570`` at (393.9, 95.0) um: 64 and 46 ps of wire and 195 ps of
  slew at the north buffer's input.
- Those slew buffers came from the routed repair of the route stage. The
  detailed route before it (``5_route_detailed``) had already taken
  ``net12500``, a two-pin net from (306, 80) to (394, 95) um, up M7 over
  ``u_eu1`` to y = 314 um, along M4 in the north strip and down M7 again.
  38 nets that have pins only in the spine were routed above the
  partitions' south edge in the revision, 24 of them to the north strip,
  all on the send bus between ``u_send_relay0`` and ``u_send_relay1`` (x 323
  to 418 um). The base's route took 19 nets at most 3 um above that edge
  and none further.
- The partition's abstract blocks M1 to M6 over it, not M7, so the top's
  router may cross a partition on M7. The routed repair buffered the
  detoured wires where they ran: 41 nets of the final stage had pins both
  south and north of the partitions, where the tree stage's database has
  none but the supplies.

Steps
-----

Each built with ``make rev2-grf_top-final`` in the working build from the
tree stage (``4_cts``), which did not change. Setup at SS in the layout
session after global route, after detailed route and after the route
stage's repair; then sign-off's extraction of the final stage in the corner
timing sessions (``6_final_corner_timing.rpt``):

.. list-table::
   :header-rows: 1

   * - Build
     - Global route
     - Detailed route
     - Route stage
     - Final stage (sign-off extraction)
   * - ``d805fdb``
     - -438.5 ps
     - -257.4 ps
     - -35.2 ps
     - -54.3 ps
   * - channels beside the partitions obstructed on M2 to M7
     - -349.2 ps
     - -201.5 ps
     - +5.0 ps
     - not run: two nets still went to the north strip, over the
       partition on M7
   * - the whole row obstructed on M2 to M7 (commit ``6d7b291``)
     - -144.3 ps
     - -114.8 ps
     - +8.9 ps
     - +7.2 ps; FF hold +2.9 ps

The last build obstructs M2 to M7 from 2 um above the partitions' south
edge to 2 um below their north edge, across the core, before global
routing; the pins on both edges keep their access. No spine net reaches the
north strip after it, and the path above has +36.6 ps at SS on the final
layout. The base's route keeps out of the row on its own and was not
changed.

The ECO stage also ends with a hold guard: endpoints under 6 ps of hold on
its exact extraction get delay cells back to 8 ps. On this layout it found
none. Its corner timing on sign-off's extraction: setup +5.8 ps at SS,
hold +5.1 ps at FF, clock-pin slew 45.7 ps at TT; in a layout session on
the same parasitics the port registers lie from -21.9 to +30.0 ps of the
mean clock arrival at SS.

Sign-off
--------

The revision's chain (``make signoff-rev2 SIGNOFF_LOCK=...``) ran from a
clean clone of commit ``6d7b291``; its layouts equal those of the working
build (same ``7_eco.def`` checksum, same corner timing). From
``build/signoff/rev2_steps.log`` of that run (UTC, 2026-12-24):

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Result
   * - base layouts
     - 16:09
     - 29
     - passed
   * - partition layout and views
     - 16:38
     - 8
     - passed
   * - partition whole run (``-j 5 --record``)
     - 16:46
     - 36
     - SIGNOFF PASS: setup +5.354 ps, hold +7.968 ps
   * - top layout, beside the partition's run
     - 16:46
     - 24
     - passed
   * - top whole run (``-j 10 --record``), about 22 minutes of it waiting
       for the lock
     - 17:22
     - 115
     - SIGNOFF PASS (29 checks): setup +5.839 ps at SS, hold +5.088 ps at
       FF, port registers within 31.74 ps, clock-pin slew 45.66 ps at TT,
       IR drop 1.80%, 603.52 mW
   * - ``make rev2-checks``
     - 19:17
     - 1
     - passed

Both whole runs report the lock check as n/a: the clone stood outside the
folder that holds the locked limits. ``signoff run --only lock`` of all four
configurations passed in the working tree, whose ``signoff/`` equals that
of ``6d7b291``.

The chain went on (same log):

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Result
   * - flat timing, about 90 minutes of it waiting for the lock
     - 19:17
     - 128
     - met in all four sessions: setup +5.8 ps (SS, func), +865.9 ps (SS,
       shift); hold +14.6 ps at SS, +5.3 ps at FF; 12.4 GB at most a
       session
   * - equivalence to the base, both levels
     - 21:25
     - 10
     - EQUIVALENT at both levels
   * - pin comparison
     - 21:36
     - 0
     - passed (the top: 9,691 signal pins, north 6,570 in order and
       12.150 um lower)
   * - bump comparison
     - 21:36
     - 0
     - passed

The chain ended with ``status 0``.

Base chain
----------

The base's chain (``make signoff SIGNOFF_LOCK=...``) ran from a clean clone
of commit ``a00d6fc``, whose base inputs equal those of ``6d7b291``. A first
chain from a clone of ``66d6fd4`` lost its top whole run after 22 minutes:
the kernel stopped it when it ran beside the revision chain's partition run
and a layout build (49 GB); ``a00d6fc`` makes a partition's run hold the
lock shared. From ``build/signoff/base_steps.log`` (UTC, 2026-12-24):

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Result
   * - partition layout, views, result check
     - 16:55
     - 11
     - passed
   * - partition whole run
     - 17:06
     - 44
     - SIGNOFF PASS: setup +0.893 ps, hold +7.972 ps
   * - top layout and result check
     - 17:06
     - 31
     - passed
   * - top whole run, most of it waiting for the lock
     - 17:50
     - 176
     - SIGNOFF PASS (29 checks): setup +5.220 ps at SS, hold +4.156 ps at
       FF, port registers within 31.27 ps, IR drop 1.66%
   * - ``make checks SCAN_STAGE=7_eco``
     - 20:47
     - 1
     - passed
   * - ``make check-pins-cases``
     - 20:48
     - 0
     - passed
   * - flat timing, about 38 minutes of it waiting for the lock
     - 20:48
     - 80
     - met in all four sessions: setup +2.8 ps (SS, func); hold +22.5 ps
       at SS, +4.2 ps at FF

The chain ended with ``status 0``. Its whole runs wrote the same figures to
``runs/signoff.csv`` as the runs of ``d805fdb`` in the working build.

Clock figures of the layouts handed over
----------------------------------------

The integration notes' clock table ("Clocks and resets") and the README's
clock-balance row take their figures from these chains' outputs, read on
2026-12-24:

- ``core_clk``: the clock check's logs (``checks/clock/grf_top.log`` of the
  base chain, ``checks/rev2/clock/grf_top.log`` of the revision's chain).
  Base: partitions' clock pins 374.1 to 415.5 ps, top's flops 648.6 to
  773.2 ps (mean 700.9), partitions' means -11.8 to +29.7 ps from the top's.
  Revision: pins 384.3 to 394.0 ps, flops 637.6 to 715.5 ps (mean 674.3),
  partitions -7.8 to +2.0 ps. The working build's logs give the same lines.
- The partition's mean arrival behind its pin: the ``.clock`` files beside
  its timing models (base 315.1, 235.6 and 190.9 ps at SS, TT and FF;
  revision 282.3, 212.6 and 173.1 ps); the hand-off views' copies are the
  same files.
- ``fab_clk`` and ``csr_clk``: the rising-edge clock latency in flat
  timing's SS functional report (``flat/SS_func.rpt``, and
  ``flat/rev2/SS_func.rpt``). Base 500.7 to 590.6 ps and 51.4 to 61.1 ps;
  revision 504.9 to 591.6 ps and 50.4 to 59.6 ps. The read-back of the
  hand-off views at SS (``grf_top_SS_func.rpt``) gives the same four
  ranges.

The table's earlier ``core_clk`` figures were of the layouts of
``09a4704``, and its ``fab_clk`` and ``csr_clk`` figures of the layouts
before the mended writeback. No step was run again for the new figures:
every one of them was kept in the chains' builds.
