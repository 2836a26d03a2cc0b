R21 Release 1.0 signed off from the tree
========================================

``make signoff-1.0`` on commit e01f4b9, in the build folder that R19 left,
signs off release 1.0 with the tree's own configurations. Release 1.0 was
already built, and its final DEFs matched R15's hashes. The run took 20
minutes 53 seconds and ended with exit code 0.

::

    fit_engine/final/fit_engine.def: OK
    segment_finder/final/segment_finder.def: OK
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS fit_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS segment_finder: 31 passed; not applicable: frozen, rebuilt, faults

The record checks compared the run's figures with the tree's run table,
which holds release 1.0's figures (R14), and passed. The project's own
checks (``make checks``) then passed on the 1.0 netlists, each on its bad
input as well. The layouts are R15's byte for byte, so R15's pictures stand
for this run.
