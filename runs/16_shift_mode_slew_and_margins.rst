Shift mode timing every flop, clock-pin slew and setup margin
=============================================================

The base's layouts were rebuilt at both levels with four changes, each at
the cause found for a miss of the sign-off chain of commit ``c4c1776``
(run record "Base sign-off chain"), and judged by the corner timing of both
modes, flat timing and sign-off's ``--only clocks,slack`` at each level. No
whole run and no ``make signoff`` chain ran; the next chain is to start from
the commit named under "Where the figures come from".

Changes
-------

1. Shift mode: the constraints of both levels hold ``scan_en`` at 1 on the
   scan flops' ``SE`` pins, not at the port. With the constant at the port
   it reached every clock gate's ``SE`` pin, and the sign-off timer
   (OpenSTA) then drops the gate's ``CLK`` to ``GCLK`` arc, so 11,992 of the
   partition's 14,210 register clock pins had no clock in shift mode. The
   corner timing now counts register clock pins without a clock in each
   mode and corner (``unclocked_register_pins``), and the result check fails
   on any. The layout tool's own timer passes the clock through such a gate,
   so its sessions can't count them; the count comes from the corner timing.
2. Hold in both modes: the layout steps already time the functional
   constraints with ``scan_en`` left free, so the clock gates' arcs stand and
   the scan paths between registers, gated ones included, are repaired for
   hold in the same pass as the functional paths, from the clock-tree stage
   on. With every flop clocked in shift mode, both modes now share their
   port reference register too (top, 6_final at SS: 10,757 flops at a mean
   of 602.7 ps in both modes, ``flow/arrival_by_unit.tcl``; the chain's
   shift mode had 1,126). The top's ECO stage also mends, with delay cells
   beside their registers, the hold endpoints that the final stage's corner
   timing lists under 4 ps (24 endpoints, 24 cells), because its routed
   repair, on the layout tool's own extraction, had read two of them some
   7 ps better than the corner timing (the same session read
   ``u_dispatch1.tail_q[24]`` at -6.6 ps on openroad's parasitics before the
   repair, and the repair started from +0.7 ps).
3. Clock-pin slew: both trees are built to 60 ps at SS with the tree
   builder's sink limit at 60 ps (it aims at 48), where 70 ps had left one
   routed leaf of the top at 60.9 ps at TT.
4. Thread count: every layout session runs on eight threads, fixed in the
   build; a value given to make is overridden.
