R23 Release 2.0 signed off
==========================

Release 2.0 is the power revision of both levels: release 1.2's function
from an RTL with clock gates, laid out again from synthesis in the copy
``build/release_2.0``. This record covers the layout rounds that took it
to sign-off and the sign-off itself, on the sources committed as c795f2a
(``eco/2.0/``), eight threads for every layout stage.

Both levels gave SIGNOFF PASS with their own configurations and
``--record``, which wrote 2.0's rows of the run table. The engine's run
took 5 minutes 20 seconds and the top's 12 minutes 12 seconds. An earlier
engine run with ``--release`` on the same layout failed only the record
check, on 1.2's rows, which is why the table was renewed first.

::

    PASS  frozen       4 of 4 items passed, 75 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=14972 ... power_mw=20.773 period_ns=12.5 setup_slack_ns=0.44215 hold_slack_ns=0.085838
    SIGNOFF PASS fit_engine: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
    PASS  power        4 of 4 items passed, 275 s
            note: each fit_engine counts with the 20.77 mW of its own run
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=8319 ... power_mw=153.05 period_ns=12.5 setup_slack_ns=0.74815 hold_slack_ns=0.13331
    SIGNOFF PASS segment_finder: 30 passed; not applicable: lock, rebuilt, faults, record

The lock check is not applicable inside a copy; the tree's
``check-release-locks`` runs it on the configurations (R24).

Goals
-----

=====================================  ===========  ===========  ========
Goal                                   Bound        Engine       Top
=====================================  ===========  ===========  ========
power at full rate, tt (mW)            15% / 12%    20.773       153.045
                                       below R22    (max 21.928) (max
                                                                 154.132)
setup at ss, func (ns)                 at least     +0.442       +0.748
                                       +0.25
setup at ss, shift (ns)                at least     +1.845       --
                                       +0.25
die area (um2)                         locked       452,534      4,986,349
=====================================  ===========  ===========  ========

Against the baseline R22 that is 19.5% less at the engine and 12.6% less at
the top. The top holds its goal by 1.09 mW, and four engines make 83.1 mW of
its 153.0.

The project's own checks on the same layouts all passed (3 minutes 12
seconds): the proof against 1.2's RTL, scan shift of all chains, the reset
X-checks with the engine's RTL one as its listed miss, the bus latency
simulation (1 to 4 and 4 to 1 cycles on the buses, 90 cycles at every
engine), flat timing with the margin (+0.340 ns at ss in func, +3.790 in
shift), the port budgets, the clock arrivals, the layout and bus plan
checks, every bad case, the floorplan checks of the placed and final
layouts, the spare cell checks and the power sources.

Layout rounds
-------------

The first layout of the new RTL with the whole-flow and spare-cell changes
and the reworked clock trees met timing and power, but the top's ``clk``
reached its port registers at 4.56 to 4.91 ns at ss, mean 4.78, against
4.6 ns and 1.2's mean of 4.27 ns. Two causes added up:

- The spare clock gates stood on the clock net ahead of the tree, so the
  tree builder built and balanced their flops as gated groups. That put the
  top's own taps 0.45 ns late. The spare gates are now sinks like registers
  and get no tree behind them, since their flops never take an edge.
- The engine's tree went from root, two levels and the registers to root,
  two or three levels, the gate, the gated net's root buffer, a leaf and the
  registers. The engine's view gave 2.29 to 2.39 ns of insertion at ss
  (1.2: 1.87 to 1.97).

Each engine trial below changed only the clock tree step, from the same
placement. Arrival is the mean clock arrival at the engine's 4,303 registers
at ss after the tree, with estimated wires; power is the sign-off command's
power check on the routed trial.

==========================================  =======  ==========
Engine tree                                 Arrival  Power (mW)
==========================================  =======  ==========
stock call, clkbuf_4/8, gates at centroid   2.69     19.49
as above, root clkbuf_8                     3.03     19.68
as above, root clkbuf_4, clkbuf_2/4/8       3.24     19.67
gated nets first (clkbuf_2/4/8), held       2.42     --
gated nets first, gate drives its leaves    2.35     20.15
as above, clkbuf_8/16 above the gates       2.34     --
as above, clkbuf_8/16 everywhere (taken)    2.25     20.84
release 1.2's engine                        1.99     25.80
==========================================  =======  ==========

