Integration notes
=================

The cluster top ``grf_top`` is delivered as one hard block with its EUs
inside. The partition ``grf_eu`` is hardened once and placed six times in the
top, so chip integration sees only the top.

Hand-off views
--------------

``make grf_eu-final grf_eu-views grf_top-final`` builds these. The top's own
abstract and timing models are not built yet, so chip integration can take
its layout, netlist and parasitics only.

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - Layout
     - ``build/grf_eu/6_final.gds``
     - ``build/grf_top/6_final.gds``
   * - Abstract
     - ``build/grf_eu/abstract/grf_eu.lef``
     - not built
   * - Timing models
     - ``build/grf_eu/abstract/grf_eu_SS.lib``, ``_TT.lib``, ``_FF.lib``, each
       written in a session of its own from an SDC without driving cells
     - not built
   * - Mean clock arrival at the flops
     - ``build/grf_eu/abstract/grf_eu_SS.clock``
     - not built
   * - Netlist
     - ``build/grf_eu/6_final.v``
     - ``build/grf_top/6_final.v``
   * - Parasitics
     - ``build/grf_eu/6_final.spef``
     - ``build/grf_top/6_final.spef``
   * - Constraints
     - ``constraints/grf_eu.func.sdc``, ``constraints/grf_eu.shift.sdc``
     - ``constraints/grf_top.func.sdc``, ``constraints/grf_top.shift.sdc``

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
