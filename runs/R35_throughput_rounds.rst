R35 Throughput over whole rounds of the engines
===============================================

The workload run's throughput figure read 5.92 cycles per window in every
product, below the 6.0 that four engines taking a window every 24 cycles
can sustain. The run divided the cycles from its first segment to its last
by the number of segments less one. Under a full queue the dispatcher sends
the windows in groups of four, 3 cycles apart, once every 24 cycles, so the
108 segments span 26 x 24 + 9 = 633 cycles, and 633 / 107 = 5.92: the short
gaps of the last group counted as whole windows. The same formula would
also have passed a block that sustains 6.08 cycles per window, so the goal
of at most 6.0 did not check the requirement.

The top bench now takes the figure from the first segment to the last
segment whose distance from the first is a multiple of four, and divides by
that distance. The tree's bench is the locked copy, which changes these
three lines only, and every release patch applies to it unchanged.

The run
-------

Sign-off's bench check alone, at four threads, in the copies of release 2.1
(12.5 and 20 ns) and release 4.1 (8.333 and 20 ns), from the working tree
of this change, with the release configurations and ``--only bench``.
Release 3.0's RTL and bench are 2.1's byte for byte, so its bench runs once,
in 2.1's copy. Both copies' final DEFs matched their hashes first.

::

    release 2.1: PASS  bench        16 of 16 items passed, 65 s
    figures: bench_traffic_start_ns=54895 bench_traffic_end_ns=64425 bench_cycles_per_window=6
    release 4.1: PASS  bench        16 of 16 items passed, 60 s
    figures: bench_traffic_start_ns=54836 bench_traffic_end_ns=61260 bench_cycles_per_window=6

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - R35
   * - throughput, 2.1 and 3.0 (12.5 ns)
     - 5.92 cycles per window (R25, R27)
     - 6.00 cycles per window
   * - throughput, 4.1 (8.333 ns)
     - 5.92 cycles per window (R33)
     - 6.00 cycles per window
   * - traffic window, 2.1 and 4.1
     - as R25 and R33
     - unchanged (54,895 to 64,425 ns; 54,836 to 61,260 ns)

Every bench run passed, so the goal of at most 6.0 holds at the sustained
rate with no slack left, as the requirement's four engines allow. The
traffic windows, and with them the power figures, do not change.

Not run here
------------

The whole sign-off of these releases was not run again for this change,
which touches the bench's figure alone. The products that carry the reset
mend, 2.2, 3.1 and 4.2, measure the same figure in their own sign-off and
release runs (R36, R37). The recorded rows of the earlier releases keep
5.92, the figure of the runs that wrote them, which lies within the record
check's 2% of 6.00.
