Flow timing against sign-off, and the ECO stage
===============================================

The last timing of the flow disagreed with sign-off on the same layout. On
the partition of commit ``8be4d12`` the flow read -15.0 ps of setup where
sign-off read -7.7 ps, and on the top of commit ``8ff8459`` it read hold met
by 0.2 ps where sign-off read -8.0 ps at FF. Repair margins set from the
flow's figures therefore missed.

Causes
------

We timed the recorded layouts four ways, all with the committed SDC (same
derates and uncertainty), and compared each with sign-off's report of that
layout:

- The final stage read one SPEF without ``-corner`` while SS and FF were
  loaded. In the layout tool this annotates both corners (the same figures
  came out with ``read_spef -corner`` for each), so it was not the cause.
  The stages now read the file once for each corner by name.
- Extraction. The layout tool's own extraction of the partition read the
  ``res_data`` inputs 3.6 ps slower than sign-off's. Sign-off extracts in
  openroad with the platform's via resistances; the same script on our DEF
  gave its figures.
- The reference register of the port delays. The SDC counts port delays
  from the register that the sign-off helper's ``at_mean_arrival`` finds
  nearest the mean clock arrival. The helper picks it in each session, and
  in the layout tool it falls back to other commands, so another register was
  picked (partition, SS: ``u_result.g_entry[0].entry_info_q[11]`` alone and
  ``u_queue.g_entry[4].entry_data_q[0]`` with both corners loaded, against
  sign-off's ``g_window[2].u_window.window[7]``). With sign-off's own
  parasitics, the layout tool still read ``opnd_valid`` at -8.3 ps against
  +0.2 ps. Sign-off also picks a register for each corner, which no session
  with two corners loaded can follow.

Fix
---

The final and ECO stages are now extracted and timed in openroad, one
session for each mode and corner (``flow/extract.tcl``,
``flow/corner_timing.tcl``), which lists every endpoint under a margin. A new
ECO stage (``7_eco``, its own database, DEF, netlist, SPEF and GDS) reads the
final stage with that extraction, runs setup repair with the clock tree and
hold delay cells left alone, and then mends each listed endpoint by what its
listed slack lacks of the margin, measured as a gain in its own session:
setup by stepping hold delay cells on the path down a size while hold keeps
its floor, hold by delay cells in front of the endpoint while setup keeps
its floor. Unchanged cells stay locked while the new ones are legalized, and
the nets of changed cells are routed again. ``make`` and ``make signoff``
reach it from a clean checkout, with no sign-off run before it.

Agreement on the recorded layouts
---------------------------------

Partition, commit ``8be4d12`` (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow before (two corners, own extraction)
     - Corner timing
     - Sign-off
   * - Setup WNS, SS
     - -15.0
     - -7.7
     - -7.7
   * - Setup TNS, SS
     - -41.5
     - -188.7
     - -188.7
   * - Hold WNS, SS
     - +13.2
     - +15.7
     - +15.7
   * - Setup WNS, TT
     - n/a
     - +60.0
     - +60.0
   * - Hold WNS, TT
     - n/a
     - +11.9
     - +11.9
   * - Setup WNS, FF
     - +83.2
     - +87.6
     - +87.6
   * - Hold WNS, FF
     - +6.4
     - +6.8
     - +6.8

Top, commit ``8ff8459``, with the partition's views of ``8be4d12`` (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow before
     - Corner timing
     - Sign-off
   * - Setup WNS, SS
     - +16.7
     - +10.2
     - +10.2
   * - Hold WNS, TT
     - n/a
     - -3.8
     - -3.8
   * - Hold WNS, FF
     - +0.2
     - -8.0
     - -8.0
   * - Hold TNS, FF
     - n/a
     - -1,213.5
     - -1,213

The shift mode reads up to 2.7 ps apart in setup (over 2 ns of slack) and
up to 1.2 ps in hold, where sign-off gives the same hold figures for both
modes.

Margins
-------

With the corner timing equal to sign-off's, the ECO aims 3 ps past zero at
both levels, for the wires of the changes. The partition keeps 8 ps of hold,
because flat timing reads hold inside it 4 to 6 ps worse. The floors inside
the ECO's own session (12 ps of hold kept when a setup path gives up delay,
5 to 8 ps of setup kept when a hold cell goes in) cover the 3.5 ps by which
that session reads the result inputs apart from sign-off.
