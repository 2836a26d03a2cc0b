R04 Engine sign-off passes
==========================

Commit 230221e (ports buffered, antennas repaired on the routed wires,
and2_0 left out, the bench's new cases), ``make engine-gds`` at twelve
threads (one minute from RTL to GDS), then ``signoff run
signoff/fit_engine.toml -j 12 --record`` (4 min 33 s).

::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  coverage     11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          8 of 8 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS fit_engine: 27 passed; not applicable: frozen, macros,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R03
     - R04
   * - setup slack, ss (ns)
     - +0.407
     - +0.386
   * - hold slack, ff (ns)
     - +0.035
     - +0.043
   * - DRC markers
     - 4 (npc.2)
     - 0
   * - antenna nets
     - 1
     - 0
   * - unbuffered ports
     - 128
     - 0
   * - branch coverage
     - 89.0%
     - 99.8%
   * - mutants caught (all, control)
     - 93%, 95%
     - 97%, 95%
   * - die (um)
     - 923.22 x 467.84
     - 928.74 x 470.56
   * - utilization (cells and taps over core)
     - 52.3%
     - 52.0%
   * - clock skew, latency at ss (ns)
     - 0.154, 2.16
     - 0.129, 2.16
   * - port skew (ns)
     - 0.062
     - 0.042
   * - power on the workload (mW)
     - 23.3
     - 23.6
   * - IR drop
     - 0.007%
     - 0.007%

The R03 markers all sat where an and2_0 abutted an o21ai. After the first
fix, which left out o21ai_0, two markers remained with an o21ai_1, so the
cell left out is and2_0; the run above has none. The remaining mutant
survivors are the divider's remainder bit 20 into stage 7, which needs a
denominator of 2^21 or more (conjugate tangents of hits four tubes apart),
and the fit's sum registers loaded in every cycle, which give the same
values at every read while windows come at least 24 cycles apart.

The utilization is 52% where the specification asks for 50% at RTL freeze:
the outline is sized from the synthesized area, and scan flops, port
buffers and the clock tree add the rest.