5. Setup margin on the top: the routed repairs keep 10 ps of setup (12 ps in
   the ECO stage). Read on the chain's layouts: the tree left the top's
   flops between 666 and 711 ps at SS on estimated wires; after detailed
   routing they spread from 630 to 711 ps, the short branches near the root
   up to 40 ps sooner and the long ones to the far relays a little later
   (``u_send_relay0`` at 701 ps on average, ``u_send`` at 640), and the
   worst setup path ran from ``u_send_relay0.data_q[347]`` (716 ps, behind
   its clock gate) to ``u_send.data_q[347]`` (571 ps early), with clock
   paths that part two buffers from the root (10 ps of pessimism removed).
   The layout tool's evening of the routed tree (skew bound 30 ps, slew
   60 ps) was tried as a route step: it took the core clock's skew from 96
   to 84 ps, but by slowing early leaves it raised clock-pin slew to 78 ps
   at SS and 71.8 ps at TT (final stage's corner timing), so it is not used.

Where the figures come from
---------------------------

The partition's figures come from its build at commit ``16d58ea`` plus the
partition's tree change (committed as the next commit, with the result
check's fix); the top's from its build of the flow committed as
``b78e8a2``. The commits after it change comments, remove an unused hook,
move flat timing to OpenSTA (its figures come from the script of the
commit that adds this record) and change the second revision's scripts
only. All builds ran on eight layout threads.

Builds (UTC, 2026-12-23):

.. list-table::
   :header-rows: 1

   * - Build
     - Start
     - Minutes
     - Result
   * - partition from the floorplan (hooks changed), ECO, views, result
     - 04:07
     - 16
     - result check passed after the check's own fix (below)
   * - top from the floorplan, with the routed tree's evening
     - 04:24
     - 38 (stopped after the ECO)
     - final stage: clock-pin slew 71.8 ps at TT; left out
   * - top from the route stage, without the evening
     - 05:02
     - 29
     - ECO stage: hold -6.6 ps at FF (two dispatch inputs of EU 1)
   * - top from the ECO stage, with the listed hold endpoints mended
     - 05:33
     - 14
     - result check passed
   * - partition ``signoff run --only clocks,slack -j 4``
     - 04:24
     - 73
     - both passed
   * - top ``signoff run --only clocks,slack -j 7``
     - 05:48
     - 80
     - slack passed; clocks: every item passed, the check failed on its
       pending row alone (nothing failed under it)

The partition was built twice from the floorplan at the same inputs but
for the hook file; its final stage's corner timing came out the same to the
tenth of a ps both times.

Partition
---------

Corner timing of the ECO stage (ps), against the chain of ``c4c1776``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (chain)
     - Setup (now)
     - Hold (chain)
     - Hold (now)
   * - func SS
     - +2.5
     - +6.8
     - +20.4
     - +21.0
   * - func TT
     - +60.0
     - +56.4
     - +14.0
     - +13.2
   * - func FF
     - +87.6
     - +85.5
     - +8.0
     - +8.0
   * - shift SS
     - +2474.9
     - +1192.7
     - +26.6 (ungated flops only)
     - +21.0
   * - shift TT
     - +2532.8
     - +1617.1
     - +15.7 (ungated flops only)
     - +13.2
   * - shift FF
     - +2560.3
     - +1863.7
     - +8.0 (ungated flops only)
     - +8.0

Shift-mode setup fell because the scan enable's paths into the clock gates'
``SE`` pins are now timed. Worst clock-pin slew: 42.0 ps at TT (51.6 at SS,
38.3 at FF) at ``u_result.g_entry[6].entry_info_q[17]``; the chain's
sign-off read 46.7 ps at TT. Register clock pins without a clock: 0 in every
mode and corner (chain, shift mode: 11,992). ``flow/icg_arcs.tcl`` at SS, gate
``g_broadcast[0].u_broadcast.u_gate.u_icg``: ``GCLK`` rises at 245.0 ps in
shift mode (before: no rising arrival).

Sign-off, ``--only clocks,slack`` (own ``--out``): clocks PASS (10 items),
slack PASS (36 items); setup +6.765 ps, hold +7.957 ps, clock-pin slew
42.047 ps, port skew 28.8 ps, clock skew 44.7 ps. Utilization of the ECO
stage: 97.50% of the core with cells, SRAMs and taps.

Top
---

Corner timing of the ECO stage (ps), against the chain of ``c4c1776``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (chain)
     - Setup (now)
     - Hold (chain)
     - Hold (now)
   * - func SS
     - +0.3
     - +10.7
     - +22.6
     - +17.4
   * - func TT
     - +116.0
     - +125.9
     - +14.6
     - +12.2
   * - func FF
     - +172.1
     - +183.7
     - +0.6
     - +3.3
   * - shift SS
     - +4270.7
     - +1546.7
     - +33.1 (ungated flops only)
     - +17.4
   * - shift TT
     - +4366.6
     - +2373.3
     - +17.3 (ungated flops only)
     - +12.2
   * - shift FF
     - +4402.1
     - +2849.4
     - +3.7 (ungated flops only)
     - +3.3

Worst clock-pin slew: 44.1 ps at TT (55.4 at SS, 39.5 at FF) at
``u_send_relay2.data_q[323]``; the chain's sign-off read 60.914 ps. Register
clock pins without a clock: 0 in every mode and corner.
``flow/icg_arcs.tcl`` on the final stage at SS, gate
``u_send_relay0.u_data_gate.u_icg``: ``GCLK`` rises at 527.9 ps in both modes.
The final stage before the ECO: setup +10.8 ps at SS, hold -6.7 ps at FF
(``u_dispatch1.tail_q[24]``, an input from ``eu1_disp_data[24]``), which
the ECO's routed repair read as met; the listed-endpoint step mended it.

Sign-off, ``--only clocks,slack`` (own ``--out``): slack PASS (36 items),
setup +10.655 ps at SS and hold +3.337 ps at FF, the same in both modes
(TT: +125.9 ps and +12.2 ps); clocks: 22 of 23 items passed, clock-pin slew
44.08 ps at TT (limit 60), port skew 35.0 ps (limit 41.7), clock skew
62.2 ps, and the check failed only because nothing failed under the pending
row ``grf_top:clocks`` any more; the row was removed in the commit that
records this run.

Flat timing
-----------

``make flat-timing`` first ran in the layout tool's timer, as before: SS
shift, FF functional and FF shift met (hold +3.3 ps at FF in both modes),
SS functional missed by -1.6 ps at the output ``scan_out[8]`` from
``u_send_relay0.grant_q``, the last flop of scan chain 8. The same path on
the top alone, on the same parasitics and with the same reference register
for the port delays, reads -1.6 ps in the layout tool's timer and +69.3 ps
in sign-off's (openroad): the layout tool counts the reference register's
early clock arrival (524.5 ps, with 8.0 ps of pessimism removed) for setup
at an output, openroad its late arrival (603.2 ps). On the input side, for
hold, both read the early arrival and agree (``u_dispatch1.tail_q[24]``,
-6.6 and -6.7 ps at FF on the final stage).

Flat timing therefore moved to OpenSTA's own shell (``sta`` 3.1.0), which
links both netlists without LEF as before. Two changes to
``flow/flat_timing.tcl`` came with it: the shell crashed on a filter by
``liberty_cell``, so library cell names are matched by hand, and the
unannotated-driver check now looks ports up as ports (the shell's
``get_pins`` finds none, and the earlier form let such a port pass
unlooked-at). Reports through the pins of all six partition copies took
about eight minutes each, so the worst paths across the partitions' pins
are reported through the copy that holds the worst of each kind. An OpenSTA
session takes about 11.8 GB and 28 to 37 minutes here.

The first ``make flat-timing`` in OpenSTA ran all four sessions side by side
beside sign-off's top run; the SS functional session was killed for memory,
so the target now runs the two modes of one corner at a time. The three
others passed, and the SS functional session was run again by hand with the
same script and inputs:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Minutes
   * - SS func
     - +10.7
     - +17.4
     - 37
   * - SS shift
     - +1948.9
     - +17.4
     - 28
   * - FF func
     - +183.7
     - +3.3
     - 32
   * - FF shift
     - +3112.3
     - +3.3
     - 30

These equal the top's corner timing (+10.7 ps and +3.3 ps). Each session's
log holds 53 warnings that an object 'NULL' was not found, raised after the
netlists are linked; where in the script they come from was not traced.
``signoff/pending`` holds no row now.

Rebuild from the committed flow
-------------------------------

After the last flow change, both levels were built again from the floorplan
with the committed scripts (their hook file and comments had changed since
the builds above): the partition's final and ECO DEFs and its three timing
models, and the top's final DEF, came out byte for byte equal to the ones
that these figures come from, and so did the top's ECO DEF and netlist
(sha256 of the top's ECO DEF ``156d2665...``, of the partition's ``e76d86f2...``). The
extraction, corner timing and sign-off runs were not repeated on the
rebuilt files, which equal the timed ones.

Own checks
----------

``make checks SCAN_STAGE=7_eco`` on these layouts: 82 passed, none failed
(scan shift through all chains of both levels on the ECO netlists, known
control outputs after reset, the collapse proof, Vt share, utilization,
channels, 513,951 cells as placed (6 x 75,201 + 62,745), clock balance:
every partition's flops within +24.5 ps of the top's, 87.2 ps of skew over
both levels).

A check seen to fail
--------------------

The result check's new class was run once on the chain's partition with the
earlier shift constraints (``scan_en`` held at the port): the corner timing
counted 11,992 register clock pins without a clock at SS, TT and FF in
shift mode, and the check failed with ``not in signoff/pending:
unclocked_registers (3)``. On the new constraints it reports 0.

The first result check of the new partition failed on 41 unconstrained
endpoints in shift mode, the clock gates' ``SE`` pins: the session keeps
the layout stages' false path from ``scan_en`` when it reads a mode's SDC
on top. The check now removes that exception before it judges the modes
(``unset_path_exceptions``), and passes.

Not run
-------

- No whole run of either level and no ``make signoff`` chain.
- The second revision's whole runs, its equivalence and pin comparison on
  these layouts, and ``make rev2-checks``.

Second revision
---------------

The revision's scripts took the base's tree slew target and setup margins,
and both levels were rebuilt from the new base (eight threads). Partition,
final stage's corner timing: setup +5.9 ps at SS, hold +8.5 ps at FF in
both modes, worst TT clock-pin slew 41.6 ps. Top, final stage: setup
+29.8 ps at SS but hold -17.8 ps at FF (TNS -4,884.8) and -6.0 ps at TT,
the same in both modes, on 1,178 endpoints under 4 ps, nearly all dispatch
inputs (``u_dispatch0`` to ``u_dispatch5``), where the route stage's own
timing read +6.7 ps at FF. Worst TT clock-pin slew 41.4 ps, at a
partition's clock pin. So the shift-mode miss of the earlier revision is
gone (both modes now read alike), and what is left is the functional
mode's port-path hold, which the layout stages read some 25 ps better than
sign-off's timer on these inputs. On the input side the two timers agree
when they read the same parasitics: on the base's final stage, with
openroad's extraction and the same reference register, the layout tool
reads ``u_dispatch1.tail_q[24]`` at -6.6 ps at FF and openroad at -6.7 ps,
alone or with SS loaded beside FF. The gap comes from the layout tool's own
extraction, which its routed repair and the route stage's timing use: the
base's ECO read that endpoint at -6.6 ps before its repair, on openroad's
parasitics, and its routed repair, on its own extraction, started from a
worst hold of +0.7 ps. The next attempt is to repair these inputs' hold on
sign-off's parasitics. The base's listed-endpoint step was
tried in the revision's ECO: it put 1,538 cells at the west edge and the
router left 29,133 markers there (Short 12,962, end-of-line keep-out 7,777),
as the earlier attempts had; the run was stopped before extraction and the
step taken out of the revision's ECO again.

A second attempt repaired those inputs before the route: the revision's
clock-tree stage now repairs hold with the dispatch inputs' minimum input
delay set 25 ps earlier than the SDC's (-25 ps against the same reference
register), then reads the SDC again. That stage inserted 9,041 hold buffers
(5,292 endpoints). The final stage then read setup -7.9 ps at SS and hold
-19.5 ps at FF, now on 378 endpoints: 4 dispatch inputs and 374 result
inputs of ``u_eu0`` and ``u_eu2`` (``res_data``, ``res_info``), which the ECO's
routed repair did reach this time: the ECO stage's corner timing met in
both modes (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - SS
     - +10.7
     - +27.1
     - +414.8
     - +27.1
   * - TT
     - +137.8
     - +11.6
     - +1643.2
     - +11.6
   * - FF
     - +190.3
     - +3.6
     - +2311.3
     - +3.6

Worst TT clock-pin slew 41.5 ps (at a partition's clock pin), no router
marker after the ECO. The revision's partition, ECO stage: setup +6.0 ps at SS, hold +8.5 ps at FF, the
same in both modes, worst TT clock-pin slew 41.6 ps. Not
run on these layouts: the revision's result checks, ``make rev2-checks``,
its equivalence to the base, the pin comparison, its flat timing and any
sign-off run.

