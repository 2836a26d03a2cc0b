R26 Release 2.1 from a clean export
===================================

The release run of release 2.1: ``git archive`` of commit 673e4c5 into an
empty folder, no history and an empty build folder, then ``make signoff``
and ``make handoff`` with no fix in between, eight threads. ``make signoff``
took 35 minutes 29 seconds.

The chain rebuilt releases 1.0, 1.1, 1.2, 2.0 and 2.1, and every final DEF
matched its committed hash (release 1.2's engine is 1.1's)::

    fit_engine/final/fit_engine.def: OK            (4 times)
    segment_finder/final/segment_finder.def: OK    (5 times)

Both levels of 2.1 passed the whole sign-off with their own configurations
and the release bars, the record check against the run table of R25
included::

    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults

The project's own checks passed, with the scan shift with SDF delays at ss
and ff and every bad case failing as it must (12 of them), and the lock and
design checks of every release configuration passed from the tree.

``make handoff`` then wrote 2.1's set. The GDS and LEF checks passed and the
set's own timing equalled R25's (setup at ss and hold at ff, ns)::

    func   ss_100C_1v60        0.340      0.551      0.340      0.464      0.464      0.388
    func   ff_n40C_1v95        4.988      4.988      3.362      0.138      0.139      0.100
    shift  ss_100C_1v60        3.790      4.480      1.623      0.464      0.464      0.388
    shift  ff_n40C_1v95        9.369      9.568      3.362      0.138      0.162      0.100

Not run here: ``make ci``, which CI runs on the same commit in a clean
clone.
