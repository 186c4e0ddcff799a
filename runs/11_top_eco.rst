Top ECO, grid and scan_mode net
===============================

The top's whole run of commit ``8ff8459`` missed hold at FF by 8.0 ps at 387
endpoints and at TT by 3.8 ps at one, slew by 32 ps on the ``scan_mode``
net, and static IR drop (2.78% on VDD, 2.66% on VSS, against 2%). This layout
takes the partition of the ECO stage (``runs/10``).

Grid and scan_mode
------------------

- The M8 straps stand every 6.4 um instead of 25.6 um. Each partition draws
  about 150 mA through the top's grid, and the drop sat inside the
  partitions about 115 um above their south edge. The flow's own estimate,
  with each partition counted at the power of its own run, is 0.90% on VDD
  and 0.88% on VSS (5.64 mV and 5.52 mV at 630 mV).
- Both modes hold ``scan_mode`` constant, so no repair saw the inverter that
  fans it out to the reset synchronizers. The route stage now repairs that
  net with the constant taken off. A timer session on the ECO stage with
  ``scan_mode`` free finds no pin over the slew limit at SS.

Hold and setup
--------------

The final stage, timed as sign-off times it (``runs/09``), missed hold at FF
by 7.1 ps (TNS -170.2 ps) and setup at SS by 2.4 ps on the fabric segment
between the two stages (BUFx2 repeaters over 580 um, slews to 207 ps).
Attempts, in order:

1. Delay cells of our own in front of each listed endpoint, with our own
   incremental route (the partition's way). 288 endpoints were mended, 238
   of them dispatch head registers at the west edge, where 1,358 pins
   enter. The router stopped with 2,743 markers, all within 50 um of the
   west edge. Dropped.
2. The routed repair of the layout tool, with 4 ps of hold margin, but with
   the SDC naming sign-off's reference register at FF. The first try left
   the clocks ideal, because the helper propagates them only when it picks
   the register itself; once propagated, the tool's view read the final
   stage at -7.0 ps (TNS -165.1 ps) against sign-off's -7.1 ps. The repair
   left hold at -3.4 ps at FF and setup at -2.4 ps.
3. Margins of 8 ps for hold and setup, from the 2 to 3 ps by which the
   tool's own extraction still reads apart: hold +0.1 ps at FF, setup
   -1.4 ps at one fabric endpoint.
4. The buffers on that segment sized up by hand (six cells), routed again
   with no marker.

.. list-table::
   :header-rows: 1

   * - Figure (corner timing, ps)
     - Final stage
     - ECO stage
   * - Setup WNS, SS
     - -2.4
     - +4.5
   * - Hold WNS, FF (func / shift)
     - -7.1 / +1.8
     - +0.2 / +5.0
   * - Hold WNS, TT
     - +1.9
     - +9.4
   * - Hold TNS, FF
     - -170.2
     - 0

Flat timing of the same layouts (``make flat-timing``), once it counts port
delays from the top's reference register at each mode and corner, passes in
all four sessions: setup +4.2 ps at SS and hold +0.2 ps at FF in the
functional mode, hold +2.4 ps at FF in shift mode. Before the shift SDC could
name that register, the layout tool's own pick left the shift mode 3.0 ps
short at FF on 106 dispatch inputs.

Whole sign-off run
------------------

``signoff run signoff/grf_top.toml -j 9 --record`` on the layouts of commit
``7472fc6`` took 190 minutes, beside the partition's second run, and ended
``SIGNOFF FAIL``: 28 checks pass and one fails.

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.97829 % (at most 2); drop/VSS 1.0521 % (at most 2)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  levels       0 of 1 items passed
            fail grf_eu: no run of its own has judged this GDS
    figures: setup_slack_ns=0.004463 hold_slack_ns=0.000181 power_mw=43.58

The check of levels failed because the partition's run of its undated GDS
(``runs/10``) ended 85 minutes after this run began, so at the start no run
of the partition had judged that GDS. For the same reason the power and IR
checks counted the partitions only by their Liberty views, which carry no
power (note: "the power of grf_eu is only what Liberty and power.macro_mw
state"): the 43.58 mW and the IR drop above leave out the six partitions'
93.49 mW each. The flow's own estimate with them counted is 0.90% on VDD and
0.88% on VSS. ``signoff run signoff/grf_top.toml --only levels`` on the same
files afterwards passed (1 of 1). A whole run of the top, started after the
partition's, is still to come; until then the top is not signed off and its
IR figure with the partitions' power is not measured by sign-off.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Commit ``8ff8459``
     - Commit ``7472fc6``
   * - Setup WNS, SS
     - +10.2 ps
     - +4.5 ps
   * - Hold WNS (FF)
     - -8.0 ps (387 endpoints)
     - +0.2 ps
   * - Slew on ``scan_mode``
     - 352.5 ps (5 pins over 320 ps)
     - no pin over
   * - IR drop, VDD / VSS
     - 2.78% / 2.66% (partitions counted)
     - 0.98% / 1.05% (partitions left out)
