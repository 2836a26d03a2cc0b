R15 Release 1.0
===============

Commit bfc244b, in a clean checkout with an empty build folder: ``make
signoff`` (both levels from RTL to GDS on eight threads, the whole sign-off
of each level, then ``make checks``), then ``signoff run
signoff/fit_engine.toml --release`` and ``signoff run
signoff/segment_finder.toml --release``, then ``make handoff
check-handoff-timing check-clock-arrivals``. ``make signoff`` took 15
minutes 23 seconds.

The layout is R14's: both final DEFs came out byte for byte equal to those
of R14, and every figure of both sign-off reports equals R14's, so the
pictures of R14 stand for this run.

.. image:: images/segment_finder_R14_routed.png
   :width: 100%

::

    SIGNOFF PASS fit_engine: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults
    SIGNOFF PASS segment_finder: 31 passed; not applicable: frozen, rebuilt,
    faults

    signoff run signoff/fit_engine.toml --release
    SIGNOFF PASS fit_engine: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults
    signoff run signoff/segment_finder.toml --release
    SIGNOFF PASS segment_finder: 31 passed; not applicable: frozen, rebuilt,
    faults

Both release runs passed with nothing open, since signoff/pending no longer
exists: its one row, a note of the project on the locked planned sizes, had
nothing failing under it.

The ``record`` check passed at both levels against runs/signoff.csv, which
R14 wrote with ``--record``. The sign-off command refuses ``--record`` with
``--release`` ("CI and releases compare figures with the record"), and this
run's figures equal R14's, so the file stands as R14 wrote it.

The project's own checks on the release netlists and layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation
     - the engine's 2 chains (2,152 and 2,151 flops) and the top's 8 chains
       (2,580 flops, chain 7 with 2,579 and its lockup latch) shift through
   * - reset x-check
     - RTL and synthesized netlists of both levels pass
   * - bus latency simulation
     - dispatcher to station 1 / 2 / 3 / 4 cycles, station to the seg pins
       4 / 3 / 2 / 1, window issue to ``seg_valid`` 90 cycles and last hit
       to ``seg_valid`` 96 cycles at every engine
   * - flat timing
     - func setup +0.546 ns at ss, hold +0.140 ns at ff; shift setup
       +4.594 ns at ss (Flat timing)
   * - per-engine port budgets
     - every group at every engine within its budget; least setup slack
       0.959 ns (``rst_n`` of engine 3), least hold slack 0.002 ns
       (``vote_*`` of engine 1) (integration notes)
   * - clock arrivals
     - ``clk`` at the port registers 4.02 to 4.31 ns at ss, 2.19 to 2.36 ns
       at tt, 1.45 to 1.55 ns at ff
   * - bus plan
     - all hops measured (bus plan)
   * - hand-off set
     - GDS and LEF checks pass; flat timing of the set within 3 ps of the
       project's own at ss setup and ff hold
   * - bad cases
     - the scan shift (broken chain, closed latch), reset x-check, bus
       latency, bus plan and port budget checks each fail on their bad
       input

The worst paths of both levels are those of R14.
