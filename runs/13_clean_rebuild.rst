Clean rebuild of both levels
============================

Both levels were built from an empty build folder at commit ``d8f1f20`` with
``make grf_eu-final grf_eu-views``, ``make grf_top-final`` and ``make
grf_top-result``, eight layout threads. The CI build of commit ``5e90e83``
had run the same steps and stopped twice, and this build repeats both stops.

Partition views
---------------

The partition's views of a routed stage read that stage's SPEF, which the
views' rule did not name as an input. An incremental build always had it, a
clean one did not, and the SS view stopped on it::

    [ERROR STA-1640] cannot read build/grf_eu/7_eco.spef: No such file or directory (os error 2)

The views now depend on the SPEF and hash it into their stamp. With that
fix the partition built to its views, and its GDS equals the one of the
earlier passing runs (sha256 ``6cc54fa17f42...``). Its whole sign-off run
(``signoff run signoff/grf_eu.toml -j 5 --record``) passed again with the
same figures, so ``runs/signoff.csv`` did not change::

    SIGNOFF PASS grf_eu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The top's ECO stage, built from clean, misses setup at SS at one endpoint.
The CI build gave the same figures to 0.1 ps, so the result is repeatable.

.. list-table::
   :header-rows: 1

   * - Figure (corner timing, ps)
     - Final stage
     - ECO stage
   * - Setup WNS, func SS
     - -20.3 (TNS -496.1)
     - -41.0 (TNS -41.0)
   * - Hold WNS, func FF
     - -0.1
     - +0.6
   * - Hold WNS, shift FF
     - +3.9
     - +3.7

The failing path starts at the input ``eu2_disp_data[94]`` and ends at
``u_dispatch2.head_q[94]``. It carries five hold delay cells (``HB1xp67`` and
``HB2xp67``), four of them added by the routed repair, and the last one
drives 62.5 ps. The repair's own view of the routed wires held setup met by
8.2 ps at the end of its second round, so the miss arose between its
timing and the ECO's final route. The path was listed at -11.8 ps on the
final stage already.

The earlier top layout, on which the top passed 28 of its 29 checks
(setup +4.5 ps), was built incrementally in a folder whose stamps predated
later flow commits. A clean build does not reproduce it, so it no longer
describes the committed flow. We did not find which input made the
difference.

The miss stands in ``signoff/pending``. Sign-off's slack check on this
layout (``signoff run signoff/grf_top.toml --only slack``) measures the same
figures and reports the check as open, as listed::

    figures: period_ns=0.833 setup_slack_ns=-0.040967 hold_slack_ns=0.000576
    SIGNOFF PARTIAL grf_top (not signed off): 0 passed; open: slack; not run: ...

 The top had no whole run of the clean build, and neither our own
checks, flat timing nor the second revision were run on it.

Cause and fix
-------------

The ECO log names the cause::

    [WARNING DPL-9537] On the routed layout 2 cell(s) moved over 12 rows, input28902 by 50.2 um, since no place was free nearer.

The hand sizing after the routed repair, meant for the fabric's repeaters,
took every endpoint listed at SS, so it also sized up ``input28902``, the
dispatch input's buffer on the failing path. Among the west edge's delay
cells it found no room and was moved 50 um. The sizing now takes the
fabric's endpoints alone. Built again from the final stage, the top's ECO
stage meets every corner in the corner timing, and the pending row is gone.

.. list-table::
   :header-rows: 1

   * - Figure (corner timing, ps)
     - ECO before
     - ECO, fabric only
   * - Setup WNS, func SS
     - -41.0
     - +0.3
   * - Hold WNS, func FF
     - +0.6
     - +0.6
   * - Hold WNS, shift FF
     - +3.7
     - +3.7

The setup margin of 0.3 ps is thin. A second variant, which instead stepped
the delay cells down after the route, gave +4.7 ps and was not kept. This
layout has had no sign-off run yet, and no whole run.