The tree taken costs about 1.3 mW an engine against the cheapest, and
brought the view to 2.06 to 2.16 ns at ss, which the top absorbs. Three
more faults came out on the way:

- ``fabric_clk``'s port registers spread 0.72 ns at ss against 0.6: the
  access index's gated net was built in one call with its root. It is now
  built first and held, as for ``clk``. The second set of small gated nets
  also showed that the leaf buffers' names restarted at 1 and collided.
- Sign-off's frozen check found 147 top pins moved: ``place_pins`` spreads
  them by the netlist, which a new synthesis changes. The top's pins are
  now drawn from a list written from 1.2's final DEF (``make
  top-pin-list``), shape for shape in DEF units, since ``place_pin`` moved
  each shape by up to 3 nm onto its own grid.
- Downsizing on the top took engine 3's ``res_out`` outside part to 9.03 ns
  against its 7.125 ns budget, where the timer saw the engine's short
  clock-to-output and 2.6 ns of slack. Cells on the paths of a hardened
  block's or a macro's pins keep their size now (1,134 at the top), and the
  outside part is 5.64 ns.

Clock arrivals
--------------

``make check-clock-arrivals``, ``clk`` at the top's 129 port registers, ns,
first / mean / last; release 1.2's from its routed top:

=============  =====================  =====================
Corner         1.2                    2.0
=============  =====================  =====================
ss_100C_1v60   4.039 / 4.271 / 4.454  4.252 / 4.387 / 4.502
tt_025C_1v80   2.221 / 2.336 / 2.442  2.320 / 2.400 / 2.475
ff_n40C_1v95   1.464 / 1.541 / 1.615  1.531 / 1.584 / 1.634
=============  =====================  =====================

Every corner is within 4.6 ns at ss and 0.15 ns of 1.2's. The bad case,
targets 2 ns late and a 1 ns limit, fails and names both bounds.

Power split
-----------

From the instance lists of the two sign-off runs
(``scripts/power_split.py``), at full rate, tt, mW, against R22:

=========================  ======  ======
Engine                     1.2     2.0
=========================  ======  ======
tangent unit               16.009  15.261
line fit                   5.365   1.642
window station             1.207   1.165
ports and output buffers   1.007   1.047
spare cells                0.762   0.178
result station             0.638   0.668
pair sequencer             0.571   0.584
context queue              0.240   0.227
flops (class)              15.109  10.222
clock tree buffers         5.813   5.220
clock gates                0.012   1.024
logic                      4.864   4.307
=========================  ======  ======

The top's own logic over the traffic window went from 35.953 to 33.951 mW:
clock tree buffers 7.047 to 5.652, flops 6.767 to 6.304, logic 4.557 to
4.311, clock gates 0.264 to 0.376, SRAMs 17.318 to 17.309. The engine has
331 clock tree buffers (1.2: 464) and the top 622 (932); the engine's are
larger (285 clkbuf_16), the top's no longer use buf_12 or buf_16.

A trial without downsizing, at four threads and not a release run, gave
the engine 20.866 mW and +0.601 ns of setup at ss.

Proof against release 1.2's RTL
-------------------------------

``make check-equivalence-previous``: the top's 3,440 flops all compared and
equal (1 s); the engine's 1,473 flops compared in full and 2,830 listed
flops in 311 registers compared as loading in every cycle, equal (24 s in
this run; between 1 and 10 minutes in identical runs). 26 register bits of
1.2's RTL have no flop in the netlist, unused product bits that synthesis
drops.

Not run here: the hand-off set, which R24 writes and checks.

.. image:: images/segment_finder_R23_routed.png
   :width: 100%

.. image:: images/fit_engine_R23_routed.png
   :width: 60%
