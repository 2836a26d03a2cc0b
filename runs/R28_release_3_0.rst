R28 Release run of releases 2.1 and 3.0
=======================================

The release run of release 3.0: ``git archive`` of commit 2df0796 into an
empty folder, no history, an empty build folder and an empty HOME, no fix in
between, eight threads. ``make signoff`` took 63 minutes 44 seconds and
``make handoff`` 1 minute 54 seconds; both ended with exit code 0.

The release chain rebuilt every release and checked its final DEFs against
the committed hashes before the next one read them::

    release 1.0   fit_engine/final/fit_engine.def: OK   segment_finder/final/segment_finder.def: OK
    release 1.1   fit_engine/final/fit_engine.def: OK   segment_finder/final/segment_finder.def: OK
    release 1.2   segment_finder/final/segment_finder.def: OK   (its engine is 1.1's)
    release 2.0   fit_engine/final/fit_engine.def: OK   segment_finder/final/segment_finder.def: OK
    release 2.1   fit_engine/final/fit_engine.def: OK   segment_finder/final/segment_finder.def: OK
    release 3.0   fit_engine/final/fit_engine.def: OK   segment_finder/final/segment_finder.def: OK

Each product was then signed off in its copy with its own configurations
and the release bars, under which nothing may be open and the record check
compares every main figure with the run table of the release (R25 for 2.1,
R27 for 3.0)::

    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults      (2.1)
    SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults                  (2.1)
    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults      (3.0)
    SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults                  (3.0)

After each sign-off the copy ran the project's own checks, and every one
passed with each bad case failing as it must: the proof against 1.2's RTL,
scan shift without and with SDF delays, the X-checks, bus latency (90
cycles from window issue at every engine, both products), flat timing with
the 0.25 ns margin (2.1: +0.340 ns, 3.0: +0.349 ns at ss in func), port
budgets, clock arrivals (3.0 against its own targets, and the bad case with
the engine insertion bound), layout, bus plan, floorplan checks on the
placed and final layouts and the spare cell checks. The lock and design of
every release's configurations then passed from the tree.

``make handoff`` wrote both sets. For each, the GDS check found 4
``fit_engine``, 2 table and 4 bank SRAM instances and passed (2.1's die
4,995.14 by 998.24 um, 3.0's 4,096.76 by 998.24 um), the LEF check found 229
pins and passed, and the set's own flat timing gave:

=======  =====  =============  ============  =============  ============
Release  Mode   Setup ss flat  Hold ff flat  Setup tt flat  Hold tt flat
=======  =====  =============  ============  =============  ============
2.1      func   +0.340         +0.138        +3.736         +0.236
2.1      shift  +3.790         +0.138        +7.758         +0.265
3.0      func   +0.349         +0.136        +4.349         +0.220
3.0      shift  +3.713         +0.136        +7.706         +0.220
=======  =====  =============  ============  =============  ============

2.1's figures equal R25's. 3.0's setup at ss and hold at ff equal R27's flat
timing check; at tt the set's timing session gives +4.349 ns of setup against
the check's +4.375.
