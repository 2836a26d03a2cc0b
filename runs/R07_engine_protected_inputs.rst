R07 Engine with protected inputs
================================

Commit a3cf99e, ``make engine-gds engine-abstract
top-gds``, then ``signoff run signoff/fit_engine.toml -j 12 --record``
(5 min 12 s).

The top's second sign-off found three nets into the engines over the met3
antenna ratio, which the router's own check did not see, and a range
assertion of the tangent unit firing in gate simulation from a random start
before the reset had acted. Every data input of a level now has a diode
beside its pin (176 in the engine), which the abstract shows as diffusion
area on the pin, and the assertion waits for the reset.

::

    PASS  antenna      1 of 1 items passed
    PASS  gatesim      8 of 8 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          8 of 8 items passed
    SIGNOFF PASS fit_engine: 27 passed; not applicable: frozen, macros, rebuilt,
    levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
   * - setup slack, ss (ns)
     - +0.307
     - +0.396
   * - hold slack, ff (ns)
     - +0.062
     - +0.091
   * - utilization
     - 50.3%
     - 50.6%
   * - port skew (ns)
     - 0.051
     - 0.038
   * - placed cells
     - 18,107
     - 18,046
