Base sign-off chain (``make signoff``)
======================================

``make signoff`` ran once, from an empty build folder, in a clean clone of
commit ``c4c1776`` whose ``build`` linked to a folder of its own under
``/var/cache``, so that no edit in the working tree could reach it. Nothing
heavy ran beside its whole runs; the second revision's layout work beside
it used four threads (run record "Second revision rebuilt on the clean
base"). The chain ended ``status 1``: the partition signed off, the top
failed one check (clocks), and flat timing failed by 0.2 ps at one endpoint.
Every other step passed.

Steps
-----

From ``build/signoff/base_steps.log`` of that run (minutes, rounded):

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC, 2026-12-22/23)
     - Minutes
     - Result
   * - partition layout, views, result check (8 threads)
     - 20:24
     - 17
     - passed
   * - partition whole run (``-j 5 --record``)
     - 20:42
     - 81
     - SIGNOFF PASS
   * - top layout and result check, beside the partition's run
     - 20:42
     - 46
     - passed
   * - top whole run (``-j 10 --record``)
     - 22:03
     - 145
     - SIGNOFF FAIL (clocks)
   * - ``make checks SCAN_STAGE=7_eco``
     - 00:28
     - 1
     - passed
   * - ``make check-pins-cases``
     - 00:29
     - 0
     - passed
   * - ``make flat-timing``
     - 00:29
     - 1
     - failed (SS functional setup -0.2 ps)

The chain took 4 hours 7 minutes, against about five hours planned: the
top's whole run took 145 minutes alone, where earlier ones beside another
run took 176 to 190.

Verdicts
--------

::

    SIGNOFF PASS grf_eu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL grf_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
            fail slew/func/TT: 60.914 ps (at most 60), u_dispatch5_relay1.credit_q$_DFF_P_/CLK; 1 of 11955 pins over
            fail slew/shift/TT: 60.914 ps (at most 60), u_dispatch5_relay1.credit_q$_DFF_P_/CLK; 1 of 11955 pins over

The partition's GDS is the one of every earlier passing run (sha256
``6cc54fa17f42...``), and its figures are the same. The top's check of
levels passed against the partition's report of the same GDS, and its power
and IR checks counted each partition with the 93.49 mW of its own run.

Seconds from the start of each run at which its checks ended (the run
prints them as it goes; checks run side by side, so these are not their own
durations):

- Partition: lock 0, size 70, design 93, structure 98, placement 118, grid
  186, macros 224, crossings 263, equiv 267, lvs 673, coverage 825, rtl 920,
  bench 1018, parasitics, electrical 1500, slack, corners 1505, gatesim
  2136, routing 2377, power 2523, ir 3290, drc 4220, mutants 4223,
  exceptions 4848, clocks 4850, constrained 4851, sdc 4853.
- Top: lock 0, size 58, structure 68, design 123, coverage 147, bench 157,
  equiv 189, crossings 192, rtl 226, placement 272, gatesim 570, grid 879,
  parasitics 1257, electrical 1269, slack 1275, corners 1284, power 1286,
  macros 1289, mutants 1670, ir 3071, lvs 4088, routing 4630, exceptions
  5058, clocks 5059 (failed), constrained 5062, sdc 5080, drc 8702 (796 of
  3978 windows), then levels and goals.

Figures against the corner timing of the same layout
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, sign-off
     - Partition, corner timing
     - Top, sign-off
     - Top, corner timing
   * - Setup WNS, func SS (ps)
     - +2.471
     - +2.5
     - +0.311
     - +0.3
   * - Hold WNS, func FF (ps)
     - +8.012
     - +8.0
     - +0.560
     - +0.6
   * - Hold WNS, shift FF (ps)
     - +8.012
     - +8.0
     - +0.560
     - +3.7
   * - Power (mW)
     - 93.49
     - not timed
     - 604.70 (six partitions at 93.49 each)
     - not timed
   * - Static IR drop
     - 0.36%
     - not timed
     - 1.67%, partitions' power counted (limit 2.0%)
     - not timed
   * - Clock-pin slew, TT (ps)
     - 46.7
     - not timed
     - 60.914 (limit 60)
     - not timed
   * - Port registers from the mean arrival (ps)
     - 24.7 (limit 41.7)
     - not timed
     - 35.3 (limit 41.7)
     - not timed

