Partition ECO and whole sign-off run
====================================

The partition's second whole run missed setup at SS by 7.7 ps at 57
endpoints, all ``res_data`` inputs into ``res_data_q``. Sign-off's path to
``res_data_q[22]`` carried four hold delay cells (195 ps at SS), while the
corner timing of the same layout gave that endpoint 30.9 ps of hold slack at
FF. Hold repair at the clock tree stage had padded the path for clocks that
routing and the routed repair later moved.

The ECO stage (``runs/09``) stepped the delay cells on the listed paths down
a size while each endpoint kept 12 ps of hold in its own session, and added
one delay cell in front of each listed hold endpoint under 8 ps (scan inputs
of the queue, result and return buffers). 148 cells changed and the router
closed with no marker. We then ran the whole sign-off alone with the top's
flow beside it:

::

    signoff run signoff/grf_eu.toml -j 6 --record

Results
-------

The run took 87 minutes on the layout of commit ``1788b84`` and ended:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
            port_skew/func/SS/core_clk 0.024735 ns (at most 0.04165), res_data_q[10]$_DFF_P_/CLK at 0.3316, mean 0.3068
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS grf_eu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (``8be4d12``)
     - ECO (``1788b84``)
   * - Setup WNS, SS
     - -7.7 ps (57 endpoints)
     - +2.5 ps
   * - Hold WNS (worst corner, FF)
     - +6.8 ps
     - +8.0 ps
   * - Cell area
     - 12,349.5 um2
     - 12,348.3 um2
   * - Power
     - 93.49 mW
     - 93.49 mW

The corner timing of the ECO stage had given the same WNS and hold figures
beforehand.

The partition's ECO stage was then made again from unchanged inputs and
gave the same DEF, but its GDS differed in its time stamps, and the top's
check of levels ties the partition's run to the hash of its GDS. Once the
stream wrote the GDS without dates (commit ``9ca2317``), we ran the whole
sign-off again on the same layout, beside the top's whole run: SIGNOFF PASS
again, 28 checks, with the same figures, in 93 minutes.

Not done
--------

The port registers were not moved towards the mean arrival. Sign-off
measures them within 24.7 ps of it against a bound of 41.7 ps, and the miss
came from the hold delay on the inputs, which the ECO traded for setup. Hold
inside the partition keeps 8 ps, 2 ps over what flat timing takes.
