Flat timing across the hierarchy
================================

The whole block is timed flat by ``make flat-timing`` (``flow/flat_timing.tcl``).
The top's routed netlist is linked with the partition's routed netlist as a
real module, so all six copies (``u_eu0`` to ``u_eu5``) are timed cell by
cell rather than through the partition's Liberty model. The top's extracted
parasitics are read, and the partition's once for each copy under its
instance name. Each corner and mode runs in a session of its own, with
propagated clocks, the 5% derates of the top's SDC and the partition's 10%
derate on the SRAM's typical-only view. ``scan_en`` and ``scan_mode`` are held
by case analysis as in sign-off. Each session writes a report
(``SS_func.rpt`` and so on) and one line of ``summary.txt``, and the target
fails when any session finds negative slack.

Inputs: ``6_final.v`` and ``6_final.spef`` of each level, from the router's
own extraction. The SRAM has only a typical view, which serves at both
corners, so figures through an SRAM are estimates.

Results
-------

Two layouts were timed. The first is the top's first route (one return relay
and one send register for each side of the spine), from copies of its
databases. The second is the layout of the second route (a relay box for each
EU, see the record of that run), built from commits ``8be4d12`` and
``57b6208``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner, mode
     - Setup WNS / TNS (ps)
     - Failing setup endpoints
     - Hold WNS (ps)
     - Failing hold endpoints
   * - first route
     - SS func
     - -112.6 / -64,296
     - 1,569
     - +11.3
     - 0
   * - first route
     - FF func
     - +158.0
     - 0
     - +2.6
     - 0
   * - second route
     - SS func
     - -71.1 / -10,739
     - 446
     - -18.9
     - 229
   * - second route
     - SS shift
     - +4,221.9
     - 0
     - -18.9
     - 229
   * - second route
     - FF func
     - +89.5
     - 0
     - -45.6
     - 609
   * - second route
     - FF shift
     - +4,398.0
     - 0
     - -45.6
     - 609

In the first route, 929 of the failing endpoints were the return relays into
the partitions' ``ret_data`` registers and 614 the partitions' send
registers into the send relays, over wires of about 600 um. With a relay box
for each EU these paths fit. The worst slack through each copy's pins in the
second route (functional mode):

.. list-table::
   :header-rows: 1

   * - Copy
     - Into, setup SS (ps)
     - Out of, setup SS (ps)
     - Into, hold FF (ps)
     - Out of, hold FF (ps)
   * - ``u_eu0``
     - +39.0 (was -90.0)
     - +131.3 (was -105.1)
     - -36.4
     - +42.7
   * - ``u_eu1``
     - +28.6 (was -5.9)
     - +13.9 (was -62.0)
     - +5.0
     - +72.5
   * - ``u_eu2``
     - +13.9
     - +181.8
     - +19.6
     - +8.9
   * - ``u_eu3``
     - -48.8
     - +257.2
     - +21.2
     - +8.7
   * - ``u_eu4``
     - +20.2 (was -31.6)
     - +70.5 (was -71.1)
     - +28.1
     - +10.6
   * - ``u_eu5``
     - +51.5 (was -96.7)
     - +56.3 (was -112.6)
     - +26.3
     - +19.3

The remaining setup misses of the second route lie inside the top: the
``fab_clk`` segment between the two fabric stages (-71.1 ps, with stage 0
clocked about 80 ps after stage 1), and the send chain from EU0's relay to
the collector (-67.7 ps, the relay clocked about 100 ps after the
collector). The hold misses are the dispatch inputs into the skid registers
at the west edge (``eu1_disp_data`` into ``u_dispatch1.head_q``, -45.6 ps
at FF), whose registers are clocked about 90 ps after the mean arrival from
which the input delays count, and the paths into ``u_eu0`` (-36.4 ps), whose
flops are clocked 66 ps after the top's. All of them follow the clock skew
that the top's tree gains in detailed routing (record of the second route).

The top's own routed report, with each partition as its Liberty model, gives
-79.8 ps (SS setup) and -44.3 ps (FF hold) for the second route, against
-71.1 and -45.6 ps flat. The two differ in more than the partition's view:
the flow's report frees ``scan_en`` and loads SS and FF in one session, and
in flat timing the mean clock arrival from which port delays count includes
the partitions' flops.

Not checked
-----------

- The typical corner, and slew, capacitance, fanout and pulse-width limits.
- Sign-off's own extraction: ``FLAT_TOP_SPEF`` and ``FLAT_EU_SPEF`` can name a
  sign-off run's ``parasitics/{corner}.spef``, which was not run here.
- Crosstalk: couplings count as capacitance to ground.
