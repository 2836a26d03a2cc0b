R32 Release 1.0's own sign-off from the tree
============================================

Release 1.0's sign-off (``make signoff-1.0``) had not run from the tree
since release 4.0's limits were locked beside the tree's (R31): sign-off's
lock check asks each configuration to include the locked limits of its own
name, and the grade's limits then had the tree's names. With the grade's
limits renamed to ``fit_engine_120mhz`` and ``segment_finder_120mhz``
(commit 89c50a2) the tree's two configurations include the only locked
limits of their names, and the whole run passes.

The run was made in the working tree at 89c50a2, with the locked files in
reach beside it, an empty HOME and eight threads. Release 1.0's layouts
came from the tree's build folder and matched their committed hashes before
the sign-off::

    fit_engine/final/fit_engine.def: OK
    segment_finder/final/segment_finder.def: OK

Both levels with the tree's configurations and the release bars::

    PASS  lock         3 of 3 items passed, 1 s
    SIGNOFF PASS fit_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 2 s
    SIGNOFF PASS segment_finder: 31 passed; not applicable: frozen, rebuilt, faults

The lock items were files, pending and limits at both levels. Then the
project's own checks of release 1.0 (``make checks``): the scan shift of
every chain, the RTL and netlist X-checks, the bus latency simulation, the
flat timing, port budget and bus plan checks, each with its bad case
failing as it must. The run took 948 s.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.0, 12.5 ns)
     - Engine
     - Top
     - Flat
   * - setup at ss, mode func
     - +0.732 ns
     - +2.059 ns
     - +0.546 ns
   * - hold at ff, mode func
     - +0.149 ns
     - +0.132 ns
     - +0.140 ns
   * - power at full rate, tt
     - 23.898 mW
     - 159.635 mW
     -
   * - static IR drop
     - 0.008%
     - 0.32%
     -

These are release 1.0's figures as R15 gave them (release notes, Release
1.0). Nothing else was run: the release chain and the later releases'
sign-offs are in R33 and R34.
