Second revision rebuilt on the clean base
=========================================

Both levels of the second revision were built again, from the base's ECO
stage of a clean build of commit ``c4c1776`` (the layouts of the run record
"Base sign-off chain"; the base build folder was copied, its stamps
unchanged), with ``make rev2-grf_eu-final rev2-grf_eu-views`` and ``make
rev2-grf_top-final`` at four layout threads, beside the base's whole runs.
The top's corner timing of the ECO stage ran two sessions at a time, to
spare memory, with the same script and settings as the make rule
(``flow/corner_timing.tcl``, one mode and corner a session). "Before" is
the first build, from the incremental base of commit ``7472fc6`` (run record
"Second revision: first build from the base's ECO stage").

Corner timing
-------------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Partition, before
     - Partition, now
     - Top, before
     - Top, now
   * - Setup WNS, func SS
     - +3.4
     - +3.4
     - +13.7
     - +1.7
   * - Hold WNS, func FF
     - +8.0
     - +8.0
     - +6.9
     - **-0.4** (TNS -0.4)
   * - Hold WNS, shift FF
     - +9.9
     - +9.9
     - +15.7
     - **-11.5** (TNS -2,675.7)
   * - Hold WNS, shift SS / TT
     - not given
     - +29.3 / +18.2
     - not given
     - **-12.9** / **-7.9**
   * - Router markers after the ECO
     - 0
     - 0
     - 0
     - 0

The partition comes out as before to 0.1 ps. The top does not: its final
stage had -30.4 ps of hold at FF in shift mode (TNS -8,212) and -11.9 ps in
the functional mode; the ECO stage repairs the functional mode only and left
both the figures above.

Cause of the shift-mode miss
----------------------------

The misses are port paths: inputs into the dispatch registers at the west
edge (``u_dispatchN.count_q``, ``ready_q``) and the north inputs that run
through the top into the partitions' ``res_data`` and ``res_info`` pins
(about 1,400 of the 1,512 listed endpoints). Their minimum input delay is
0 from the register that the port budget helper picks nearest the mean
clock arrival, and that pick differs between the modes:

- functional, FF: ``u_dispatch5.tail_q[93]``; shift, FF:
  ``u_counters.events_q[11]``, whose early clock arrival is 372.9 ps
  against 439.7 ps at the capturing dispatch register.
- A session of ``flow/arrival_by_unit.tcl`` on this layout at FF
  (``SETUP=eco/grf_top/setup.tcl STAGE=7_eco CORNER=FF``; mean late arrival
  of ``core_clk`` at the top's flops, by unit) counts 10,757 flops at a mean of 446.8 ps in
  the functional mode, but 1,126 flops at 425.0 ps in shift mode: the
  dispatch, return and relay buffers, which stand behind clock gates and
  arrive later (448 to 493 ps), are nearly all left out of the shift-mode
  population, and the counters (419 ps) and the send unit (426 ps) remain.
  Its mean is the late arrival at one corner, not the helper's own
  measure, which the pick above comes from.

Why the gated flops drop out: in shift mode ``scan_en`` is held at 1, and
it drives the test enable (SE) of every clock gate. A session of
``flow/icg_arcs.tcl`` on the base's top (``LEVEL=grf_top STAGE=7_eco
CORNER=FF GATE=u_dispatch0.u_head_gate.u_icg``) shows the timer then
disabling the gate's unconditioned CLK to GCLK arc (``CLK GCLK constant
SE=1`` in its disabled edges): GCLK keeps a falling arrival (5,385 ps) but
has no rising one (-INF), against 362.4 ps in the functional mode. The
rising-edge flops behind every clock gate therefore have no clock in shift
mode, in the layout's timing and, as the port reference it picks shows, in
sign-off's, so their shift paths are not timed in shift mode at either
revision. The same cells and mode stand in the partition; it was not
probed there.

So the shift mode counts its port budgets from a register about 22 ps
earlier than the functional mode does, and the layout flow, which times and
repairs the functional mode only, never sees it. In the base the two picks
lie close (``u_return_relay2`` and ``u_send``), and the base's shift-mode
hold is +3.7 ps; in the first build of the revision it was +15.7 ps.

Attempts: a shift-mode hold pass in the top's ECO
-------------------------------------------------

Two attempts were run and not kept. After the repair and the sizing of the
fabric's repeaters, the revision's top ECO read the shift SDC with the
registers that the final stage's shift timing had picked at FF, listed
every endpoint under 8 ps of hold (2,171), read the functional SDC again
and put delay cells in front of each endpoint (the ECO's own
``mend_hold_endpoints``, at the pin, 1 to 6 cells) as long as functional
setup kept 8 ps. It mended 2,170 endpoints with 2,371 cells, but the router
then ended with 21,582 markers (shorts, end-of-line and cut spacing), every
one within 100 um of the die's south-west corner: the dispatch inputs'
delay cells join those that the repair already put beside the dispatch
registers at the west edge, where the buses enter. The script change was
reverted, and the revision's top in the build folder is left at that failed
ECO stage until the next build.

A second attempt, also not kept, gave the shift-mode hold to the routed
repair, which places and routes its own changes: after the fabric's sizing
the ECO read the shift SDC with the final stage's shift picks at FF and ran
two rounds of the repair on hold (8 ps margin). Its first round found 2,169
endpoints, left 31,866 router markers, and undid 10,606 of its cells
(RCX-0953), keeping hold at -12.4 ps; its second round inserted 672 hold
buffers and the router's markers grew from 63,610 to 78,253 over three
passes, so the run was stopped. The crowding is the same: the south-west
corner, where the dispatch buses enter and the functional repair's delay
cells already stand.

Next attempts, not run: hold cells for the partitions' north pins only,
which routed without markers in the north strip; for the dispatch inputs,
the repair's own routed hold pass with the shift need folded into its
margin, or a clock tree that brings the ungated flops to the gated ones'
arrival, so that both modes pick the same reference. The revision's whole
runs come after the base's.

Other checks on these layouts
-----------------------------

- ``signoff run signoff/grf_eu_rev2.toml --only frozen`` (own ``--out``):
  PASS, 3 of 3 items, 285 s.
- ``make pins-compare``: both levels PASS. Partition: 1,223 south pins
  unchanged, 1,095 north pins in order and 12.150 um lower. Top: 1,187
  south, 1,358 west and 576 east pins unchanged, 6,570 north pins in order
  and 12.150 um lower.
- ``make rev2-grf_eu-equivalence``: EQUIVALENT to the base's ECO netlist,
  register by register (strict mode, 8 boxes compared at their pins).
- ``make rev2-grf_top-equivalence``: EQUIVALENT to the base's ECO netlist,
  register by register (strict mode, the six partitions as boxes compared
  at their pins).
- ``signoff run signoff/grf_top_rev2.toml --only frozen`` (own ``--out``):
  PASS, 3 of 3 items, 448 s.
- ``make check-bumps``: both top configurations hold the bump rule's
  points.

Not run: the revision's whole runs, ``make rev2-checks`` and its flat timing.
