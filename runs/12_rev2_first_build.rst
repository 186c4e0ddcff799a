Second revision: first build from the base's ECO stage
======================================================

Both levels of the second revision were built from the base's ECO stage of
commit ``7472fc6`` with ``make rev2-grf_eu-final rev2-grf_eu-views
rev2-grf_top-final`` (four threads), each through its own ECO stage, and
timed as sign-off times them.

.. list-table::
   :header-rows: 1

   * - Figure (corner timing, ps)
     - Partition
     - Top
   * - Setup WNS, SS
     - +3.4
     - +13.7
   * - Hold WNS, FF (func / shift)
     - +8.0 / +9.9
     - +6.9 / +15.7
   * - Hold WNS, TT
     - +13.9
     - +18.1
   * - Router markers after the ECO
     - 0
     - 0

Checks run on these layouts:

- ``signoff run signoff/grf_eu_rev2.toml --only slack,electrical,frozen``:
  slack, electrical and frozen pass (setup +3.4 ps, hold +8.0 ps; logic,
  ports and pin order kept against the base's ECO stage).
- ``make pins-compare``: both levels pass. Partition: 1,223 south pins
  unchanged, 1,095 north pins in order and 12.150 um lower. Top: 1,187
  south, 1,358 west and 576 east pins unchanged, 6,570 north pins in order
  and 12.150 um lower.
- ``make rev2-grf_eu-equivalence rev2-grf_top-equivalence``: both
  EQUIVALENT to the base's ECO netlists, register by register with the scan
  enable free.

Not run: a whole sign-off run of either level of the revision, its top's
partial run, its flat timing, ``make rev2-checks`` and its hand-off views.
