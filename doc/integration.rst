Integration notes
=================

The cluster top ``grf_top`` is delivered as one hard block with its EUs
inside. The partition ``grf_eu`` is hardened once and placed six times in the
top, so chip integration sees only the top.

Hand-off views
--------------

``make handoff`` builds these for each level under ``build/LEVEL/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``LEVEL.gds``
   * - Abstract
     - ``LEVEL.lef``
   * - Timing models
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``, each written in a
       session of its own
   * - Netlist
     - ``LEVEL.v``
   * - Parasitics
     - ``LEVEL.spef``
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``

Clocks and resets
-----------------

- ``core_clk``, ``fab_clk`` and ``csr_clk`` are asynchronous to each other.
  The block's constraints bound every crossing by ``set_max_delay
  -ignore_clock_latency`` and keep no clock groups, and the chip's
  constraints must do the same.
- Reset pins are asynchronous. Each must stay low for at least four edges of
  its clock while the clock runs.
- ``scan_mode`` must be 0 in functional mode, and ``scan_en`` 0 outside
  shift.

Interfaces
----------

The port budgets are the external share of each period, measured from the
mean clock arrival at the block's port registers. Every input is assumed to
be driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF.

Partners of the credit interfaces must follow the link rule of the
interfaces note. After a core reset they stay silent until they sample the
link at 1, and then reload their credits.

Power
-----

The top's supplies are ``VDD`` and ``VSS`` on M9, fed from a bump array.
The IR-drop budget of 3% per rail is split into 1.0% for the partition and
2.0% for the top, with 5 mW per SRAM (an estimate).
