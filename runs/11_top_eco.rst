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
