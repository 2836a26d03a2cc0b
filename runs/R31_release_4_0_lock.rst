R31 Lock check with the locked files in reach, and release run of 8c71c34
=========================================================================

CI of 74a2edc, run beside the locked files, stopped after 15 s in the lock
check of the release configurations::

    signoff 1.6d: fit_engine (block, sky130hd); logs in build/signoff/eco_1.1_fit_engine
    FAIL  lock         2 of 3 items passed, 1 s
            fail limits: 1 locked limits files of this name are not included: eco/4.0/fit_engine.limits.toml

R29's and R30's runs of that check had no locked files in reach (clean
export and clean clone without them), so it compared nothing there ("N/A
lock"). Run again from the working tree on every configuration, the lock
check's limits item fails each one: the tree's and releases 1.1 to 3.0's
configurations (``clk`` at 12.5 ns) on 4.0's locked limits, and 4.0's two
configurations on the tree's::

    eco/4.0/fit_engine.toml: fail limits: 1 locked limits files of this name are not included: signoff/fit_engine.limits.toml

A configuration that includes both limits files of its name passes the item,
but would hold a 12.5 ns release to 8.333 ns, or 4.0 to a second clock
definition, so none does. A pending row on the item is refused::

    SIGNOFF ERROR: signoff/pending: fit_engine:lock:limits: the lock can't be left open

The item was therefore open as a ``tool:`` item in the README's open items
of that time (release notes, Release 4.0, Open in release 4.0),
and the tree's check (``check-release-locks``, commit 8c71c34) now runs:

- the own check of the limits includes, which stands in for that item: each
  configuration includes exactly its own release's limits file (4.0's own,
  the tree's for the others) and keeps the design's name, and every limits
  file is included by a configuration (13 configurations, 4 limits files, 0
  failures). Its bad case in CI, a copy of the configurations in which 4.0's
  engine takes the tree's limits, fails on both rules::

      FAIL eco/4.0/fit_engine.toml includes signoff/fit_engine.limits.toml, not exactly its release's limits eco/4.0/fit_engine.limits.toml
      FAIL eco/4.0/fit_engine.limits.toml is included by no configuration

- sign-off's lock comparison of the tree, once::

      pass files: 0 of 62 locked files are missing or changed
      pass pending: 0 pending rows are not on the locked list
      LOCK PASS

- sign-off's design check of each of the 11 release configurations: PASS,
  14 of 14 items each.

``.ci/run`` in a clean clone of 8c71c34 with the locked files in reach beside
it and an empty HOME, eight threads: CI PASS in 531 s.

Release run
-----------

The release run of 8c71c34, whose ``eco/`` is c0fb780's (release 4.0's
layouts, configurations and hashes unchanged): ``git archive`` into an empty
folder with the locked files in reach beside it, no history, an empty build
folder and an empty HOME, no fix in between, eight threads::

    signoff rc=0 6329 s
    handoff rc=0 189 s

Every final DEF of 1.0 to 4.0 matched its committed hash (13 files). The
three products signed off as in R30::

    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF OPEN segment_finder (not signed off): 28 passed; open: bench, power, ir; not applicable: lock, rebuilt, faults

(2.1, 3.0 and 4.0, engine then top; the copies lie under ``build/`` and out of
reach of the locked files, hence "not applicable: lock" in them; the tree's
lock comparison above stands for them.) Every own check of each copy passed,
37 bad cases failing as they must; 4.0's engine proof against 2.1's RTL
equal in 1,164 s, the side-by-side comparison agreed (24,606 cycles, 20,117
of them random), flat margin +0.319 ns in func and +2.155 ns in shift at ss
against 0.17 ns. Then the limits include check, the lock comparison and the
11 design checks passed as listed above.

``make handoff`` wrote the three sets; 4.0's flat timing on the router's
parasitics gave +0.260 ns of setup at ss and +0.132 ns of hold at ff in mode
func, as in R30.

The final DEFs are R29's byte for byte (hash check), so R29's pictures of the
routed layouts show them:

.. image:: ../eco/4.0/segment_finder_R29_routed.png
   :width: 100%

.. image:: ../eco/4.0/fit_engine_R29_routed.png
   :width: 50%

Not run here: release 1.0's own sign-off from the tree (``make
signoff-1.0``), which fails on the open lock item.
