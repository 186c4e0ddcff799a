Port register clocks at the top
===============================

The whole runs of commit ``09a4704`` failed the tops on the clocks check
alone: sign-off holds every register on a port path within 5% of the period
(41.65 ps) of the mean clock arrival at the clock's registers, and on the
routed wires three return registers of the base top (worst
``u_return.valid_q[2]``, 68.3 ps after the mean at SS) and 16 registers of
the revision top (worst ``u_send_relay0.grant_q``, 65.8 ps) were over.

Cause
-----

Read on the final layout of ``09a4704`` in a layout session with
sign-off's parasitics (``build/grf_top/7_eco.spef``):

- ``u_return.valid_q[1]`` and ``credit_q[1]`` hang on a leaf net of four
  registers whose BUFx8 driver sits at the far end of a trunk net
  (``clknet_13_2__f``) that spans 170 um; its far pins see 95 to 125 ps of
  slew, and the leaf stage then takes 48 ps for 7 fF of load. The same trunk
  feeds the leaf of ``u_return.valid_q[2]``.
- The tree stage balanced these registers on estimated wires (+5.7 ps from
  the mean); the detailed route put them 50 to 74 ps after it.
- No stage after the route held port registers to the bound.

The port registers and the mean were counted as sign-off counts them
(``port_registers`` and ``mean_flop_arrival`` in the layout scripts): 2643
registers on the base top's final layout, as sign-off's report, and
offsets within 0.5 ps of sign-off's for the registers named above.

Step
----

``flow/port_clocks.tcl`` takes the port registers more than a trigger from
the mean in groups, one for each clock net, and tries, each timed in place:
the group straight onto another leaf net; one clock buffer of its own, or
two in a row, fed from any net of the tree within 100 um; its own clock
driver sized up; and, where allowed, the driver of that driver sized up or
the group's driver fed from another net. A change is kept if it lowers the
port registers' summed excess over a goal inside the trigger, keeps the
slew at the group's clock pins under 50 ps, and moves no other flop by
more than a set shift.

The first versions, run on the base top (commits ``8de2b96`` to
``b2e2b28``), taught these limits:

- A register moved straight onto the trunk net took its slew: 143 ps at
  SS, 136 ps at TT (sign-off allows 60 at TT).
- One buffer per register, all fed from one trunk net, slowed that net for
  every register behind it.
- A buffer fed from a trunk net 85 um away put the reset synchronizer
  (``u_core_reset_sync.second_q``) 12 ps later, and the reset path into
  ``u_eu0`` came out 0.5 ps short at SS (it had 6.4 ps at ``09a4704``).
- Run after the route stage's first repair, the step left
  ``valid_q[1]`` and ``credit_q[1]`` at +40.9 ps, 0.75 ps inside the bound:
  the nets near them come 69 ps or more early for one buffer.

In the base the step runs before the routed repair, in an incremental
route of its own (commit ``a574d46``): trigger 36 ps, goal 30 ps, buffers,
pairs of buffers, straight moves and driver sizing, other flops moved at
most 4 ps. On the routed base top it gave ``u_return.valid_q[2]`` a
buffer from a leaf net 5 um away (+73.1 to +15.8 ps on the route stage's
extraction) and ``valid_q[1]`` and ``credit_q[1]`` a pair of buffers from a
leaf net 16.5 um away (+54.6 to -24.8 ps). On sign-off's extraction of the
base top's ECO layout the port registers then lay from -29.1 to +33.3 ps
of the mean; the corner timing read setup +5.2 ps at SS and hold +4.2 ps at
FF.

Base top, first whole run (``a574d46``)
---------------------------------------

Run alone in the working build. Clocks passed on the registers (the only
failed item was the pending row, which had nothing left under it), as did
slack (setup +5.242 ps, hold +4.156 ps) and 24 other checks. Two failed:

- electrical: a BUFx2 that the ECO's slew repair placed 53 um before
  ``u_send_relay1.desc_q[3]`` drove 33 fF of routed wire, 369 ps of slew at
  SS (322.9 ps at TT) against the cell's 320 ps. The repair's own
  extraction prices most nets quickly and had found no limit over.
- levels: this build held no whole run of the partition of its own; the
  partition's run was made after it (SIGNOFF PASS, below).

Both ECO stages now extract the final wires exactly (a layout hook) and
repair limits once more with 5% in hand, routing the changes (commit
``d805fdb``).

Revision top
------------

Rebuilt on the new base (commit ``2b1878e``), the revision's route stage
found no port register over 36 ps on its own extraction, but sign-off's
extraction of its final stage put ``u_send_relay0.grant_q`` at +42.0 ps and
14 groups of the dispatch relays' tail registers at +40 to +42 ps. These
registers share leaf nets fed over 70 um of trunk with 75 ps of slew.
Tried on that final stage, in layout sessions only:

- with driver sizing and re-feeding allowed and the excess taken over all
  port registers, each change to the shared trunk nets moved the groups
  already mended by up to 14 ps, and a second pass found them over again
  (+52 to +55 ps);
- with the excess taken over each group's own registers alone, 17 groups
  moved through 15 new buffers, and again the later changes pushed the
  earlier groups past the limit;
- with buffers only, a 40 ps trigger, a 36 ps goal and other flops moved at
  most 3 ps, ``grant_q`` went to +27.3 ps and two groups to +11.5 and
  -6.4 ps; the other groups stayed at +40.2 to +41.3 ps, inside the bound by
  0.3 to 1.4 ps.

The last settings run at the start of the revision's ECO, on the final
stage's sign-off extraction (commit ``d805fdb``).

Whole runs of ``d805fdb``
-------------------------

Run one at a time in the working build (partitions' runs first):

- ``grf_eu``: SIGNOFF PASS (setup +0.893 ps, hold +7.972 ps).
- ``grf_eu_rev2``: SIGNOFF PASS (setup +5.354 ps, hold +7.968 ps).
- ``grf_top``: SIGNOFF PASS, 29 checks. Setup +5.220 ps at SS, hold
  +4.156 ps at FF, port registers within 31.27 ps of the mean (worst
  ``u_dispatch0.head_q[124]``, 0 of 2643 over), TT clock-pin slew 49.48 ps,
  power 603.33 mW, IR drop 1.66%. ``make checks`` and the pin cases passed;
  flat timing met in all four sessions (+2.8 ps setup at SS, +4.2 ps hold
  at FF).
- ``grf_top_rev2``: SIGNOFF FAIL on slack (setup -22.2 ps at SS on
  ``u_send.data_q[393]``, hold -0.142 ps at FF) and on its clocks pending
  row, which nothing failed under any more. ``make rev2-checks``, the pin
  comparison and the bump comparison passed; its equivalence and flat
  timing were not run on these layouts.
