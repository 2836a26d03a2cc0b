R01 First synthesis of both levels
==================================

Commit 982f049 (RTL complete, secant-corrected fit), synthesis at the slow
corner (ss, 1.60 V, 100 C) with the flow's synthesis script, registers kept,
clock 12.5 ns. The engine was built at each accepted value of
``FIT_MULTIPLIERS`` from a copy of its top with the default changed; the
vote unit was built alone to count the written vector's share of the top.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Registers
     - Area (um2)
     - Estimated worst slack (ns)
   * - ``fit_engine``, FIT_MULTIPLIERS = 2
     - 16,059
     - 4,303
     - 174,704
     - -1.36
   * - ``fit_engine``, FIT_MULTIPLIERS = 3
     - 17,293
     - 4,397
     - 185,833
     - -1.53
   * - ``fit_engine``, FIT_MULTIPLIERS = 4
     - 16,928
     - 4,431
     - 183,001
     - -1.22
   * - ``segment_finder`` own cells, engines as black boxes
     - 8,294
     - 3,427
     - 2,175,971 (with macros)
     - -2.30
   * - ``vote_unit`` alone (one of four, bank as a macro)
     - 1,375
     - 545
     -
     - +0.05

The slack figures are the synthesis estimate with wires by fan-out and no
repair, which the placed engine later beat by a wide margin (R02). We set
``FIT_MULTIPLIERS`` to 2, the value nearest the planned 16,000 cells per
engine. The four vote units, with their 256-bit written vectors, make about
5,500 of the top's 8,294 cells, against the review's estimate of 3,500 for
the vectors alone. The rest of the top is smaller than the plan's 14,000
cells, because its units are narrow control and register paths.
The top's worst estimated path runs through a vote unit's cycle-C adder and
best-bin compare (``result_bin`` to ``leader_sum``).

Not checked in this run: timing after placement, scan, and equivalence.
