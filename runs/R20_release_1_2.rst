R20 Release 1.2
===============

The release run of release 1.2: a clean export of commit 14ba448 (``git
archive`` into an empty folder, no ``.git``, an empty build folder), then
``make signoff`` and ``make handoff`` with no fix in between. ``make
signoff`` took 27 minutes 56 seconds and ``make handoff`` 1 minute 18
seconds, both with exit code 0.

The chain built release 1.0 from the tree, 1.1 from ``eco/1.1/`` on it and
1.2 from ``eco/1.2/`` on 1.1, and held each release's final DEFs to the
hashes of its sign-off run before the next release read them:

::

    cd build && sha256sum --check --strict flow/release.sha256                  (R15)
    fit_engine/final/fit_engine.def: OK
    segment_finder/final/segment_finder.def: OK
    cd build/release_1.1/build && sha256sum --check --strict eco/1.1/release.sha256   (R16)
    fit_engine/final/fit_engine.def: OK
    segment_finder/final/segment_finder.def: OK
    cd build/release_1.2/build && sha256sum --check --strict eco/1.2/release.sha256   (R19)
    segment_finder/final/segment_finder.def: OK

Both levels of 1.2 passed with the release bars, the engine in 1.1's copy
with 1.1's configuration and the top with 1.2's:

::

    PASS  frozen       7 of 7 items passed, 91 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 110 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s   (each of eco/1.1/*.toml and eco/1.2/segment_finder.toml, from the tree)

The record checks compared the figures with R19's rows (top) and R16's
(engine) and passed, and every figure of the run equals R19's. The own
checks passed in the copy, the floorplan and spare checks of both levels
and the mask check with its bad case included (``layers changed: mcon,
met1, met2, met3, via, via2``). The layouts are byte for byte R19's, so
R19's pictures stand for this run.

The hand-off set of release 1.2 (``build/release_1.2/build/handoff``) passed
its GDS and LEF read-back checks, and its flat timing in fresh timer
sessions gave the figures of the layout's own flat timing (func ss setup
+0.577 ns, ff hold +0.148 ns; shift ss setup +4.580 ns).

::

    gds: segment_finder (0,0;4995.14,998.24) with 676 cells, 4 fit_engine,
         2 sky130_sram_1kbyte_1rw1r_8x1024_8, 4 sky130_sram_1kbyte_1rw1r_32x256_8
    gds: PASS
    lef: segment_finder 229 pins, supplies VGND, VPWR, obstructions on li1, met1, met2, met3, met4, met5
    lef: PASS
    1e109dd3c9d4f809630540ded13c8dc3fced99fd6e1e4f0922535d693149edb0  segment_finder.gds
    53739c457eef4b5f1a4b37d03814793e8449fbb17d0da5ae6f27ba119cbbbfbd  segment_finder.lef
    762158f51cadebdc01b7ea7f0ef5099ecbb9ba84603dc988470842a1851f564b  segment_finder.v

Release 1.2 is therefore commit 14ba448. Not run here: ``make signoff-1.0``
(release 1.0 with the tree's configurations), which ran on its own (R21).

After the release, a CI run in a checkout with no locked files in reach
failed on the lock step of the release configurations: a run of the lock
check alone judges nothing there, and such a run fails. The step now runs
the design check with it. No layout or sign-off input changed, so the
release stays 14ba448.
