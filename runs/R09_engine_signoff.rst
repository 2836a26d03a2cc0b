R09 Engine sign-off with the timing ECO stage
=============================================

Commit 4c1b00d, ``make engine-gds engine-abstract top-gds``, then
``signoff run signoff/fit_engine.toml -j 14 --record``. This is the engine
that R10 places four times.

.. image:: images/fit_engine_R09_routed.png
   :width: 60%

::

    PASS  slack        42 of 42 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          8 of 8 items passed
    SIGNOFF PASS fit_engine: 27 passed; not applicable: frozen, macros, rebuilt,
    levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R09
   * - setup slack, ss (ns)
     - +0.396
     - +0.397
   * - hold slack, ff (ns)
     - +0.091
     - +0.150
   * - utilization (sign-off: cells and taps over core)
     - 50.6%
     - 50.9%
   * - clock skew, latency at ss (ns)
     - 0.125, 2.09
     - 0.125, 2.09
   * - port skew (ns)
     - 0.038
     - 0.037
   * - power on the workload (mW)
     - 23.6
     - 23.7
   * - IR drop
     - 0.007%
     - 0.007%
   * - placed cells
     - 18,046
     - 18,399

The eco stage found no hold miss in the engine and repaired two pins over
their slew limit. The layout script gives 49.2% for logic and 1.7% for taps
over the core of 437,945 um2, and port-register insertion of 1.92 to
2.18 ns at ss (skew 0.27 ns across the 204 port registers).

The engine's slow-corner timing view was also written from a copy of its
constraints without ``set_driving_cell``, in a session of its own on this
layout; it came out byte for byte equal to the view the flow wrote, so the
driver of the engine's SDC adds nothing to the views' arcs.
