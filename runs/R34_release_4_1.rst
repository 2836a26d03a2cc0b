R34 Release run of 4.1 from a clean export
==========================================

The release commit 28d0cff (release 4.1 in 25743bb, its documents after)
was exported without history, with the locked files in reach beside it, an
empty build folder and an empty HOME, and ``make signoff`` then ``make
handoff`` ran at eight threads with no fix in between.

Release chain
-------------

Every release was built from the tree or its copy and checked against its
committed hashes before the next one read it: 1.0, 1.1, 1.2, 2.0, 2.1, 3.0,
4.0 and 4.1, 15 final DEFs, all ``OK``. 4.1's copy is 4.0's with 4.1's
patch, and its DEFs matched 4.0's hashes, which ``eco/4.1/release.sha256``
repeats::

    fit_engine/final/fit_engine.def: OK
    segment_finder/final/segment_finder.def: OK

Sign-off of the three products
------------------------------

Each product's whole sign-off of both levels with its own configurations
and the release bars, then its own checks in its copy::

    signoff run eco/2.1/fit_engine.toml -j 8 --release
    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults
    signoff run eco/3.0/fit_engine.toml -j 8 --release
    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults
    signoff run eco/4.1/fit_engine_120mhz.toml -j 8 --release --out build/signoff/fit_engine
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS fit_engine_120mhz: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    signoff run eco/4.1/segment_finder_120mhz.toml -j 8 --release --out build/signoff/segment_finder
    PASS  bench        16 of 16 items passed, 105 s
    PASS  power        4 of 4 items passed, 146 s
    PASS  ir           2 of 2 items passed, 185 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS segment_finder_120mhz: 31 passed; not applicable: lock, rebuilt, faults

4.1 has no pending list. Its top's bench check read ``fabric_clk`` at 20.01
to 20.07 ns and ``clk`` at 8.333 ns, its power 218.6 mW and its IR drop
0.451%, and the engine 32.932 mW, as in R33. The copies lie out of reach of
the locked files, so their lock items compared nothing there.

4.1's own checks, on the kept folders of sign-off's output: the proof of
both levels against 2.1's RTL (``result: equal`` twice), the scan shift
with and without SDF delays, the X-checks and bus latency at 8.333 and
20 ns, flat timing (func +0.319 ns, shift +2.155 ns at ss, against the
0.17 ns margin), port budgets, clock arrivals, layout and bus plan, the
floorplan and spare checks, and the engine's side-by-side comparison with
2.1's RTL. Every bad case failed as it must, 18 in 4.1's part, among them::

    reset x-check fails at 8.333 ns on the register without reset as it must
    bus latency fails at 8.333 ns on the extra register as it must
    both benches refuse a period of a fraction of a picosecond, and both checks fail on a bench that ignores the period, as they must

Then from the tree::

    pass files: 0 of 62 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

and sign-off's lock and design checks of all 34 configurations, each
``PASS  lock`` and ``PASS  design``. ``make signoff`` ended with rc 0 after
4,203 s.

Hand-off
--------

``make handoff`` wrote the three sets in 145 s, with GDS and LEF checks
passing for each. The 120 MHz set comes from 4.1's copy; its flat timing on
the router's extraction that the set carries::

    mode   corner         setup flat  setup top  setup eng  hold flat   hold top   hold eng  parasitics
    func   ss_100C_1v60        0.260      0.275      0.260      0.474      0.474      0.407  routed, propagated clocks
    func   ff_n40C_1v95        2.031      2.031      2.367      0.132      0.136      0.119  routed, propagated clocks
    shift  ss_100C_1v60        2.118      2.118      0.363      0.474      0.474      0.407  routed, propagated clocks

CI time
-------

``make ci`` step by step in a clean clone of 28d0cff with the locked files
in reach, an empty HOME and eight threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - tools check and the release copy script's bad cases
     - 5 s
   * - sign-off's lock comparison and lock and design checks of 34
       configurations
     - 62 s
   * - release copies of 2.1, 4.0 and 4.1
     - 1 s
   * - 4.1's source checks: design, bench, coverage, mutants of both levels,
       the bench bad cases, QMIN mutants, RTL X-check bad cases at 8.333 ns
     - 324 s
   * - 4.0's first layout steps and the layout checks' bad cases
     - 100 s
   * - total
     - 494 s

The layouts are 4.0's of R29; its pictures stand in ``eco/4.0/``.

Not run
-------

Release 4.0's own sign-off, which ``make signoff`` no longer runs: 4.0 is
built and checked by hash, and its records (R29 to R31) stand. Release
1.0's own sign-off ran in R32.
