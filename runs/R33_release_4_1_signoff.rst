R33 Release 4.1: the 120 MHz grade signed off at its own clocks
===============================================================

Release 4.1 is a bench release on release 4.0's layouts. Its copy,
``build/release_4.1``, was built by the release chain from 4.0's copy, and
both levels' final DEFs matched 4.0's hashes (``eco/4.1/release.sha256``)::

    fit_engine/final/fit_engine.def: OK
    segment_finder/final/segment_finder.def: OK

The layouts below are therefore 4.0's of R29, byte for byte.

.. image:: ../eco/4.0/segment_finder_R29_routed.png
   :width: 100%

.. image:: ../eco/4.0/fit_engine_R29_routed.png
   :width: 40%

Sign-off
--------

Both levels ran the whole sign-off with 4.1's configurations and
``--record``, at eight threads, which wrote the run table's rows under the
configurations' names. Sign-off refuses ``--record`` together with the
release bars ("CI and releases compare figures with the record; write it in
a run of your own"), so the bars and the record check ran in the release
run R34. The copy has no locked files in reach, so its lock item compared
nothing; the lock check of 4.1's configurations runs from the tree.

::

    PASS  bench        7 of 7 items passed, 21 s
    PASS  power        3 of 3 items passed, 126 s
    SIGNOFF PASS fit_engine_120mhz: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed, 158 s
    PASS  power        4 of 4 items passed, 187 s
    PASS  ir           2 of 2 items passed, 218 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS segment_finder_120mhz: 30 passed; not applicable: lock, rebuilt, faults, record

The items that 4.0 had to list now pass::

    clock/fabric_clk: period_ns is 20.0; the runs applied 20.01, 20.03, 20.04, 20.06, 20.07 ns
    period/fabric_clk: the workload ... runs fabric_clk at 20.028 ns, and the mode func signs it off at 20 ns
    total: 218.6 mW on the run test=workload,case=workload,seed=1,period_ns=8.333,fabric_period_ns=20
    drop/VPWR: 0.45122 % (at most 2), 8.12 mV at u_engine1 (2496.76, 244.8)
    drop/VGND: 0.37989 % (at most 2), 6.84 mV at u_vote1.u_bank.u_sram (2494.81, 761.15)

A first pair of runs read the engine bench's clock at 8.334 ns, since that
bench still rounded its half period on every edge. Its clock now waits for
each edge at its own time on a 100 fs step, like the top bench's, and both
levels ran again: the engine's power moved from 32.928 to 32.932 mW and the
top's from 218.623 to 218.639 mW. The figures here are of the second pair.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 (R29)
     - 4.1 (R33)
   * - setup at ss, func: engine, top, flat (ns)
     - +0.385, +0.260, +0.319
     - +0.385, +0.260, +0.319
   * - setup at ss, shift: engine, top, flat (ns)
     - +0.406, +2.156, +2.155
     - +0.406, +2.156, +2.155
   * - hold at ff: engine, top, flat (ns)
     - +0.104, +0.153, +0.115
     - +0.104, +0.153, +0.115
   * - engine power at full rate, tt
     - 32.928 mW
     - 32.932 mW
   * - top power at full rate, tt
     - not signed off; 219.8 mW estimated like for like
     - 218.6 mW
   * - static IR drop, engine, top
     - 0.013%, not run
     - 0.013%, 0.451%
   * - ``fabric_clk`` in the top's bench runs
     - 13.34 to 13.38 ns
     - 20.01 to 20.07 ns
   * - traffic window
     - 36,602 to 42,965 ns
     - 54,836 to 61,260 ns
   * - throughput
     - 5.92 cycles per window
     - 5.92 cycles per window
   * - top mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Own checks
----------

In the copy, on the same layouts: the proof of both levels' synthesized
netlists against release 2.1's RTL (``result: equal`` at both levels, 1,143 s
at four threads); the scan shift of every chain and with SDF delays (0.437 ns
of hold at the lockup latch at ff); the RTL and netlist X-checks at 8.333 and
20 ns (top: 457 core cycles, 190 fabric cycles, 14 transfers) and at 12.5
and 20 ns (418, 261, 15); the bus latency at 8.333 and 20 ns (90 cycles from
window issue and 96 from the last hit at every engine); flat timing and its
0.17 ns margin; port budgets; clock arrivals at every corner; layout, bus
plan, floorplan (52.3% placed, 56.4% final) and spare checks; the engine's
side-by-side comparison with 2.1's RTL. Every bad case failed as it must, 17
in the checks and 8 in the bench bad cases of ``release-ci`` (307 s),
among them the new ones::

    the top bench fails on clock edges off its model as it must
    the resets run fails on the stop control that leaves reset running as it must
    reset x-check fails at 8.333 ns on the register without reset as it must
    bus latency fails at 8.333 ns on the extra register as it must
    both benches refuse a period of a fraction of a picosecond, and both checks fail on a bench that ignores the period, as they must

Not run here
------------

- The release bars and the record check (R34), and sign-off's lock check of
  4.1's configurations, which runs from the tree.
- The own checks and the bench bad cases of ``release-ci`` ran before the
  engine bench's clock change; of them only the collision bad case runs the
  engine bench. The handshake bad case and the recorded rows were added to
  the patch after the first pair of sign-off runs. The release run R34 runs all of it again from the release commit.