The two timers agree to 0.1 ps in every functional figure. In shift mode
sign-off gives the top's hold as +0.56 ps at FF, the same as in the
functional mode, where the corner timing gives +3.7 ps; the cause of that
difference was not looked into. In shift mode both leave the flops behind
clock gates untimed (run record "Second revision rebuilt on the clean
base").

The clocks check
----------------

One clock pin of 11,955 is over the bar, at TT only: the leaf net
``clknet_leaf_103_core_clk``, driven by a BUFx8 at (748, 33) um, runs 58 um
and 17 um to ``u_dispatch5_relay1.credit_q`` at (690, 16) um, with 26.3 fF
of wire for six flops. A session at TT on the same layout gives that pin
60.9 ps, and every other clock pin of the top under 50 ps; at SS the pin
has 74.7 ps. The earlier layouts had no such leaf, so the check passed
there.

Attempted fix, in the top's ECO stage (not kept): after the hand sizing, a
leaf whose worst clock pin passes 65 ps at SS (about 53 ps at TT, from that
net's ratio of the two corners) gets its driver one size up at a time,
while the pin stays over the bar. Rebuilt from the chain's final stage, the
ECO took that leaf alone from BUFx8 to BUFx12f (the session's own slew at
SS from 69.1 to 56.2 ps); no other cell changed type, and the router ended
with no marker. But hold broke: corner timing -22.7 ps at FF and -8.7 ps at
TT in the functional mode (setup +0.3 ps at SS and shift hold +3.9 ps as
before), at the scan inputs of ``u_return_relay5.valid_q`` and
``credit_q`` from ``u_return_relay5.data_q[403]`` and ``[174]``, launched
at 363 ps and captured at 454 ps. ``signoff run signoff/grf_top.toml
--only clocks,slack -j 8`` (own ``--out``) on that layout measured the same:
hold -22.677 ps at FF and -8.689 ps at TT, 4 of 29,642 endpoints. Those
flops are not on the resized leaf; the rebuild also ran with four layout
threads where the chain used eight, and which of the two moved those scan
paths was not traced before the session's landing time, so the change was
reverted; the miss stands in ``signoff/pending`` with its figure.

Flat timing
-----------

``make flat-timing`` timed the routed top with each partition as its own
netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS, func
     - **-0.2** (one endpoint)
     - +20.5
   * - SS, shift
     - +4252.6
     - +20.5
   * - FF, func
     - +147.6
     - +0.5
   * - FF, shift
     - +4377.6
     - +0.5

The miss is a path inside the top, ``u_send_relay0.data_q[347]`` to
``u_send.data_q[347]``, whose launch clock is 716.2 ps and capture clock
571.0 ps in the flat netlist; the corner timing and sign-off give that
endpoint +0.3 ps. The top's ECO sizes up repeaters on the fabric's
endpoints alone, and this endpoint, at 0.0 ps in the final stage, kept the
margin that the repair left it. One attempt, not kept, took every listed
endpoint except the dispatch units' (where a sized buffer found no room)
and the partitions' pins: setup rose to +5.2 ps at SS in the corner timing,
among its 50 sized cells were four of the repair's hold buffers, and hold
at FF fell to -22.7 ps at the same ``u_return_relay5`` scan inputs as in the
clock attempt above. That attempt held the clock-leaf sizing too, and both
were built with four layout threads where the chain used eight, so which
change moved those scan paths is not known. The miss of flat timing stays
listed.

Own checks
----------

``make checks SCAN_STAGE=7_eco`` passed every item: scan shift through all
8 chains of the partition and all 12 of the top on the ECO netlists, known
control outputs after reset at both levels, the collapse proof, SLVT share
0% at both levels, starting utilization 53.98%, channels 5.184 um, 520,775
cells as placed (6 x 75,201 + 69,569), and the clock balance of every
partition within 27.1 ps of the top's flops (limit 30 ps), with 89.4 ps of
skew over both levels. ``make check-pins-cases`` passed its three cases.

Not run in this chain: the second revision (its own chain) and the hand-off
views. The top in this machine's working build folder is the last attempt's
layout, not the committed flow's; the clean clone's build holds the chain's.
