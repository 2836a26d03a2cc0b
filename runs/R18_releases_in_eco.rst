R18 Releases rebuilt from the tree and eco/
===========================================

Release 1.1 moved out of the tree into ``eco/1.1/`` (its patch of every
changed file, its new files, its own sign-off configurations and R16's final
DEF hashes), and the tree went back to release 1.0. This run shows that the
new form builds both releases from an export without history.

A clean export of commit 6c2133c (``git archive`` into an empty folder, no
``.git``, an empty build folder): ``make signoff`` with no fix in between.
It built release 1.0 from the tree, checked its final DEFs against R15's
hashes, applied ``eco/1.1/`` to the copy ``build/release_1.1``, built 1.1's
engine spares and the top's functional ECO, spares and timing ECO there on
1.0's layouts, checked 1.1's final DEFs against R16's hashes, ran the whole
sign-off of both levels with 1.1's own configurations and the release bars,
the project's own checks in the copy, and the lock check of 1.1's
configurations from the tree. It took 21 minutes 42 seconds and ended with
exit code 0.

::

    cd build && sha256sum --check --strict flow/release.sha256
    fit_engine/final/fit_engine.def: OK
    segment_finder/final/segment_finder.def: OK
    cd build/release_1.1/build && sha256sum --check --strict eco/1.1/release.sha256
    fit_engine/final/fit_engine.def: OK
    segment_finder/final/segment_finder.def: OK
    PASS  frozen       7 of 7 items passed, 99 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 110 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults
    floorplan: PASS (engine, top), spares: PASS (engine, top)
    PASS  lock         2 of 2 items passed, 0 s   (eco/1.1/fit_engine.toml, from the tree)
    PASS  lock         2 of 2 items passed, 0 s   (eco/1.1/segment_finder.toml, from the tree)

The copy lies under ``build/``, where the sign-off command finds no locked
files, so the lock check is not applicable inside the whole runs. It runs
from the tree on the same configurations, whose limits files are the
tree's, and passed there. The goals are the locked die areas and the ECO's
own (no cell of 1.0 removed, resized or moved).

A second export of the same commit ran ``make release-1.1 THREADS=16``. The
chain printed that the layouts run at eight threads, and both releases'
final DEFs matched their hashes again (2 minutes 1 second).

Release 1.1's hashes were not committed at R16. The ones in
``eco/1.1/release.sha256`` come from rebuilding commit a6decc9 in its own
form (``make base``, then the 1.1 stages); the new form gives the same
bytes, and every figure of this run's sign-off equals R16's in
``runs/signoff.csv`` (record check above, and below), so the hashes stand
for R16's layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R18
   * - top setup at ss, hold at ff (ns)
     - +1.722, +0.118
     - +1.722, +0.118
   * - engine setup at ss, hold at ff (ns)
     - +0.725, +0.146
     - +0.725, +0.146
   * - top cells added, removed, resized, moved, nets rerouted
     - 795, 0, 0, 0, 886
     - 795, 0, 0, 0, 886
   * - engine cells added, removed, resized, moved, nets rerouted
     - 424, 0, 0, 0, 192
     - 424, 0, 0, 0, 192
   * - top wire length, power at tt
     - 843,614 um, 162.2 mW
     - 843,614 um, 162.2 mW

Shift-mode hold in 1.1's own top configuration: +0.118 ns at ff, as in R16,
with the SDC's layout-mode hold checks between the clocks that 1.1's patch
brings (design review, M2). The layouts are byte for byte R16's, so R16's
pictures stand for this run. The hand-off set was not built in this run.
