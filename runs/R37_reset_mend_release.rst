R37 Release run of the reset mend from a clean export
=====================================================

``make signoff`` on commit 5d83f2c (releases 2.2, 3.1 and 4.2 with their
record rows and hashes), exported with ``git archive`` into an empty folder
beside the locked files, with an empty HOME and a build folder of its own,
eight threads. It built release 1.0 from the tree and every later release
in its copy from nothing, checked every release's final DEFs against its
hashes, signed off 2.2, 3.1 and 4.2 at both levels with the release bars and
the record check, ran each product's own checks in its copy and sign-off's
lock and design checks of every configuration from the tree. CI ran beside
it for its first 20 minutes.

::

    fit_engine/final/fit_engine.def: OK               (every release, 1.0 to 4.2)
    segment_finder/final/segment_finder.def: OK
    2.2  PASS  record       14 of 14 items passed, 0 s
         SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
         PASS  frozen       4 of 4 items passed, 115 s
         PASS  record       18 of 18 items passed, 0 s
         SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults
    3.1  SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
         SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults
    4.2  SIGNOFF PASS fit_engine_120mhz: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
         SIGNOFF PASS segment_finder_120mhz: 31 passed; not applicable: lock, rebuilt, faults

Every release from 1.0 to 4.2 rebuilt to its committed hashes, 21 final DEFs
in all. Each product's own checks followed its sign-off in its copy: for
2.2 and 3.1 every check passed and every bad case failed as it must (13 bad
cases each), the reset race bench among them (passes on the release's RTL,
fails each test on 2.1's and 3.0's). For 4.2 every check passed as well,
and 18 bad cases failed as they must, the reset race bench at 8.333 and
20 ns against 4.1's RTL and the engine's side-by-side comparison with 2.1's
RTL among them. Sign-off's lock and design checks of all 40 configurations
then passed from the export (``LOCK PASS``). ``make signoff`` ended with
exit code 0 after 7,317 s (122 minutes), its first 20 minutes beside CI.

``make handoff`` then wrote the three hand-off sets in 202 s, exit code 0.
Each passed the GDS check (4 ``fit_engine``, 2 table and 4 bank SRAMs; dies
4,995.14 and 4,096.76 by 998.24 um) and the LEF check (229 pins), and timed
flat in a session of its own at +0.340 (2.2), +0.349 (3.1) and +0.260 ns
(4.2) of setup at ss in func mode, on the router's parasitics.

The layouts are R36's byte for byte, so every figure of R36 stands; the
record check found each release's figures within 2% of the rows that R36
wrote.

Not run here
------------

- Release 1.0's own sign-off (``make signoff-1.0``), which this change does
  not touch.
