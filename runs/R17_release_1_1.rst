R17 Release 1.1
===============

A clean checkout of commit fbab26f with an empty build folder: ``make
signoff`` (release 1.0 rebuilt from bfc244b, the engine's spare cells, the
top's functional ECO, spares and timing ECO, both whole sign-offs, then the
project's own checks). It took 19 minutes 54 seconds. ``make base`` rebuilt
both final DEFs of R15 byte for byte, and both final DEFs of release 1.1
came out byte for byte equal to those of R16, so the pictures of R16 stand
for this run.

::

    fit_engine/final/fit_engine.def: OK
    segment_finder/final/segment_finder.def: OK
    PASS  frozen       7 of 7 items passed, 76 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS fit_engine: 30 passed; not applicable: macros, rebuilt,
    levels, faults
    PASS  frozen       4 of 4 items passed, 107 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS segment_finder: 32 passed; not applicable: rebuilt, faults

Both sign-offs passed, the record check included, but the own checks then
stopped: the reset x-check of the netlists looked for the engine's
synthesized netlist in the engine's own synthesis folder, which release
1.1's flow no longer fills, since the engine's synthesis is release 1.0's
and lies in the release base. Commit a6decc9 points the check at the release
base, as the engine's sign-off configuration already does. It changes no
input of any layout stage: in the same checkout, pulled to a6decc9, ``make
engine-gds engine-abstract top-gds`` found every stage up to date. On
a6decc9 the run then made:

- ``make checks check-floorplan-final check-spares-engine check-spares-top``,
- ``signoff run signoff/fit_engine.toml --release`` and ``signoff run
  signoff/segment_finder.toml --release``,
- ``make handoff check-handoff-timing``.

All passed on a6decc9:

::

    signoff run signoff/fit_engine.toml --release
    SIGNOFF PASS fit_engine: 30 passed; not applicable: macros, rebuilt,
    levels, faults
    signoff run signoff/segment_finder.toml --release
    SIGNOFF PASS segment_finder: 32 passed; not applicable: rebuilt, faults
    floorplan: die 945.30 x 478.72 um, utilization 52.1% ... PASS
    floorplan: die 4995.14 x 998.24 um, utilization 64.6% ... PASS
    spares: 8 clusters, 368 gates (1.99% of 18473 logic cells) ... PASS
    spares: 49 clusters, 294 gates (2.16% of 13617 logic cells) ... PASS
    gds: segment_finder ... 4 fit_engine, 2 sky130_sram_1kbyte_1rw1r_8x1024_8,
    4 sky130_sram_1kbyte_1rw1r_32x256_8
    gds: PASS
    lef: segment_finder 229 pins ... lef: PASS

The own checks gave the figures of R16: scan shift through all chains of
both levels against the ECO's stitch log, the reset x-check of the RTL and
both netlists, the bus latency simulation (90 cycles at every engine), the
flat timing, the per-engine port budgets, the clock arrivals, the bus plan
and every bad case. The hand-off set's timing in fresh sessions gave func
setup +0.577 ns at ss and hold +0.148 ns at ff, and shift setup +4.580 ns at
ss (integration notes, Hand-off set). As for release 1.0, the sign-off
command refuses ``--record`` with ``--release``, so runs/signoff.csv stays
as R16 wrote it, and the record check of ``make signoff`` passed against it
at both levels.

Release 1.1 is commit a6decc9.
