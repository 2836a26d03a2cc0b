Building and testing
====================

The block is built, tested and signed off by make from a checkout, with the
sign-off command and the team's tools installed (Team tools). Every layout
stage of a release runs at eight threads, and a stage runs again only when
the content of its inputs changes. The release chain, which rebuilds each
release in a copy of the tree, is described in the release notes (Where the
releases live).

The test command
----------------

The test command is::

    make ci

It checks the tools, shows the release hash check failing on changed final
DEFs and the release copy script refusing a design release that edits the
bench, a bench release that edits a design file, a layout release that edits
the RTL or the bench and a design release that changes a bench run beyond
its clock period option. From the tree it runs sign-off's lock comparison
and sign-off's lock and design checks of every configuration of every
release (the tree's, each release's own and those of their power and corner
runs). Every file of 2.1, 3.0, 4.0 and 4.1 is locked or kept by hash, so
those releases stay at these checks in CI, and their layouts are checked by
hash in ``make signoff``. CI then runs, in the copy of 4.2, the 120 MHz
product:

- the sign-off command's source checks of both levels with 4.2's
  configurations (design, bench, coverage, mutants), every top bench run at
  8.333 and 20 ns, and the bad cases that need no layout: the benches'
  assertions (a collision at an engine's result station, a slave that
  ignores HREADY, the QMIN hold register that ignores the stop acknowledge),
  the top bench's edge check on a copy with a 1 ps time step, the resets
  run's handshake sweep on a stop control with a wrong reset state, the
  QMIN mutant check and its bad case, and the RTL X-checks at 8.333 and
  20 ns on registers without reset;
- the spare, hand-off, bus plan, flat margin and worst-path checks on bad
  inputs;
