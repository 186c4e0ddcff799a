Partition clock tree, routing and the first whole sign-off run
==============================================================

The partition was taken from placement through its clock tree, global and
detailed routing and the final stage (fill, GDS stream), then run through the
whole sign-off command in both modes at every corner
(``signoff run signoff/grf_eu.toml``).

Clock tree: one root at the centre of the south edge, 479 buffers over 14,202
sinks. The SRAM clock pins were taken off the macro tree and hung on the
register tree. Timing after the tree, before routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS / TNS (ps)
     - SS hold (ps)
     - FF WNS (ps)
     - FF hold (ps)
     - Router DRC
   * - clock tree
     - -24.8 / -79.6
     - +8.6
     - +63.8
     - +6.2
     - not routed
   * - routed and final
     - +3.5 / 0
     - +12.2
     - +85.3
     - +4.5
     - 6

Global routing left no edge over its physical capacity (edges over the
adjusted capacity all had free tracks). Detailed routing ended with six
violations after seven rounds, all M4 spacing between a signal wire and an SRAM
pin (``g_bank[1]``, ``[3]`` and ``[5]``, at the banks' pin edges). The setup
miss after the tree was mended by the repair after routing.

The whole sign-off run (report lines, shortened):

::

    PASS  size         2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: disp_data[5], disp_data[95], res_info[23]
    PASS  placement    4 of 4 items passed
    PASS  crossings    2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  gatesim      16 of 16 items passed
    ERROR sdc, exceptions, constrained, clocks
            openroad had not finished after 60 minutes (patience = 3)
    PASS  ir           2 of 2 items passed
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M4: 6
    PASS  drc          3 of 3 items passed

Causes and fixes:

- The three unread inputs are reserved bits that the interface note says are
  ignored. They are now listed under ``[[allow]]`` with that reason.
- The clock and constraint audit walks every port of the partition in one
  single-threaded timer session. On a machine that was also running CI and
  two layout runs it reached ``ret_data[41]`` of about 2,300 port bits in its
  three hours. Its patience was raised to 8; the four checks are run again.
- The six M4 spacing markers at the SRAM pins remain. They are listed in
  ``signoff/pending`` until an ECO on the routed database removes them.

Slack passed in both modes at the slow, typical and fast corners, with the
SRAM's typical-only timing view derated 10% (figures resting on it are
estimates). IR drop passed at the partition's 1.0% share with 5 mW per SRAM,
also an estimate.
