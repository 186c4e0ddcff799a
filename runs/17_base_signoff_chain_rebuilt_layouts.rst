Base sign-off chain on the rebuilt layouts
==========================================

``make signoff`` ran once, from an empty build folder, in a clean clone of
commit ``e7d26ee`` whose ``build`` linked to a folder of its own under
``/var/cache``. It rebuilt the layouts of the run record "Shift mode timing
every flop, clock-pin slew and setup margin" byte for byte (both levels'
ECO DEFs and netlists, both GDS files; the top's parasitics differ only in
their date line). Beside it, the second revision's checks, one layout
rebuild of the revision's top and the hand-off views ran in the working
build folder at the pinned eight layout threads (run record "Second
revision's own checks, clock balance and the hand-off views").

The chain ended ``status 1``: the partition signed off again, and the top
passed 28 of its 29 checks and failed electrical, by 0.08 ps of slew at one
pin. The own checks, the pin cases and flat timing passed. The chain took
4 hours 24 minutes, against 4 hours 7 minutes for the chain of ``c4c1776``:
flat timing now takes 53 minutes in OpenSTA, two sessions at a time (26
to 27 minutes and under 12.3 GB each), and the top's whole run 135.

Steps
-----

From ``build/signoff/base_steps.log`` of that run (minutes, rounded):

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC, 2026-12-23)
     - Minutes
     - Result
   * - partition layout, views, result check (8 threads)
     - 10:36
     - 15
     - passed
   * - partition whole run (``-j 5 --record``)
     - 10:51
     - 59
     - SIGNOFF PASS
   * - top layout and result check, beside the partition's run
     - 10:51
     - 31
     - passed
   * - top whole run (``-j 10 --record``)
     - 11:50
     - 135
     - SIGNOFF FAIL (electrical)
   * - ``make checks SCAN_STAGE=7_eco``
     - 14:05
     - 1
     - passed
   * - ``make check-pins-cases``
     - 14:06
     - 0
     - passed
   * - ``make flat-timing`` (two sessions at a time)
     - 14:06
     - 53
     - passed (all four sessions met)

Verdicts
--------

::

    SIGNOFF PASS grf_eu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL grf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
            fail slew/func/SS: 1 pins over; worst u_send_relay3.data_q[309]$_DFF_P_/D 0.3201 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_send_relay3.data_q[309]$_DFF_P_/D 0.3201 ns (at most 0.32)

The top's maximum-slew report at SS: limit 0.320000 ns, slew 0.320083 ns,
slack -0.000083 ns, at that one pin; no other pin over. Its clocks check
passed all 22 items (clock-pin slew 44.08 ps at TT), which the chain of
``c4c1776`` had failed.

Figures against the chain of ``c4c1776``
----------------------------------------

Sign-off's slack check, worst of each mode (ps):

.. list-table::
   :header-rows: 1

   * - Level, figure
     - Chain of ``c4c1776``
     - This chain
   * - partition, setup at SS, functional / shift
     - +2.471 / ungated flops only
     - +6.765 / +1192.7
   * - partition, hold at FF, functional / shift
     - +8.012 / ungated flops only
     - +7.957 / +7.957
   * - top, setup at SS, functional / shift
     - +0.311 / ungated flops only
     - +10.655 / +1546.7
   * - top, hold at FF, functional / shift
     - +0.560 / ungated flops only
     - +3.337 / +3.337
   * - partition, worst clock-pin slew at TT
     - 46.7
     - 42.047
   * - top, worst clock-pin slew at TT
     - 60.914 (over 60)
     - 44.08
   * - flat timing, setup at SS / hold at FF
     - -0.2 / +0.5
     - +10.7 / +3.3 (both modes)

In the chain of ``c4c1776`` shift mode left every flop behind a clock gate
without a clock, so its shift figures covered the ungated flops only; here
both modes time every flop, and hold is the same in both modes at every
corner. Other figures of this chain: partition power 93.27 mW (93.49 mW
before), IR drop 0.36%; top power 602.88 mW with the partitions counted at
93.27 mW each (604.70 mW before), IR drop 1.66% (1.67%); top port skew
35.0 ps, clock skew 62.2 ps; partition port skew 28.8 ps, clock skew
44.7 ps.

Flat timing
-----------

``make flat-timing`` (OpenSTA, the top with each partition's netlist and
parasitics, port delays from the reference registers of the top's corner
timing):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Wall (s), peak memory (MB)
   * - SS, func
     - +10.7
     - +17.4
     - 1553, 11500
   * - SS, shift
     - +1948.9
     - +17.4
     - 1550, 11835
   * - FF, func
     - +183.7
     - +3.3
     - 1637, 11912
   * - FF, shift
     - +3112.3
     - +3.3
     - 1638, 12259

No endpoint failed in any session, and every driver without parasitics
drives nothing.

Own checks
----------

``make checks SCAN_STAGE=7_eco``: every item passed (scan shift through every
chain, reset, the collapse proof, Vt share, utilization 53.98%, channels,
513,951 cells as placed, clock balance: every partition within 24.5 ps of
the top's flops). ``make check-pins-cases``: the good case passes and both
bad cases fail on the pin that they moved.

Cause of the electrical miss
----------------------------

The pin's slew is 0.08 ps over the cells' limit by sign-off's extraction.
The layout stages judge limits on the layout tool's own extraction, which
reads wires a few ps apart from sign-off's (the hold figures of the dispatch
inputs in earlier records differ the same way), and no stage kept a slew
margin, so a net that ends within a fraction of a ps of the limit can fall
either side. ``--only clocks,slack``, the gate before this chain, does not
run the electrical check; the gate before the next chain adds it.

Fix, for the next chain: the top's ECO stage repairs limits once more after
its routed repair, with 5% of each slew limit in hand (304 ps on a 320 ps
pin), before the cells that it adds or resizes are placed and routed. The
revision's top ECO takes the same step.

The base's top ECO stage was rebuilt with it in the working build folder
(from the routed stage of this chain's layouts, which it shares byte for
byte). The extra repair found 107 nets over 95% of their limits, resized 99
cells and added 58 buffers; the route ended with no marker. Corner timing:
setup +9.4 ps at SS (was +10.7), hold +3.8 ps at FF in both modes (+3.3),
worst TT clock-pin slew 44.1 ps, no register without a clock. Sign-off's
``--only electrical,slack`` (own ``--out``) on it: slack passed (setup
+9.429 ps, hold +3.798 ps); electrical passed all its items but one, which
failed only because nothing fails under the ``grf_top:electrical`` row any
more (worst slew 302.5 ps against 320 ps, at ``load_slew37625/A``). The row
was removed in the commit that records this. The top's result check passed
(no unlisted item) and ``make checks SCAN_STAGE=7_eco`` passed all 82 checks
on it (clock balance within 24.5 ps, 87.3 ps of skew over both levels). The
partition did not change.

Not run
-------

The chain did not sign off the top, so ``signoff/pending`` held a row for its
electrical miss (``grf_top:electrical``) until the fix above passed sign-off's
electrical check. No chain has run on the fixed top. The second revision's
chain was not started.