- the first layout steps of both levels from synthesis: the engine through
  scan stitching and its proof against the RTL, the side-by-side comparison
  of the synthesized engine with 2.1's RTL and its two planted differences,
  the proof against 2.1's RTL on a netlist with a tied gate and on a bad
  list, both levels placed (the top on the engine's placed views), the early
  sign-off of both placed layouts, and the floorplan checks with 4.0's
  utilization window and their bad layouts;
- the reset race bench on 4.2's RTL, where it must pass, and on 4.1's, where
  each of its tests must fail (verification notes, Reset races);

and in the copy of 2.2, the 80 MHz product, the source checks of both
levels with 2.2's configurations at 12.5 and 20 ns and the same bad cases
that need no layout. Release 3.1's RTL and bench are 2.2's, so its bench
runs there.

The tree's own release 1.0 is not laid out in CI, since the release chain
checks its layouts by hash. CI runs ``make ci`` through ``.ci/run``, in
about 20 minutes on eight threads (1,184 s on commit 17df165, beside the
release run R37).

.. list-table::
   :header-rows: 1

   * - Step of ``make ci``
     - What it runs
   * - ``tools-check``
     - that the team's tools are installed
   * - ``ci-release-hashes-bad``, ``ci-release-bench-bad``,
       ``ci-release-kind-bad``, ``ci-release-layout-bad``,
       ``ci-release-period-bad``
     - the release hash check on changed DEFs and the copy step on patches
       that break their release's kind; each must fail
   * - ``ci-releases``
     - ``check-release-locks`` (sign-off's lock comparison, and its lock
       and design checks of every configuration), then the source checks
       in 4.1's copy and the first layout steps in 4.0's (``release-ci``
       of each copy)

Sign-off of the products
------------------------

``make signoff`` builds release 1.0 from the tree and every later release
from its copy, checks each one's final DEFs against its hashes, and runs,
for each product (2.2, 3.1, then 4.2), the whole sign-off of both levels
with the release's own configurations and the release bars, then the
project's own checks in its copy: the engine's proof against the previous
RTL (release 1.2's for 2.2 and 3.1, 2.1's for 4.2), the reset race bench
on the product's RTL and on that of the release before the mend, the scan
shift without and
with SDF delays, X-check, bus latency (at 8.333 and 20 ns for 4.1), flat
timing with the 0.25 ns margin (0.17 ns for 4.1), port budget, clock
arrival, layout and bus plan checks with their bad cases, the floorplan
checks of the placed and final layouts and the spare cell checks, and for
4.1 the side-by-side comparison of the engine's netlist with 2.1's RTL.
Releases 2.1, 3.0, 4.0 and 4.1 are built and checked by hash, and their
records stand. Since a
copy lies under ``build/``, out of reach of the locked files, the lock
comparison and the lock and design checks of every configuration run from
the tree. ``make signoff`` took 122 minutes on eight threads in the release
run R37 and runs outside CI.

``make power-baseline`` measures release 1.2 at full rate, as in R22.

Targets of the tree
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make release-1.0``, ``release-1.1``, ``release-1.2``,
       ``release-2.0``, ``release-2.1``, ``release-3.0``, ``release-4.0``,
       ``release-4.1``, ``release-2.2``, ``release-3.1``, ``release-4.2``
     - a release's layouts, each checked against its hashes; a later
       release builds the ones before it first
   * - ``make signoff-1.0``
     - release 1.0's sign-off with the tree's configurations and the
       project's own checks (R32)
   * - ``make handoff``
     - each product's views for chip integration in
       ``build/release_2.2/build/handoff/``,
       ``build/release_3.1/build/handoff/`` and
       ``build/release_4.2/build/handoff/``, with the GDS and LEF checks
       and the flat timing of each set (integration notes, Hand-off set)
   * - ``make engine-gds``, ``make top-gds``
     - a level of the tree from RTL to GDS, stage by stage under
       ``build/LEVEL/``
   * - ``make engine-abstract``
     - the engine's LEF and one Liberty view a corner, for the top
   * - ``make check-scan-engine``, ``check-scan-top``
     - a shift through every scan chain of the netlists
   * - ``make check-xcheck-rtl``, ``check-xcheck-netlist``
     - four-state simulation: no control output unknown after reset
   * - ``make check-flat-timing``
     - timing across both levels with each engine's parasitics
   * - ``make check-latency``
     - the bus latency simulation of the netlists
   * - ``make check-bus-plan``
     - the buses measured on the final layouts: stations, hops, wires,
       repeaters, layers, delay and slack
   * - ``make check-port-budgets``
     - each engine's outside delays in the flat top against its port
       budgets
   * - ``make check-clock-arrivals``
     - clock insertion and spread at every corner
   * - ``make pictures``
     - the layout pictures of both levels
   * - ``make checks``
     - every own check of the tree's routed layouts, each with its bad
       input (``check-scan-bad``, ``check-xcheck-bad`` and the like)
   * - ``make check-handoff-timing``, ``check-handoff-bad``
     - the hand-off set's flat timing in a timer session of its own, and
       the GDS and LEF checks on faulty views
   * - ``make ci-flow``, ``ci-early``, ``ci-floorplan``, ``ci-source``
     - the steps of a copy's ``release-ci``: the first layout steps, the
       early sign-off of the placed layouts, the floorplan checks and the
       sign-off command's source checks

Targets of the release copies
-----------------------------

In a release's copy (``make -C build/release_1.1 TARGET``) the same targets
act on that release, and 1.1 adds ``check-qmin-mutants`` (planted bugs in
the QMIN logic, each of which the QMIN or ahb bench run must catch),
``check-spares-engine`` and ``check-spares-top`` (the spare cells of a final
layout against their settings), ``top-spares-trial`` and ``spare-trial``
(the spare settings tried on release 1.0's top, and a metal-only change on a
copy of the engine). In 1.2's copy the top's final stage is the metal-only
ECO, ``check-masks`` lists the masks that differ from release 1.1's GDS
and fails where met4, via3, via4 or met5 changed, and ``picture-metal``
draws the changed region. In 2.0's copy every level runs from synthesis again,
``check-equivalence-previous`` proves the synthesized netlists against
release 1.2's RTL, ``top-pin-list`` writes the top's pin list from release
1.2's final DEF, and ``check-clock-arrivals`` holds the arrivals to their
bounds. 2.1's copy adds ``check-scan-sdf`` (the scan shift of the flat
netlist with SDF delays at ss and ff, and the margins at the lockup latch
and the engines' boundaries) and ``worst-paths`` (the five worst paths of
each level and mode, from sign-off's reports and the flat timing check).
3.0's copy adds ``engine-groute`` and ``top-groute`` (the route stage's
repair and global route alone on the built tree, with the congestion report
and the timing at the corners, for judging an outline before any detailed
route) and ``scripts/congestion_map.py``, which draws that report as a map.
4.0's copy adds ``check-engine-compare`` (the synthesized engine beside 2.1's
engine RTL from reset, on directed windows at the tangent unit's and the
line fit's hazards and 20,000 random cycles) with its bad case, and
``scripts/extraction_gap.py``, which compares the router's and sign-off's
extraction of a layout net by net. 4.1's copy runs the X-check and bus
latency checks at 8.333 and 20 ns (``check-xcheck-rtl-120mhz``,
``check-xcheck-netlist-120mhz``, ``check-latency-120mhz``, with their bad
cases and ``check-clock-options-bad``).

``build/`` is never committed.
