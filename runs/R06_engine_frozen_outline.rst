R06 Engine at the frozen outline
================================

Commit 53b1a31, ``make engine-gds engine-abstract
top-gds`` (one minute for both levels), then ``signoff run
signoff/fit_engine.toml -j 12 --record`` (4 min 52 s).

Three changes since R04: the core is sized at 48% of the synthesized area so
that cells and taps fill 50% of it after layout; the flow reads the flow
platform's LEF pair, which sign-off reads too; antennas are repaired by
bridges first and then by diodes.

.. image:: images/fit_engine_R06_routed.png
   :width: 60%

::

    PASS  antenna      1 of 1 items passed
    PASS  slack        42 of 42 items passed
    PASS  rtl          6 of 6 items passed
            note: not a full proof: 351 of 13070 compare points rest on 20000 random
            cycles (u_line_fit.reach[0][0], ...)
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS fit_engine: 27 passed; not applicable: frozen, macros, rebuilt,
    levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R06
   * - die (um)
     - 928.74 x 470.56
     - 945.30 x 478.72
   * - utilization (cells and taps over core)
     - 52.0%
     - 50.3%
   * - setup slack, ss (ns)
     - +0.386
     - +0.307
   * - hold slack, ff (ns)
     - +0.043
     - +0.062
   * - clock skew, latency at ss (ns)
     - 0.129, 2.16
     - 0.114, 2.08
   * - port skew (ns)
     - 0.042
     - 0.051
   * - power on the workload (mW)
     - 23.6
     - 23.6
   * - IR drop
     - 0.007%
     - 0.007%
   * - placed cells
     - 17,884
     - 18,107

A trial with diodes alone (between R04 and R06) left six nets over their
ratio on met3 and met4 in sign-off while the router's own check found none;
with the kit's LEF pair the router saw a met3 partial ratio of 152 where
sign-off, with the platform's pair, found 567 on the same wire. Reading the
same LEF in both closed the gap. The rtl check rests 351 points of the
fit's secant products on random cycles, because the products are
restructured by synthesis.
