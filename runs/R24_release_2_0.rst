R24 Release 2.0 from a clean export
===================================

The release run of release 2.0: ``make signoff`` on a clean export of commit
acc88c1 (``git archive``, no history, an empty build folder), with no fix in
between, then ``make handoff``. It took 28 minutes 7 seconds and the
hand-off 1 minute 12 seconds, both ending with exit code 0.

The chain rebuilt every release from the tree and ``eco/`` and matched each
one's final DEFs against its committed hashes before the next one read them:

::

    fit_engine/final/fit_engine.def: OK                  (1.0, R15's hashes)
    segment_finder/final/segment_finder.def: OK
    fit_engine/final/fit_engine.def: OK                  (1.1, R16's)
    segment_finder/final/segment_finder.def: OK
    segment_finder/final/segment_finder.def: OK          (1.2, R19's)
    fit_engine/final/fit_engine.def: OK                  (2.0, R23's)
    segment_finder/final/segment_finder.def: OK

Both levels of 2.0 passed the whole sign-off with their own configurations
and the release bars, the record check against the run table that R23
wrote included:

::

    PASS  frozen       4 of 4 items passed, 75 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 104 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults

The figures equal R23's: engine 20.773 mW, +0.442 ns setup at ss, +0.086
ns hold at ff; top 153.05 mW, +0.748 and +0.133 ns. The project's own checks
then passed in the copy: the proof against release 1.2's RTL (equal at both
levels), scan shift of all chains, the X-checks with the engine's RTL one as
its listed miss, the bus latency simulation, the flat timing with +0.340 ns
of setup at ss, the port budgets, the clock arrivals within every bound at
every corner, the layout and bus plan checks, every bad case, the floorplan
checks of the placed and final layouts and the spare cell checks. The lock
check of every release's configurations, 2.0's included, passed from the
tree, and ``signoff lock`` passes there (LOCK PASS, 36 locked files).

``make handoff`` wrote 2.0's set into ``build/release_2.0/build/handoff``:

::

    gds: segment_finder (0,0;4995.14,998.24) with 635 cells, 4 fit_engine, 2 sky130_sram_1kbyte_1rw1r_8x1024_8, 4 sky130_sram_1kbyte_1rw1r_32x256_8
    gds: PASS
    lef: segment_finder 229 pins, supplies VGND, VPWR, obstructions on li1, met1, met2, met3, met4, met5
    lef: PASS

and its flat timing from the set alone gave R23's flat figures (+0.340 ns
of setup at ss, +0.138 ns of hold at ff).

A rehearsal of the same run on c795f2a, which holds the same ``eco/`` and
flow without the documents, had passed in 27 minutes 7 seconds with the
same hashes. The make ci of acc88c1, in a clean clone with an empty HOME at
six threads, passed in 21 minutes 31 seconds (CI PASS).

The layouts are R23's byte for byte, so R23's pictures stand for this run.
