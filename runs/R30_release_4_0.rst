R30 Release run of release 4.0
==============================

The release run of c0fb780, the commit that holds release 4.0's final
``eco/4.0/``: ``git archive`` of that commit into an empty folder, no
history, an empty build folder and an empty HOME, no fix in between, eight
threads. ``make signoff`` then ``make handoff``::

    signoff rc=0 6361 s
    handoff rc=0 198 s

``make signoff`` rebuilt release 1.0 from the tree and every later release in
its copy, release 4.0 from 2.1's copy with 4.0's patch, and every final DEF
matched its committed hash (13 files, 1.0 to 4.0)::

    cd build/release_4.0/build && sha256sum --check --strict .../eco/4.0/release.sha256
    fit_engine/final/fit_engine.def: OK
    segment_finder/final/segment_finder.def: OK

It then signed off the three products in turn, each with its own
configurations, and ran the project's own checks in each copy::

    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF OPEN segment_finder (not signed off): 28 passed; open: bench, power, ir; not applicable: lock, rebuilt, faults

The rows are 2.1, 3.0 and 4.0, engine then top, each engine and the 2.1 and
3.0 tops with the release bars, record check included. 4.0's top ran without
the bars and ended SIGNOFF OPEN on its three listed items (the locked bench's
fabric clock, R29), as its target requires; its record check passed (17 of
17 items).

Own checks of 4.0 in the same run, each with its bad case (37 bad cases
failed as they must over the three products):

- proof against 2.1's RTL: both levels equal, the engine in 1,162 s;
- side-by-side comparison of the synthesized engine with 2.1's RTL: agreed
  on every compared output, and failed on both planted differences;
- clock arrivals within every bound at every corner; flat margin +0.319 ns in
  func and +2.155 ns in shift at ss against 0.17 ns; port budgets, bus
  latency, bus plan, scan shift with and without SDF delays, X-checks, layout
  measures, floorplan and spare cell checks passed.

2.1 and 3.0 gave their figures of R28 (flat +0.340 and +0.349 ns in func).
The design checks of every release configuration passed from the tree. The
lock check ran there too but had no locked files in reach of the export, so
it compared nothing (N/A lock); with the locked files in reach, its limits
item fails every configuration (R31; release notes, Release 4.0, Open in
release 4.0).

``make handoff`` wrote the three sets, each with GDS and LEF checks PASS.
4.0's set gave a flat +0.260 ns of setup at ss and +0.132 ns of hold at ff in
mode func on its own (the router's) parasitics.

``.ci/run`` in a clean clone of 4255cad (the later commits add documents and
records only) with an empty HOME at eight threads, beside this run: CI PASS in
590 s, with no locked files in reach of the clone. With them in reach, CI
fails on the lock check after 15 s (R31).
